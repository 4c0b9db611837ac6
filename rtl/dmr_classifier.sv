// Moire classifier

module dmr_classifier
  import dmr_pkg::*;
#(
  parameter int CLS_WINDOW = 8,
  parameter int SCALE_OFFSET = 8,
  parameter int ORIENT_OFFSET = 16,
  parameter int SCORE_SHIFT = 2
) (
  input  logic clk,
  input  logic column_clk,
  input  logic sum_clk,
  input  logic rst_n,
  input  logic sb_valid,
  output logic window_valid,
  input  tag_t sb_tag,
  input  logic [1:0][2:0][13:0] sb_d1,
  input  logic [1:0][2:0][17:0] sb_d2,
  output logic cls_valid,
  output tag_t cls_tag,
  output logic [1:0][2:0][7:0] cls_score
);

  localparam int LOOKAHEAD = CLS_WINDOW / 4;
  localparam int WEIGHT_BITS = bits_for(3 * CLS_WINDOW / 2);
  localparam int ENERGY1_WIDTH = 14 + WEIGHT_BITS;
  localparam int ENERGY2_WIDTH = 18 + WEIGHT_BITS;
  localparam int REST_WIDTH = ENERGY1_WIDTH + 1;
  localparam int SCALED_WIDTH = 10 + SCORE_SHIFT;

  logic partial_valid;
  logic energy_valid;
  logic margin_valid;

  tag_t tag_line [LOOKAHEAD];
  tag_t window_tag;
  tag_t partial_tag;
  tag_t energy_tag;
  tag_t margin_tag;

  logic [2:0][ENERGY1_WIDTH-1:0] low1;
  logic [2:0][ENERGY1_WIDTH-1:0] high1;
  logic [2:0][1:0][14:0] edge1;
  logic [2:0][ENERGY2_WIDTH-1:0] low2;
  logic [2:0][ENERGY2_WIDTH-1:0] high2;
  logic [2:0][1:0][18:0] edge2;

  logic [1:0][2:0][ENERGY1_WIDTH-1:0] energy1_next;
  logic [1:0][2:0][ENERGY1_WIDTH-1:0] energy1;
  logic [1:0][2:0][ENERGY2_WIDTH-1:0] energy2;
  logic [1:0][2:0][REST_WIDTH-1:0] rest;
  logic [1:0][2:0][7:0] level1;
  logic [1:0][2:0][7:0] level2;
  logic [1:0][2:0][7:0] level_rest;
  logic [1:0][2:0][9:0] scale_margin;
  logic [1:0][2:0][9:0] orient_margin;
  logic [1:0][2:0][9:0] penalty;
  logic [1:0][2:0][9:0] difference;
  logic signed [SCALED_WIDTH-1:0] scaled [2][3];

  // Count the stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      partial_valid <= 1'b0;
      energy_valid <= 1'b0;
      margin_valid <= 1'b0;
      cls_valid <= 1'b0;
    end else begin
      window_valid <= sb_valid;
      partial_valid <= window_valid;
      energy_valid <= partial_valid;
      margin_valid <= energy_valid;
      cls_valid <= margin_valid;
    end
  end

  // Delay the tag by the lookahead
  // The tag line is reset so that the first scores after a reset carry a defined tag.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < LOOKAHEAD; i++) begin
        tag_line[i] <= '0;
      end
      window_tag <= '0;
    end else if (sb_valid) begin
      tag_line[0] <= sb_tag;
      for (int i = 1; i < LOOKAHEAD; i++) begin
        tag_line[i] <= tag_line[i-1];
      end
      window_tag <= tag_line[LOOKAHEAD-1];
    end
  end

  // Carry the tag along
  always_ff @(posedge clk) begin
    if (window_valid) begin
      partial_tag <= window_tag;
    end
    if (partial_valid) begin
      energy_tag <= partial_tag;
    end
    if (energy_valid) begin
      margin_tag <= energy_tag;
    end
    if (margin_valid) begin
      cls_tag <= margin_tag;
    end
  end

  // Window every subband
  for (genvar o = 0; o < 3; o++) begin : g_orientation
    dmr_window #(
      .CLS_WINDOW(CLS_WINDOW),
      .WIDTH(14),
      .SUM_WIDTH(ENERGY1_WIDTH)
    ) u_window1 (
      .column_clk(column_clk),
      .sum_clk(sum_clk),
      .detail({sb_d1[1][o], sb_d1[0][o]}),
      .low_sum(low1[o]),
      .high_sum(high1[o]),
      .edge_sum(edge1[o])
    );

    dmr_window #(
      .CLS_WINDOW(CLS_WINDOW),
      .WIDTH(18),
      .SUM_WIDTH(ENERGY2_WIDTH)
    ) u_window2 (
      .column_clk(column_clk),
      .sum_clk(sum_clk),
      .detail({sb_d2[1][o], sb_d2[0][o]}),
      .low_sum(low2[o]),
      .high_sum(high2[o]),
      .edge_sum(edge2[o])
    );
  end

  // Add the level-1 energies
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int o = 0; o < 3; o++) begin
        energy1_next[lane][o] = low1[o] + high1[o] + ENERGY1_WIDTH'(edge1[o][lane]);
      end
    end
  end

  // Register the energies and the rest of each orientation
  always_ff @(posedge clk) begin
    if (partial_valid) begin
      energy1 <= energy1_next;
      for (int lane = 0; lane < 2; lane++) begin
        for (int o = 0; o < 3; o++) begin
          energy2[lane][o] <= low2[o] + high2[o] + ENERGY2_WIDTH'(edge2[o][lane]);
          rest[lane][o] <= REST_WIDTH'(energy1_next[lane][(o + 1) % 3]) + REST_WIDTH'(energy1_next[lane][(o + 2) % 3]);
        end
      end
    end
  end

  // Convert the energies to levels
  // Level-1 windows hold |d1| at scale 1/128 of q, level 2 at 1/8, hence offsets 5 and 1.
  for (genvar lane = 0; lane < 2; lane++) begin : g_level_lane
    for (genvar o = 0; o < 3; o++) begin : g_level_orientation
      dmr_log2 #(
        .WIDTH(ENERGY1_WIDTH),
        .OFFSET(5)
      ) u_log_energy1 (
        .energy(energy1[lane][o]),
        .level(level1[lane][o])
      );

      dmr_log2 #(
        .WIDTH(ENERGY2_WIDTH),
        .OFFSET(1)
      ) u_log_energy2 (
        .energy(energy2[lane][o]),
        .level(level2[lane][o])
      );

      dmr_log2 #(
        .WIDTH(REST_WIDTH),
        .OFFSET(5)
      ) u_log_rest (
        .energy(rest[lane][o]),
        .level(level_rest[lane][o])
      );
    end
  end

  // Compare across scales and orientations
  always_ff @(posedge clk) begin
    if (energy_valid) begin
      for (int lane = 0; lane < 2; lane++) begin
        for (int o = 0; o < 3; o++) begin
          scale_margin[lane][o] <= 10'(level1[lane][o]) - 10'(level2[lane][o]) - 10'(SCALE_OFFSET);
          orient_margin[lane][o] <= 10'(level_rest[lane][o]) - 10'(level1[lane][o]) - 10'(ORIENT_OFFSET);
        end
      end
    end
  end

  // Subtract the orientation penalty
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int o = 0; o < 3; o++) begin
        penalty[lane][o] = orient_margin[lane][o][9] ? 10'd0 : orient_margin[lane][o];
        difference[lane][o] = scale_margin[lane][o] - penalty[lane][o];
        scaled[lane][o] = SCALED_WIDTH'(signed'(difference[lane][o])) <<< SCORE_SHIFT;
      end
    end
  end

  // Clamp the scores
  always_ff @(posedge clk) begin
    if (margin_valid) begin
      for (int lane = 0; lane < 2; lane++) begin
        for (int o = 0; o < 3; o++) begin
          if (scaled[lane][o] < 0) begin
            cls_score[lane][o] <= 8'd0;
          end else if (scaled[lane][o] > 255) begin
            cls_score[lane][o] <= 8'd255;
          end else begin
            cls_score[lane][o] <= scaled[lane][o][7:0];
          end
        end
      end
    end
  end

endmodule
