// Scan shift test

`timescale 1ns/1ps

module dmr_scan_tb;

  `include "chains.svh"

  localparam int CHAINS = 24;
  localparam real PERIOD = 40.0;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b1;
  logic axi_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;
  logic vout_valid;
  logic [19:0] vout_data;
  logic vout_sof;
  logic vout_eol;
  logic vout_eof;
  logic s_axi_awready;
  logic s_axi_wready;
  logic s_axi_bvalid;
  logic [1:0] s_axi_bresp;
  logic s_axi_arready;
  logic s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  int limit = 450;
  int longest = 500;
  int failures = 0;
  int length [CHAINS];
  logic inverts [CHAINS];

  // The functional inputs stay low; both clocks shift together at 25 MHz
  dmr_top dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .vin_valid     (1'b0),
    .vin_data      (20'd0),
    .vin_sof       (1'b0),
    .vin_eol       (1'b0),
    .vin_eof       (1'b0),
    .vout_valid    (vout_valid),
    .vout_data     (vout_data),
    .vout_sof      (vout_sof),
    .vout_eol      (vout_eol),
    .vout_eof      (vout_eof),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (8'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (8'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Pulse both clocks once
  // Inputs change and outputs are sampled in the middle of the low phase.
  task automatic pulse();
    #(PERIOD / 4);
    clk = 1'b1;
    axi_clk = 1'b1;
    #(PERIOD / 2);
    clk = 1'b0;
    axi_clk = 1'b0;
    #(PERIOD / 4);
  endtask

  // Shift one bit into every chain and return the bits that leave them
  task automatic shift(input logic [23:0] bits, output logic [23:0] leaving);
    scan_in = bits;
    #(PERIOD / 8);
    leaving = scan_out;
    pulse();
  endtask

  // Load a pattern and return what was in the chains before
  // Position 0 of a chain is the register next to its scan input.
  task automatic load(input logic pattern [CHAINS][512], output logic unloaded [CHAINS][512]);
    logic [23:0] bits;
    logic [23:0] leaving;
    for (int cycle = 0; cycle < longest; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position = longest - 1 - cycle;
        bits[chain] = position < length[chain] ? pattern[chain][position] : 1'b0;
      end
      shift(bits, leaving);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position = length[chain] - 1 - cycle;
        if (position >= 0) unloaded[chain][position] = leaving[chain] ^ inverts[chain];
      end
    end
  endtask

  logic pattern [CHAINS][512];
  logic loaded [CHAINS][512];
  logic captured_low [CHAINS][512];
  logic captured_high [CHAINS][512];
  logic ignored [CHAINS][512];
  logic [23:0] leaving;
  int seen [CHAINS];
  int total;
  int differences;
  int changes;

  initial begin
    if ($value$plusargs("limit=%d", limit)) $display("scan: chain limit %0d", limit);

    // Flush the chains with zeros
    $display("scan: flushing %0d chains with zeros", CHAINS);
    for (int cycle = 0; cycle < longest + 8; cycle++) shift('0, leaving);
    for (int chain = 0; chain < CHAINS; chain++) begin
      inverts[chain] = leaving[chain];
      if ($isunknown(leaving[chain])) begin
        $display("scan: FAIL chain %0d gives %b after the flush", chain, leaving[chain]);
        failures++;
      end
    end

    // Measure each chain with a single one
    $display("scan: measuring the chains");
    for (int chain = 0; chain < CHAINS; chain++) seen[chain] = -1;
    for (int cycle = 0; cycle <= longest + 8; cycle++) begin
      shift(cycle == 0 ? '1 : '0, leaving);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (seen[chain] < 0 && (leaving[chain] ^ inverts[chain]) === 1'b1) seen[chain] = cycle;
      end
    end
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = seen[chain];
      total += seen[chain] > 0 ? seen[chain] : 0;
      if (seen[chain] <= 0) begin
        $display("scan: FAIL chain %0d passes no data", chain);
        failures++;
      end else if (seen[chain] > limit || seen[chain] != TRACED_LENGTH[chain]) begin
        $display("scan: FAIL chain %0d has %0d registers, traced %0d, limit %0d", chain, seen[chain], TRACED_LENGTH[chain], limit);
        failures++;
      end else begin
        $display("scan: chain %0d has %0d registers%s", chain, seen[chain], inverts[chain] ? ", inverted" : "");
      end
    end
    if (total != SCAN_REGISTERS) begin
      $display("scan: FAIL %0d registers on the chains, %0d in the netlist", total, SCAN_REGISTERS);
      failures++;
    end
    if (failures) begin
      $display("scan: FAIL (%0d)", failures);
      $fatal(1, "scan: chains broken");
    end

    // Shift a random pattern through and back
    $display("scan: shifting a random pattern through every register");
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < 512; position++) pattern[chain][position] = $urandom_range(0, 1);
    end
    load(pattern, loaded);
    load(pattern, loaded);
    differences = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < length[chain]; position++) begin
        if (loaded[chain][position] !== pattern[chain][position]) differences++;
      end
    end
    if (differences) begin
      $display("scan: FAIL %0d bits came back changed", differences);
      failures++;
    end else begin
      $display("scan: %0d bits came back unchanged", total);
    end

    // Load, capture and unload with the synchronizers at zero, then at one
    // With scan_mode high the internal resets follow the reset pins, so the two captures differ only
    // in the synchronizers' own second stages and in the registers that capture the macros' read data,
    // whose words the shifts have written differently by then.
    for (int index = 0; index < SYNCHRONIZERS; index++) pattern[SYNCHRONIZER_CHAIN[index]][SYNCHRONIZER_POSITION[index]] = 1'b0;
    load(pattern, loaded);
    scan_en = 1'b0;
    pulse();
    scan_en = 1'b1;
    load(pattern, captured_low);
    for (int index = 0; index < SYNCHRONIZERS; index++) pattern[SYNCHRONIZER_CHAIN[index]][SYNCHRONIZER_POSITION[index]] = 1'b1;
    load(pattern, loaded);
    scan_en = 1'b0;
    pulse();
    scan_en = 1'b1;
    load(pattern, captured_high);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < 512; position++) ignored[chain][position] = 1'b0;
    end
    for (int index = 0; index < SYNCHRONIZERS; index++) ignored[SYNCHRONIZER_CHAIN[index]][SYNCHRONIZER_POSITION[index]] = 1'b1;
    for (int index = 0; index < MACRO_CAPTURES; index++) ignored[MACRO_CAPTURE_CHAIN[index]][MACRO_CAPTURE_POSITION[index]] = 1'b1;
    differences = 0;
    changes = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < length[chain]; position++) begin
        if (!ignored[chain][position] && captured_low[chain][position] !== captured_high[chain][position]) begin
          if (differences < 10) $display("scan: chain %0d position %0d captured %b with the synchronizers at zero, %b at one",
                                         chain, position, captured_low[chain][position], captured_high[chain][position]);
          differences++;
        end
        if (captured_high[chain][position] !== pattern[chain][position]) changes++;
      end
    end
    $display("scan: capture changed %0d of %0d registers", changes, total);
    if (differences) begin
      $display("scan: FAIL %0d registers captured differently with the synchronizers at zero", differences);
      failures++;
    end
    if (!changes) begin
      $display("scan: FAIL the capture changed nothing");
      failures++;
    end

    if (failures) begin
      $display("scan: FAIL (%0d)", failures);
      $fatal(1, "scan: failed");
    end
    $display("scan: PASS");
    $finish;
  end

endmodule
