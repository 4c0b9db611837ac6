// Moire count of the longest frame

`timescale 1ns/1ps

module dmr_moire_tb;

  localparam real CLOCK_PERIOD_NS = 13.333;
  localparam int PAIRS = 480;
  localparam int BLANKING = 4;
  localparam int DRAIN = 64;
  localparam int LONG_LINES = 4095;
  localparam int SHORT_LINES = 9;
  localparam int unsigned LONG_COUNT = 3_931_200;
  localparam logic [7:0] ID_ADDRESS = 8'h00;
  localparam logic [7:0] MOIRE_COUNT_ADDRESS = 8'h34;
  localparam logic [31:0] BLOCK_ID = 32'h444D_5203;
  localparam int READ_WAIT = 64;
  localparam real TIME_LIMIT_NS = 40.0e6;

  typedef enum {ALL_HITS, PATTERN_HITS, NO_HITS} hits_t;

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
  logic out_enable = 1'b0;
  logic clk_out;

  // Output stream
  logic vout_valid = 1'b0;
  logic vout_sof = 1'b0;
  logic vout_eol = 1'b0;
  logic vout_eof = 1'b0;
  logic [1:0] vout_hit = 2'b00;
  logic [21:0] moire_count;

  // Register port
  logic s_axi_awready;
  logic s_axi_wready;
  logic s_axi_bvalid;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [7:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  // Unused bank outputs
  logic committed_bypass;
  logic committed_hold;
  logic [1:0][2:0][11:0] committed_threshold;
  logic commit_toggle;
  logic [6:0] clear_request;
  logic register_reset;

  int failures = 0;
  int lines_sent = 0;
  event eof_sent;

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

  // Root gate of the output stage
  dmr_clock_gate u_gate_out (
    .clk         (clk),
    .enable      (out_enable | ~core_reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_out)
  );

  dmr_moire u_moire (
    .clk         (clk_out),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .vout_valid  (vout_valid),
    .vout_eof    (vout_eof),
    .vout_hit    (vout_hit),
    .moire_count (moire_count)
  );

  dmr_regs u_regs (
    .axi_clk             (axi_clk),
    .clk                 (clk),
    .axi_reset_n         (register_reset_n),
    .core_reset_n        (core_reset_n),
    .scan_en             (1'b0),
    .s_axi_awvalid       (1'b0),
    .s_axi_awready       (s_axi_awready),
    .s_axi_awaddr        (8'h00),
    .s_axi_wvalid        (1'b0),
    .s_axi_wready        (s_axi_wready),
    .s_axi_wdata         (32'h0),
    .s_axi_wstrb         (4'h0),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (1'b1),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (1'b1),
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
    .moire_count         (moire_count)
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

  // Raise the core's ready flag after the core reset
  always @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // Bound the run
  initial begin
    #(TIME_LIMIT_NS);
    $display("moire_check: FAIL time limit of %0.1f ms reached", TIME_LIMIT_NS / 1.0e6);
    $error("moire_check: time limit");
    $finish;
  end

  function automatic logic [1:0] hits_of(hits_t hits, int line, int lines, int pair);
    case (hits)
      ALL_HITS: return 2'b11;
      NO_HITS: return 2'b00;
      default: begin
        // Keep one hit on the eof pair, whose own samples must be counted
        if (line == lines - 1 && pair == PAIRS - 1) begin
          return 2'b01;
        end
        return {logic'((pair * 7 + line) % 5 == 0), logic'((line * PAIRS + pair) % 3 == 0)};
      end
    endcase
  endfunction

  // Send one output frame as the output stage gives it
  task automatic send_frame(input string name, input int lines, input hits_t hits, output int unsigned expected);
    logic [1:0] hit;
    logic last;

    expected = 0;
    lines_sent = 0;
    @(posedge clk);
    out_enable <= 1'b1;
    repeat (2) @(posedge clk);
    $display("moire_check: %s frame of %0d lines starts at %0.3f us", name, lines, $realtime / 1.0e3);

    for (int line = 0; line < lines; line++) begin
      // Start the last line while axi_clk is high, so that its eof pair ends on an axi_clk rise
      if (line == lines - 1 && axi_clk !== 1'b1) begin
        @(posedge clk);
      end

      for (int pair = 0; pair < PAIRS; pair++) begin
        hit = hits_of(hits, line, lines, pair);
        last = (line == lines - 1) && (pair == PAIRS - 1);
        vout_valid <= 1'b1;
        vout_sof <= (line == 0) && (pair == 0);
        vout_eol <= (pair == PAIRS - 1);
        vout_eof <= last;
        vout_hit <= hit;
        expected += hit[0] + hit[1];
        if (last) begin
          -> eof_sent;
        end
        @(posedge clk);
      end

      vout_valid <= 1'b0;
      vout_sof <= 1'b0;
      vout_eol <= 1'b0;
      vout_eof <= 1'b0;
      vout_hit <= 2'b00;
      repeat (BLANKING) @(posedge clk);
      lines_sent = line + 1;
      if (lines_sent % 1024 == 0) begin
        $display("moire_check: %s frame, %0d of %0d lines sent", name, lines_sent, lines);
      end
    end

    repeat (DRAIN) @(posedge clk);
    out_enable <= 1'b0;
    $display("moire_check: %s frame sent, %0d moire samples", name, expected);
  endtask

  // Read a register and wait for its data
  task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
    int waited;

    @(posedge axi_clk);
    s_axi_arvalid <= 1'b1;
    s_axi_araddr <= address;
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < READ_WAIT);
    s_axi_arvalid <= 1'b0;
    if (s_axi_arready !== 1'b1) begin
      fail($sformatf("read of 0x%02h not accepted in %0d axi_clk cycles", address, READ_WAIT));
      data = 'x;
      return;
    end
    receive(address, data);
  endtask

  // Take the read data one axi_clk edge after the address handshake
  task automatic receive(input logic [7:0] address, output logic [31:0] data);
    @(posedge axi_clk);
    data = s_axi_rdata;
    if (s_axi_rvalid !== 1'b1 || s_axi_rresp !== 2'b00) begin
      fail($sformatf("read of 0x%02h gave rvalid %b, rresp %b", address, s_axi_rvalid, s_axi_rresp));
    end
  endtask

  function automatic void fail(string message);
    failures++;
    $display("moire_check: FAIL %s", message);
    $error("moire_check: %s", message);
  endfunction

  function automatic void expect_count(string label, logic [31:0] value, int unsigned expected);
    if (value !== 32'(expected)) begin
      fail($sformatf("%s: MOIRE_COUNT read %0d (0x%08h), expected %0d (0x%08h)", label, value, value,
                     expected, 32'(expected)));
    end else begin
      $display("moire_check: %s: MOIRE_COUNT %0d (0x%06h)", label, value, value);
    end
  endfunction

  initial begin
    logic [31:0] value;
    logic [31:0] take_value;
    int unsigned long_expected;
    int unsigned short_expected;
    int unsigned empty_expected;

    // Reset both domains for 8 axi_clk cycles
    $display("moire_check: both resets low");
    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    repeat (8) @(posedge axi_clk);
    $display("moire_check: resets released");

    axi_read(ID_ADDRESS, value);
    if (value !== BLOCK_ID) begin
      fail($sformatf("ID read 0x%08h, expected 0x%08h", value, BLOCK_ID));
    end
    axi_read(MOIRE_COUNT_ADDRESS, value);
    expect_count("after reset", value, 0);

    // Send the longest frame with a read halfway through it
    fork
      send_frame("long", LONG_LINES, ALL_HITS, long_expected);
      begin
        wait (lines_sent == LONG_LINES / 2);
        axi_read(MOIRE_COUNT_ADDRESS, value);
        expect_count($sformatf("during the long frame, after line %0d", LONG_LINES / 2), value, 0);
      end
    join
    if (long_expected != LONG_COUNT) begin
      fail($sformatf("long frame sent %0d moire samples, not %0d", long_expected, LONG_COUNT));
    end
    axi_read(MOIRE_COUNT_ADDRESS, value);
    expect_count("after the long frame", value, long_expected);
    if (value[21] !== 1'b1) begin
      fail("bit 21 of MOIRE_COUNT is not set after the long frame");
    end

    // Send a short frame and read on the axi_clk edge of its take
    fork
      send_frame("short", SHORT_LINES, PATTERN_HITS, short_expected);
      begin
        @(eof_sent);
        s_axi_arvalid <= 1'b1;
        s_axi_araddr <= MOIRE_COUNT_ADDRESS;
        @(posedge axi_clk);
        s_axi_arvalid <= 1'b0;
        if (!(vout_valid === 1'b1 && vout_eof === 1'b1 && s_axi_arready === 1'b1)) begin
          fail("the read of the take edge did not meet the short frame's eof pair");
        end
        receive(MOIRE_COUNT_ADDRESS, take_value);
      end
    join
    expect_count("on the short frame's take edge", take_value, long_expected);
    axi_read(MOIRE_COUNT_ADDRESS, value);
    expect_count("after the short frame", value, short_expected);
    repeat (200) @(posedge axi_clk);
    axi_read(MOIRE_COUNT_ADDRESS, value);
    expect_count("200 axi_clk cycles later", value, short_expected);

    // Send a frame without moire
    send_frame("empty", SHORT_LINES, NO_HITS, empty_expected);
    axi_read(MOIRE_COUNT_ADDRESS, value);
    expect_count("after the frame without moire", value, empty_expected);

    if (failures == 0) begin
      $display("moire_check: PASS");
    end else begin
      $display("moire_check: FAIL %0d checks failed", failures);
    end
    $finish;
  end

endmodule
