// Line buffers

module dmr_linebuf
  import dmr_pkg::*;
(
  input  logic clk_y,
  input  logic clk_l,
  input  logic rst_n,
  input  logic scan_en,
  input  logic filter_en,
  input  logic step_valid,
  input  tag_t step_tag,
  input  logic [19:0] step_data,
  input  logic ll1_valid,
  input  tag_t ll1_tag,
  input  logic [27:0] ll1_data,
  output logic ytap_valid,
  output tag_t ytap_tag,
  output logic [19:0] ytap_x0,
  output logic [19:0] ytap_x1,
  output logic [19:0] ytap_x2,
  output logic [19:0] ytap_x3,
  output logic [19:0] ytap_x4,
  output logic ltap_valid,
  output tag_t ltap_tag,
  output logic [27:0] ltap_w0,
  output logic [27:0] ltap_w2,
  output logic [27:0] ltap_w4
);

  logic [8:0] y_read_address;
  logic y_last_read;
  logic y_live_valid;
  tag_t y_live_tag;
  logic [19:0] y_live;
  logic [8:0] l_read_address;
  logic l_read;
  logic l_live_valid;
  tag_t l_live_tag;
  logic [27:0] l_live;
  logic [27:0] l_tap0;
  logic [27:0] l_tap2;

  // Read the Y cascade two words ahead
  // Two registers (capture and write) lie between a read and the write of the same word
  // into the next macro, so the read-ahead of 2 keeps every tap of a column in one read.
  assign y_read_address = step_tag.pair + 9'd2;

  // Run the last Y macro in filtered frames only
  assign y_last_read = step_valid & filter_en;

  // Register the live step
  always_ff @(posedge clk_y or negedge rst_n) begin
    if (!rst_n) begin
      y_live_valid <= 1'b0;
    end else begin
      y_live_valid <= step_valid;
    end
  end

  always_ff @(posedge clk_y) begin
    if (step_valid) begin
      y_live_tag <= step_tag;
      y_live <= step_data;
    end
  end

  // Store x(n-1) to x(n-4)
  dmr_sram #(.WIDTH(20)) u_y0 (
    .clk           (clk_y),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read          (step_valid),
    .read_address  (y_read_address),
    .write_address (y_live_tag.pair),
    .write_data    (y_live),
    .tap           (ytap_x1)
  );

  dmr_sram #(.WIDTH(20)) u_y1 (
    .clk           (clk_y),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read          (step_valid),
    .read_address  (y_read_address),
    .write_address (y_live_tag.pair),
    .write_data    (ytap_x1),
    .tap           (ytap_x2)
  );

  dmr_sram #(.WIDTH(20)) u_y2 (
    .clk           (clk_y),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read          (step_valid),
    .read_address  (y_read_address),
    .write_address (y_live_tag.pair),
    .write_data    (ytap_x2),
    .tap           (ytap_x3)
  );

  dmr_sram #(.WIDTH(20)) u_y3 (
    .clk           (clk_l),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read          (y_last_read),
    .read_address  (y_read_address),
    .write_address (y_live_tag.pair),
    .write_data    (ytap_x3),
    .tap           (ytap_x4)
  );

  // Present the Y taps
  assign ytap_valid = y_live_valid;
  assign ytap_tag = y_live_tag;
  assign ytap_x0 = y_live;

  // Read the L cascade two words ahead
  assign l_read_address = ll1_tag.pair + 9'd2;
  assign l_read = ll1_valid & filter_en;

  // Register the live LL1 element
  always_ff @(posedge clk_l or negedge rst_n) begin
    if (!rst_n) begin
      l_live_valid <= 1'b0;
    end else begin
      l_live_valid <= l_read;
    end
  end

  always_ff @(posedge clk_l) begin
    if (l_read) begin
      l_live_tag <= ll1_tag;
      l_live <= ll1_data;
    end
  end

  // Store LL1(n-2) to LL1(n-5)
  dmr_sram #(.WIDTH(28)) u_l0 (
    .clk           (clk_l),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read          (l_read),
    .read_address  (l_read_address),
    .write_address (l_live_tag.pair),
    .write_data    (l_live),
    .tap           (l_tap0)
  );

  dmr_sram #(.WIDTH(28)) u_l1 (
    .clk           (clk_l),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read          (l_read),
    .read_address  (l_read_address),
    .write_address (l_live_tag.pair),
    .write_data    (l_tap0),
    .tap           (ltap_w2)
  );

  dmr_sram #(.WIDTH(28)) u_l2 (
    .clk           (clk_l),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read          (l_read),
    .read_address  (l_read_address),
    .write_address (l_live_tag.pair),
    .write_data    (ltap_w2),
    .tap           (l_tap2)
  );

  dmr_sram #(.WIDTH(28)) u_l3 (
    .clk           (clk_l),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read          (l_read),
    .read_address  (l_read_address),
    .write_address (l_live_tag.pair),
    .write_data    (l_tap2),
    .tap           (ltap_w4)
  );

  // Present the L taps
  assign ltap_valid = l_live_valid;
  assign ltap_tag = l_live_tag;
  assign ltap_w0 = l_live;

endmodule
