// Level-2 analysis

module dmr_level2
  import dmr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ltap_valid,
  input  tag_t ltap_tag,
  input  logic [27:0] ltap_w0,
  input  logic [27:0] ltap_w2,
  input  logic [27:0] ltap_w4,
  output logic sb_valid,
  output tag_t sb_tag,
  output logic [1:0][17:0] sb_ll2,
  output logic [1:0][2:0][17:0] sb_d2
);

  logic [1:0][15:0] v2l_next;
  logic [1:0][15:0] v2h_next;
  logic vertical_valid;
  tag_t vertical_tag;
  logic [1:0][15:0] v2l;
  logic [1:0][15:0] v2h;
  tag_t centre_tag;
  logic [1:0][15:0] v2l_centre;
  logic [1:0][15:0] v2h_centre;
  logic [1:0][15:0] v2l_left;
  logic [1:0][15:0] v2h_left;
  logic [1:0][17:0] ll2_next;
  logic [1:0][2:0][17:0] d2_next;
  logic sb_valid_q;
  tag_t sb_tag_q;
  logic [1:0][17:0] ll2_q;
  logic [1:0][2:0][17:0] d2_q;

  // Filter both lanes vertically
  for (genvar lane = 0; lane < 2; lane++) begin : g_vertical
    logic [13:0] newest;
    logic [13:0] middle;
    logic [13:0] oldest;
    logic [13:0] oldest_top0;
    logic [13:0] newest_bottom1;

    assign middle = ltap_w2[14*lane +: 14];

    // Mirror the taps LL1(n-1), LL1(n-3), LL1(n-5)
    // Row H - 2 takes LL1(H) = LL1(H - 2), the mirror about the last row, so bottom1 picks the middle tap.
    assign oldest_top0 = ltap_tag.top0 ? ltap_w0[14*lane +: 14] : ltap_w4[14*lane +: 14];
    assign oldest = ltap_tag.top1 ? middle : oldest_top0;
    assign newest_bottom1 = ltap_tag.bottom1 ? middle : ltap_w0[14*lane +: 14];
    assign newest = ltap_tag.bottom0 ? oldest : newest_bottom1;

    // Lowpass and highpass rows m + 2, m and m - 2
    assign v2l_next[lane] = {2'b00, newest} + {1'b0, middle, 1'b0} + {2'b00, oldest};
    assign v2h_next[lane] = {1'b0, middle, 1'b0} - {2'b00, newest} - {2'b00, oldest};
  end

  // Register the vertical results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vertical_valid <= 1'b0;
    end else begin
      vertical_valid <= ltap_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vertical_tag <= '0;
    end else if (ltap_valid) begin
      vertical_tag <= ltap_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (ltap_valid) begin
      v2l <= v2l_next;
      v2h <= v2h_next;
    end
  end

  // Shift the window of pairs p and p - 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      centre_tag <= '0;
    end else if (vertical_valid) begin
      centre_tag <= vertical_tag;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_tag_q <= '0;
    end else if (vertical_valid) begin
      sb_tag_q <= centre_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (vertical_valid) begin
      v2l_centre <= v2l;
      v2h_centre <= v2h;
      v2l_left <= v2l_centre;
      v2h_left <= v2h_centre;
    end
  end

  // Filter the centre pair horizontally on the same lane of the pairs beside it
  for (genvar lane = 0; lane < 2; lane++) begin : g_horizontal
    logic [17:0] low_left;
    logic [17:0] low_centre;
    logic [17:0] low_right;
    logic [17:0] high_left;
    logic [17:0] high_centre;
    logic [17:0] high_right;

    // Extend the taps, doubling the centre
    assign low_left = {2'b00, v2l_left[lane]};
    assign low_centre = {1'b0, v2l_centre[lane], 1'b0};
    assign low_right = {2'b00, v2l[lane]};
    assign high_left = {{2{v2h_left[lane][15]}}, v2h_left[lane]};
    assign high_centre = {v2h_centre[lane][15], v2h_centre[lane], 1'b0};
    assign high_right = {{2{v2h[lane][15]}}, v2h[lane]};

    // Form LL2, LH2, HL2 and HH2
    assign ll2_next[lane] = low_left + low_centre + low_right;
    assign d2_next[lane][0] = low_centre - low_left - low_right;
    assign d2_next[lane][1] = high_left + high_centre + high_right;
    assign d2_next[lane][2] = high_centre - high_left - high_right;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_valid_q <= 1'b0;
    end else begin
      sb_valid_q <= vertical_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (vertical_valid) begin
      ll2_q <= ll2_next;
      d2_q <= d2_next;
    end
  end

  assign sb_valid = sb_valid_q;
  assign sb_tag = sb_tag_q;
  assign sb_ll2 = ll2_q;
  assign sb_d2 = d2_q;

endmodule
