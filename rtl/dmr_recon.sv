// Reconstruction and output stage

module dmr_recon
  import dmr_pkg::*;
#(
  parameter int CLS_WINDOW = 8
) (
  input  logic clk_rec,
  input  logic clk_out,
  input  logic rst_n,
  input  logic scan_en,
  input  logic bypass,

  // Subband stream
  input  logic sb_valid,
  input  tag_t sb_tag,
  input  logic [1:0][17:0] sb_ll2,
  input  logic [1:0][2:0][13:0] sb_d1,
  input  logic [1:0][2:0][17:0] sb_d2,

  // Aligned stream
  output logic al_valid,
  output tag_t al_tag,
  output logic [1:0][17:0] al_ll2,
  output logic [1:0][2:0][13:0] al_d1,
  output logic [1:0][2:0][17:0] al_d2,

  // Shrunk stream
  input  logic sh_valid,
  input  tag_t sh_tag,
  input  logic [1:0][17:0] sh_ll2,
  input  logic [1:0][2:0][13:0] sh_d1,
  input  logic [1:0][2:0][17:0] sh_d2,
  input  logic [1:0] sh_hit,

  // Line-buffer taps
  input  logic ytap_valid,
  input  tag_t ytap_tag,
  input  logic [19:0] ytap_x3,

  // Video output
  output logic vout_valid,
  output logic [19:0] vout_data,
  output logic vout_sof,
  output logic vout_eol,
  output logic vout_eof,
  output logic [1:0] vout_hit
);

  localparam int LOOKAHEAD = CLS_WINDOW / 4;
  localparam int TIMING_STEPS = 2 + LOOKAHEAD;
  localparam int TIMING_CYCLES = ANALYSIS_CYCLES + CLASSIFIER_CYCLES + SHRINK_CYCLES + RECON_CYCLES;

  // Ring depths
  // A subband sample is read CLASSIFIER_CYCLES clocks after the LOOKAHEAD-th write that follows its own, with
  // at most one write in each of those clocks, so at most LOOKAHEAD + CLASSIFIER_CYCLES samples are held at
  // once. The timing ring holds TIMING_STEPS + TIMING_CYCLES by the same count.
  localparam int ALIGN_DEPTH = LOOKAHEAD + CLASSIFIER_CYCLES;
  localparam int ALIGN_BITS = bits_for(ALIGN_DEPTH);
  localparam int TIMING_DEPTH = TIMING_STEPS + TIMING_CYCLES;
  localparam int TIMING_BITS = bits_for(TIMING_DEPTH);

  typedef struct packed {
    logic [1:0][17:0] ll2;
    logic [1:0][2:0][13:0] d1;
    logic [1:0][2:0][17:0] d2;
  } subbands_t;

  tag_t align_tag_line [LOOKAHEAD];
  logic [CLASSIFIER_CYCLES-1:0] align_valid;
  tag_t align_tag [CLASSIFIER_CYCLES];
  subbands_t align_ring [ALIGN_DEPTH];
  logic [ALIGN_BITS-1:0] align_write;
  logic [ALIGN_BITS-1:0] align_read;
  subbands_t aligned;

  logic signed [21:0] total [2];
  logic [1:0][9:0] pixel;
  logic sum_valid;
  tag_t sum_tag;
  logic [1:0][9:0] sum_pixel;
  logic [1:0] sum_hit;

  // Output flags of a pair
  typedef struct packed {
    logic pair_out;
    logic sof;
    logic eol;
    logic eof;
  } flags_t;

  flags_t ytap_flags;
  flags_t sum_flags;
  logic [TIMING_CYCLES-1:0] timing_valid;
  flags_t timing_flag_ring [TIMING_DEPTH];
  logic [19:0] timing_ring [TIMING_DEPTH];
  logic [TIMING_BITS-1:0] timing_write;
  logic [TIMING_BITS-1:0] timing_read;
  logic [19:0] delayed_x3;
  flags_t delayed_flags;
  flags_t out_flags;
  logic out_pair;

  // Shift the tags by the lookahead
  // The tag line is reset so that stale tags never match the score stream's after a reset.
  always_ff @(posedge clk_rec or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < LOOKAHEAD; i++) begin
        align_tag_line[i] <= '0;
      end
    end else if (sb_valid) begin
      align_tag_line[0] <= sb_tag;
      for (int i = 1; i < LOOKAHEAD; i++) begin
        align_tag_line[i] <= align_tag_line[i-1];
      end
    end
  end

  // Delay by the classifier's stages
  always_ff @(posedge clk_rec or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < CLASSIFIER_CYCLES; i++) begin
        align_valid[i] <= 1'b0;
      end
    end else begin
      align_valid[0] <= sb_valid;
      for (int i = 1; i < CLASSIFIER_CYCLES; i++) begin
        align_valid[i] <= align_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk_rec) begin
    if (sb_valid) begin
      align_tag[0] <= align_tag_line[LOOKAHEAD-1];
    end
    for (int i = 1; i < CLASSIFIER_CYCLES; i++) begin
      if (align_valid[i-1]) begin
        align_tag[i] <= align_tag[i-1];
      end
    end
  end

  // Hold the subbands in a ring
  // The read pointer starts the lookahead behind the write pointer. The first reads after a reset then fall
  // on entries from before it, as the shift register's did, and their sums meet flags that the reset flag
  // line has cleared, so no output takes them.
  always_ff @(posedge clk_rec or negedge rst_n) begin
    if (!rst_n) begin
      align_write <= '0;
      align_read <= ALIGN_BITS'(ALIGN_DEPTH - LOOKAHEAD);
    end else begin
      if (sb_valid) begin
        align_write <= (align_write == ALIGN_BITS'(ALIGN_DEPTH - 1)) ? '0 : align_write + 1'b1;
      end
      if (al_valid) begin
        align_read <= (align_read == ALIGN_BITS'(ALIGN_DEPTH - 1)) ? '0 : align_read + 1'b1;
      end
    end
  end

  // Write one entry a sample
  // Each entry stands behind a clock gate of its own, so that only the entry being written draws a clock
  // edge. The gate is the entry's only write enable, which lets the entry take plain flip-flops in place of
  // ones with an enable multiplexer.
  for (genvar entry = 0; entry < ALIGN_DEPTH; entry++) begin : g_align_entry
    logic entry_write;
    logic entry_clk;
    subbands_t entry_data;

    assign entry_write = sb_valid && align_write == ALIGN_BITS'(entry);

    dmr_clock_gate u_gate (
      .clk         (clk_rec),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= {sb_ll2, sb_d1, sb_d2};
    end

    assign align_ring[entry] = entry_data;
  end

  // Read the sample that leaves
  // The pointer never passes the last entry. The zero default only keeps the read of a larger value defined.
  always_comb begin
    aligned = '0;
    for (int i = 0; i < ALIGN_DEPTH; i++) begin
      if (align_read == ALIGN_BITS'(i)) begin
        aligned = align_ring[i];
      end
    end
  end

  // Present the aligned stream
  // Between samples the outputs show whatever entry the read pointer names. The shrinkage takes them only
  // with the score stream's valid, which is set in exactly the cycles of al_valid.
  assign al_valid = align_valid[CLASSIFIER_CYCLES-1];
  assign al_tag = align_tag[CLASSIFIER_CYCLES-1];
  assign al_ll2 = aligned.ll2;
  assign al_d1 = aligned.d1;
  assign al_d2 = aligned.d2;

  // Check that no write overwrites an unread sample
  // Reads lag writes by at least the lookahead, so equal pointers mean a full ring, never an empty one.
  always_ff @(posedge clk_rec) begin
    if (rst_n === 1'b1 && sb_valid && align_write == align_read) begin
      assert (al_valid)
        else $error("alignment ring overwrites an unread sample");
    end
  end

  // Sum the lowpass and the shrunk details
  // The constant 128 rounds the division by 256 that follows.
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      total[lane] = 22'sd128 + signed'({4'b0000, sh_ll2[lane]});
      for (int o = 0; o < 3; o++) begin
        total[lane] = total[lane] + 22'(signed'(sh_d2[lane][o])) + 22'(signed'({sh_d1[lane][o], 4'b0000}));
      end
    end
  end

  // Round and clamp to 10 bits
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      if (total[lane][21]) begin
        pixel[lane] = 10'd0;
      end else if (total[lane][20:18] != 3'b000) begin
        pixel[lane] = 10'd1023;
      end else begin
        pixel[lane] = total[lane][17:8];
      end
    end
  end

  // Register the sum
  always_ff @(posedge clk_rec or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= sh_valid;
    end
  end

  always_ff @(posedge clk_rec) begin
    if (sh_valid) begin
      sum_tag <= sh_tag;
      sum_pixel <= pixel;
      sum_hit <= sh_hit;
    end
  end

  // Crop the pairs before the timing delay
  // Only the four output flags travel through the delay, not the whole tag, because this delay runs in
  // bypass frames too and its width sets much of their power.
  assign ytap_flags.pair_out = ytap_tag.out_row && ytap_tag.pair >= 9'(FIRST_OUT_PAIR) && ytap_tag.pair <= 9'(LAST_OUT_PAIR);
  assign ytap_flags.sof = ytap_flags.pair_out && ytap_tag.top0 && ytap_tag.pair == 9'(FIRST_OUT_PAIR);
  assign ytap_flags.eol = ytap_flags.pair_out && ytap_tag.pair == 9'(LAST_OUT_PAIR);
  assign ytap_flags.eof = ytap_flags.pair_out && ytap_tag.bottom0 && ytap_tag.pair == 9'(LAST_OUT_PAIR);

  // Delay by the unit latencies
  always_ff @(posedge clk_out or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < TIMING_CYCLES; i++) begin
        timing_valid[i] <= 1'b0;
      end
    end else begin
      timing_valid[0] <= ytap_valid;
      for (int i = 1; i < TIMING_CYCLES; i++) begin
        timing_valid[i] <= timing_valid[i-1];
      end
    end
  end

  // Hold the bypass samples and their flags in a ring
  // The read pointer starts the total lookahead behind the write pointer. The first reads after a reset
  // fall on entries that no write has reached since, whose flags the reset has cleared, so no stale flag
  // raises an output pair.
  always_ff @(posedge clk_out or negedge rst_n) begin
    if (!rst_n) begin
      timing_write <= '0;
      timing_read <= TIMING_BITS'(TIMING_DEPTH - TIMING_STEPS);
    end else begin
      if (ytap_valid) begin
        timing_write <= (timing_write == TIMING_BITS'(TIMING_DEPTH - 1)) ? '0 : timing_write + 1'b1;
      end
      if (timing_valid[TIMING_CYCLES-1]) begin
        timing_read <= (timing_read == TIMING_BITS'(TIMING_DEPTH - 1)) ? '0 : timing_read + 1'b1;
      end
    end
  end

  // Write one entry a sample, each behind a clock gate of its own
  for (genvar entry = 0; entry < TIMING_DEPTH; entry++) begin : g_timing_entry
    logic entry_write;
    logic entry_clk;
    logic [19:0] entry_data;
    flags_t entry_flags;

    assign entry_write = ytap_valid && timing_write == TIMING_BITS'(entry);

    // The gate is also open while the core reset is low, so that the flags see a clock edge in reset even
    // where the reset is low from the start and gives them no edge of its own.
    dmr_clock_gate u_gate (
      .clk         (clk_out),
      .enable      (entry_write | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= ytap_x3;
    end

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_flags <= '0;
      end else begin
        entry_flags <= ytap_flags;
      end
    end

    assign timing_ring[entry] = entry_data;
    assign timing_flag_ring[entry] = entry_flags;
  end

  // Read the bypass sample and flags that leave
  always_comb begin
    delayed_x3 = '0;
    delayed_flags = '0;
    for (int i = 0; i < TIMING_DEPTH; i++) begin
      if (timing_read == TIMING_BITS'(i)) begin
        delayed_x3 = timing_ring[i];
        delayed_flags = timing_flag_ring[i];
      end
    end
  end

  // Check that no write overwrites an unread sample
  always_ff @(posedge clk_out) begin
    if (rst_n === 1'b1 && ytap_valid && timing_write == timing_read) begin
      assert (timing_valid[TIMING_CYCLES-1])
        else $error("timing ring overwrites an unread sample");
    end
  end

  // Select the output pairs
  assign out_flags = delayed_flags;
  assign out_pair = timing_valid[TIMING_CYCLES-1] && out_flags.pair_out;

  // Register the outputs
  always_ff @(posedge clk_out or negedge rst_n) begin
    if (!rst_n) begin
      vout_valid <= 1'b0;
      vout_sof <= 1'b0;
      vout_eol <= 1'b0;
      vout_eof <= 1'b0;
    end else begin
      vout_valid <= out_pair;
      vout_sof <= out_pair && out_flags.sof;
      vout_eol <= out_pair && out_flags.eol;
      vout_eof <= out_pair && out_flags.eof;
    end
  end

  // Mark the moire samples of the output pair
  // A bypass frame treats no sample as moire, and its sum register holds the last filtered frame's values.
  always_ff @(posedge clk_out or negedge rst_n) begin
    if (!rst_n) begin
      vout_hit <= 2'b00;
    end else begin
      vout_hit <= (out_pair && !bypass) ? sum_hit : 2'b00;
    end
  end

  always_ff @(posedge clk_out) begin
    if (out_pair) begin
      vout_data <= bypass ? delayed_x3 : sum_pixel;
    end
  end

  // Check that the sum and the timing delay meet
  assign sum_flags.pair_out = sum_tag.out_row && sum_tag.pair >= 9'(FIRST_OUT_PAIR) && sum_tag.pair <= 9'(LAST_OUT_PAIR);
  assign sum_flags.sof = sum_flags.pair_out && sum_tag.top0 && sum_tag.pair == 9'(FIRST_OUT_PAIR);
  assign sum_flags.eol = sum_flags.pair_out && sum_tag.pair == 9'(LAST_OUT_PAIR);
  assign sum_flags.eof = sum_flags.pair_out && sum_tag.bottom0 && sum_tag.pair == 9'(LAST_OUT_PAIR);

  // A mismatch means that a unit latency in the package differs from its unit.
  always_ff @(posedge clk_out) begin
    if (rst_n === 1'b1 && out_pair && !bypass) begin
      assert (sum_valid && sum_flags == out_flags)
        else $error("reconstruction sum and timing delay arrive apart");
    end
  end

endmodule
