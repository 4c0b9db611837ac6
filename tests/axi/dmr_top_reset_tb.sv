// Register port across a core reset, whole block

`timescale 1ns/1ps

module dmr_top_reset_tb;

  localparam real OUTPUT_DELAY_NS = 10.7;
  localparam real SETTLE_NS = 0.001;
  localparam int RESET_CYCLES = 8;
  localparam int OPEN_WAIT = 16;
  localparam int RESPONSE_WAIT = 32;
  localparam int QUIET_CYCLES = 4;
  localparam longint WATCHDOG_CYCLES = 100000;
  localparam int CASES = 144;
  localparam int PORT_CASES = 288;
  localparam real PORT_RESET_PHASE = 0.4;
  localparam logic [7:0] ID_ADDRESS = 8'h00;
  localparam logic [7:0] T_LH1_ADDRESS = 8'h10;
  localparam logic [31:0] BLOCK_ID = 32'h444D_5203;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  typedef enum int {WRITE_TOGETHER, ADDRESS_FIRST, DATA_FIRST, READ} transfer_t;
  typedef enum int {NO_PORT_RESET, PORT_RESET_ALONE, BOTH_RESETS} port_reset_t;

  // Clocks and resets
  real period_ns;
  real clk_period_ns;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b1;
  logic axi_rst_n = 1'b1;
  longint clk_count = 0;

  // Video and scan inputs, held idle
  logic vin_valid = 1'b0;
  logic [19:0] vin_data = '0;
  logic vin_sof = 1'b0;
  logic vin_eol = 1'b0;
  logic vin_eof = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [23:0] scan_in = '0;
  wire vout_valid;
  wire [19:0] vout_data;
  wire vout_sof;
  wire vout_eol;
  wire vout_eof;
  wire [23:0] scan_out;

  // Register port
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [7:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  logic [7:0] s_axi_araddr = '0;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b1;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;

  dmr_top dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .vin_valid     (vin_valid),
    .vin_data      (vin_data),
    .vin_sof       (vin_sof),
    .vin_eol       (vin_eol),
    .vin_eof       (vin_eof),
    .vout_valid    (vout_valid),
    .vout_data     (vout_data),
    .vout_sof      (vout_sof),
    .vout_eol      (vout_eol),
    .vout_eof      (vout_eof),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Master state
  int failures = 0;
  longint start_index = 0;
  bit address_pending = 1'b0;
  bit data_pending = 1'b0;
  bit read_pending = 1'b0;
  bit address_taken = 1'b0;
  bit data_taken = 1'b0;
  bit data_follows = 1'b0;
  bit address_follows = 1'b0;
  bit reset_released = 1'b1;
  int writes_handed = 0;
  int reads_handed = 0;
  int write_responses = 0;
  int read_responses = 0;
  int port_addresses = 0;
  int port_data = 0;
  logic [31:0] read_data = '0;
  string handover = "";

  // Core reset of the running case, as clk edge numbers
  longint closing_index = NEVER;
  longint reopen_index = NEVER;
  bit guarding = 1'b0;
  string window_note = "";
  string port_note = "";

  // Toggle axi_clk on every clk rise, so that it rises with every second one
  // clk_count is raised before the edge, so that every process woken by the edge reads its number. axi_clk
  // rises on the odd numbers.
  initial begin
    period_ns = 13.333;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_count = clk_count + 1;
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Stop a run that hangs
  always @(posedge clk) begin
    if (clk_count > WATCHDOG_CYCLES) begin
      $display("top_reset: FAIL watchdog, run not finished after %0d clk cycles", WATCHDOG_CYCLES);
      $display("BENCH FAIL");
      $finish;
    end
  end

  function automatic void fail(string message);
    failures++;
    $display("top_reset: FAIL %s", message);
  endfunction

  function automatic bit is_axi_edge(longint index);
    return index % 2 == 1;
  endfunction

  // Pick a text; a conditional on two literals would pad the shorter one
  function automatic string choose(bit condition, string when_true, string when_false);
    if (condition) begin
      return when_true;
    end
    return when_false;
  endfunction

  function automatic string reset_name(port_reset_t port_reset);
    if (port_reset == BOTH_RESETS) begin
      return "both resets";
    end
    return "axi_rst_n alone";
  endfunction

  function automatic string kind_name(transfer_t kind);
    case (kind)
      WRITE_TOGETHER: return "write, address and data together";
      ADDRESS_FIRST: return "write, address first";
      DATA_FIRST: return "write, data first";
      default: return "read of ID";
    endcase
  endfunction

  // Catch a ready output that rises while the port must be closed
  // A change is confirmed one step later, so that a zero-width glitch of the gate-level netlist inside one
  // time step is not taken for a rise.
  always @(s_axi_awready or s_axi_wready or s_axi_arready) begin
    if (guarding && clk_count >= closing_index && clk_count < reopen_index
        && {s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b000) begin
      fork
        begin
          #(SETTLE_NS);
          if (guarding && clk_count >= closing_index && clk_count < reopen_index
              && {s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b000) begin
            fail($sformatf("ready outputs %b%b%b at %0.3f ns, clk edge %0d of the case, before the port may open",
                           s_axi_awready, s_axi_wready, s_axi_arready, $realtime, clk_count - start_index));
          end
        end
      join_none
    end
  end

  // Wait for the mid clk edge of the current axi_clk cycle, or of the next one from the second half
  task automatic wait_mid_edge();
    do begin
      @(posedge clk);
    end while (is_axi_edge(clk_count));
  endtask

  // Take the handshakes of the next axi_clk edge
  // The master decides on what the pins showed 10.7 ns before the edge, the latest change that the port's
  // output budget allows, and the port on its pins just before the edge. Both samples fall between the
  // mid edge and the axi_clk edge, so the master drives its next values just after the edge.
  task automatic step();
    bit master_address;
    bit master_data;
    bit master_response;
    bit master_read;
    bit master_read_data;
    bit port_address;
    bit port_data_taken;
    bit port_response;
    bit port_read;
    bit port_read_data;
    logic [31:0] master_rdata;
    logic [1:0] master_bresp;
    logic [1:0] master_rresp;
    longint edge_index;

    wait_mid_edge();

    // Sample the master's view
    #(clk_period_ns - OUTPUT_DELAY_NS);
    master_address = s_axi_awvalid && s_axi_awready === 1'b1;
    master_data = s_axi_wvalid && s_axi_wready === 1'b1;
    master_response = s_axi_bready && s_axi_bvalid === 1'b1;
    master_read = s_axi_arvalid && s_axi_arready === 1'b1;
    master_read_data = s_axi_rready && s_axi_rvalid === 1'b1;
    master_rdata = s_axi_rdata;
    master_bresp = s_axi_bresp;
    master_rresp = s_axi_rresp;

    // Sample the port's view
    #(OUTPUT_DELAY_NS - SETTLE_NS);
    port_address = s_axi_awvalid && s_axi_awready === 1'b1;
    port_data_taken = s_axi_wvalid && s_axi_wready === 1'b1;
    port_response = s_axi_bready && s_axi_bvalid === 1'b1;
    port_read = s_axi_arvalid && s_axi_arready === 1'b1;
    port_read_data = s_axi_rready && s_axi_rvalid === 1'b1;

    @(posedge axi_clk);
    edge_index = clk_count;
    #(SETTLE_NS);

    // Compare the two views
    if (master_address != port_address) begin
      fail($sformatf("write address handshake on clk edge %0d: master %b, port %b", edge_index - start_index,
                     master_address, port_address));
    end
    if (master_data != port_data_taken) begin
      fail($sformatf("write data handshake on clk edge %0d: master %b, port %b", edge_index - start_index,
                     master_data, port_data_taken));
    end
    if (master_response != port_response) begin
      fail($sformatf("write response handshake on clk edge %0d: master %b, port %b", edge_index - start_index,
                     master_response, port_response));
    end
    if (master_read != port_read) begin
      fail($sformatf("read address handshake on clk edge %0d: master %b, port %b", edge_index - start_index,
                     master_read, port_read));
    end
    if (master_read_data != port_read_data) begin
      fail($sformatf("read data handshake on clk edge %0d: master %b, port %b", edge_index - start_index,
                     master_read_data, port_read_data));
    end
    port_addresses += port_address;
    port_data += port_data_taken;

    // Hand over what the master took
    if (master_address) begin
      s_axi_awvalid = 1'b0;
      address_pending = 1'b0;
      address_taken = 1'b1;
      handover = {handover, $sformatf(" address %0d", edge_index - start_index)};
      if (data_follows) begin
        s_axi_wvalid = 1'b1;
        data_pending = 1'b1;
        data_follows = 1'b0;
      end
    end
    if (master_data) begin
      s_axi_wvalid = 1'b0;
      data_pending = 1'b0;
      data_taken = 1'b1;
      handover = {handover, $sformatf(" data %0d", edge_index - start_index)};
      if (address_follows) begin
        s_axi_awvalid = 1'b1;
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
      s_axi_arvalid = 1'b0;
      read_pending = 1'b0;
      reads_handed++;
      handover = {handover, $sformatf(" read %0d", edge_index - start_index)};
    end

    // Count the responses
    if (master_response) begin
      write_responses++;
      handover = {handover, $sformatf(" response %0d", edge_index - start_index)};
      if (write_responses > writes_handed) begin
        fail($sformatf("write response %0d on clk edge %0d, with %0d writes handed over", write_responses,
                       edge_index - start_index, writes_handed));
      end
      if (master_bresp !== 2'b00) begin
        fail($sformatf("write response %b, not OKAY", master_bresp));
      end
    end
    if (master_read_data) begin
      read_responses++;
      read_data = master_rdata;
      handover = {handover, $sformatf(" read data %0d", edge_index - start_index)};
      if (read_responses > reads_handed) begin
        fail($sformatf("read response %0d on clk edge %0d, with %0d reads handed over", read_responses,
                       edge_index - start_index, reads_handed));
      end
      if (master_rresp !== 2'b00) begin
        fail($sformatf("read response %b, not OKAY", master_rresp));
      end
    end
  endtask

  function automatic bit idle();
    return !address_pending && !data_pending && !read_pending && !address_taken && !data_taken
      && !data_follows && !address_follows && write_responses == writes_handed && read_responses == reads_handed;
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
      fail($sformatf("%s: not finished %0d axi_clk cycles after the release, %0d of %0d writes and %0d of %0d reads answered",
                     label, RESPONSE_WAIT, write_responses, writes_handed, read_responses, reads_handed));
    end
    repeat (QUIET_CYCLES) step();
  endtask

  // Clear the master's record before a transfer
  function automatic void clear_record();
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
  endfunction

  // Bring the port back to idle after a failed case
  // The register port is not reset between cases, so a half-written transfer that the master and the port
  // disagree on is completed here, with the missing address or data, to keep the next case apart.
  task automatic recover();
    int waited;

    waited = 0;
    while (waited < RESPONSE_WAIT && !({s_axi_awready, s_axi_wready, s_axi_arready} === 3'b111
                                       && s_axi_bvalid === 1'b0 && s_axi_rvalid === 1'b0)) begin
      s_axi_awvalid = s_axi_awready === 1'b1 && s_axi_wready !== 1'b1;
      s_axi_wvalid = s_axi_wready === 1'b1 && s_axi_awready !== 1'b1;
      s_axi_arvalid = 1'b0;
      @(posedge axi_clk);
      #(SETTLE_NS);
      waited++;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    $display("top_reset: port %s %0d axi_clk cycles after the failed case",
             choose(waited < RESPONSE_WAIT, "idle", "still busy"), waited);
  endtask

  // Pull rst_n low for a number of clk periods
  task automatic pulse_core_reset(real delay, int cycles);
    #(delay);
    rst_n = 1'b0;
    closing_index = clk_count + 1;
    #(cycles * clk_period_ns);
    rst_n = 1'b1;

    // Find the axi_clk edge on which the port opens again
    // The core reset ends on the second clk edge after the release, frame control raises core_ready on the
    // next one, and the register port copies it on the first axi_clk edge after that.
    reopen_index = clk_count + 4;
    if (!is_axi_edge(reopen_index)) begin
      reopen_index++;
    end
    reset_released = 1'b1;
  endtask

  // Pull axi_rst_n, alone or with rst_n, for its minimum length and wait for the port to open
  // The task returns after the mid clk edge before the opening edge, so that the next axi_clk edge opens the port.
  task automatic pulse_port_reset(port_reset_t port_reset, bit release_after_mid);
    longint falling_index;
    longint release_index;
    longint port_edge;
    longint core_edge;

    @(posedge axi_clk);
    #((release_after_mid ? clk_period_ns : 0.0) + PORT_RESET_PHASE * clk_period_ns);
    axi_rst_n = 1'b0;
    if (port_reset == BOTH_RESETS) begin
      rst_n = 1'b0;
    end
    falling_index = clk_count;
    closing_index = clk_count;
    reopen_index = NEVER;
    guarding = 1'b1;

    // Check that every ready and valid output falls at once
    #(SETTLE_NS);
    if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b00000) begin
      fail($sformatf("ready and valid outputs %b%b%b%b%b just after axi_rst_n falls", s_axi_awready, s_axi_wready,
                     s_axi_arready, s_axi_bvalid, s_axi_rvalid));
    end

    #(RESET_CYCLES * clk_period_ns - SETTLE_NS);
    axi_rst_n = 1'b1;
    rst_n = 1'b1;
    release_index = clk_count;

    // Find the axi_clk edge on which the port opens
    // The port's reset ends on the second axi_clk edge after the release. With both resets the port opens on the
    // later of that edge and the one found as in pulse_core_reset.
    port_edge = release_index + (is_axi_edge(release_index + 1) ? 3 : 4);
    core_edge = 0;
    if (port_reset == BOTH_RESETS) begin
      core_edge = release_index + (is_axi_edge(release_index + 4) ? 4 : 5);
    end
    reopen_index = port_edge > core_edge ? port_edge : core_edge;
    port_note = $sformatf("axi_rst_n falls after %0d and rises after %0d, port reset ends on %0d, ",
                          falling_index - reopen_index, release_index - reopen_index, port_edge - reopen_index);

    wait (clk_count == reopen_index - 1);
    #(SETTLE_NS);
    if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) begin
      fail($sformatf("bvalid %b and rvalid %b before the port opens", s_axi_bvalid, s_axi_rvalid));
    end
  endtask

  // Check the ready outputs at the first clk edge of the core reset and at the edge that opens the port
  task automatic check_window();
    bit address_held;
    bit data_held;

    wait (clk_count == closing_index);
    #(SETTLE_NS);
    if ({s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b000) begin
      fail($sformatf("ready outputs %b%b%b just after clk edge %0d, the first of the core reset",
                     s_axi_awready, s_axi_wready, s_axi_arready, closing_index - start_index));
    end

    wait (clk_count == reopen_index);
    #(2.0 * SETTLE_NS);
    address_held = port_addresses > port_data;
    data_held = port_data > port_addresses;
    if (s_axi_arready !== 1'b1 || s_axi_awready !== !address_held || s_axi_wready !== !data_held) begin
      fail($sformatf("ready outputs %b%b%b just after clk edge %0d, expected %b%b1 as the port opens",
                     s_axi_awready, s_axi_wready, s_axi_arready, reopen_index - start_index, !address_held,
                     !data_held));
    end
    window_note = $sformatf("closed %0d to %0d", closing_index - start_index, reopen_index - start_index);
    guarding = 1'b0;
  endtask

  // Read T_LH1 after a case and compare it with the value expected
  task automatic check_t_lh1(string name, string purpose, logic [31:0] expected);
    @(posedge axi_clk);
    #(SETTLE_NS);
    clear_record();
    s_axi_araddr = T_LH1_ADDRESS;
    s_axi_arvalid = 1'b1;
    read_pending = 1'b1;
    finish_transfers({name, ", ", purpose});
    if (read_responses != 1 || read_data !== expected) begin
      fail($sformatf("%s: T_LH1 %s 0x%08h, expected 0x%08h", name, purpose, read_data, expected));
    end
  endtask

  // Run one transfer across a core reset
  // With a port reset, the transfer is presented on the edge on which the port opens after it.
  task automatic run_case(transfer_t kind, bit after_mid, int tenths, int cycles, port_reset_t port_reset,
                          bit release_after_mid, output bit passed);
    int failures_before;
    real delay;
    logic [11:0] value;
    string name;
    string transfer_edges;

    failures_before = failures;
    port_note = "";
    if (port_reset == NO_PORT_RESET) begin
      name = $sformatf("%s, rst_n %0.1f clk after the %s edge for %0d clk", kind_name(kind), tenths / 10.0,
                       choose(after_mid, "mid", "coincident"), cycles);
    end else begin
      name = $sformatf("%s, rst_n %0.1f clk after the %s edge for %0d clk, %s released %0.1f clk after the %s edge",
                       kind_name(kind), tenths / 10.0, choose(after_mid, "mid", "opening"), cycles,
                       reset_name(port_reset), PORT_RESET_PHASE, choose(release_after_mid, "mid", "coincident"));
      pulse_port_reset(port_reset, release_after_mid);
    end
    value = 12'(1024 * port_reset + 512 * release_after_mid + 256 * (cycles - RESET_CYCLES) + 16 * tenths
                + 4 * after_mid + kind + 1);

    // Present the transfer on an axi_clk edge
    @(posedge axi_clk);
    start_index = clk_count;
    #(SETTLE_NS);
    if ({s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b111) begin
      fail($sformatf("%s: the port is not open when the transfer starts", name));
    end
    clear_record();
    port_addresses = 0;
    port_data = 0;
    s_axi_awaddr = T_LH1_ADDRESS;
    s_axi_wdata = {20'h0, value};
    s_axi_wstrb = 4'b0011;
    s_axi_araddr = ID_ADDRESS;
    case (kind)
      WRITE_TOGETHER: begin
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        address_pending = 1'b1;
        data_pending = 1'b1;
      end
      ADDRESS_FIRST: begin
        s_axi_awvalid = 1'b1;
        address_pending = 1'b1;
        data_follows = 1'b1;
      end
      DATA_FIRST: begin
        s_axi_wvalid = 1'b1;
        data_pending = 1'b1;
        address_follows = 1'b1;
      end
      default: begin
        s_axi_arvalid = 1'b1;
        read_pending = 1'b1;
      end
    endcase

    // Time the reset from the edge and guard the ready outputs until the port opens
    delay = (after_mid ? clk_period_ns : 0.0) + tenths / 10.0 * clk_period_ns - SETTLE_NS;
    closing_index = NEVER;
    reopen_index = NEVER;
    reset_released = 1'b0;
    window_note = "";
    guarding = 1'b1;
    fork
      pulse_core_reset(delay, cycles);
      check_window();
      finish_transfers(name);
    join
    if (closing_index - start_index != (after_mid ? 2 : 1)) begin
      fail($sformatf("%s: rst_n fell before clk edge %0d of the case, not %0d", name, closing_index - start_index,
                     after_mid ? 2 : 1));
    end

    // Check the data of the transfer
    transfer_edges = handover;
    if (kind == READ) begin
      if (read_responses == 1 && read_data !== BLOCK_ID) begin
        fail($sformatf("%s: ID read 0x%08h, expected 0x%08h", name, read_data, BLOCK_ID));
      end

      // Read T_LH1, which the port reset returned to its default
      if (port_reset != NO_PORT_RESET) begin
        check_t_lh1(name, "default read", 32'h0);
      end
    end else if (writes_handed == 1 && write_responses == 1) begin
      check_t_lh1(name, "read back", {20'h0, value});
    end

    passed = failures == failures_before;
    $display("top_reset: %s: %s%s, edges%s, %s", name, port_note, window_note, transfer_edges,
             choose(passed, "pass", "FAIL"));
    if (!passed) begin
      recover();
    end
  endtask

  initial begin
    int passes;
    int cases;
    int port_passes;
    int port_cases;
    int waited;
    bit passed;
    real last_rise;

    passes = 0;
    cases = 0;
    port_passes = 0;
    port_cases = 0;

    // Assert both resets with a falling edge before the first clk edge
    #1;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;

    // Measure the clk period as the simulator rounds it
    @(posedge clk);
    last_rise = $realtime;
    @(posedge clk);
    clk_period_ns = $realtime - last_rise;
    $display("top_reset: clk %0.3f ns, axi_clk %0.3f ns, master sees the pins %0.1f ns late", clk_period_ns,
             2.0 * clk_period_ns, OUTPUT_DELAY_NS);

    // Release both resets and wait for the port to open
    repeat (RESET_CYCLES) @(posedge clk);
    #(0.25 * clk_period_ns);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    waited = 0;
    do begin
      @(posedge axi_clk);
      #(SETTLE_NS);
      waited++;
    end while ({s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b111 && waited < OPEN_WAIT);
    if ({s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b111) begin
      fail($sformatf("the port did not open within %0d axi_clk cycles of the first release", OPEN_WAIT));
    end

    // Sweep the reset over both halves of the axi_clk cycle, at the minimum length and one clk cycle longer
    for (int cycles = RESET_CYCLES; cycles <= RESET_CYCLES + 1; cycles++) begin
      for (int after_mid = 0; after_mid < 2; after_mid++) begin
        for (int tenths = 1; tenths <= 9; tenths++) begin
          for (int kind = WRITE_TOGETHER; kind <= READ; kind++) begin
            run_case(transfer_t'(kind), after_mid[0], tenths, cycles, NO_PORT_RESET, 1'b0, passed);
            cases++;
            passes += passed;
          end
        end
      end
    end

    $display("top_reset: %0d passed, %0d failed", passes, cases - passes);

    // Sweep the core reset over the first axi_clk cycle in which the port is open after a port reset
    for (int port_reset = PORT_RESET_ALONE; port_reset <= BOTH_RESETS; port_reset++) begin
      for (int release_after_mid = 0; release_after_mid < 2; release_after_mid++) begin
        for (int after_mid = 0; after_mid < 2; after_mid++) begin
          for (int tenths = 1; tenths <= 9; tenths++) begin
            for (int kind = WRITE_TOGETHER; kind <= READ; kind++) begin
              run_case(transfer_t'(kind), after_mid[0], tenths, RESET_CYCLES, port_reset_t'(port_reset),
                       release_after_mid[0], passed);
              port_cases++;
              port_passes += passed;
            end
          end
        end
      end
    end
    $display("top_reset: %0d passed, %0d failed after a port reset", port_passes, port_cases - port_passes);

    if (failures == 0 && cases == CASES && port_cases == PORT_CASES) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
