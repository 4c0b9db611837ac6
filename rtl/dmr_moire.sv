// Moire sample count

module dmr_moire (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        vout_valid,
  input  logic        vout_eof,
  input  logic [1:0]  vout_hit,
  output logic [21:0] moire_count
);

  logic        take;
  logic        count_enable;
  logic        count_clk;
  logic [21:0] next_count;
  logic [21:0] running_count;

  // Add the moire samples of the pair on the outputs
  assign take = vout_valid & vout_eof;
  assign next_count = running_count + 22'(vout_hit[0]) + 22'(vout_hit[1]);

  // Gate the counters' clock
  // The output gate runs in bypass frames too, so the counters get a gate of their own that opens for a hit,
  // the take and the core reset.
  assign count_enable = take | (vout_hit != 2'b00) | ~rst_n;

  dmr_clock_gate u_gate (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  // Count the frame's moire samples
  // Both counts reset on this clock's edge only, since MOIRE_COUNT feeds the axi_clk domain.
  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      running_count <= '0;
    end else if (take) begin
      running_count <= '0;
    end else if (vout_hit != 2'b00) begin
      running_count <= next_count;
    end
  end

  // Take the count with the frame's last output pair
  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      moire_count <= '0;
    end else if (take) begin
      moire_count <= next_count;
    end
  end

endmodule
