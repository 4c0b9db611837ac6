// Soft shrinkage

module dmr_shrink
  import dmr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [5:0][11:0] thr,
  input  logic cls_valid,
  input  tag_t cls_tag,
  input  logic [1:0][2:0][7:0] cls_score,
  input  logic al_valid,
  input  tag_t al_tag,
  input  logic [1:0][17:0] al_ll2,
  input  logic [1:0][2:0][13:0] al_d1,
  input  logic [1:0][2:0][17:0] al_d2,
  output logic sh_valid,
  output tag_t sh_tag,
  output logic [1:0][17:0] sh_ll2,
  output logic [1:0][2:0][13:0] sh_d1,
  output logic [1:0][2:0][17:0] sh_d2,
  output logic [1:0] sh_hit
);

  logic product_valid;
  tag_t product_tag;
  logic [1:0][17:0] product_ll2;
  logic [1:0][2:0][13:0] product_d1;
  logic [1:0][2:0][17:0] product_d2;
  logic [1:0][2:0][19:0] product1;
  logic [1:0][2:0][19:0] product2;
  logic [1:0][2:0][11:0] amount1;
  logic [1:0][2:0][11:0] amount2;
  logic [1:0][2:0][14:0] reduced1;
  logic [1:0][2:0][18:0] reduced2;
  logic [1:0][2:0][13:0] shrunk1;
  logic [1:0][2:0][17:0] shrunk2;
  logic [1:0] lane_hit;
  logic [1:0] product_hit;

  // Count the stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      sh_valid <= 1'b0;
    end else begin
      product_valid <= cls_valid;
      sh_valid <= product_valid;
    end
  end

  // Scale the thresholds by the scores
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int o = 0; o < 3; o++) begin
        product1[lane][o] = thr[o] * cls_score[lane][o];
        product2[lane][o] = thr[3 + o] * cls_score[lane][o];
      end
    end
  end

  // Mark the lanes whose largest score is at least 128
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_hit[lane] = cls_score[lane][0][7] | cls_score[lane][1][7] | cls_score[lane][2][7];
    end
  end

  // Register the amounts and the details
  always_ff @(posedge clk) begin
    if (cls_valid) begin
      product_tag <= cls_tag;
      product_hit <= lane_hit;
      product_ll2 <= al_ll2;
      product_d1 <= al_d1;
      product_d2 <= al_d2;
      for (int lane = 0; lane < 2; lane++) begin
        for (int o = 0; o < 3; o++) begin
          amount1[lane][o] <= product1[lane][o][19:8];
          amount2[lane][o] <= product2[lane][o][19:8];
        end
      end
    end
  end

  // Move each detail towards zero
  // A result that crosses zero becomes zero. Level-2 amounts are 16 times larger.
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int o = 0; o < 3; o++) begin
        if (product_d1[lane][o][13]) begin
          reduced1[lane][o] = {product_d1[lane][o][13], product_d1[lane][o]} + 15'(amount1[lane][o]);
          shrunk1[lane][o] = reduced1[lane][o][14] ? reduced1[lane][o][13:0] : 14'd0;
        end else begin
          reduced1[lane][o] = {1'b0, product_d1[lane][o]} - 15'(amount1[lane][o]);
          shrunk1[lane][o] = reduced1[lane][o][14] ? 14'd0 : reduced1[lane][o][13:0];
        end
        if (product_d2[lane][o][17]) begin
          reduced2[lane][o] = {product_d2[lane][o][17], product_d2[lane][o]} + 19'({amount2[lane][o], 4'b0000});
          shrunk2[lane][o] = reduced2[lane][o][18] ? reduced2[lane][o][17:0] : 18'd0;
        end else begin
          reduced2[lane][o] = {1'b0, product_d2[lane][o]} - 19'({amount2[lane][o], 4'b0000});
          shrunk2[lane][o] = reduced2[lane][o][18] ? 18'd0 : reduced2[lane][o][17:0];
        end
      end
    end
  end

  // Register the shrunk stream
  always_ff @(posedge clk) begin
    if (product_valid) begin
      sh_tag <= product_tag;
      sh_hit <= product_hit;
      sh_ll2 <= product_ll2;
      sh_d1 <= shrunk1;
      sh_d2 <= shrunk2;
    end
  end

  // Check that the two input streams meet
  // Case equality lets an unknown tag from before the first frame match itself.
  always_ff @(posedge clk) begin
    if (rst_n === 1'b1 && (cls_valid || al_valid)) begin
      assert (cls_valid && al_valid && al_tag === cls_tag)
        else $error("score and aligned streams arrive apart");
    end
  end

endmodule
