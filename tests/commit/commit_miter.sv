// Frame control against a mutant of COMMIT_APPLIED

module commit_miter
  import dmr_pkg::*;
(
  input  logic              clk,
  input  logic              reset_n,
  input  logic              vin_valid,
  input  logic [19:0]       vin_data,
  input  logic              vin_sof,
  input  logic              vin_eol,
  input  logic              vin_eof,
  input  logic              committed_bypass,
  input  logic              committed_hold,
  input  logic [1:0][2:0][11:0] committed_threshold,
  input  logic              commit_toggle,
  input  logic [7:0]        clear_request,
  input  logic              register_reset
);

  localparam int PORT_BITS = 1 + 7 + 1 + 16 + 12 + 1 + 20 + $bits(tag_t) + 1 + 1 + 72 + 7;

  logic [PORT_BITS-1:0] rtl_ports;
  logic [PORT_BITS-1:0] mutant_ports;

  // Drive both copies from the same inputs
  // The proof assumes this of the inputs:
  //   * scan_en is held low, so the gates' test enable is off and scan shift is not covered.
  //   * clk and reset_n are free at every step of the solver's clock (multiclock), so any clock waveform is
  //     allowed and reset_n may rise or fall at any step, with or without a clk edge.
  //   * reset_n is low from the start up to the first clk edge (below).
  //   * The library's latch clock gate is the model of tests/equiv/gate_model.sv.
  dmr_ctrl u_rtl (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (1'b0),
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
    .core_ready          (rtl_ports[0]),
    .status              (rtl_ports[7:1]),
    .commit_applied      (rtl_ports[8]),
    .frame_count         (rtl_ports[24:9]),
    .line_count          (rtl_ports[36:25]),
    .step_valid          (rtl_ports[37]),
    .step_data           (rtl_ports[57:38]),
    .step_tag            (rtl_ports[58 +: $bits(tag_t)]),
    .bypass              (rtl_ports[58 + $bits(tag_t)]),
    .filter_en           (rtl_ports[59 + $bits(tag_t)]),
    .threshold           (rtl_ports[60 + $bits(tag_t) +: 72]),
    .ylb_enable          (rtl_ports[132 + $bits(tag_t)]),
    .llb_enable          (rtl_ports[133 + $bits(tag_t)]),
    .ana_enable          (rtl_ports[134 + $bits(tag_t)]),
    .cls_enable          (rtl_ports[135 + $bits(tag_t)]),
    .shr_enable          (rtl_ports[136 + $bits(tag_t)]),
    .rec_enable          (rtl_ports[137 + $bits(tag_t)]),
    .out_enable          (rtl_ports[138 + $bits(tag_t)])
  );

  dmr_ctrl_mutant u_mutant (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (1'b0),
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
    .core_ready          (mutant_ports[0]),
    .status              (mutant_ports[7:1]),
    .commit_applied      (mutant_ports[8]),
    .frame_count         (mutant_ports[24:9]),
    .line_count          (mutant_ports[36:25]),
    .step_valid          (mutant_ports[37]),
    .step_data           (mutant_ports[57:38]),
    .step_tag            (mutant_ports[58 +: $bits(tag_t)]),
    .bypass              (mutant_ports[58 + $bits(tag_t)]),
    .filter_en           (mutant_ports[59 + $bits(tag_t)]),
    .threshold           (mutant_ports[60 + $bits(tag_t) +: 72]),
    .ylb_enable          (mutant_ports[132 + $bits(tag_t)]),
    .llb_enable          (mutant_ports[133 + $bits(tag_t)]),
    .ana_enable          (mutant_ports[134 + $bits(tag_t)]),
    .cls_enable          (mutant_ports[135 + $bits(tag_t)]),
    .shr_enable          (mutant_ports[136 + $bits(tag_t)]),
    .rec_enable          (mutant_ports[137 + $bits(tag_t)]),
    .out_enable          (mutant_ports[138 + $bits(tag_t)])
  );

  // Start both copies in reset, in the same state
  // The core reset is held low up to the first clk edge. Registers without an asynchronous reset power up
  // with any value, but the same value in both copies.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!reset_n);
      assume (u_rtl.in_data == u_mutant.in_data);
      assume (u_rtl.step_data == u_mutant.step_data);
      assume (u_rtl.commit_mark == u_mutant.commit_mark);
      assume (u_rtl.core_ready == u_mutant.core_ready);
      assume (u_rtl.clear_seen == u_mutant.clear_seen);
      assume (u_rtl.status == u_mutant.status);
      assume (u_rtl.commit_applied == u_mutant.commit_applied);
      assume (u_rtl.frame_count == u_mutant.frame_count);
      assume (u_rtl.line_count == u_mutant.line_count);
      assume (u_rtl.u_gate_shadow.u_cell.enable_latched == u_mutant.u_gate_shadow.u_cell.enable_latched);
      assume (u_rtl.u_gate_step.u_cell.enable_latched == u_mutant.u_gate_step.u_cell.enable_latched);
      assume (u_rtl.u_gate_count.u_cell.enable_latched == u_mutant.u_gate_count.u_cell.enable_latched);
      assume (u_rtl.u_gate_position.u_cell.enable_latched == u_mutant.u_gate_position.u_cell.enable_latched);
      assume (u_rtl.u_gate_status.u_cell.enable_latched == u_mutant.u_gate_status.u_cell.enable_latched);
    end
  end

  // Compare every output port
  always_comb begin
    port_equal: assert (rtl_ports == mutant_ports);
  end

  // Prove the pending commit invariant of the RTL
  // A pending commit always has a shadow load armed. So does a commit flag that differs from commit_seen,
  // which happens only in the cycle after a core reset, where load_armed is set by the reset.
  always_comb begin
    pending_armed: assert (!u_rtl.commit_pending || u_rtl.load_armed);
    flag_armed: assert (u_rtl.commit_seen == u_rtl.commit_mark || u_rtl.load_armed);
  end

  // Relate the state of the two copies
  always_comb begin
    assert (u_rtl.in_valid == u_mutant.in_valid);
    assert (u_rtl.in_data == u_mutant.in_data);
    assert (u_rtl.in_sof == u_mutant.in_sof);
    assert (u_rtl.in_eol == u_mutant.in_eol);
    assert (u_rtl.in_eof == u_mutant.in_eof);
    assert (u_rtl.state == u_mutant.state);
    assert (u_rtl.pair == u_mutant.pair);
    assert (u_rtl.replay_line == u_mutant.replay_line);
    assert (u_rtl.drain == u_mutant.drain);
    assert (u_rtl.drain_filtered == u_mutant.drain_filtered);
    assert (u_rtl.frame_filtered == u_mutant.frame_filtered);
    assert (u_rtl.line == u_mutant.line);
    assert (u_rtl.period == u_mutant.period);
    assert (u_rtl.line_clocks == u_mutant.line_clocks);
    assert (u_rtl.idle_clocks == u_mutant.idle_clocks);
    assert (u_rtl.commit_seen == u_mutant.commit_seen);
    assert (u_rtl.load_armed == u_mutant.load_armed);
    assert (u_rtl.shadow_hold == u_mutant.shadow_hold);
    assert (u_rtl.clear_seen == u_mutant.clear_seen);
    assert (u_rtl.commit_mark == u_mutant.commit_mark);
    assert (u_rtl.applied_clear_seen == u_mutant.applied_clear_seen);
    assert (u_rtl.u_gate_shadow.u_cell.enable_latched == u_mutant.u_gate_shadow.u_cell.enable_latched);
    assert (u_rtl.u_gate_step.u_cell.enable_latched == u_mutant.u_gate_step.u_cell.enable_latched);
    assert (u_rtl.u_gate_count.u_cell.enable_latched == u_mutant.u_gate_count.u_cell.enable_latched);
    assert (u_rtl.u_gate_position.u_cell.enable_latched == u_mutant.u_gate_position.u_cell.enable_latched);
    assert (u_rtl.u_gate_status.u_cell.enable_latched == u_mutant.u_gate_status.u_cell.enable_latched);
  end

  // Relate the pending marks
  // pending_kept_at_load keeps its mark after the load, but a kept mark has no load armed.
`ifdef PENDING_KEPT
  always_comb begin
    assert (!u_rtl.commit_pending || u_mutant.commit_pending);
    kept_unarmed: assert (u_rtl.commit_pending || !u_mutant.commit_pending || !u_rtl.load_armed);
  end
`else
  always_comb begin
    assert (u_rtl.commit_pending == u_mutant.commit_pending);
  end
`endif

  // Reach a set bit after reset, and a kept mark
  // These show that the assumptions leave the bit's setting and the mutant's own state reachable.
  always_comb begin
    if (started && reset_n) begin
      bit_set: cover (u_rtl.shadow_load && u_rtl.commit_fresh);
`ifdef PENDING_KEPT
      mark_kept: cover (u_mutant.commit_pending && !u_rtl.commit_pending);
`endif
    end
  end

endmodule
