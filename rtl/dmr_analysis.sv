// Wavelet analysis

module dmr_analysis
  import dmr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic filter_en,
  input  logic ytap_valid,
  input  tag_t ytap_tag,
  input  logic [19:0] ytap_x0,
  input  logic [19:0] ytap_x1,
  input  logic [19:0] ytap_x2,
  input  logic [19:0] ytap_x3,
  input  logic [19:0] ytap_x4,
  input  logic ltap_valid,
  input  tag_t ltap_tag,
  input  logic [27:0] ltap_w0,
  input  logic [27:0] ltap_w2,
  input  logic [27:0] ltap_w4,
  output logic ll1_valid,
  output tag_t ll1_tag,
  output logic [27:0] ll1_data,
  output logic sb_valid,
  output tag_t sb_tag,
  output logic [1:0][17:0] sb_ll2,
  output logic [1:0][2:0][13:0] sb_d1,
  output logic [1:0][2:0][17:0] sb_d2
);

  logic detail_valid;
  logic [19:0] tap_x0;
  logic [19:0] tap_x1;
  logic [19:0] tap_x2;
  logic [19:0] tap_x3;

  // Hold the moving taps still in bypass frames
  // The unit's clock stops in bypass frames, but the Y cascade still moves x(n) to x(n-3), which would
  // toggle the vertical filters' adders and the buffers in front of them. x(n-4) stops with its macro.
  assign tap_x0 = ytap_x0 & {20{filter_en}};
  assign tap_x1 = ytap_x1 & {20{filter_en}};
  assign tap_x2 = ytap_x2 & {20{filter_en}};
  assign tap_x3 = ytap_x3 & {20{filter_en}};

  // Filter level 1 and the live LL1 row
  dmr_level1 u_level1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .ytap_valid   (ytap_valid),
    .ytap_tag     (ytap_tag),
    .ytap_x0      (tap_x0),
    .ytap_x1      (tap_x1),
    .ytap_x2      (tap_x2),
    .ytap_x3      (tap_x3),
    .ytap_x4      (ytap_x4),
    .ll1_valid    (ll1_valid),
    .ll1_tag      (ll1_tag),
    .ll1_data     (ll1_data),
    .detail_valid (detail_valid),
    .detail       (sb_d1)
  );

  // Filter level 2 on the LL1 taps
  dmr_level2 u_level2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .ltap_valid (ltap_valid),
    .ltap_tag   (ltap_tag),
    .ltap_w0    (ltap_w0),
    .ltap_w2    (ltap_w2),
    .ltap_w4    (ltap_w4),
    .sb_valid   (sb_valid),
    .sb_tag     (sb_tag),
    .sb_ll2     (sb_ll2),
    .sb_d2      (sb_d2)
  );

  // Check that both levels reach the subband stream together
  valid_aligned: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) detail_valid == sb_valid);

endmodule
