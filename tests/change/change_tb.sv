// Differential bench against the RTL of an earlier commit

`timescale 1ns/1ps
`default_nettype none

module change_tb #(
  parameter int CLS_WINDOW = 16
);

  // Clocking of the bench
  // Inputs change 1 ns after each clk rise and outputs are compared 0.5 ns before the next one.
  localparam real CLOCK_PERIOD_NS = 13.333;
  localparam real DRIVE_NS = 1.0;
  localparam real SAMPLE_NS = 12.8;

  // Video format
  localparam int PAIRS = 512;
  localparam int LAST_PAIR = PAIRS - 1;
  localparam int DEFAULT_PERIOD = 520;
  localparam int REPLAY_LINES = 3;
  localparam int SOF_ACCEPT_CLOCKS = 66;

  // Resets are held for at least 4 axi_clk cycles
  localparam int RESET_CYCLES = 8;

  // A sof is accepted at the latest this many cycles after a core reset ends
  localparam int WAKE_CYCLES = 10;

  // A frame's settings are known when no commit or register reset lies this close before its sof
  localparam int COMMIT_SETTLE = 4;

  // Margin of the sof acceptance estimate
  localparam int ACCEPT_MARGIN = 12;

  localparam int MAX_MISMATCHES = 10;
  localparam int REPLAY_TAIL = 200;
  localparam int HISTORY_LENGTH = 16;
  localparam int DEFAULT_FRAMES = 60;

  // Least coverage of a random run
  localparam int MIN_OUTPUT_PAIRS = 20000;
  localparam int MIN_OUTPUT_FRAMES = 4;
  localparam int MIN_READS = 100;

  // Register offsets
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h04;
  localparam logic [7:0] REG_COMMIT = 8'h08;
  localparam logic [7:0] REG_STATUS = 8'h0C;
  localparam logic [7:0] REG_T_LH1 = 8'h10;
  localparam logic [7:0] REG_FRAME_COUNT = 8'h28;
  localparam logic [7:0] REG_LINE_COUNT = 8'h2C;
  localparam logic [7:0] REG_CONFIG = 8'h30;
  localparam logic [7:0] REG_MOIRE_COUNT = 8'h34;
  localparam int REGISTERS = 14;

  // Threshold set t1 of the specification
  localparam logic [11:0] T1 [6] = '{12'd2048, 12'd1792, 12'd1536, 12'd512, 12'd384, 12'd256};

  // Field widths of a replay line
  localparam int REPLAY_FIELDS = 16;
  localparam int FIELD_WIDTH [REPLAY_FIELDS] = '{1, 1, 1, 20, 1, 1, 1, 1, 8, 1, 32, 4, 1, 1, 8, 1};

  typedef enum int {MODE_FILTERED, MODE_BYPASS, MODE_HOLD, MODE_UNKNOWN} mode_t;
  typedef enum int {PATTERN_RANDOM, PATTERN_MOIRE, PATTERN_TEXTURE, PATTERN_EDGE, PATTERN_EXTREME} pattern_t;
  typedef enum int {RESET_CORE, RESET_REGISTER, RESET_BOTH} reset_kind_t;
  typedef enum int {PHASE_LINE, PHASE_BLANK, PHASE_TAIL, PHASE_IDLE} phase_t;
  typedef enum int {VIDEO_GAP, VIDEO_LINE, VIDEO_HBLANK, VIDEO_RESET} video_state_t;
  typedef enum int {WRITE_IDLE, WRITE_BUSY, WRITE_RESPONSE} write_state_t;
  typedef enum int {READ_IDLE, READ_ADDRESS, READ_DATA} read_state_t;

  // Clocks and inputs, shared by both designs
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic vin_valid = 1'b0;
  logic [19:0] vin_data = '0;
  logic vin_sof = 1'b0;
  logic vin_eol = 1'b0;
  logic vin_eof = 1'b0;
  logic s_axi_awvalid = 1'b0;
  logic [7:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bready = 1'b0;
  logic s_axi_arvalid = 1'b0;
  logic [7:0] s_axi_araddr = '0;
  logic s_axi_rready = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [23:0] scan_in = '0;

  // Declare the outputs of one design
`define CHANGE_TB_OUTPUTS(PREFIX) \
  wire PREFIX``_vout_valid; \
  wire [19:0] PREFIX``_vout_data; \
  wire PREFIX``_vout_sof; \
  wire PREFIX``_vout_eol; \
  wire PREFIX``_vout_eof; \
  wire PREFIX``_s_axi_awready; \
  wire PREFIX``_s_axi_wready; \
  wire PREFIX``_s_axi_bvalid; \
  wire [1:0] PREFIX``_s_axi_bresp; \
  wire PREFIX``_s_axi_arready; \
  wire PREFIX``_s_axi_rvalid; \
  wire [31:0] PREFIX``_s_axi_rdata; \
  wire [1:0] PREFIX``_s_axi_rresp; \
  wire [23:0] PREFIX``_scan_out;

  `CHANGE_TB_OUTPUTS(rtl)
  `CHANGE_TB_OUTPUTS(ref)

  // Instantiate a design with its own outputs
  // The macro keeps the two port lists from drifting apart.
`define CHANGE_TB_DESIGN(MODULE, NAME, PREFIX) \
  MODULE #( \
    .CLS_WINDOW (CLS_WINDOW) \
  ) NAME ( \
    .clk           (clk), \
    .axi_clk       (axi_clk), \
    .rst_n         (rst_n), \
    .axi_rst_n     (axi_rst_n), \
    .vin_valid     (vin_valid), \
    .vin_data      (vin_data), \
    .vin_sof       (vin_sof), \
    .vin_eol       (vin_eol), \
    .vin_eof       (vin_eof), \
    .vout_valid    (PREFIX``_vout_valid), \
    .vout_data     (PREFIX``_vout_data), \
    .vout_sof      (PREFIX``_vout_sof), \
    .vout_eol      (PREFIX``_vout_eol), \
    .vout_eof      (PREFIX``_vout_eof), \
    .s_axi_awvalid (s_axi_awvalid), \
    .s_axi_awready (PREFIX``_s_axi_awready), \
    .s_axi_awaddr  (s_axi_awaddr), \
    .s_axi_wvalid  (s_axi_wvalid), \
    .s_axi_wready  (PREFIX``_s_axi_wready), \
    .s_axi_wdata   (s_axi_wdata), \
    .s_axi_wstrb   (s_axi_wstrb), \
    .s_axi_bvalid  (PREFIX``_s_axi_bvalid), \
    .s_axi_bready  (s_axi_bready), \
    .s_axi_bresp   (PREFIX``_s_axi_bresp), \
    .s_axi_arvalid (s_axi_arvalid), \
    .s_axi_arready (PREFIX``_s_axi_arready), \
    .s_axi_araddr  (s_axi_araddr), \
    .s_axi_rvalid  (PREFIX``_s_axi_rvalid), \
    .s_axi_rready  (s_axi_rready), \
    .s_axi_rdata   (PREFIX``_s_axi_rdata), \
    .s_axi_rresp   (PREFIX``_s_axi_rresp), \
    .scan_en       (scan_en), \
    .scan_mode     (scan_mode), \
    .scan_in       (scan_in), \
    .scan_out      (PREFIX``_scan_out) \
  )

  `CHANGE_TB_DESIGN(dmr_top, u_rtl, rtl);
  `CHANGE_TB_DESIGN(ref_dmr_top, u_ref, ref);

  // Run state
  longint cycle = 0;
  int seed = 1;
  int frame_target = DEFAULT_FRAMES;
  bit replaying = 1'b0;
  int replay_file = 0;
  int replay_lines = 0;
  string replay_name;
  int dump_file = 0;
  bit finished = 1'b0;
  bit verbose = 1'b0;
  string history [$];

  // Comparison counts
  int mismatches = 0;
  int bench_errors = 0;
  string bench_error_text;
  longint compared_cycles = 0;
  longint unknown_cycles = 0;
  logic core_reset_seen = 1'b0;
  longint core_release_cycle = 0;
  bit awaiting_output = 1'b0;
  longint first_output_delay = -1;
  longint output_pairs = 0;
  int output_frames = 0;
  int reads_compared = 0;
  int read_count [REGISTERS];
  int unlisted_reads = 0;
  int moire_reads_nonzero = 0;
  int writes_done = 0;
  int commits = 0;
  int status_clears = 0;
  int commits_near_sof = 0;
  int take_edge_reads = 0;
  int same_edge_accesses = 0;
  int requests_after_reset = 0;
  int long_periods = 0;

  // Toggle axi_clk on every clk rise, so that it rises with every second one
  initial begin
    forever begin
      #(CLOCK_PERIOD_NS / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(CLOCK_PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  // Bench random numbers
  // The bench draws from its own generator, so that a seed gives the same run in any simulator.
  longint unsigned random_state;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int below(int limit);
    return int'(next_random() % unsigned'(limit));
  endfunction

  function automatic int between(int low, int high);
    return low + below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  // Reporting
  function automatic void note(string text);
    if (verbose) begin
      $display("change_sim:   cycle %0d: %s", cycle, text);
    end
    history.push_back($sformatf("cycle %0d: %s", cycle, text));
    if (history.size() > HISTORY_LENGTH) begin
      void'(history.pop_front());
    end
  endfunction

  function automatic string mode_name(mode_t mode);
    case (mode)
      MODE_FILTERED: return "filtered";
      MODE_BYPASS: return "bypass";
      MODE_HOLD: return "hold";
      default: return "unknown";
    endcase
  endfunction

  function automatic string pattern_name(pattern_t pattern);
    case (pattern)
      PATTERN_RANDOM: return "random";
      PATTERN_MOIRE: return "moire";
      PATTERN_TEXTURE: return "texture";
      PATTERN_EDGE: return "edge";
      default: return "extreme";
    endcase
  endfunction

  function automatic string kind_name(reset_kind_t kind);
    case (kind)
      RESET_CORE: return "rst_n";
      RESET_REGISTER: return "axi_rst_n";
      default: return "rst_n and axi_rst_n";
    endcase
  endfunction

  function automatic string phase_name(phase_t phase);
    case (phase)
      PHASE_LINE: return "mid-line";
      PHASE_BLANK: return "line blanking";
      PHASE_TAIL: return "replay or drain";
      default: return "between frames";
    endcase
  endfunction

  // Pick a text; a conditional on two literals would pad the shorter one
  function automatic string choose(bit condition, string when_true, string when_false);
    if (condition) begin
      return when_true;
    end
    return when_false;
  endfunction

  // Compare the two designs' outputs
  function automatic void compare(string name, logic [31:0] rtl_value, logic [31:0] ref_value);
    if (rtl_value !== ref_value) begin
      mismatches++;
      if (mismatches == 1) begin
        $display("change_sim: first mismatch; the bench's last events were:");
        foreach (history[i]) begin
          $display("change_sim:   %s", history[i]);
        end
      end
      $display("change_sim: MISMATCH %0d at %0.3f ns, cycle %0d: %s is %0h in the RTL and %0h in the reference",
               mismatches, $realtime, cycle, name, rtl_value, ref_value);
      if (mismatches >= MAX_MISMATCHES) begin
        finish_run();
      end
    end
  endfunction

  function automatic void compare_outputs();
    compared_cycles++;

    // Measure the first output pair after each core reset
    if (rst_n === 1'b1 && core_reset_seen !== 1'b1) begin
      core_release_cycle = cycle;
      awaiting_output = 1'b1;
    end
    core_reset_seen = rst_n;
    if (awaiting_output && (rtl_vout_valid === 1'b1 || ref_vout_valid === 1'b1)) begin
      awaiting_output = 1'b0;
      if (first_output_delay < 0 || cycle - core_release_cycle < first_output_delay) begin
        first_output_delay = cycle - core_release_cycle;
      end
    end
    compare("vout_valid", rtl_vout_valid, ref_vout_valid);
    compare("vout_sof", rtl_vout_sof, ref_vout_sof);
    compare("vout_eol", rtl_vout_eol, ref_vout_eol);
    compare("vout_eof", rtl_vout_eof, ref_vout_eof);
    compare("s_axi_awready", rtl_s_axi_awready, ref_s_axi_awready);
    compare("s_axi_wready", rtl_s_axi_wready, ref_s_axi_wready);
    compare("s_axi_bvalid", rtl_s_axi_bvalid, ref_s_axi_bvalid);
    compare("s_axi_bresp", rtl_s_axi_bresp, ref_s_axi_bresp);
    compare("s_axi_arready", rtl_s_axi_arready, ref_s_axi_arready);
    compare("s_axi_rvalid", rtl_s_axi_rvalid, ref_s_axi_rvalid);
    compare("s_axi_rresp", rtl_s_axi_rresp, ref_s_axi_rresp);
    compare("scan_out", rtl_scan_out, ref_scan_out);

    // Count unknown control outputs, which the comparison passes where both designs show them
    if ($isunknown({rtl_vout_valid, rtl_vout_sof, rtl_vout_eol, rtl_vout_eof, rtl_s_axi_awready, rtl_s_axi_wready,
                    rtl_s_axi_bvalid, rtl_s_axi_bresp, rtl_s_axi_arready, rtl_s_axi_rvalid, rtl_s_axi_rresp,
                    rtl_scan_out})) begin
      unknown_cycles++;
      if (unknown_cycles == 1) begin
        note("a control output is unknown");
      end
    end

    // Compare data only where both mark it valid
    if (rtl_vout_valid === 1'b1 && ref_vout_valid === 1'b1) begin
      compare("vout_data", rtl_vout_data, ref_vout_data);
      output_pairs++;
      if (rtl_vout_eof === 1'b1 && ref_vout_eof === 1'b1) begin
        output_frames++;
        note("vout_eof pair on the outputs");
      end
    end
    if (rtl_s_axi_rvalid === 1'b1 && ref_s_axi_rvalid === 1'b1) begin
      compare("s_axi_rdata", rtl_s_axi_rdata, ref_s_axi_rdata);
    end
  endfunction

  // Register port handshakes of the coming axi_clk edge
  bit address_fire;
  bit data_fire;
  bit response_fire;
  bit read_address_fire;
  bit read_data_fire;
  logic [7:0] pending_read_address = '0;

  function automatic void sample_handshakes();
    if (axi_clk == 1'b0) begin
      address_fire = s_axi_awvalid === 1'b1 && rtl_s_axi_awready === 1'b1;
      data_fire = s_axi_wvalid === 1'b1 && rtl_s_axi_wready === 1'b1;
      response_fire = s_axi_bready === 1'b1 && rtl_s_axi_bvalid === 1'b1;
      read_address_fire = s_axi_arvalid === 1'b1 && rtl_s_axi_arready === 1'b1;
      read_data_fire = s_axi_rready === 1'b1 && rtl_s_axi_rvalid === 1'b1;

      // Count the reads whose data both designs gave
      if (read_data_fire && ref_s_axi_rvalid === 1'b1) begin
        reads_compared++;
        if (pending_read_address[7:2] < REGISTERS) begin
          read_count[pending_read_address[7:2]]++;
          if (pending_read_address[7:2] == REG_MOIRE_COUNT[7:2] && rtl_s_axi_rdata != 0) begin
            moire_reads_nonzero++;
          end
        end else begin
          unlisted_reads++;
        end
      end
      if (read_address_fire) begin
        pending_read_address = s_axi_araddr;
      end
      if (read_address_fire && s_axi_araddr[7:2] == REG_MOIRE_COUNT[7:2] && rtl_vout_valid === 1'b1 &&
          rtl_vout_eof === 1'b1) begin
        take_edge_reads++;
        note("MOIRE_COUNT read on the edge that takes a frame's count");
      end
      if (read_address_fire && address_fire && data_fire && s_axi_araddr[7:2] == s_axi_awaddr[7:2]) begin
        same_edge_accesses++;
      end
    end
  endfunction

  always begin
    @(posedge clk);
    #(SAMPLE_NS);
    if (!finished) begin
      compare_outputs();
      sample_handshakes();
    end
  end

  // Register model
  // The bench follows the live and committed CTRL bits only to know the mode of the frames that it sends.
  logic [1:0] live_ctrl = '0;
  logic [1:0] committed_ctrl = '0;
  longint settings_cycle = 0;

  function automatic mode_t committed_mode();
    if (committed_ctrl[1]) begin
      return MODE_HOLD;
    end
    if (committed_ctrl[0]) begin
      return MODE_BYPASS;
    end
    return MODE_FILTERED;
  endfunction

  // Reset generator
  int core_low_left = 0;
  int register_low_left = 0;
  longint next_reset_cycle = 0;
  longint planned_reset_cycle = -1;
  reset_kind_t planned_reset_kind;
  bit core_asserting;
  bit core_releasing;
  bit register_asserting;
  bit register_releasing;
  real core_offset;
  real register_offset;
  bit watch_release = 1'b0;
  int second_reset_delay = -1;
  int second_reset_length;
  reset_kind_t second_reset_kind;

  // Reset counts by kind and by what the video was doing
  int resets [3][4];
  int resets_total = 0;
  int minimum_resets = 0;
  int resets_in_frame [3];
  int resets_in_bypass = 0;
  int resets_near_eof = 0;
  int resets_after_commit = 0;
  int continued_frames = 0;
  int restarted_frames = 0;

  function automatic int reset_length();
    if (chance(35)) begin
      return RESET_CYCLES;
    end
    return between(RESET_CYCLES, 48);
  endfunction

  // Video generator
  video_state_t video_state = VIDEO_RESET;
  pattern_t frame_pattern;
  int frame_number = 0;
  int frame_lines;
  int frame_line;
  int frame_pair;
  int frame_gap_percent;
  int frame_hblank;
  int frame_long_line;
  int frame_eof_pair;
  int frame_eol_line;
  int frame_eol_pair;
  int frame_sof_line;
  int frame_sof_pair;
  bit frame_junk;
  bit frame_accepted;
  bit tail_counted = 1'b1;
  bit frame_protected = 1'b0;
  mode_t tail_mode;
  mode_t frame_mode;
  int frame_orientation;
  real frame_phase;
  int frame_edge;
  int burst_left = 0;
  int hblank_left = 0;
  longint next_sof_cycle = 0;
  longint accept_cycle = 0;
  longint line_start_cycle;
  longint previous_line_start_cycle;
  longint frame_tail_cycle = 0;
  int idle_burst_left = 0;
  longint idle_burst_cycle = -1;
  int wake_delay;
  bit final_phase = 1'b0;
  longint final_cycle = -1;

  // Frame counts
  int frames_sent = 0;
  int frames_known [4];
  int frames_complete [4];
  int frames_refused = 0;
  int frames_near_refusal = 0;
  int frames_short = 0;
  int frames_early_eof = 0;
  int frames_eol_error = 0;
  int frames_sof_inside = 0;
  int frames_short_hblank = 0;
  int frames_long_hblank = 0;
  int idle_pairs = 0;

  // Register port generator
  write_state_t write_state = WRITE_IDLE;
  int write_wait = 0;
  int address_wait;
  int data_wait;
  bit address_done;
  bit data_done;
  logic [7:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  int ready_percent = 100;
  read_state_t read_state = READ_IDLE;
  int read_wait = 0;
  logic [7:0] read_address;
  int read_ready_percent = 100;
  int sweep_index = -1;
  bit aim_commit = 1'b0;
  int configure_step = 0;
  int configured_frame = -1;
  longint aimed_sof_cycle = -1;
  bit read_storm = 1'b0;
  bit write_presented = 1'b0;

  // Pixel of the frame's picture
  function automatic logic [9:0] clamp_code(int value);
    if (value < 0) begin
      return 10'd0;
    end
    if (value > 1023) begin
      return 10'd1023;
    end
    return 10'(value);
  endfunction

  function automatic logic [9:0] pixel(int line, int column);
    real envelope;
    int position;
    int base;
    case (frame_pattern)
      PATTERN_MOIRE: begin
        // Beat at 0.47 cycles a sample on a ramp, amplitude modulated from 0 to 150 codes
        case (frame_orientation)
          0: position = column;
          1: position = line;
          default: position = column + line;
        endcase
        envelope = 75.0 - 75.0 * $cos(2.0 * 3.14159265358979 * column / 384.0);
        base = 300 + column / 4;
        return clamp_code(base + $rtoi(envelope * $cos(2.0 * 3.14159265358979 * 0.47 * position + frame_phase) + 1000.5)
                          - 1000 + below(3) - 1);
      end
      PATTERN_TEXTURE: begin
        // Stripes of period 4 or 5 columns, or of 4 lines
        base = 500;
        case (frame_orientation)
          0: return clamp_code(base + (((column % 4) < 2) ? 75 : -75));
          1: return clamp_code(base + (((column % 5) < 2) ? 75 : -75));
          default: return clamp_code(base + (((line % 4) < 2) ? 75 : -75));
        endcase
      end
      PATTERN_EDGE: begin
        // Steps of 400 codes, upright or slanted
        case (frame_orientation)
          0: return (column < frame_edge) ? 10'd300 : 10'd700;
          1: return (column < frame_edge + line) ? 10'd300 : 10'd700;
          default: return (column < frame_edge + 2 * line) ? 10'd700 : 10'd300;
        endcase
      end
      PATTERN_EXTREME: begin
        case (below(3))
          0: return 10'd0;
          1: return 10'd1023;
          default: return 10'(below(1024));
        endcase
      end
      default: return 10'(below(1024));
    endcase
  endfunction

  // Estimate the first cycle at which a sof is accepted after this frame
  // The padding completes the last line one pair a clock, and each replayed line starts a line period after
  // the one before, but not before the eighth clock after its last step.
  function automatic longint tail_end(longint eof_cycle, int eof_pair);
    longint period;
    longint start;
    longint last;
    longint next_start;
    if (frame_lines > 1) begin
      period = line_start_cycle - previous_line_start_cycle;
    end else begin
      period = DEFAULT_PERIOD;
    end
    start = line_start_cycle;
    last = eof_cycle + (LAST_PAIR - eof_pair);
    for (int line = 0; line < REPLAY_LINES; line++) begin
      next_start = start + period;
      if (next_start < last + 8) begin
        next_start = last + 8;
      end
      start = next_start;
      last = start + LAST_PAIR;
    end
    return last + SOF_ACCEPT_CLOCKS;
  endfunction

  // Pick the parameters of a new frame
  task automatic plan_frame();
    int choice;
    string acceptance;
    frame_number++;
    frames_sent++;
    choice = below(100);
    if (choice < 40) begin
      frame_pattern = PATTERN_RANDOM;
    end else if (choice < 65) begin
      frame_pattern = PATTERN_MOIRE;
    end else if (choice < 77) begin
      frame_pattern = PATTERN_TEXTURE;
    end else if (choice < 89) begin
      frame_pattern = PATTERN_EDGE;
    end else begin
      frame_pattern = PATTERN_EXTREME;
    end
    frame_orientation = below(3);
    frame_phase = below(628) / 100.0;
    frame_edge = between(40, 980);

    // Lines, with a few frames below the 8 that the specification asks for
    choice = below(100);
    if (choice < 88) begin
      frame_lines = between(8, 20);
    end else if (choice < 96) begin
      frame_lines = between(6, 7);
    end else begin
      frame_lines = between(1, 5);
    end
    if (frame_lines < 8) begin
      frames_short++;
    end

    // Gaps in vin_valid
    choice = below(100);
    if (choice < 35) begin
      frame_gap_percent = 0;
    end else if (choice < 60) begin
      frame_gap_percent = 2;
    end else if (choice < 85) begin
      frame_gap_percent = 8;
    end else begin
      frame_gap_percent = 25;
    end
    choice = below(100);
    if (choice < 10) begin
      frame_hblank = between(0, 7);
      frames_short_hblank++;
    end else if (choice < 15) begin
      frame_hblank = between(100, 600);
    end else if (choice < 20) begin
      // Line periods of 2,112 to 4,012 clocks, which set bit 11 of the measured period
      frame_hblank = between(1600, 3500);
      frames_long_hblank++;
    end else begin
      frame_hblank = between(8, 30);
    end

    // Stretch one line period past the 65,535 clocks at which the measured period saturates
    frame_long_line = -1;
    if (frame_lines > 1 && chance(1)) begin
      frame_long_line = between(1, frame_lines - 1);
      long_periods++;
    end
    frame_junk = chance(50);

    // Irregular flags
    frame_eof_pair = LAST_PAIR;
    if (chance(8) || (frame_lines == 1 && chance(50))) begin
      frame_eof_pair = (frame_lines == 1 && chance(30)) ? 0 : below(LAST_PAIR);
      frames_early_eof++;
    end
    frame_eol_line = -1;
    if (chance(10)) begin
      frame_eol_line = below(frame_lines);
      frame_eol_pair = below(PAIRS);
      frames_eol_error++;
    end

    // Mode and acceptance, where the bench can know them
    frame_accepted = cycle >= accept_cycle + ACCEPT_MARGIN && core_low_left == 0;
    if (!frame_accepted && cycle >= accept_cycle - ACCEPT_MARGIN) begin
      frames_near_refusal++;
    end
    if (cycle < accept_cycle - ACCEPT_MARGIN) begin
      frames_refused++;
    end
    if (frame_accepted && cycle > settings_cycle + COMMIT_SETTLE) begin
      frame_mode = committed_mode();
    end else begin
      frame_mode = MODE_UNKNOWN;
    end
    if (frame_accepted) begin
      frames_known[frame_mode]++;
    end

    // Set a sof inside accepted frames only, since a refused frame's could start a frame that the bench does not follow
    frame_sof_line = -1;
    if (frame_accepted && chance(8)) begin
      frame_sof_line = below(frame_lines);
      frame_sof_pair = between(1, LAST_PAIR);
      frames_sof_inside++;
    end
    frame_line = 0;
    frame_pair = 0;
    burst_left = 0;
    previous_line_start_cycle = cycle;
    line_start_cycle = cycle;

    if (frame_accepted) begin
      acceptance = mode_name(frame_mode);
    end else if (cycle < accept_cycle - ACCEPT_MARGIN) begin
      acceptance = "refused";
    end else begin
      acceptance = "acceptance open";
    end
    $display("change_sim: frame %0d of %0d at cycle %0d: %0d lines, %s picture, %s; %0d frames out, %0d pairs and %0d reads compared, %0d resets",
             frame_number, frame_target, cycle, frame_lines, pattern_name(frame_pattern), acceptance, output_frames,
             output_pairs, reads_compared, resets_total);
    note($sformatf("frame %0d starts: %0d lines, %s, %s, gaps %0d%%, hblank %0d", frame_number, frame_lines,
                   pattern_name(frame_pattern), acceptance, frame_gap_percent, frame_hblank));

    // Keep resets away from a frame of a mode that no frame has run to its end in
    frame_protected = frame_accepted && frame_mode != MODE_UNKNOWN && frames_complete[frame_mode] == 0 &&
                      frames_sent > frame_target / 2;

    // Plan a reset inside some frames, and always until each case has been seen
    if (frame_accepted && !final_phase && frame_lines > 1 && !frame_protected) begin
      if (chance(20) || (frame_mode == MODE_BYPASS && resets_in_bypass == 0) ||
          (frame_number > 2 && (resets_in_frame[RESET_CORE] == 0 || resets_in_frame[RESET_BOTH] == 0 ||
                                resets_in_frame[RESET_REGISTER] == 0))) begin
        planned_reset_cycle = cycle + between(PAIRS, frame_lines * (PAIRS + frame_hblank) - PAIRS / 2);
        if (resets_in_frame[RESET_BOTH] == 0) begin
          planned_reset_kind = RESET_BOTH;
        end else if (resets_in_frame[RESET_CORE] == 0) begin
          planned_reset_kind = RESET_CORE;
        end else if (resets_in_frame[RESET_REGISTER] == 0) begin
          planned_reset_kind = RESET_REGISTER;
        end else begin
          planned_reset_kind = reset_kind_t'(below(3));
        end
      end
    end
  endtask

  // Drive one cycle of video
  task automatic step_video();
    bit last;
    vin_valid = 1'b0;
    vin_sof = 1'b0;
    vin_eol = 1'b0;
    vin_eof = 1'b0;
    if (frame_junk) begin
      vin_data = 20'(next_random());
    end

    case (video_state)
      VIDEO_RESET: begin
        if (core_low_left == 0 && rst_n === 1'b1) begin
          if (wake_delay > 0) begin
            wake_delay--;
          end else begin
            video_state = VIDEO_GAP;
            next_sof_cycle = cycle;
          end
        end
      end

      VIDEO_GAP: begin
        // Send valid pairs without a sof now and then
        if (idle_burst_left > 0) begin
          vin_valid = 1'b1;
          vin_data = 20'(next_random());
          idle_burst_left--;
          idle_pairs++;
        end else if (cycle == idle_burst_cycle) begin
          idle_burst_left = between(1, 40);
          note($sformatf("%0d valid pairs without a sof", idle_burst_left));
        end
        if (cycle >= next_sof_cycle && idle_burst_left == 0) begin
          if (frames_sent >= frame_target) begin
            if (!final_phase) begin
              final_phase = 1'b1;
              final_cycle = (frame_tail_cycle > cycle ? frame_tail_cycle : cycle) + 400;
              note("last frame sent");
            end
          end else begin
            plan_frame();
            video_state = VIDEO_LINE;
          end
        end
      end

      VIDEO_HBLANK: begin
        if (hblank_left > 0) begin
          hblank_left--;
        end
        if (hblank_left == 0) begin
          video_state = VIDEO_LINE;
        end
      end

      default: ;
    endcase

    if (video_state != VIDEO_LINE) begin
      return;
    end

    // Leave a gap, but never before the frame's first pair
    if (burst_left > 0) begin
      burst_left--;
      return;
    end
    if (!(frame_line == 0 && frame_pair == 0) && chance(frame_gap_percent)) begin
      burst_left = chance(1) ? between(20, 200) : between(0, 2);
      return;
    end

    // Send a pair
    if (frame_pair == 0) begin
      previous_line_start_cycle = line_start_cycle;
      line_start_cycle = cycle;
    end
    last = frame_line == frame_lines - 1 && frame_pair == frame_eof_pair;
    vin_valid = 1'b1;
    vin_data = {pixel(frame_line, 2 * frame_pair + 1), pixel(frame_line, 2 * frame_pair)};
    vin_sof = (frame_line == 0 && frame_pair == 0) || (frame_line == frame_sof_line && frame_pair == frame_sof_pair);
    vin_eol = frame_pair == LAST_PAIR;
    if (frame_line == frame_eol_line) begin
      vin_eol = frame_pair == frame_eol_pair;
    end
    vin_eof = last;

    if (last) begin
      // End the frame and choose the vertical blanking
      int choice;
      longint tail;
      tail = tail_end(cycle, frame_eof_pair);
      if (frame_accepted || cycle >= accept_cycle - ACCEPT_MARGIN) begin
        accept_cycle = tail;
        frame_tail_cycle = tail;
      end
      if (frame_accepted) begin
        tail_counted = 1'b0;
        tail_mode = frame_mode;
      end
      choice = below(100);
      if (choice >= 88 && accept_cycle - cycle < 2 * ACCEPT_MARGIN + 40) begin
        choice = 0;
      end
      if (choice < 55) begin
        next_sof_cycle = accept_cycle + between(ACCEPT_MARGIN, 300);
      end else if (choice < 70) begin
        next_sof_cycle = cycle + 4 * (DEFAULT_PERIOD + frame_hblank);
        if (next_sof_cycle < accept_cycle + ACCEPT_MARGIN) begin
          next_sof_cycle = accept_cycle + ACCEPT_MARGIN;
        end
      end else if (choice < 88) begin
        next_sof_cycle = accept_cycle + between(-ACCEPT_MARGIN, ACCEPT_MARGIN);
      end else begin
        next_sof_cycle = cycle + between(20, int'(accept_cycle - cycle) - 2 * ACCEPT_MARGIN);
      end
      if (chance(10) && next_sof_cycle > cycle + 80) begin
        idle_burst_cycle = cycle + between(10, int'(next_sof_cycle - cycle) - 60);
      end
      note($sformatf("frame %0d sends its eof at pair %0d of line %0d; next sof planned at cycle %0d, accepted from about %0d",
                     frame_number, frame_eof_pair, frame_line, next_sof_cycle, accept_cycle));
      video_state = VIDEO_GAP;
      return;
    end

    frame_pair++;
    if (frame_pair == PAIRS) begin
      frame_pair = 0;
      frame_line++;
      hblank_left = (frame_line == frame_long_line) ? between(65536, 70000) : frame_hblank;
      if (hblank_left > 0) begin
        video_state = VIDEO_HBLANK;
      end
    end
  endtask

  // What the video is doing, for the reset counts
  function automatic phase_t video_phase();
    if (video_state == VIDEO_LINE && frame_pair > 0) begin
      return PHASE_LINE;
    end
    if (video_state == VIDEO_LINE || video_state == VIDEO_HBLANK) begin
      return PHASE_BLANK;
    end
    if (cycle < frame_tail_cycle) begin
      return PHASE_TAIL;
    end
    return PHASE_IDLE;
  endfunction

  // Assert the core reset, and stop or go on with the frame
  task automatic assert_core(int length);
    bit go_on;
    core_asserting = 1'b1;
    core_low_left = length;
    frame_accepted = 1'b0;
    tail_counted = 1'b1;
    if (video_state != VIDEO_GAP || idle_burst_left > 0) begin
      if (continued_frames == 0 && frames_sent > frame_target / 2) begin
        go_on = 1'b1;
      end else if (restarted_frames == 0 && frames_sent > frame_target / 2) begin
        go_on = 1'b0;
      end else begin
        go_on = chance(30);
      end
      if (go_on) begin
        // A sof further on would start a frame that the bench does not follow
        frame_sof_line = -1;
        continued_frames++;
        note("the source goes on with its frame through the reset");
      end else begin
        video_state = VIDEO_RESET;
        idle_burst_left = 0;
        case (below(3))
          0: wake_delay = 0;
          1: wake_delay = between(1, 16);
          default: wake_delay = between(25, 60);
        endcase
        restarted_frames++;
      end
    end
  endtask

  task automatic assert_register(int length);
    register_asserting = 1'b1;
    register_low_left = length;
  endtask

  // Start a reset of one or both domains
  task automatic start_reset(reset_kind_t kind, string cause);
    phase_t phase;
    int length;
    bit in_frame;
    phase = video_phase();
    in_frame = frame_accepted && phase != PHASE_IDLE;
    resets[kind][phase]++;
    resets_total++;
    if (in_frame && phase != PHASE_TAIL) begin
      resets_in_frame[kind]++;
    end
    if (in_frame && frame_mode == MODE_BYPASS) begin
      resets_in_bypass++;
    end
    length = reset_length();
    if (length == RESET_CYCLES) begin
      minimum_resets++;
    end
    note($sformatf("%s low for %0d clk cycles (%s), %s, frame %0d, line %0d, pair %0d, %s", kind_name(kind), length,
                   cause, phase_name(phase), frame_number, frame_line, frame_pair,
                   choose(in_frame, mode_name(frame_mode), "no accepted frame running")));

    // Start some double resets one domain after the other
    if (kind == RESET_BOTH && chance(30)) begin
      second_reset_delay = between(1, 6);
      second_reset_length = reset_length();
      if (chance(50)) begin
        second_reset_kind = RESET_CORE;
        kind = RESET_REGISTER;
      end else begin
        second_reset_kind = RESET_REGISTER;
        kind = RESET_CORE;
      end
      note($sformatf("%s follows %0d cycles later", kind_name(second_reset_kind), second_reset_delay));
    end

    if (kind != RESET_REGISTER) begin
      assert_core(length);
    end
    if (kind != RESET_CORE) begin
      assert_register(length);
    end

    // Release the two of a double reset at different cycles now and then
    if (kind == RESET_BOTH && chance(40)) begin
      if (chance(50)) begin
        core_low_left = reset_length();
      end else begin
        register_low_left = reset_length();
      end
    end
  endtask

  // Drive one cycle of resets
  task automatic step_reset();
    core_asserting = 1'b0;
    core_releasing = 1'b0;
    register_asserting = 1'b0;
    register_releasing = 1'b0;
    core_offset = between(1, 11);
    register_offset = between(1, 11);

    // Count down the resets in progress
    if (core_low_left > 0) begin
      core_low_left--;
      if (core_low_left == 0) begin
        core_releasing = 1'b1;
        accept_cycle = cycle + WAKE_CYCLES;
        if (frame_tail_cycle > cycle) begin
          frame_tail_cycle = cycle;
        end
      end
    end
    if (register_low_left > 0) begin
      register_low_left--;
      if (register_low_left == 0) begin
        register_releasing = 1'b1;
      end
    end

    // Start the second reset of a staggered pair
    if (second_reset_delay > 0) begin
      second_reset_delay--;
      if (second_reset_delay == 0) begin
        note($sformatf("%s low for %0d clk cycles, second of a double reset", kind_name(second_reset_kind),
                       second_reset_length));
        if (second_reset_kind == RESET_CORE && core_low_left == 0 && !core_releasing) begin
          assert_core(second_reset_length);
        end else if (second_reset_kind == RESET_REGISTER && register_low_left == 0 && !register_releasing) begin
          assert_register(second_reset_length);
        end
      end
    end
    if (final_phase || core_low_left > 0 || register_low_left > 0 || core_releasing || register_releasing ||
        second_reset_delay > 0) begin
      return;
    end
    if (frame_protected && (video_state != VIDEO_GAP || !tail_counted)) begin
      return;
    end

    // Reset in the cycle of a vout_eof pair or the one after it
    if (rtl_vout_eof === 1'b1 && rtl_vout_valid === 1'b1 && chance(6)) begin
      resets_near_eof++;
      if (chance(50)) begin
        start_reset(chance(70) ? RESET_CORE : RESET_BOTH, "in the cycle of a vout_eof pair");
        return;
      end
      planned_reset_cycle = cycle + 1;
      planned_reset_kind = RESET_CORE;
      note("a reset follows the vout_eof pair");
    end

    if (planned_reset_cycle >= 0 && cycle >= planned_reset_cycle) begin
      planned_reset_cycle = -1;
      start_reset(planned_reset_kind, "planned");
      next_reset_cycle = cycle + between(8000, 50000);
      return;
    end
    if (cycle >= next_reset_cycle) begin
      start_reset(reset_kind_t'(below(3)), "random");
      next_reset_cycle = cycle + between(8000, 50000);
    end
  endtask

  // Mode that no frame has run to its end in, once half the frames are sent
  function automatic int missing_mode();
    if (frames_sent <= frame_target / 2) begin
      return -1;
    end
    for (int mode = 0; mode < 3; mode++) begin
      if (frames_complete[mode] == 0) begin
        return mode;
      end
    end
    return -1;
  endfunction

  // Write model and the choice of writes
  function automatic logic [1:0] pick_mode();
    int choice;
    choice = below(100);

    if (choice < 45) begin
      return 2'b00;
    end
    if (choice < 80) begin
      return 2'b01;
    end
    if (choice < 90) begin
      return 2'b10;
    end
    return 2'b11;
  endfunction

  function automatic void pick_write();
    int choice;
    int index;
    choice = below(100);
    write_strobe = chance(85) ? 4'hF : 4'(below(16));
    if (choice < 25) begin
      write_address = REG_CTRL;
      write_data = {chance(20) ? 30'(next_random()) : 30'd0, pick_mode()};
    end else if (choice < 50) begin
      index = below(6);
      write_address = REG_T_LH1 + 8'(4 * index);
      case (below(4))
        0: write_data = 32'(T1[index]);
        1: write_data = 32'(below(4096));
        2: write_data = next_random();
        default: write_data = 32'd0;
      endcase
    end else if (choice < 72) begin
      write_address = REG_COMMIT;
      write_data = chance(85) ? 32'd1 : next_random();
    end else if (choice < 84) begin
      write_address = REG_STATUS;
      write_data = chance(50) ? 32'h7F : next_random();
    end else if (choice < 92) begin
      write_address = 8'(4 * below(REGISTERS));
      write_data = next_random();
    end else begin
      write_address = 8'(next_random());
      write_data = next_random();
    end
    if (chance(15)) begin
      write_address[1:0] = 2'(below(4));
    end
  endfunction

  function automatic void write_takes_effect();
    int index;
    index = write_address[7:2];
    writes_done++;
    note($sformatf("write of %08h to %02h with strobes %h takes effect", write_data, write_address, write_strobe));
    if (index == REG_CTRL[7:2] && write_strobe[0]) begin
      live_ctrl = write_data[1:0];
    end
    if (index == REG_COMMIT[7:2] && write_strobe[0] && write_data[0]) begin
      committed_ctrl = live_ctrl;
      settings_cycle = cycle;
      commits++;
      if (!final_phase && core_low_left == 0 && register_low_left == 0 && chance(3)) begin
        planned_reset_cycle = cycle + between(0, 6);
        planned_reset_kind = reset_kind_t'(below(3));
        resets_after_commit++;
      end
    end
    if (index == REG_STATUS[7:2] && write_strobe[0]) begin
      status_clears++;
      if (!final_phase && core_low_left == 0 && register_low_left == 0 && chance(5)) begin
        planned_reset_cycle = cycle + between(0, 6);
        planned_reset_kind = reset_kind_t'(below(3));
        resets_after_commit++;
      end
    end
  endfunction

  function automatic int pick_gap();
    int choice;
    choice = below(100);
    if (choice < 50) begin
      return below(20);
    end
    if (choice < 85) begin
      return between(20, 400);
    end
    return between(400, 3000);
  endfunction

  // Drive one axi_clk cycle of writes
  task automatic step_write();
    if (address_fire) begin
      s_axi_awvalid = 1'b0;
      address_done = 1'b1;
    end
    if (data_fire) begin
      s_axi_wvalid = 1'b0;
      data_done = 1'b1;
    end
    if (write_state == WRITE_BUSY && address_done && data_done) begin
      write_takes_effect();
      write_state = WRITE_RESPONSE;
    end else if (write_state == WRITE_RESPONSE && response_fire) begin
      write_state = WRITE_IDLE;
      write_wait = pick_gap();
    end
    s_axi_bready = chance(ready_percent);

    // Aim a COMMIT at the cycles around a coming sof now and then
    if (write_state == WRITE_IDLE && !final_phase && video_state == VIDEO_GAP && next_sof_cycle >= cycle &&
        next_sof_cycle <= cycle + 6 && aimed_sof_cycle != next_sof_cycle) begin
      aimed_sof_cycle = next_sof_cycle;
      if (chance(30)) begin
        write_wait = 0;
        aim_commit = 1'b1;
      end
    end

    if (write_state == WRITE_IDLE) begin
      if (write_wait > 0) begin
        write_wait--;
      end else if (!final_phase) begin
        pick_write();
        if (aim_commit) begin
          write_address = REG_COMMIT;
          write_data = 32'd1;
          write_strobe = 4'hF;
          aim_commit = 1'b0;
          commits_near_sof++;
          note($sformatf("COMMIT aimed at the sof of cycle %0d", next_sof_cycle));
        end else if (missing_mode() >= 0 && video_state == VIDEO_GAP && configured_frame != frame_number) begin
          // Commit a mode that no frame has run to its end in yet
          write_strobe = 4'hF;
          if (configure_step == 0) begin
            write_address = REG_CTRL;
            write_data = (missing_mode() == MODE_HOLD) ? 32'd2 : (missing_mode() == MODE_BYPASS) ? 32'd1 : 32'd0;
            configure_step = 1;
          end else begin
            write_address = REG_COMMIT;
            write_data = 32'd1;
            configure_step = 0;
            configured_frame = frame_number;
          end
          note($sformatf("%s mode wanted, write of %0h to %02h", mode_name(mode_t'(missing_mode())), write_data,
                         write_address));
        end
        write_state = WRITE_BUSY;
        address_done = 1'b0;
        data_done = 1'b0;
        if (chance(50) || write_address == REG_COMMIT) begin
          address_wait = 0;
          data_wait = 0;
        end else begin
          address_wait = below(4);
          data_wait = below(4);
        end
        case (below(3))
          0: ready_percent = 100;
          1: ready_percent = 60;
          default: ready_percent = 25;
        endcase
      end
    end

    // Present the address and the data, each after its own wait
    write_presented = write_state == WRITE_BUSY && !address_done && !data_done && !s_axi_awvalid && !s_axi_wvalid &&
                      address_wait == 0 && data_wait == 0;
    if (write_state == WRITE_BUSY) begin
      if (!address_done && !s_axi_awvalid) begin
        if (address_wait == 0) begin
          s_axi_awvalid = 1'b1;
          s_axi_awaddr = write_address;
        end else begin
          address_wait--;
        end
      end
      if (!data_done && !s_axi_wvalid) begin
        if (data_wait == 0) begin
          s_axi_wvalid = 1'b1;
          s_axi_wdata = write_data;
          s_axi_wstrb = write_strobe;
        end else begin
          data_wait--;
        end
      end
    end
    if (!s_axi_awvalid) begin
      s_axi_awaddr = 8'(next_random());
    end
    if (!s_axi_wvalid) begin
      s_axi_wdata = next_random();
      s_axi_wstrb = 4'(next_random());
    end
  endtask

  // Drive one axi_clk cycle of reads
  task automatic step_read();
    int index;

    // Read MOIRE_COUNT back to back while an accepted frame's count is taken
    read_storm = !final_phase && !tail_counted && cycle + 130 >= frame_tail_cycle && cycle < frame_tail_cycle;
    if (read_address_fire) begin
      s_axi_arvalid = 1'b0;
      read_state = READ_DATA;
    end else if (read_state == READ_DATA && read_data_fire) begin
      read_state = READ_IDLE;
      read_wait = pick_gap();
    end
    s_axi_rready = chance(read_ready_percent);

    if (read_state == READ_IDLE) begin
      if (final_phase) begin
        // Read every register once when the last frame is out
        if (cycle >= final_cycle && sweep_index < REGISTERS) begin
          sweep_index++;
          if (sweep_index < REGISTERS) begin
            read_address = 8'(4 * sweep_index);
            s_axi_arvalid = 1'b1;
            s_axi_araddr = read_address;
            read_state = READ_ADDRESS;
          end
        end
      end else if (read_storm) begin
        // Wait a random axi_clk cycle now and then, so that the handshakes fall on either phase of the take
        if (chance(50)) begin
          read_address = REG_MOIRE_COUNT;
          s_axi_arvalid = 1'b1;
          s_axi_araddr = read_address;
          read_state = READ_ADDRESS;
          read_ready_percent = 100;
        end
      end else if (write_presented && chance(25)) begin
        // Read the register that a write reaches on the same edge
        read_address = write_address;
        s_axi_arvalid = 1'b1;
        s_axi_araddr = read_address;
        read_state = READ_ADDRESS;
      end else if (read_wait > 0) begin
        read_wait--;
      end else begin
        index = below(100);
        if (index < 35) begin
          case (below(4))
            0: read_address = REG_MOIRE_COUNT;
            1: read_address = REG_STATUS;
            2: read_address = REG_FRAME_COUNT;
            default: read_address = REG_LINE_COUNT;
          endcase
        end else if (index < 88) begin
          read_address = 8'(4 * below(REGISTERS));
        end else begin
          read_address = 8'(next_random());
        end
        read_address[1:0] = chance(15) ? 2'(below(4)) : 2'b00;
        s_axi_arvalid = 1'b1;
        s_axi_araddr = read_address;
        read_state = READ_ADDRESS;
        read_ready_percent = chance(50) ? 100 : 40;
      end
    end
    if (!s_axi_arvalid) begin
      s_axi_araddr = 8'(next_random());
    end
  endtask

  // Drop every register port request when the register reset is asserted
  task automatic reset_register_port();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    write_state = WRITE_IDLE;
    read_state = READ_IDLE;
    write_wait = chance(50) ? 0 : pick_gap();
    read_wait = chance(50) ? 0 : pick_gap();
    live_ctrl = '0;
    committed_ctrl = '0;
    settings_cycle = cycle + register_low_left + COMMIT_SETTLE;
  endtask

  // One cycle of random stimulus
  task automatic step_random();
    step_reset();

    step_video();

    // Count a frame whose output ended without a reset
    if (!tail_counted && cycle >= frame_tail_cycle) begin
      tail_counted = 1'b1;
      frames_complete[tail_mode]++;
      note($sformatf("the frame ended as %s", mode_name(tail_mode)));
    end

    // The register port acts on axi_clk edges only, and rests while its reset is low
    if (axi_clk == 1'b1 && register_low_left == 0 && !register_asserting && axi_rst_n === 1'b1) begin
      step_write();
      step_read();

      // Count a request on the port in the first axi_clk cycle after a reset ends
      if (watch_release) begin
        watch_release = 1'b0;
        if (s_axi_awvalid || s_axi_wvalid || s_axi_arvalid) begin
          requests_after_reset++;
        end
      end
    end
    address_fire = 1'b0;
    data_fire = 1'b0;
    response_fire = 1'b0;
    read_address_fire = 1'b0;
    read_data_fire = 1'b0;

    // Apply the reset edges at their own times in the cycle
    if (register_asserting) begin
      reset_register_port();
    end
    if (core_asserting || core_releasing || register_asserting || register_releasing) begin
      if ((core_asserting || core_releasing) && (register_asserting || register_releasing) &&
          core_offset > register_offset) begin
        #(register_offset - DRIVE_NS);
        axi_rst_n = register_asserting ? 1'b0 : 1'b1;
        #(core_offset - register_offset);
        rst_n = core_asserting ? 1'b0 : 1'b1;
      end else if ((core_asserting || core_releasing) && (register_asserting || register_releasing)) begin
        #(core_offset - DRIVE_NS);
        rst_n = core_asserting ? 1'b0 : 1'b1;
        #(register_offset - core_offset);
        axi_rst_n = register_asserting ? 1'b0 : 1'b1;
      end else if (core_asserting || core_releasing) begin
        #(core_offset - DRIVE_NS);
        rst_n = core_asserting ? 1'b0 : 1'b1;
      end else begin
        #(register_offset - DRIVE_NS);
        axi_rst_n = register_asserting ? 1'b0 : 1'b1;
      end
      if (core_releasing) begin
        note("rst_n released");
        watch_release = 1'b1;
      end
      if (register_releasing) begin
        note("axi_rst_n released");
        watch_release = 1'b1;
      end
    end
  endtask

  // Replay of a recorded stimulus
  logic [31:0] replay_field [REPLAY_FIELDS];

  function automatic bit is_hex(byte character);
    return (character >= "0" && character <= "9") || (character >= "a" && character <= "f") ||
           (character >= "A" && character <= "F");
  endfunction

  function automatic bit is_space(byte character);
    // Space, tab, line feed and carriage return
    return character == 8'd32 || character == 8'd9 || character == 8'd10 || character == 8'd13;
  endfunction

  // Split a line into hex fields; a line of anything else is refused
  function automatic int parse_line(string text);
    int count;
    int start;
    int position;
    logic [31:0] value;
    string token;
    count = 0;
    position = 0;
    while (position < text.len()) begin
      if (is_space(text.getc(position))) begin
        position++;
        continue;
      end
      start = position;
      while (position < text.len() && !is_space(text.getc(position))) begin
        if (!is_hex(text.getc(position))) begin
          return -1;
        end
        position++;
      end
      if (count == REPLAY_FIELDS || position - start > 8) begin
        return -1;
      end
      token = text.substr(start, position - 1);
      if ($sscanf(token, "%h", value) != 1) begin
        return -1;
      end
      if (FIELD_WIDTH[count] < 32 && (value >> FIELD_WIDTH[count]) != 0) begin
        return -1;
      end
      replay_field[count] = value;
      count++;
    end
    return count;
  endfunction

  function automatic bit blank_line(string text);
    for (int i = 0; i < text.len(); i++) begin
      if (!is_space(text.getc(i))) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Read the next line of the replay; 0 at the end of the file
  function automatic bit read_replay_line();
    string text;
    int fields;
    while (!$feof(replay_file)) begin
      if ($fgets(text, replay_file) == 0) begin
        return 1'b0;
      end
      if (text.len() > 0 && text.getc(0) == "#") begin
        continue;
      end
      if (blank_line(text)) begin
        continue;
      end
      replay_lines++;
      fields = parse_line(text);
      if (fields != REPLAY_FIELDS) begin
        while (text.len() > 0 && is_space(text.getc(text.len() - 1))) begin
          text = text.substr(0, text.len() - 2);
        end
        bench_error_text = $sformatf("replay line %0d cannot be parsed: '%s'", replay_lines, text);
        bench_errors++;
        finish_run();
        return 1'b0;
      end
      rst_n = replay_field[0][0];
      axi_rst_n = replay_field[1][0];
      vin_valid = replay_field[2][0];
      vin_data = replay_field[3][19:0];
      vin_sof = replay_field[4][0];
      vin_eol = replay_field[5][0];
      vin_eof = replay_field[6][0];
      s_axi_awvalid = replay_field[7][0];
      s_axi_awaddr = replay_field[8][7:0];
      s_axi_wvalid = replay_field[9][0];
      s_axi_wdata = replay_field[10];
      s_axi_wstrb = replay_field[11][3:0];
      s_axi_bready = replay_field[12][0];
      s_axi_arvalid = replay_field[13][0];
      s_axi_araddr = replay_field[14][7:0];
      s_axi_rready = replay_field[15][0];
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Write the cycle's inputs in the replay format
  function automatic void dump_inputs();
    $fdisplay(dump_file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", rst_n, axi_rst_n, vin_valid, vin_data,
              vin_sof, vin_eol, vin_eof, s_axi_awvalid, s_axi_awaddr, s_axi_wvalid, s_axi_wdata, s_axi_wstrb,
              s_axi_bready, s_axi_arvalid, s_axi_araddr, s_axi_rready);
  endfunction

  // Print the counts of the run
  function automatic void report_counts();
    $display("change_sim: %0d cycles compared, %0d output pairs with vout_valid, %0d output frames, %0d cycles with an unknown control output",
             compared_cycles, output_pairs, output_frames, unknown_cycles);
    $display("change_sim: %0d register reads compared (%0d of unlisted addresses), %0d writes, %0d commits, %0d status clears",
             reads_compared, unlisted_reads, writes_done, commits, status_clears);
    $display("change_sim: reads by register: ID %0d, CTRL %0d, COMMIT %0d, STATUS %0d, thresholds %0d/%0d/%0d/%0d/%0d/%0d, FRAME_COUNT %0d, LINE_COUNT %0d, CONFIG %0d, MOIRE_COUNT %0d (%0d non-zero)",
             read_count[0], read_count[1], read_count[2], read_count[3], read_count[4], read_count[5], read_count[6],
             read_count[7], read_count[8], read_count[9], read_count[10], read_count[11], read_count[12],
             read_count[13], moire_reads_nonzero);
    $display("change_sim: the first output pair after a core reset came %0d cycles after its release at the earliest",
             first_output_delay);
    if (replaying) begin
      $display("change_sim: %0d replay lines applied", replay_lines);
      return;
    end
    $display("change_sim: register port cases: %0d MOIRE_COUNT reads on a take edge, %0d reads and writes of one register on one edge, %0d commits aimed at a sof, %0d requests in the first axi_clk cycle after a reset",
             take_edge_reads, same_edge_accesses, commits_near_sof, requests_after_reset);
    $display("change_sim: %0d frames sent: %0d filtered, %0d bypass, %0d hold and %0d of unknown mode accepted; %0d refused, %0d near the refusal edge",
             frames_sent, frames_known[MODE_FILTERED], frames_known[MODE_BYPASS], frames_known[MODE_HOLD],
             frames_known[MODE_UNKNOWN], frames_refused, frames_near_refusal);
    $display("change_sim: frames run to their end without a core reset: %0d filtered, %0d bypass, %0d hold, %0d of unknown mode",
             frames_complete[MODE_FILTERED], frames_complete[MODE_BYPASS], frames_complete[MODE_HOLD],
             frames_complete[MODE_UNKNOWN]);
    $display("change_sim: irregular input: %0d short frames, %0d early eof, %0d eol errors, %0d sof inside, %0d short hblank, %0d long hblank, %0d idle pairs, %0d saturated line periods",
             frames_short, frames_early_eof, frames_eol_error, frames_sof_inside, frames_short_hblank, frames_long_hblank,
             idle_pairs, long_periods);
    for (int kind = 0; kind < 3; kind++) begin
      $display("change_sim: resets of %s: %0d mid-line, %0d in line blanking, %0d in replay or drain, %0d between frames; %0d inside an accepted frame",
               kind_name(reset_kind_t'(kind)), resets[kind][PHASE_LINE], resets[kind][PHASE_BLANK],
               resets[kind][PHASE_TAIL], resets[kind][PHASE_IDLE], resets_in_frame[kind]);
    end
    $display("change_sim: %0d resets in all, %0d of the shortest length, %0d in bypass frames, %0d at a vout_eof pair, %0d after a commit or clear; %0d frames restarted and %0d continued after a core reset",
             resets_total, minimum_resets, resets_in_bypass, resets_near_eof, resets_after_commit, restarted_frames,
             continued_frames);
  endfunction

  // Count what a random run compared too little of
  function automatic int shortfalls();
    int count;
    count = 0;
    if (replaying) begin
      if (replay_lines == 0) begin
        $display("change_sim: shortfall, the replay file has no line of inputs");
        count++;
      end
      return count;
    end
    if (output_pairs < MIN_OUTPUT_PAIRS) begin
      $display("change_sim: shortfall, %0d output pairs compared, fewer than %0d", output_pairs, MIN_OUTPUT_PAIRS);
      count++;
    end
    if (output_frames < MIN_OUTPUT_FRAMES) begin
      $display("change_sim: shortfall, %0d output frames compared, fewer than %0d", output_frames, MIN_OUTPUT_FRAMES);
      count++;
    end
    if (reads_compared < MIN_READS) begin
      $display("change_sim: shortfall, %0d register reads compared, fewer than %0d", reads_compared, MIN_READS);
      count++;
    end
    for (int i = 0; i < REGISTERS; i++) begin
      if (read_count[i] == 0) begin
        $display("change_sim: shortfall, no read of the register at 0x%02h", 4 * i);
        count++;
      end
    end
    if (moire_reads_nonzero == 0) begin
      $display("change_sim: shortfall, no MOIRE_COUNT read gave a non-zero count");
      count++;
    end
    for (int mode = 0; mode < 3; mode++) begin
      if (frames_complete[mode] == 0) begin
        $display("change_sim: shortfall, no %s frame ran to its end", mode_name(mode_t'(mode)));
        count++;
      end
    end
    for (int kind = 0; kind < 3; kind++) begin
      if (resets_in_frame[kind] == 0) begin
        $display("change_sim: shortfall, no %s inside an accepted frame", kind_name(reset_kind_t'(kind)));
        count++;
      end
    end
    if (resets[RESET_CORE][PHASE_LINE] + resets[RESET_BOTH][PHASE_LINE] == 0) begin
      $display("change_sim: shortfall, no core reset in mid-line");
      count++;
    end
    if (resets_in_bypass == 0) begin
      $display("change_sim: shortfall, no reset in a bypass frame");
      count++;
    end
    if (minimum_resets == 0) begin
      $display("change_sim: shortfall, no reset of the shortest length");
      count++;
    end
    if (continued_frames == 0 || restarted_frames == 0) begin
      $display("change_sim: shortfall, no frame continued or no frame restarted after a core reset");
      count++;
    end
    if (commits == 0 || status_clears == 0) begin
      $display("change_sim: shortfall, no commit or no status clear");
      count++;
    end
    return count;
  endfunction

  // End the run with its verdict
  function automatic void finish_run();
    int missing;
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (dump_file != 0) begin
      $fclose(dump_file);
    end
    report_counts();
    if (bench_errors > 0) begin
      $display("change_sim: FAIL %s", bench_error_text);
      $fatal(1, "bench error");
    end
    if (mismatches > 0) begin
      $display("change_sim: FAIL %0d mismatches between the RTL and the reference", mismatches);
      $fatal(1, "the RTL differs from the reference");
    end
    missing = shortfalls();
    if (unknown_cycles > 0) begin
      $display("change_sim: shortfall, a control output was unknown in both designs in %0d cycles", unknown_cycles);
      missing++;
    end
    if (missing > 0) begin
      $display("change_sim: FAIL the run compared too little (%0d shortfalls)", missing);
      $fatal(1, "the run compared too little");
    end
    $display("change_sim: PASS");
    $finish;
  endfunction

  // Drive the inputs one cycle at a time
  initial begin
    string dump_name;
    string reference_name;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("frames=%d", frame_target));
    if (!$value$plusargs("reference=%s", reference_name)) begin
      reference_name = "not named";
    end
    $display("change_sim: reference: the RTL of commit %s", reference_name);
    verbose = $test$plusargs("verbose");
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    if (random_state == 0) begin
      random_state = 64'h1;
    end
    repeat (8) begin
      void'(next_random());
    end
    if ($value$plusargs("replay=%s", replay_name)) begin
      replaying = 1'b1;
      replay_file = $fopen(replay_name, "r");
      if (replay_file == 0) begin
        $display("change_sim: FAIL the replay file %s cannot be opened", replay_name);
        $fatal(1, "no replay file");
      end
      $display("change_sim: replaying %s", replay_name);
    end else begin
      $display("change_sim: random run, seed %0d, %0d frames", seed, frame_target);
    end
    if ($value$plusargs("dump=%s", dump_name)) begin
      dump_file = $fopen(dump_name, "w");
      $fdisplay(dump_file, "# change_tb inputs, seed %0d", seed);
    end

    // Both resets are low from the start
    core_low_left = between(RESET_CYCLES, 20);
    register_low_left = between(RESET_CYCLES, 20);
    wake_delay = between(0, 40);
    next_reset_cycle = between(5000, 20000);
    note("both resets low from the start");

    forever begin
      @(posedge clk);
      cycle++;
      #(DRIVE_NS);
      if (finished) begin
        continue;
      end
      if (replaying) begin
        if (!read_replay_line() && !finished) begin
          repeat (REPLAY_TAIL) begin
            @(posedge clk);
            cycle++;
          end
          #(SAMPLE_NS);
          finish_run();
        end
      end else begin
        step_random();
        if (final_phase && cycle >= final_cycle && sweep_index >= REGISTERS && read_state == READ_IDLE &&
            write_state == WRITE_IDLE && core_low_left == 0 && register_low_left == 0) begin
          #(SAMPLE_NS - DRIVE_NS);
          finish_run();
        end
        if (cycle > 40000 * (frame_target + 2)) begin
          bench_error_text = $sformatf("the run did not end by cycle %0d", cycle);
          bench_errors++;
          finish_run();
        end
      end
      if (dump_file != 0 && !finished) begin
        dump_inputs();
      end
    end
  end

endmodule

`default_nettype wire
