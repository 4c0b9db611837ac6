// Frame control

module dmr_ctrl
  import dmr_pkg::*;
(
  input  logic              clk,
  /* verilator lint_off SYNCASYNCNET */
  // Frame control resets at once, the registers that feed the axi_clk domain on the next edge.
  input  logic              reset_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic              scan_en,

  // Video input
  input  logic              vin_valid,
  input  logic [19:0]       vin_data,
  input  logic              vin_sof,
  input  logic              vin_eol,
  input  logic              vin_eof,

  // Register port
  input  logic              committed_bypass,
  input  logic              committed_hold,
  input  logic [1:0][2:0][11:0] committed_threshold,
  input  logic              commit_toggle,
  input  logic [7:0]        clear_request,
  input  logic              register_reset,
  output logic              core_ready,
  output logic [6:0]        status,
  output logic              commit_applied,
  output logic [15:0]       frame_count,
  output logic [11:0]       line_count,

  // Step stream
  output logic              step_valid,
  output logic [19:0]       step_data,
  output tag_t              step_tag,

  // Frame settings
  output logic              bypass,
  output logic              filter_en,
  output logic [1:0][2:0][11:0] threshold,

  // Root clock-gate enables
  output logic              ylb_enable,
  output logic              llb_enable,
  output logic              ana_enable,
  output logic              cls_enable,
  output logic              shr_enable,
  output logic              rec_enable,
  output logic              out_enable
);

  // Status bits
  localparam int EOL_ERROR = 0;
  localparam int EOF_EARLY = 1;
  localparam int SOF_IN_FRAME = 2;
  localparam int VBLANK_SHORT = 3;
  localparam int IDLE_DATA = 4;
  localparam int HBLANK_SHORT = 5;
  localparam int SHORT_FRAME = 6;
  localparam int COMMIT_APPLIED = 7;

  // Timing constants
  localparam logic [8:0] LAST_PAIR = 9'(PAIRS - 1);
  localparam logic [15:0] DEFAULT_PERIOD = 16'd520;
  localparam logic [3:0] MIN_BLANKING = 4'd8;
  // A virtual line starts at least 8 clocks after the last step, so 7 idle clocks lie between them.
  localparam logic [3:0] REPLAY_IDLE = 4'd7;
  // The drain counts from the edge that issues the last step, one edge before the step edge.
  localparam logic [6:0] DRAIN_CLOCKS = 7'd65;
  localparam logic [11:0] MAX_LINE = 12'hFFF;
  localparam logic [15:0] MAX_CLOCKS = 16'hFFFF;

  typedef enum logic [2:0] {
    WAIT,
    ACTIVE,
    HELD,
    PAD,
    GAP,
    REPLAY
  } state_t;

  logic              in_valid;
  logic [19:0]       in_data;
  logic              in_sof;
  logic              in_eol;
  logic              in_eof;

  state_t            state;
  state_t            state_next;
  logic [8:0]        pair;
  logic [8:0]        pair_now;
  logic [8:0]        pair_next;
  logic [11:0]       line;
  logic [11:0]       line_now;
  logic [11:0]       line_next;
  logic [11:0]       lines_in_frame;
  logic [1:0]        replay_line;
  logic [1:0]        replay_line_next;
  logic [15:0]       line_clocks;
  logic [16:0]       since_line_start;
  logic [15:0]       period;
  logic [15:0]       period_next;
  logic [3:0]        idle_clocks;
  logic [6:0]        drain;
  logic [6:0]        drain_next;
  logic              drain_filtered;
  logic              drain_filtered_next;
  logic              frame_filtered;
  logic              frame_filtered_next;

  logic              start;
  logic              accept;
  logic              issue;
  logic              issue_virtual;
  logic              replaying;
  logic              replay_due;
  logic              last_pair;
  logic              frame_end;
  logic [6:0]        event_flags;

  logic              commit_seen;
  logic              commit_change;
  logic              load_armed;
  logic              load_request;
  logic              frame_bypass;
  logic              frame_hold;
  logic              shadow_hold;
  logic [6:0]        clear_seen;
  logic [6:0]        clear_pulse;
  logic              commit_mark;
  logic              commit_pending;
  logic              commit_fresh;
  logic              applied_clear_seen;
  logic              open_next;
  logic              open_filtered_next;
  logic              shadow_load;
  logic              clk_shadow;
  logic              clk_step;
  logic              clk_count;
  logic              position_load;
  logic              status_load;
  logic              clk_position;
  logic              clk_status;

  // Gate the clocks of the shadows, the step and the frame counters
  // These groups load at a sof, with a step or at a frame's end, so each stands behind a gate of its own and
  // draws no clock in hold frames and blanking. Every register keeps its own enable, so the gates change no
  // function. Each gate is open while the core reset is low, for the counters' synchronous reset.
  assign shadow_load = start & load_request;

  dmr_clock_gate u_gate_shadow (
    .clk         (clk),
    .enable      (shadow_load | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_shadow)
  );

  dmr_clock_gate u_gate_step (
    .clk         (clk),
    .enable      (issue | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_step)
  );

  dmr_clock_gate u_gate_count (
    .clk         (clk),
    .enable      (frame_end | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_count)
  );

  // Gate the clocks of the line position and the status
  // The line count and the measured period change only at a line's first or last pair, and the status and
  // the clear edges only on an event or a clear, so neither needs the clock in between.
  assign position_load = start | ((accept | issue) & (last_pair | (pair_now == '0)));
  assign status_load = (event_flags != '0) | (clear_request[6:0] != clear_seen);

  dmr_clock_gate u_gate_position (
    .clk         (clk),
    .enable      (position_load | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_position)
  );

  dmr_clock_gate u_gate_status (
    .clk         (clk),
    .enable      (status_load | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_status)
  );

  // Register the video inputs
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
      in_sof <= 1'b0;
      in_eol <= 1'b0;
      in_eof <= 1'b0;
    end else begin
      in_valid <= vin_valid;
      in_sof <= vin_sof;
      in_eol <= vin_eol;
      in_eof <= vin_eof;
    end
  end

  // Load the data of valid pairs only
  // A pair's data is read only when its valid bit is set, so the register holds in blanking and hold frames.
  always_ff @(posedge clk) begin
    if (vin_valid) begin
      in_data <= vin_data;
    end
  end

  // Pick the settings of a starting frame
  // The sof sees the bank and the commit flag as they were before its own edge.
  // A sof during the drain is refused, since new shadows would reach pairs still in flight.
  assign start = (state == WAIT) & (drain == '0) & in_valid & in_sof;
  assign commit_change = commit_toggle ^ commit_seen;
  assign load_request = load_armed | commit_change | register_reset;
  assign frame_bypass = load_request ? committed_bypass : bypass;
  assign frame_hold = load_request ? committed_hold : shadow_hold;

  // Locate the current pair
  assign pair_now = start ? '0 : pair;
  assign line_now = start ? '0 : line;
  assign last_pair = (pair_now == LAST_PAIR);
  assign lines_in_frame = (line_now == MAX_LINE) ? MAX_LINE : line_now + 12'd1;

  // Start a virtual line one period after the last
  assign since_line_start = {1'b0, line_clocks} + 17'd1;
  assign replay_due = (since_line_start >= {1'b0, period}) & (idle_clocks >= REPLAY_IDLE);

  // Step through the frame states
  always_comb begin
    state_next = state;
    accept = 1'b0;
    issue = 1'b0;
    issue_virtual = 1'b0;
    replay_line_next = replay_line;
    drain_next = (drain == '0) ? drain : drain - 7'd1;
    drain_filtered_next = drain_filtered;
    frame_filtered_next = frame_filtered;

    case (state)
      WAIT: begin
        if (start) begin
          accept = 1'b1;
          replay_line_next = '0;
          frame_filtered_next = ~frame_bypass & ~frame_hold;
          if (frame_hold) begin
            state_next = in_eof ? WAIT : HELD;
          end else begin
            issue = 1'b1;
            state_next = in_eof ? PAD : ACTIVE;
          end
        end
      end

      ACTIVE: begin
        if (in_valid) begin
          accept = 1'b1;
          issue = 1'b1;
          if (in_eof) begin
            state_next = last_pair ? GAP : PAD;
          end
        end
      end

      HELD: begin
        if (in_valid) begin
          accept = 1'b1;
          if (in_eof) begin
            state_next = WAIT;
          end
        end
      end

      PAD: begin
        issue = 1'b1;
        issue_virtual = 1'b1;
        if (last_pair) begin
          state_next = GAP;
        end
      end

      GAP: begin
        if (replay_due) begin
          issue = 1'b1;
          issue_virtual = 1'b1;
          state_next = REPLAY;
        end
      end

      REPLAY: begin
        issue = 1'b1;
        issue_virtual = 1'b1;
        if (last_pair) begin
          replay_line_next = replay_line + 2'd1;
          if (replay_line == 2'd2) begin
            state_next = WAIT;
            drain_next = DRAIN_CLOCKS;
            drain_filtered_next = frame_filtered;
          end else begin
            state_next = GAP;
          end
        end
      end

      default: begin
        state_next = WAIT;
      end
    endcase
  end

  assign replaying = (state == GAP) | (state == REPLAY);
  assign frame_end = accept & in_eof;

  // Check the input format
  always_comb begin
    event_flags = '0;
    if (accept) begin
      event_flags[EOL_ERROR] = last_pair ^ in_eol;
      event_flags[EOF_EARLY] = in_eof & ~last_pair;
      event_flags[SOF_IN_FRAME] = in_sof & ~start;
      event_flags[HBLANK_SHORT] = (pair_now == '0) & (line_now != '0) & (idle_clocks < MIN_BLANKING);
      event_flags[SHORT_FRAME] = in_eof & (line_now < 12'd7);
    end
    event_flags[VBLANK_SHORT] = (state == PAD || replaying || drain != '0) && in_valid && in_sof;
    event_flags[IDLE_DATA] = (state == WAIT) && in_valid && !in_sof;
  end

  // Count the pairs and lines of every accepted or virtual pair
  always_comb begin
    pair_next = pair;
    line_next = line;
    if (accept | issue) begin
      pair_next = last_pair ? '0 : pair_now + 9'd1;
      line_next = last_pair ? lines_in_frame : line_now;
    end
  end

  // Measure the line period at each pair 0 after the first
  always_comb begin
    period_next = period;
    if (start) begin
      period_next = DEFAULT_PERIOD;
    end else if (accept && pair_now == '0 && line_now != '0) begin
      period_next = since_line_start[16] ? MAX_CLOCKS : since_line_start[15:0];
    end
  end

  // Register the frame state
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= WAIT;
      pair <= '0;
      replay_line <= '0;
      drain <= '0;
      drain_filtered <= 1'b0;
      frame_filtered <= 1'b0;
    end else begin
      state <= state_next;
      pair <= pair_next;
      replay_line <= replay_line_next;
      drain <= drain_next;
      drain_filtered <= drain_filtered_next;
      frame_filtered <= frame_filtered_next;
    end
  end

  always_ff @(posedge clk_position or negedge reset_n) begin
    if (!reset_n) begin
      line <= '0;
      period <= DEFAULT_PERIOD;
    end else begin
      line <= line_next;
      period <= period_next;
    end
  end

  // Count clocks since the last pair 0 and since the last pair
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      line_clocks <= MAX_CLOCKS;
      idle_clocks <= '1;
    end else begin
      if ((accept | issue) && pair_now == '0) begin
        line_clocks <= '0;
      end else if (line_clocks != MAX_CLOCKS) begin
        line_clocks <= line_clocks + 16'd1;
      end
      if (accept | issue) begin
        idle_clocks <= '0;
      end else if (idle_clocks != '1) begin
        idle_clocks <= idle_clocks + 4'd1;
      end
    end
  end

  // Register the step
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= issue;
    end
  end

  always_ff @(posedge clk_step or negedge reset_n) begin
    if (!reset_n) begin
      step_tag <= '0;
    end else begin
      if (issue) begin
        step_tag.pair <= pair_now;
        step_tag.ll1_top <= (line_now == 12'd1);
        step_tag.ll1_bottom <= replaying & (replay_line == 2'd0);
        step_tag.top0 <= (line_now == 12'd3);
        step_tag.top1 <= (line_now == 12'd4);
        step_tag.bottom1 <= replaying & (replay_line == 2'd1);
        step_tag.bottom0 <= replaying & (replay_line == 2'd2);
        step_tag.out_row <= (line_now >= 12'd3);
      end
    end
  end

  always_ff @(posedge clk_step) begin
    if (issue) begin
      step_data <= issue_virtual ? '0 : in_data;
    end
  end

  // Arm a shadow load on a commit, after this reset and while the register port is in reset
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      commit_seen <= 1'b0;
      load_armed <= 1'b1;
    end else begin
      commit_seen <= commit_toggle;
      if (start) begin
        load_armed <= register_reset;
      end else begin
        load_armed <= load_request;
      end
    end
  end

  // Load the shadows at an armed sof
  always_ff @(posedge clk_shadow or negedge reset_n) begin
    if (!reset_n) begin
      bypass <= 1'b0;
      shadow_hold <= 1'b0;
      threshold <= '0;
    end else if (shadow_load) begin
      bypass <= committed_bypass;
      shadow_hold <= committed_hold;
      threshold <= committed_threshold;
    end
  end

  assign filter_en = ~bypass;

  // Update the status, the counters and the ready flag
  // These feed the axi_clk domain, so they reset on this clock's edge only. An event wins over a clear.
  assign clear_pulse = clear_request[6:0] & ~clear_seen;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk_status) begin
    if (!reset_n) begin
      clear_seen <= '0;
      status <= '0;
    end else begin
      clear_seen <= clear_request[6:0];
      status <= (status & ~clear_pulse) | event_flags;
    end
  end

  // Follow the commit flag with a copy that no reset clears
  // A core reset clears commit_seen but not the flag, which would look like a commit in the cycle after it.
  always_ff @(posedge clk) begin
    commit_mark <= commit_toggle;
  end

  // Record a commit that the shadows have not loaded, and the clear request of COMMIT_APPLIED
  // The toggle that a reset of the register port makes is no commit, so the record is dropped while that
  // domain is in reset.
  assign commit_fresh = (commit_pending | (commit_toggle ^ commit_mark)) & ~register_reset;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      commit_pending <= 1'b0;
      applied_clear_seen <= 1'b0;
    end else begin
      commit_pending <= commit_fresh & ~shadow_load;
      applied_clear_seen <= clear_request[COMMIT_APPLIED];
    end
  end

  // Set COMMIT_APPLIED when a sof loads a committed bank
  // The bit and its clear edge run on the free clock, so the status gate keeps its enable. The bit feeds
  // the register port, so it resets on this clock's edge only.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      commit_applied <= 1'b0;
    end else begin
      commit_applied <= (commit_applied & ~(clear_request[COMMIT_APPLIED] & ~applied_clear_seen)) | (shadow_load & commit_fresh);
    end
  end

  always_ff @(posedge clk_count) begin
    if (!reset_n) begin
      frame_count <= '0;
      line_count <= '0;
    end else if (frame_end) begin
      frame_count <= frame_count + 16'd1;
      line_count <= lines_in_frame;
    end
  end

  // Open the root gates for active frames
  assign open_next = (state_next == ACTIVE) | (state_next == PAD) | (state_next == GAP) | (state_next == REPLAY);
  assign open_filtered_next = (open_next & frame_filtered_next) | ((drain_next != '0) & drain_filtered_next);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ylb_enable <= 1'b0;
      out_enable <= 1'b0;
      llb_enable <= 1'b0;
      ana_enable <= 1'b0;
      cls_enable <= 1'b0;
      shr_enable <= 1'b0;
      rec_enable <= 1'b0;
    end else begin
      ylb_enable <= open_next | (drain_next != '0);
      out_enable <= open_next | (drain_next != '0);
      llb_enable <= open_filtered_next;
      ana_enable <= open_filtered_next;
      cls_enable <= open_filtered_next;
      shr_enable <= open_filtered_next;
      rec_enable <= open_filtered_next;
    end
  end

endmodule
