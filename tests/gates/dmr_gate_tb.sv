// Root clock gate activity

`timescale 1ns/1ps

module dmr_gate_tb;

  localparam int GATES = 7;
  localparam int FILTER_GATES = 5;
  localparam string NAMES [GATES] = '{"llb", "ana", "cls", "shr", "rec", "ylb", "out"};
  // The classifier windows' gates open only with a valid window step, which is low in the core reset
  localparam int WINDOW_GATES = 2;
  localparam string WINDOW_NAMES [WINDOW_GATES] = '{"col", "sum"};

  dmr_tb bench ();

  logic [GATES-1:0] gated;
  logic reset_low;
  int reset_edges;
  int missed [GATES];
  int edges [GATES];
  int failures;
  logic [WINDOW_GATES-1:0] window_gated;
  int window_reset_edges [WINDOW_GATES];
  int window_edges [WINDOW_GATES];

  // Gated clocks, filter gates first
  assign gated = {bench.dut.clk_out, bench.dut.clk_ylb, bench.dut.clk_rec, bench.dut.clk_shr,
                  bench.dut.clk_cls, bench.dut.clk_ana, bench.dut.clk_llb};

  assign window_gated = {bench.dut.clk_sum, bench.dut.clk_col};

  // Sample the core reset while the clock is low, as the gates' latches do
  always @(negedge bench.dut.clk) begin
    reset_low <= bench.dut.core_reset_n === 1'b0;
  end

  // Every gate must pass the clock edge during the core reset, so that the registers behind it see one
  always @(posedge bench.dut.clk) begin
    if (reset_low) begin
      reset_edges++;
      #1;
      for (int g = 0; g < GATES; g++) begin
        if (gated[g] !== 1'b1) begin
          missed[g]++;
        end
      end
      for (int g = 0; g < WINDOW_GATES; g++) begin
        if (window_gated[g] !== 1'b0) begin
          window_reset_edges[g]++;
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

  for (genvar g = 0; g < WINDOW_GATES; g++) begin : g_window_count
    always @(posedge window_gated[g]) begin
      if (bench.dut.core_reset_n === 1'b1 && bench.dut.scan_en === 1'b0) begin
        window_edges[g]++;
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
      $display("gates: u_gate_%s passed %0d edges outside the reset and missed %0d during it", NAMES[g], edges[g], missed[g]);
      if (missed[g] != 0) begin
        failures++;
      end
      if (g < FILTER_GATES && edges[g] != 0) begin
        $display("gates: u_gate_%s opened without a filtered frame", NAMES[g]);
        failures++;
      end
      if (g >= FILTER_GATES && edges[g] == 0) begin
        $display("gates: u_gate_%s never opened in the bypass frames", NAMES[g]);
        failures++;
      end
    end
    for (int g = 0; g < WINDOW_GATES; g++) begin
      $display("gates: u_gate_%s passed %0d edges outside the reset and %0d during it", WINDOW_NAMES[g], window_edges[g],
               window_reset_edges[g]);
      if (window_reset_edges[g] != 0) begin
        $display("gates: u_gate_%s opened during the core reset", WINDOW_NAMES[g]);
        failures++;
      end
      if (window_edges[g] != 0) begin
        $display("gates: u_gate_%s opened without a filtered frame", WINDOW_NAMES[g]);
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
