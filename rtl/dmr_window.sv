// Classifier window of one subband

module dmr_window #(
  parameter int CLS_WINDOW = 8,
  parameter int WIDTH = 14,
  parameter int SUM_WIDTH = 19
) (
  input  logic column_clk,
  input  logic sum_clk,
  input  logic [1:0][WIDTH-1:0] detail,
  output logic [SUM_WIDTH-1:0] low_sum,
  output logic [SUM_WIDTH-1:0] high_sum,
  output logic [1:0][WIDTH:0] edge_sum
);

  localparam int LOOKAHEAD = CLS_WINDOW / 4;
  localparam int HALF = CLS_WINDOW / 2;
  localparam int COLUMNS = 2 * LOOKAHEAD + HALF + 2;
  localparam int SPLIT = COLUMNS / 2;

  // Weight of a column register in the window of one lane
  // Register 0 holds lane 1 of the newest pair, register 1 its lane 0, and so on back.
  function automatic int lane_weight(input int lane, input int column);
    int position;
    position = 1 + 2 * LOOKAHEAD - lane - column;
    if (position < -HALF || position >= HALF) begin
      return 0;
    end
    if (4 * position >= -CLS_WINDOW && 4 * position < CLS_WINDOW) begin
      return 2;
    end
    return 1;
  endfunction

  // Weight that both lanes share
  function automatic int shared_weight(input int column);
    int lane0;
    int lane1;
    lane0 = lane_weight(0, column);
    lane1 = lane_weight(1, column);
    return (lane0 < lane1) ? lane0 : lane1;
  endfunction

  logic [1:0][WIDTH-1:0] truncated;
  logic [WIDTH-1:0] columns [COLUMNS];
  logic [SUM_WIDTH-1:0] low_next;
  logic [SUM_WIDTH-1:0] high_next;
  logic [1:0][WIDTH:0] edge_next;

  // Compress both lanes
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    dmr_compress #(
      .WIDTH(WIDTH)
    ) u_compress (
      .detail(detail[lane]),
      .truncated(truncated[lane])
    );
  end

  // Shift a pair in
  // column_clk is gated at the root to the edges that shift, so the registers need no enable.
  always_ff @(posedge column_clk) begin
    columns[0] <= truncated[1];
    columns[1] <= truncated[0];
    for (int k = 2; k < COLUMNS; k++) begin
      columns[k] <= columns[k-2];
    end
  end

  // Add the shared weights in two halves and each lane's own terms
  always_comb begin
    low_next = '0;
    high_next = '0;
    edge_next = '0;
    for (int k = 0; k < COLUMNS; k++) begin
      if (shared_weight(k) > 0 && k < SPLIT) begin
        low_next = low_next + (SUM_WIDTH'(columns[k]) << (shared_weight(k) - 1));
      end
      if (shared_weight(k) > 0 && k >= SPLIT) begin
        high_next = high_next + (SUM_WIDTH'(columns[k]) << (shared_weight(k) - 1));
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (lane_weight(lane, k) > shared_weight(k)) begin
          edge_next[lane] = edge_next[lane] + (WIDTH + 1)'(columns[k]);
        end
      end
    end
  end

  // Register the partial sums
  // sum_clk is gated at the root to the edges that load them.
  always_ff @(posedge sum_clk) begin
    low_sum <= low_next;
    high_sum <= high_next;
    edge_sum <= edge_next;
  end

endmodule
