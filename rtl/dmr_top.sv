// Guyandotte-DMR top level

module dmr_top
  import dmr_pkg::*;
#(
  parameter int CLS_WINDOW = 16
) (
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,

  // Video input
  input  logic        vin_valid,
  input  logic [19:0] vin_data,
  input  logic        vin_sof,
  input  logic        vin_eol,
  input  logic        vin_eof,

  // Video output
  output logic        vout_valid,
  output logic [19:0] vout_data,
  output logic        vout_sof,
  output logic        vout_eol,
  output logic        vout_eof,

  // AXI4-Lite register port
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [7:0]  s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // Test
  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // The chains are stitched after placement, which connects these inputs.
  input  logic [23:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [23:0] scan_out
);

  // Resets
  // Each is used both as an asynchronous clear and, where a register feeds the other domain, as a synchronous reset.
  /* verilator lint_off SYNCASYNCNET */
  logic core_reset_n;
  logic register_reset_n;
  /* verilator lint_on SYNCASYNCNET */

  // Gated clocks
  logic clk_ylb;
  logic clk_llb;
  logic clk_ana;
  logic clk_cls;
  logic clk_col;
  logic clk_sum;
  logic cls_window_valid;
  logic clk_shr;
  logic clk_rec;
  logic clk_out;
  logic ylb_enable;
  logic llb_enable;
  logic ana_enable;
  logic cls_enable;
  logic shr_enable;
  logic rec_enable;
  logic out_enable;

  // Register bank and core state
  logic committed_bypass;
  logic committed_hold;
  logic [1:0][2:0][11:0] committed_threshold;
  logic commit_toggle;
  logic [7:0] clear_request;
  logic register_reset;
  logic core_ready;
  logic [6:0] status;
  logic commit_applied;
  logic [15:0] frame_count;
  logic [11:0] line_count;
  logic [21:0] moire_count;
  logic bypass;
  logic filter_en;
  logic [1:0][2:0][11:0] threshold;

  // Step stream
  logic step_valid;
  logic [19:0] step_data;
  tag_t step_tag;

  // Y taps
  logic ytap_valid;
  tag_t ytap_tag;
  logic [19:0] ytap_x0;
  logic [19:0] ytap_x1;
  logic [19:0] ytap_x2;
  logic [19:0] ytap_x3;
  logic [19:0] ytap_x4;

  // Live LL1 and its taps
  logic ll1_valid;
  tag_t ll1_tag;
  logic [27:0] ll1_data;
  logic ltap_valid;
  tag_t ltap_tag;
  logic [27:0] ltap_w0;
  logic [27:0] ltap_w2;
  logic [27:0] ltap_w4;

  // Subbands
  logic sb_valid;
  tag_t sb_tag;
  logic [1:0][17:0] sb_ll2;
  logic [1:0][2:0][13:0] sb_d1;
  logic [1:0][2:0][17:0] sb_d2;

  // Scores
  logic cls_valid;
  tag_t cls_tag;
  logic [1:0][2:0][7:0] cls_score;

  // Aligned subbands
  logic al_valid;
  tag_t al_tag;
  logic [1:0][17:0] al_ll2;
  logic [1:0][2:0][13:0] al_d1;
  logic [1:0][2:0][17:0] al_d2;

  // Shrunk subbands
  logic sh_valid;
  tag_t sh_tag;
  logic [1:0][17:0] sh_ll2;
  logic [1:0][2:0][13:0] sh_d1;
  logic [1:0][2:0][17:0] sh_d2;
  logic [1:0] sh_hit;
  logic [1:0] vout_hit;

  // Synchronize the resets
  dmr_reset_sync u_rst_sync (
    .clk          (clk),
    .reset_n      (rst_n),
    .scan_mode    (scan_mode),
    .sync_reset_n (core_reset_n)
  );

  dmr_reset_sync u_axi_rst_sync (
    .clk          (axi_clk),
    .reset_n      (axi_rst_n),
    .scan_mode    (scan_mode),
    .sync_reset_n (register_reset_n)
  );

  // Gate the clock at the root
  // Every gate is open while the core reset is low, so that the registers behind it see clock edges
  // during reset; a simulation that starts with the reset already low gives them no reset edge.
  dmr_clock_gate u_gate_ylb (
    .clk         (clk),
    .enable      (ylb_enable | ~core_reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_ylb)
  );

  dmr_clock_gate u_gate_llb (
    .clk         (clk),
    .enable      (llb_enable | ~core_reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_llb)
  );

  dmr_clock_gate u_gate_ana (
    .clk         (clk),
    .enable      (ana_enable | ~core_reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_ana)
  );

  dmr_clock_gate u_gate_cls (
    .clk         (clk),
    .enable      (cls_enable | ~core_reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_cls)
  );

  // The classifier's windows take their enables at the root too: their registers, over a quarter of the
  // block's, then need no enable multiplexer, and each gate opens exactly where the classifier's gate and
  // the window's own enable both would. Those registers have no reset, and the valid that opens these two
  // gates is low while the core reset is, so they alone stay shut during it.
  dmr_clock_gate u_gate_col (
    .clk         (clk),
    .enable      ((cls_enable | ~core_reset_n) & sb_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_col)
  );

  dmr_clock_gate u_gate_sum (
    .clk         (clk),
    .enable      ((cls_enable | ~core_reset_n) & cls_window_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_sum)
  );

  dmr_clock_gate u_gate_shr (
    .clk         (clk),
    .enable      (shr_enable | ~core_reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_shr)
  );

  dmr_clock_gate u_gate_rec (
    .clk         (clk),
    .enable      (rec_enable | ~core_reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_rec)
  );

  dmr_clock_gate u_gate_out (
    .clk         (clk),
    .enable      (out_enable | ~core_reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_out)
  );

  // Serve the register port
  dmr_regs #(
    .CLS_WINDOW (CLS_WINDOW)
  ) u_regs (
    .axi_clk             (axi_clk),
    .clk                 (clk),
    .axi_reset_n         (register_reset_n),
    .core_reset_n        (core_reset_n),
    .scan_en             (scan_en),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .committed_bypass    (committed_bypass),
    .committed_hold      (committed_hold),
    .committed_threshold (committed_threshold),
    .commit_toggle       (commit_toggle),
    .clear_request       (clear_request),
    .register_reset      (register_reset),
    .core_ready          (core_ready),
    .status              (status),
    .commit_applied      (commit_applied),
    .frame_count         (frame_count),
    .line_count          (line_count),
    .moire_count         (moire_count)
  );

  // Control the frames
  dmr_ctrl u_ctrl (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .scan_en             (scan_en),
    .vin_valid           (vin_valid),
    .vin_data            (vin_data),
    .vin_sof             (vin_sof),
    .vin_eol             (vin_eol),
    .vin_eof             (vin_eof),
    .committed_bypass    (committed_bypass),
    .committed_hold      (committed_hold),
    .committed_threshold (committed_threshold),
    .commit_toggle       (commit_toggle),
    .clear_request       (clear_request),
    .register_reset      (register_reset),
    .core_ready          (core_ready),
    .status              (status),
    .commit_applied      (commit_applied),
    .frame_count         (frame_count),
    .line_count          (line_count),
    .step_valid          (step_valid),
    .step_data           (step_data),
    .step_tag            (step_tag),
    .bypass              (bypass),
    .filter_en           (filter_en),
    .threshold           (threshold),
    .ylb_enable          (ylb_enable),
    .llb_enable          (llb_enable),
    .ana_enable          (ana_enable),
    .cls_enable          (cls_enable),
    .shr_enable          (shr_enable),
    .rec_enable          (rec_enable),
    .out_enable          (out_enable)
  );

  // Buffer the lines
  dmr_linebuf u_linebuf (
    .clk_y      (clk_ylb),
    .clk_l      (clk_llb),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .filter_en  (filter_en),
    .step_valid (step_valid),
    .step_tag   (step_tag),
    .step_data  (step_data),
    .ll1_valid  (ll1_valid),
    .ll1_tag    (ll1_tag),
    .ll1_data   (ll1_data),
    .ytap_valid (ytap_valid),
    .ytap_tag   (ytap_tag),
    .ytap_x0    (ytap_x0),
    .ytap_x1    (ytap_x1),
    .ytap_x2    (ytap_x2),
    .ytap_x3    (ytap_x3),
    .ytap_x4    (ytap_x4),
    .ltap_valid (ltap_valid),
    .ltap_tag   (ltap_tag),
    .ltap_w0    (ltap_w0),
    .ltap_w2    (ltap_w2),
    .ltap_w4    (ltap_w4)
  );

  // Analyze the wavelet subbands
  dmr_analysis u_analysis (
    .clk        (clk_ana),
    .rst_n      (core_reset_n),
    .filter_en  (filter_en),
    .ytap_valid (ytap_valid),
    .ytap_tag   (ytap_tag),
    .ytap_x0    (ytap_x0),
    .ytap_x1    (ytap_x1),
    .ytap_x2    (ytap_x2),
    .ytap_x3    (ytap_x3),
    .ytap_x4    (ytap_x4),
    .ltap_valid (ltap_valid),
    .ltap_tag   (ltap_tag),
    .ltap_w0    (ltap_w0),
    .ltap_w2    (ltap_w2),
    .ltap_w4    (ltap_w4),
    .ll1_valid  (ll1_valid),
    .ll1_tag    (ll1_tag),
    .ll1_data   (ll1_data),
    .sb_valid   (sb_valid),
    .sb_tag     (sb_tag),
    .sb_ll2     (sb_ll2),
    .sb_d1      (sb_d1),
    .sb_d2      (sb_d2)
  );

  // Score moire against texture
  dmr_classifier #(
    .CLS_WINDOW (CLS_WINDOW)
  ) u_classifier (
    .clk          (clk_cls),
    .column_clk   (clk_col),
    .sum_clk      (clk_sum),
    .rst_n        (core_reset_n),
    .sb_valid     (sb_valid),
    .window_valid (cls_window_valid),
    .sb_tag       (sb_tag),
    .sb_d1        (sb_d1),
    .sb_d2        (sb_d2),
    .cls_valid    (cls_valid),
    .cls_tag      (cls_tag),
    .cls_score    (cls_score)
  );

  // Shrink the details
  dmr_shrink u_shrink (
    .clk       (clk_shr),
    .rst_n     (core_reset_n),
    .thr       (threshold),
    .cls_valid (cls_valid),
    .cls_tag   (cls_tag),
    .cls_score (cls_score),
    .al_valid  (al_valid),
    .al_tag    (al_tag),
    .al_ll2    (al_ll2),
    .al_d1     (al_d1),
    .al_d2     (al_d2),
    .sh_valid  (sh_valid),
    .sh_tag    (sh_tag),
    .sh_ll2    (sh_ll2),
    .sh_d1     (sh_d1),
    .sh_d2     (sh_d2),
    .sh_hit    (sh_hit)
  );

  // Reconstruct and send the output
  dmr_recon #(
    .CLS_WINDOW (CLS_WINDOW)
  ) u_recon (
    .clk_rec    (clk_rec),
    .clk_out    (clk_out),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .bypass     (bypass),
    .sb_valid   (sb_valid),
    .sb_tag     (sb_tag),
    .sb_ll2     (sb_ll2),
    .sb_d1      (sb_d1),
    .sb_d2      (sb_d2),
    .al_valid   (al_valid),
    .al_tag     (al_tag),
    .al_ll2     (al_ll2),
    .al_d1      (al_d1),
    .al_d2      (al_d2),
    .sh_valid   (sh_valid),
    .sh_tag     (sh_tag),
    .sh_ll2     (sh_ll2),
    .sh_d1      (sh_d1),
    .sh_d2      (sh_d2),
    .sh_hit     (sh_hit),
    .ytap_valid (ytap_valid),
    .ytap_tag   (ytap_tag),
    .ytap_x3    (ytap_x3),
    .vout_valid (vout_valid),
    .vout_data  (vout_data),
    .vout_sof   (vout_sof),
    .vout_eol   (vout_eol),
    .vout_eof   (vout_eof),
    .vout_hit   (vout_hit)
  );

  // Count the moire samples of each frame
  dmr_moire u_moire (
    .clk         (clk_out),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .vout_valid  (vout_valid),
    .vout_eof    (vout_eof),
    .vout_hit    (vout_hit),
    .moire_count (moire_count)
  );

  // Tie off the scan outputs until the scan stage rewires them
  assign scan_out = '0;

endmodule
