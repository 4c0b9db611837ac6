// Register port across a core reset

`timescale 1ns/100fs

module dmr_axi_reset_tb;

  localparam real CLOCK_PERIOD_NS = 11.111;
  localparam real OUTPUT_DELAY_NS = 10.7;
  localparam int RESET_CYCLES = 4;
  localparam int OPEN_WAIT = 16;
  localparam int RESPONSE_WAIT = 32;
  localparam int QUIET_CYCLES = 8;
  localparam logic [7:0] ID_ADDRESS = 8'h00;
  localparam logic [7:0] T_LH1_ADDRESS = 8'h10;
  localparam logic [31:0] BLOCK_ID = 32'h444D_5203;
  localparam real TIME_LIMIT_NS = 1.0e6;

  typedef enum {WRITE_TOGETHER, ADDRESS_FIRST, DATA_FIRST, READ} transfer_t;

  // Clocks and resets
  logic clk;
  logic axi_clk;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic core_reset_n;
  logic register_reset_n;
  logic core_ready;

  // Register port
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [7:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [7:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b1;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  // Port outputs as the master sees them
  logic seen_awready;
  logic seen_wready;
  logic seen_bvalid;
  logic seen_arready;
  logic seen_rvalid;
  logic [31:0] seen_rdata;

  // Unused bank outputs
  logic committed_bypass;
  logic committed_hold;
  logic [1:0][2:0][11:0] committed_threshold;
  logic commit_toggle;
  logic [7:0] clear_request;
  logic register_reset;

  // Master state
  int failures = 0;
  int edge_count;
  bit address_pending;
  bit data_pending;
  bit read_pending;
  bit reset_released;
  bit address_taken;
  bit data_taken;
  bit data_follows;
  bit address_follows;
  int writes_handed;
  int reads_handed;
  int write_responses;
  int read_responses;
  logic [31:0] read_data;
  string handover;
  real ready_low_time;

  // Synchronize the resets as the top level does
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

  dmr_regs u_regs (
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
    .status              (7'h00),
    .commit_applied      (1'b0),
    .frame_count         (16'h0000),
    .line_count          (12'h000),
    .moire_count         (22'h000000)
  );

  // Toggle axi_clk on every clk rise, so that it rises with every second one
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(CLOCK_PERIOD_NS / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(CLOCK_PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  // Raise the core's ready flag as frame control does
  always @(posedge clk) begin
    core_ready <= core_reset_n;
  end

  // Delay the port's outputs to the master by the AXI4-Lite output delay
  // The master then decides on what the pins showed 10.7 ns before its edge, the latest change that the port's
  // timing promises it. The delays are transport delays, so a short pulse still reaches the master.
  always @(s_axi_awready) seen_awready <= #(OUTPUT_DELAY_NS) s_axi_awready;
  always @(s_axi_wready) seen_wready <= #(OUTPUT_DELAY_NS) s_axi_wready;
  always @(s_axi_bvalid) seen_bvalid <= #(OUTPUT_DELAY_NS) s_axi_bvalid;
  always @(s_axi_arready) seen_arready <= #(OUTPUT_DELAY_NS) s_axi_arready;
  always @(s_axi_rvalid) seen_rvalid <= #(OUTPUT_DELAY_NS) s_axi_rvalid;
  always @(s_axi_rdata) seen_rdata <= #(OUTPUT_DELAY_NS) s_axi_rdata;

  // Note when the ready outputs last went low together
  always @(s_axi_awready or s_axi_wready or s_axi_arready) begin
    if ({s_axi_awready, s_axi_wready, s_axi_arready} === 3'b000) begin
      ready_low_time = $realtime;
    end
  end

  // Bound the run
  initial begin
    #(TIME_LIMIT_NS);
    fail($sformatf("time limit of %0.1f us reached", TIME_LIMIT_NS / 1.0e3));
    $display("axi_reset: FAIL");
    $finish;
  end

  function automatic void fail(string message);
    failures++;
    $display("axi_reset: FAIL %s", message);
    $error("axi_reset: %s", message);
  endfunction

  function automatic string kind_name(transfer_t kind);
    case (kind)
      WRITE_TOGETHER: return "write, address and data together";
      ADDRESS_FIRST: return "write, address alone";
      DATA_FIRST: return "write, data alone";
      default: return "read";
    endcase
  endfunction

  // Reset both domains and wait for the port to open
  task automatic reset_both();
    int waited;

    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_arvalid <= 1'b0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge axi_clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;

    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
    end while ({seen_awready, seen_wready, seen_arready} !== 3'b111 && waited < OPEN_WAIT);
    if ({seen_awready, seen_wready, seen_arready} !== 3'b111) begin
      fail($sformatf("the port did not open within %0d axi_clk cycles of the release", OPEN_WAIT));
    end

    address_pending = 1'b0;
    data_pending = 1'b0;
    read_pending = 1'b0;
    address_taken = 1'b0;
    data_taken = 1'b0;
    data_follows = 1'b0;
    address_follows = 1'b0;
    writes_handed = 0;
    reads_handed = 0;
    write_responses = 0;
    read_responses = 0;
    handover = "";
  endtask

  // Take the handshakes of one axi_clk edge
  // Both views are sampled before the edge's updates. The port takes a handshake where its own pins show valid
  // and ready high, the master where its delayed copies do.
  task automatic step();
    bit master_address;
    bit master_data;
    bit master_response;
    bit master_read;
    bit master_read_data;
    bit port_address;
    bit port_data;
    bit port_response;
    bit port_read;
    bit port_read_data;

    @(posedge axi_clk);
    edge_count++;

    master_address = s_axi_awvalid && seen_awready === 1'b1;
    master_data = s_axi_wvalid && seen_wready === 1'b1;
    master_response = s_axi_bready && seen_bvalid === 1'b1;
    master_read = s_axi_arvalid && seen_arready === 1'b1;
    master_read_data = s_axi_rready && seen_rvalid === 1'b1;
    port_address = s_axi_awvalid && s_axi_awready === 1'b1;
    port_data = s_axi_wvalid && s_axi_wready === 1'b1;
    port_response = s_axi_bready && s_axi_bvalid === 1'b1;
    port_read = s_axi_arvalid && s_axi_arready === 1'b1;
    port_read_data = s_axi_rready && s_axi_rvalid === 1'b1;

    // Compare the two views
    if (master_address != port_address) begin
      fail($sformatf("write address handshake on edge %0d: master %b, port %b", edge_count, master_address,
                     port_address));
    end
    if (master_data != port_data) begin
      fail($sformatf("write data handshake on edge %0d: master %b, port %b", edge_count, master_data, port_data));
    end
    if (master_response != port_response) begin
      fail($sformatf("write response handshake on edge %0d: master %b, port %b", edge_count, master_response,
                     port_response));
    end
    if (master_read != port_read) begin
      fail($sformatf("read address handshake on edge %0d: master %b, port %b", edge_count, master_read, port_read));
    end
    if (master_read_data != port_read_data) begin
      fail($sformatf("read data handshake on edge %0d: master %b, port %b", edge_count, master_read_data,
                     port_read_data));
    end

    // Hand over what the master took
    if (master_address) begin
      s_axi_awvalid <= 1'b0;
      address_pending = 1'b0;
      address_taken = 1'b1;
      handover = {handover, $sformatf(" address %0d", edge_count)};
      if (data_follows) begin
        s_axi_wvalid <= 1'b1;
        data_pending = 1'b1;
        data_follows = 1'b0;
      end
    end
    if (master_data) begin
      s_axi_wvalid <= 1'b0;
      data_pending = 1'b0;
      data_taken = 1'b1;
      handover = {handover, $sformatf(" data %0d", edge_count)};
      if (address_follows) begin
        s_axi_awvalid <= 1'b1;
        address_pending = 1'b1;
        address_follows = 1'b0;
      end
    end
    if (address_taken && data_taken) begin
      writes_handed++;
      address_taken = 1'b0;
      data_taken = 1'b0;
    end
    if (master_read) begin
      s_axi_arvalid <= 1'b0;
      read_pending = 1'b0;
      reads_handed++;
      handover = {handover, $sformatf(" read %0d", edge_count)};
    end

    // Count the responses
    if (master_response) begin
      write_responses++;
      handover = {handover, $sformatf(" response %0d", edge_count)};
      if (write_responses > writes_handed) begin
        fail($sformatf("write response %0d on edge %0d, with %0d writes handed over", write_responses, edge_count,
                       writes_handed));
      end
    end
    if (master_read_data) begin
      read_responses++;
      read_data = seen_rdata;
      handover = {handover, $sformatf(" read data %0d", edge_count)};
      if (read_responses > reads_handed) begin
        fail($sformatf("read response %0d on edge %0d, with %0d reads handed over", read_responses, edge_count,
                       reads_handed));
      end
    end
  endtask

  function automatic bit idle();
    return !address_pending && !data_pending && !read_pending && !address_taken && !data_taken
      && write_responses == writes_handed && read_responses == reads_handed;
  endfunction

  // Step until every transfer is answered, then watch for responses that no transfer asked for
  task automatic finish_transfers(string label);
    int waited;

    waited = 0;
    while (!(idle() && reset_released) && waited < RESPONSE_WAIT) begin
      step();
      if (reset_released) begin
        waited++;
      end
    end
    if (!idle()) begin
      fail($sformatf("%s not finished %0d axi_clk cycles after the release: %0d of %0d writes and %0d of %0d reads answered",
                     label, RESPONSE_WAIT, write_responses, writes_handed, read_responses, reads_handed));
    end
    repeat (QUIET_CYCLES) step();
  endtask

  // Pull rst_n low for its minimum length
  task automatic pulse_core_reset(real delay);
    reset_released = 1'b0;
    #(delay);
    rst_n = 1'b0;
    #(2.0 * RESET_CYCLES * CLOCK_PERIOD_NS);
    rst_n = 1'b1;
    reset_released = 1'b1;
  endtask

  // Check that the ready outputs are low from the first clk edge of the core reset until the release
  // That edge is the mid edge where rst_n falls in the first clk cycle of an axi_clk cycle, and the next
  // axi_clk edge otherwise.
  task automatic check_closed(output real low_since, output real closing);
    @(negedge rst_n);
    @(posedge clk);
    closing = $realtime;
    #(0.001);
    if ({s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b000) begin
      fail($sformatf("ready outputs awready %b, wready %b, arready %b just after the clk edge at %0.3f ns",
                     s_axi_awready, s_axi_wready, s_axi_arready, closing));
      low_since = -1.0;
    end else begin
      low_since = ready_low_time;
    end

    while (rst_n !== 1'b1) begin
      @(s_axi_awready or s_axi_wready or s_axi_arready or rst_n);
      if (rst_n !== 1'b1 && {s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b000) begin
        fail($sformatf("a ready output rose at %0.3f ns during the core reset", $realtime));
      end
    end
  endtask

  // Run one transfer across a core reset
  task automatic run_case(transfer_t kind, bit after_mid, int tenths, output bit passed);
    int failures_before;
    real start;
    real fall;
    real closing;
    real expected_closing;
    real low_since;
    logic [11:0] value;
    string name;
    string closed;
    string outcome;

    failures_before = failures;
    name = $sformatf("%s, rst_n %0.1f clk after the %s edge", kind_name(kind), tenths / 10.0,
                     after_mid ? "mid" : "coincident");
    value = 12'(16 * tenths + 8 * after_mid + kind + 1);
    reset_both();

    // Present the transfer on an axi_clk edge and time the reset from it
    @(posedge axi_clk);
    start = $realtime;
    edge_count = 0;
    fall = ((after_mid ? 1.0 : 0.0) + tenths / 10.0) * CLOCK_PERIOD_NS;
    expected_closing = (after_mid ? 2.0 : 1.0) * CLOCK_PERIOD_NS;
    if ({seen_awready, seen_wready, seen_arready} !== 3'b111) begin
      fail($sformatf("%s: the port is not open when the transfer starts", name));
    end
    s_axi_awaddr <= T_LH1_ADDRESS;
    s_axi_wdata <= {20'h0, value};
    s_axi_wstrb <= 4'b0011;
    s_axi_araddr <= ID_ADDRESS;
    case (kind)
      WRITE_TOGETHER: begin
        s_axi_awvalid <= 1'b1;
        s_axi_wvalid <= 1'b1;
        address_pending = 1'b1;
        data_pending = 1'b1;
      end
      ADDRESS_FIRST: begin
        s_axi_awvalid <= 1'b1;
        address_pending = 1'b1;
        data_follows = 1'b1;
      end
      DATA_FIRST: begin
        s_axi_wvalid <= 1'b1;
        data_pending = 1'b1;
        address_follows = 1'b1;
      end
      default: begin
        s_axi_arvalid <= 1'b1;
        read_pending = 1'b1;
      end
    endcase

    reset_released = 1'b0;
    fork
      pulse_core_reset(fall);
      check_closed(low_since, closing);
    join_none

    finish_transfers(name);
    wait fork;

    // Check the data of the transfer
    if (kind == READ) begin
      if (read_responses == 1 && read_data !== BLOCK_ID) begin
        fail($sformatf("%s: ID read 0x%08h, expected 0x%08h", name, read_data, BLOCK_ID));
      end
    end else if (writes_handed == 1 && write_responses == 1) begin
      @(posedge axi_clk);
      s_axi_araddr <= T_LH1_ADDRESS;
      s_axi_arvalid <= 1'b1;
      read_pending = 1'b1;
      finish_transfers({name, ", read back"});
      if (read_data !== {20'h0, value}) begin
        fail($sformatf("%s: T_LH1 read back 0x%08h, expected 0x%08h", name, read_data, {20'h0, value}));
      end
    end

    if (closing - start - expected_closing > 0.001 || closing - start - expected_closing < -0.001) begin
      fail($sformatf("%s: the first clk edge of the reset came %0.3f ns after the transfer started, not %0.3f ns",
                     name, closing - start, expected_closing));
    end

    passed = failures == failures_before;
    outcome = passed ? "pass" : "FAIL";
    if (low_since < 0.0) begin
      closed = $sformatf("ready still high at %0.1f ns", closing - start);
    end else begin
      closed = $sformatf("ready low at %0.1f ns (by %0.1f)", low_since - start, closing - start);
    end
    $display("axi_reset: %s: %s, edges%s, %s", name, closed, handover, outcome);
  endtask

  initial begin
    int passes;
    int cases;
    bit passed;

    passes = 0;
    cases = 0;
    $display("axi_reset: clk %0.3f ns, axi_clk %0.3f ns, master sees the port %0.1f ns late", CLOCK_PERIOD_NS,
             2.0 * CLOCK_PERIOD_NS, OUTPUT_DELAY_NS);
    repeat (8) @(posedge clk);

    for (int after_mid = 0; after_mid < 2; after_mid++) begin
      for (int tenths = 1; tenths <= 9; tenths++) begin
        for (int kind = WRITE_TOGETHER; kind <= READ; kind++) begin
          run_case(transfer_t'(kind), after_mid[0], tenths, passed);
          cases++;
          passes += passed;
        end
      end
    end

    $display("axi_reset: %0d passed, %0d failed", passes, cases - passes);
    if (failures == 0 && cases == 72) begin
      $display("axi_reset: PASS");
    end else begin
      $display("axi_reset: FAIL");
    end
    $finish;
  end

endmodule
