// Guyandotte-DMR shared types

package dmr_pkg;

  // Line geometry
  localparam int PAIRS = 512;
  localparam int FIRST_OUT_PAIR = 16;
  localparam int LAST_OUT_PAIR = 495;

  // Line conditions carried with every step
  typedef struct packed {
    logic [8:0] pair;
    logic ll1_top;
    logic ll1_bottom;
    logic top0;
    logic top1;
    logic bottom1;
    logic bottom0;
    logic out_row;
  } tag_t;

  // Bits needed for a count of values
  function automatic int bits_for(input int count);
    int bits;
    bits = 0;
    for (int i = 0; i < 31; i++) begin
      if ((1 << i) < count) begin
        bits = i + 1;
      end
    end
    return bits;
  endfunction

  // Unit latencies in clocks, lookahead excluded
  localparam int ANALYSIS_CYCLES = 5;
  localparam int CLASSIFIER_CYCLES = 5;
  localparam int SHRINK_CYCLES = 2;
  localparam int RECON_CYCLES = 1;

endpackage
