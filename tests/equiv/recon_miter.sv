// Reconstruction rings against the shift registers of the reference

module recon_miter
  import dmr_pkg::*;
(
  input  logic clk_rec,
  input  logic clk_out,
  input  logic rst_n,
  input  logic bypass,
  input  logic sb_valid,
  input  tag_t sb_tag,
  input  logic [1:0][17:0] sb_ll2,
  input  logic [1:0][2:0][13:0] sb_d1,
  input  logic [1:0][2:0][17:0] sb_d2,
  input  logic sh_valid,
  input  tag_t sh_tag,
  input  logic [1:0][17:0] sh_ll2,
  input  logic [1:0][2:0][13:0] sh_d1,
  input  logic [1:0][2:0][17:0] sh_d2,
  input  logic [1:0] sh_hit,
  input  logic ytap_valid,
  input  tag_t ytap_tag,
  input  logic [19:0] ytap_x3
);

  localparam int LOOKAHEAD = 4;
  localparam int TIMING_STEPS = 2 + LOOKAHEAD;
  localparam int TIMING_CYCLES = ANALYSIS_CYCLES + CLASSIFIER_CYCLES + SHRINK_CYCLES + RECON_CYCLES;
  localparam int ALIGN_DEPTH = LOOKAHEAD + CLASSIFIER_CYCLES;
  localparam int TIMING_DEPTH = TIMING_STEPS + TIMING_CYCLES;
  localparam int WIDTH = 228;

  logic old_al_valid;
  tag_t old_al_tag;
  logic [1:0][17:0] old_al_ll2;
  logic [1:0][2:0][13:0] old_al_d1;
  logic [1:0][2:0][17:0] old_al_d2;
  logic old_vout_valid;
  logic [19:0] old_vout_data;
  logic old_vout_sof;
  logic old_vout_eol;
  logic old_vout_eof;
  logic [1:0] old_vout_hit;
  logic new_al_valid;
  tag_t new_al_tag;
  logic [1:0][17:0] new_al_ll2;
  logic [1:0][2:0][13:0] new_al_d1;
  logic [1:0][2:0][17:0] new_al_d2;
  logic new_vout_valid;
  logic [19:0] new_vout_data;
  logic new_vout_sof;
  logic new_vout_eol;
  logic new_vout_eof;
  logic [1:0] new_vout_hit;

  dmr_recon_old #(.CLS_WINDOW(4 * LOOKAHEAD)) u_old (
    .clk_rec(clk_rec), .clk_out(clk_out), .rst_n(rst_n), .bypass(bypass),
    .sb_valid(sb_valid), .sb_tag(sb_tag), .sb_ll2(sb_ll2), .sb_d1(sb_d1), .sb_d2(sb_d2),
    .al_valid(old_al_valid), .al_tag(old_al_tag), .al_ll2(old_al_ll2), .al_d1(old_al_d1), .al_d2(old_al_d2),
    .sh_valid(sh_valid), .sh_tag(sh_tag), .sh_ll2(sh_ll2), .sh_d1(sh_d1), .sh_d2(sh_d2), .sh_hit(sh_hit),
    .ytap_valid(ytap_valid), .ytap_tag(ytap_tag), .ytap_x3(ytap_x3),
    .vout_valid(old_vout_valid), .vout_data(old_vout_data), .vout_sof(old_vout_sof), .vout_eol(old_vout_eol),
    .vout_eof(old_vout_eof), .vout_hit(old_vout_hit)
  );

  dmr_recon #(.CLS_WINDOW(4 * LOOKAHEAD)) u_new (
    .clk_rec(clk_rec), .clk_out(clk_out), .rst_n(rst_n), .scan_en(1'b0), .bypass(bypass),
    .sb_valid(sb_valid), .sb_tag(sb_tag), .sb_ll2(sb_ll2), .sb_d1(sb_d1), .sb_d2(sb_d2),
    .al_valid(new_al_valid), .al_tag(new_al_tag), .al_ll2(new_al_ll2), .al_d1(new_al_d1), .al_d2(new_al_d2),
    .sh_valid(sh_valid), .sh_tag(sh_tag), .sh_ll2(sh_ll2), .sh_d1(sh_d1), .sh_d2(sh_d2), .sh_hit(sh_hit),
    .ytap_valid(ytap_valid), .ytap_tag(ytap_tag), .ytap_x3(ytap_x3),
    .vout_valid(new_vout_valid), .vout_data(new_vout_data), .vout_sof(new_vout_sof), .vout_eol(new_vout_eol),
    .vout_eof(new_vout_eof), .vout_hit(new_vout_hit)
  );

  // Mark the entries written since the last reset, in the shape of the reference's delays
  logic [LOOKAHEAD-1:0] align_line_fresh;
  logic [CLASSIFIER_CYCLES-1:0] align_stage_fresh;
  logic [TIMING_STEPS-1:0] timing_line_fresh;
  logic [TIMING_CYCLES-1:0] timing_x3_fresh;

  always_ff @(posedge clk_rec or negedge rst_n) begin
    if (!rst_n) begin
      align_line_fresh <= '0;
      align_stage_fresh <= '0;
    end else begin
      if (sb_valid) begin
        align_line_fresh <= {align_line_fresh[LOOKAHEAD-2:0], 1'b1};
        align_stage_fresh[0] <= align_line_fresh[LOOKAHEAD-1];
      end
      for (int i = 1; i < CLASSIFIER_CYCLES; i++) begin
        if (u_old.align_valid[i-1]) begin
          align_stage_fresh[i] <= align_stage_fresh[i-1];
        end
      end
    end
  end

  always_ff @(posedge clk_out or negedge rst_n) begin
    if (!rst_n) begin
      timing_line_fresh <= '0;
      timing_x3_fresh <= '0;
    end else begin
      if (ytap_valid) begin
        timing_line_fresh <= {timing_line_fresh[TIMING_STEPS-2:0], 1'b1};
        timing_x3_fresh[0] <= timing_line_fresh[TIMING_STEPS-1];
      end
      for (int i = 1; i < TIMING_CYCLES; i++) begin
        if (u_old.timing_valid[i-1]) begin
          timing_x3_fresh[i] <= timing_x3_fresh[i-1];
        end
      end
    end
  end

  // Read the rings at a computed place
`define RECON_MITER_READER(NAME, BITS, DEPTH, RING) \
  function automatic logic [BITS-1:0] NAME(input logic [7:0] place); \
    logic [BITS-1:0] value; \
    value = '0; \
    for (int i = 0; i < DEPTH; i++) begin \
      if (place == 8'(i)) begin \
        value = RING[i]; \
      end \
    end \
    return value; \
  endfunction

  `RECON_MITER_READER(align_entry, WIDTH, ALIGN_DEPTH, u_new.align_ring)
  `RECON_MITER_READER(flag_entry, 4, TIMING_DEPTH, u_new.timing_flag_ring)
  `RECON_MITER_READER(timing_entry, 20, TIMING_DEPTH, u_new.timing_ring)

  // Compare one free bit of every data word, which covers every bit
  (* anyconst *) logic [7:0] align_lane;
  (* anyconst *) logic [7:0] timing_lane;
  logic [WIDTH-1:0] old_aligned;
  logic [WIDTH-1:0] new_aligned;

  assign old_aligned = {old_al_ll2, old_al_d1, old_al_d2};
  assign new_aligned = {new_al_ll2, new_al_d1, new_al_d2};

  always_comb begin
    assume (align_lane < 8'(WIDTH));
    assume (timing_lane < 8'd20);
  end

  // Registers that both designs share start alike
  // Both clocks tick in every step of the solver, so either one serves
  logic first = 1'b1;

  always_ff @(posedge clk_out) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
      assume (u_old.align_tag == u_new.align_tag);
      assume (u_old.sum_tag == u_new.sum_tag);
      assume (u_old.sum_pixel == u_new.sum_pixel);
      assume (u_old.sum_hit == u_new.sum_hit);
      assume (u_old.vout_data == u_new.vout_data);
    end
  end

  // Bring a small sum into the range of a ring
  function automatic logic [7:0] wrap(input logic [7:0] value, input logic [7:0] depth);
    logic [7:0] result;
    result = value;
    if (result >= 2 * depth) begin
      result = result - 2 * depth;
    end else if (result >= depth) begin
      result = result - depth;
    end
    return result;
  endfunction

  logic [7:0] align_in_flight;
  logic [7:0] timing_in_flight;
  logic [7:0] align_gap;
  logic [7:0] timing_gap;

  always_comb begin
    align_in_flight = wrap(8'(LOOKAHEAD) + 8'($countones(u_old.align_valid)), 8'(ALIGN_DEPTH));
    timing_in_flight = wrap(8'(TIMING_STEPS) + 8'($countones(u_old.timing_valid)), 8'(TIMING_DEPTH));
    align_gap = wrap(8'(u_new.align_write) + 8'(ALIGN_DEPTH) - 8'(u_new.align_read), 8'(ALIGN_DEPTH));
    timing_gap = wrap(8'(u_new.timing_write) + 8'(TIMING_DEPTH) - 8'(u_new.timing_read), 8'(TIMING_DEPTH));
  end

  // Ports
  always_comb begin
    assert (old_al_valid == new_al_valid);
    assert (old_al_tag == new_al_tag);
    if (old_al_valid && align_stage_fresh[CLASSIFIER_CYCLES-1]) begin
      assert (old_aligned[align_lane] == new_aligned[align_lane]);
    end
    assert (old_vout_valid == new_vout_valid);
    assert (old_vout_data[timing_lane] == new_vout_data[timing_lane]);
    assert (old_vout_sof == new_vout_sof);
    assert (old_vout_eol == new_vout_eol);
    assert (old_vout_eof == new_vout_eof);
    assert (old_vout_hit == new_vout_hit);
  end

`ifndef PORTS_ONLY
  // Shared registers
  always_comb begin
    assert (u_old.align_valid == u_new.align_valid);
    assert (u_old.align_tag_line == u_new.align_tag_line);
    assert (u_old.align_tag == u_new.align_tag);
    assert (u_old.sum_valid == u_new.sum_valid);
    assert (u_old.sum_tag == u_new.sum_tag);
    assert (u_old.sum_pixel == u_new.sum_pixel);
    assert (u_old.sum_hit == u_new.sum_hit);
    assert (u_old.timing_valid == u_new.timing_valid);
  end

  // Ring pointers against the reference's delays
  always_comb begin
    assert (u_new.align_write < ALIGN_DEPTH);
    assert (u_new.align_read < ALIGN_DEPTH);
    assert (align_gap == align_in_flight);
    assert (u_new.timing_write < TIMING_DEPTH);
    assert (u_new.timing_read < TIMING_DEPTH);
    assert (timing_gap == timing_in_flight);
  end

  // Ring entries against the reference's delays
  always_comb begin
    for (int i = 0; i < LOOKAHEAD; i++) begin
      if (align_line_fresh[i]) begin
        assert (u_old.align_line[i][align_lane] == align_entry(wrap(8'(u_new.align_write) + 8'(2 * ALIGN_DEPTH - 1 - i), 8'(ALIGN_DEPTH)))[align_lane]);
      end
    end
    for (int i = 0; i < CLASSIFIER_CYCLES; i++) begin
      if (u_old.align_valid[i] && align_stage_fresh[i]) begin
        assert (u_old.align_stage[i][align_lane] == align_entry(wrap(8'(u_new.align_read) + 8'($countones(u_old.align_valid >> (i + 1))), 8'(ALIGN_DEPTH)))[align_lane]);
      end
    end
    for (int i = 0; i < TIMING_STEPS; i++) begin
      assert (u_old.timing_flag_line[i] == flag_entry(wrap(8'(u_new.timing_write) + 8'(2 * TIMING_DEPTH - 1 - i), 8'(TIMING_DEPTH))));
      if (timing_line_fresh[i]) begin
        assert (u_old.timing_line[i][timing_lane] == timing_entry(wrap(8'(u_new.timing_write) + 8'(2 * TIMING_DEPTH - 1 - i), 8'(TIMING_DEPTH)))[timing_lane]);
      end else begin
        assert (u_old.timing_flag_line[i] == '0);
      end
    end
    for (int i = 0; i < TIMING_CYCLES; i++) begin
      if (u_old.timing_valid[i] && timing_x3_fresh[i]) begin
        assert (u_old.timing_x3[i][timing_lane] == timing_entry(wrap(8'(u_new.timing_read) + 8'($countones(u_old.timing_valid >> (i + 1))), 8'(TIMING_DEPTH)))[timing_lane]);
      end
      if (u_old.timing_valid[i]) begin
        assert (u_old.timing_flags[i] == flag_entry(wrap(8'(u_new.timing_read) + 8'($countones(u_old.timing_valid >> (i + 1))), 8'(TIMING_DEPTH))));
      end
      if (u_old.timing_valid[i] && !timing_x3_fresh[i]) begin
        assert (u_old.timing_flags[i] == '0);
      end
    end
  end

`endif

  // Reachable cases
  always_comb begin
    cover (old_al_valid && align_stage_fresh[CLASSIFIER_CYCLES-1]);
    cover (old_vout_valid && bypass);
    cover (old_vout_valid && !bypass);
  end

endmodule
