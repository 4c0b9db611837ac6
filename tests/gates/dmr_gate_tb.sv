// Root clock gate activity

`timescale 1ns/1ps

module dmr_gate_tb;

  // The first RESET_GATES open during the core reset; the classifier windows' two gates after them open only
  // with a valid window step, which is low in the core reset. The first FILTER_GATES and the window gates
  // belong to the filter.
  localparam int GATES = 9;
  localparam int RESET_GATES = 7;
  localparam int FILTER_GATES = 5;
  localparam string NAMES [GATES] = '{"llb", "ana", "cls", "shr", "rec", "ylb", "out", "col", "sum"};

  dmr_tb bench ();

  logic [GATES-1:0] gated;
  logic reset_low;
  int reset_edges;
  int missed [GATES];
  int opened [GATES];
  int edges [GATES];
  int failures;

  // Gated clocks, in the order of NAMES from bit 0
  assign gated = {bench.dut.clk_sum, bench.dut.clk_col, bench.dut.clk_out, bench.dut.clk_ylb, bench.dut.clk_rec,
                  bench.dut.clk_shr, bench.dut.clk_cls, bench.dut.clk_ana, bench.dut.clk_llb};

  // Sample the core reset while the clock is low, as the gates' latches do
  always @(negedge bench.dut.clk) begin
    reset_low <= bench.dut.core_reset_n === 1'b0;
  end

  // During the core reset the reset gates must pass every clock edge, so that the registers behind them see
  // one, and the window gates none
  always @(posedge bench.dut.clk) begin
    if (reset_low) begin
      reset_edges++;
      #1;
      for (int g = 0; g < GATES; g++) begin
        if (g < RESET_GATES && gated[g] !== 1'b1) begin
          missed[g]++;
        end
        if (g >= RESET_GATES && gated[g] !== 1'b0) begin
          opened[g]++;
        end
      end
    end
  end

  // Count the edges that each gate passes outside the reset
  for (genvar g = 0; g < GATES; g++) begin : g_count
    always @(posedge gated[g]) begin
      if (bench.dut.core_reset_n === 1'b1 && bench.dut.scan_en === 1'b0) begin
        edges[g]++;
      end
    end
  end

  // Judge the run when the bench ends it
  // The idle run has only bypass and held frames, in which the specification keeps the filter's gates closed.
  final begin
    $display("gates: %0d clock edges during the core reset", reset_edges);
    if (reset_edges == 0) begin
      $display("gates: no core reset was seen");
      failures++;
    end
    for (int g = 0; g < GATES; g++) begin
      if (g < RESET_GATES) begin
        $display("gates: u_gate_%s passed %0d edges outside the reset and missed %0d during it", NAMES[g], edges[g],
                 missed[g]);
      end else begin
        $display("gates: u_gate_%s passed %0d edges outside the reset and %0d during it", NAMES[g], edges[g],
                 opened[g]);
      end
      if (missed[g] != 0) begin
        failures++;
      end
      if (opened[g] != 0) begin
        $display("gates: u_gate_%s opened during the core reset", NAMES[g]);
        failures++;
      end
      if ((g < FILTER_GATES || g >= RESET_GATES) && edges[g] != 0) begin
        $display("gates: u_gate_%s opened without a filtered frame", NAMES[g]);
        failures++;
      end
      if (g >= FILTER_GATES && g < RESET_GATES && edges[g] == 0) begin
        $display("gates: u_gate_%s never opened in the bypass frames", NAMES[g]);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("GATES PASS");
    end else begin
      $display("GATES FAIL (%0d)", failures);
    end
  end

endmodule
