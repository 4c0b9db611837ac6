// Level-1 analysis

module dmr_level1
  import dmr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ytap_valid,
  input  tag_t ytap_tag,
  input  logic [19:0] ytap_x0,
  input  logic [19:0] ytap_x1,
  input  logic [19:0] ytap_x2,
  input  logic [19:0] ytap_x3,
  input  logic [19:0] ytap_x4,
  output logic ll1_valid,
  output tag_t ll1_tag,
  output logic [27:0] ll1_data,
  output logic detail_valid,
  output logic [1:0][2:0][13:0] detail
);

  logic [1:0][11:0] vl_next;
  logic [1:0][11:0] dl_next;
  logic [1:0][11:0] dh_next;
  logic vertical_valid;
  tag_t vertical_tag;
  logic [1:0][11:0] vl;
  logic [1:0][11:0] dl;
  logic [1:0][11:0] dh;
  tag_t vl_previous_tag;
  logic [1:0][11:0] vl_previous;
  logic [11:0] vl_before;
  logic [1:0][13:0] ll1_next;
  logic ll1_valid_q;
  tag_t ll1_tag_q;
  logic [1:0][13:0] ll1_q;
  logic delay1_valid;
  logic [1:0][11:0] dl_delay1;
  logic [1:0][11:0] dh_delay1;
  logic delay2_valid;
  logic [1:0][11:0] dl_delay2;
  logic [1:0][11:0] dh_delay2;
  logic window_valid;
  logic [2:0][1:0][11:0] dl_window;
  logic [2:0][1:0][11:0] dh_window;
  logic [11:0] dl_oldest;
  logic [11:0] dh_oldest;
  logic [1:0][2:0][13:0] detail_next;
  logic detail_valid_q;
  logic [1:0][2:0][13:0] detail_q;

  // Filter both lanes vertically
  for (genvar lane = 0; lane < 2; lane++) begin : g_vertical
    logic [9:0] live_newest;
    logic [9:0] live_oldest;
    logic [9:0] detail_newest;
    logic [9:0] detail_oldest;

    // Mirror the live taps x(n), x(n-1), x(n-2)
    assign live_oldest = ytap_tag.ll1_top ? ytap_x0[10*lane +: 10] : ytap_x2[10*lane +: 10];
    assign live_newest = ytap_tag.ll1_bottom ? live_oldest : ytap_x0[10*lane +: 10];

    // Lowpass the live row
    assign vl_next[lane] = {2'b00, live_newest} + {1'b0, ytap_x1[10*lane +: 10], 1'b0} + {2'b00, live_oldest};

    // Mirror the detail taps x(n-2), x(n-3), x(n-4)
    assign detail_oldest = ytap_tag.top0 ? ytap_x2[10*lane +: 10] : ytap_x4[10*lane +: 10];
    assign detail_newest = ytap_tag.bottom0 ? detail_oldest : ytap_x2[10*lane +: 10];

    // Lowpass and highpass output row m
    assign dl_next[lane] = {2'b00, detail_newest} + {1'b0, ytap_x3[10*lane +: 10], 1'b0} + {2'b00, detail_oldest};
    assign dh_next[lane] = {1'b0, ytap_x3[10*lane +: 10], 1'b0} - {2'b00, detail_newest} - {2'b00, detail_oldest};
  end

  // Register the vertical results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vertical_valid <= 1'b0;
    end else begin
      vertical_valid <= ytap_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vertical_tag <= '0;
    end else if (ytap_valid) begin
      vertical_tag <= ytap_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (ytap_valid) begin
      vl <= vl_next;
      dl <= dl_next;
      dh <= dh_next;
    end
  end

  // Shift the live lowpass window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vl_previous_tag <= '0;
    end else if (vertical_valid) begin
      vl_previous_tag <= vertical_tag;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ll1_tag_q <= '0;
    end else if (vertical_valid) begin
      ll1_tag_q <= vl_previous_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (vertical_valid) begin
      vl_previous <= vl;
      vl_before <= vl_previous[1];
    end
  end

  // Lowpass the previous pair horizontally
  // Lane 0 takes its left neighbour from lane 1 of the pair before, lane 1 its right one from lane 0 of the newest pair.
  assign ll1_next[0] = {2'b00, vl_before} + {1'b0, vl_previous[0], 1'b0} + {2'b00, vl_previous[1]};
  assign ll1_next[1] = {2'b00, vl_previous[0]} + {1'b0, vl_previous[1], 1'b0} + {2'b00, vl[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ll1_valid_q <= 1'b0;
    end else begin
      ll1_valid_q <= vertical_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (vertical_valid) begin
      ll1_q <= ll1_next;
    end
  end

  assign ll1_valid = ll1_valid_q;
  assign ll1_tag = ll1_tag_q;
  assign ll1_data = ll1_q;

  // Delay the detail columns by two clocks
  // Level 2 sees a step three clocks after level 1, through the LL1 register, the L cascade's
  // live register and its own vertical register, so the detail window starts two clocks late.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay1_valid <= 1'b0;
      delay2_valid <= 1'b0;
    end else begin
      delay1_valid <= vertical_valid;
      delay2_valid <= delay1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (vertical_valid) begin
      dl_delay1 <= dl;
      dh_delay1 <= dh;
    end
  end

  always_ff @(posedge clk) begin
    if (delay1_valid) begin
      dl_delay2 <= dl_delay1;
      dh_delay2 <= dh_delay1;
    end
  end

  // Shift the detail window
  // It keeps the newest pair and the three before it, so the details of a column wait one more step and meet level 2.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= delay2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (delay2_valid) begin
      dl_window <= {dl_window[1:0], dl_delay2};
      dh_window <= {dh_window[1:0], dh_delay2};
      dl_oldest <= dl_window[2][1];
      dh_oldest <= dh_window[2][1];
    end
  end

  // Filter the details of window pair 2 horizontally
  for (genvar lane = 0; lane < 2; lane++) begin : g_horizontal
    logic [11:0] dl_left;
    logic [11:0] dl_centre;
    logic [11:0] dl_right;
    logic [11:0] dh_left;
    logic [11:0] dh_centre;
    logic [11:0] dh_right;

    // Pick the neighbours of the lane
    if (lane == 0) begin : g_even
      assign dl_left = dl_oldest;
      assign dh_left = dh_oldest;
      assign dl_right = dl_window[2][1];
      assign dh_right = dh_window[2][1];
    end else begin : g_odd
      assign dl_left = dl_window[2][0];
      assign dh_left = dh_window[2][0];
      assign dl_right = dl_window[1][0];
      assign dh_right = dh_window[1][0];
    end
    assign dl_centre = dl_window[2][lane];
    assign dh_centre = dh_window[2][lane];

    // Highpass the lowpass rows into LH1
    assign detail_next[lane][0] = {1'b0, dl_centre, 1'b0} - {2'b00, dl_left} - {2'b00, dl_right};

    // Lowpass and highpass the highpass rows into HL1 and HH1
    assign detail_next[lane][1] = {{2{dh_left[11]}}, dh_left} + {dh_centre[11], dh_centre, 1'b0} + {{2{dh_right[11]}}, dh_right};
    assign detail_next[lane][2] = {dh_centre[11], dh_centre, 1'b0} - {{2{dh_left[11]}}, dh_left} - {{2{dh_right[11]}}, dh_right};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detail_valid_q <= 1'b0;
    end else begin
      detail_valid_q <= window_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (window_valid) begin
      detail_q <= detail_next;
    end
  end

  assign detail_valid = detail_valid_q;
  assign detail = detail_q;

endmodule
