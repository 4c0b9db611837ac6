// Reset synchronizer

module dmr_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic sync_reset_n
);

  logic [1:0] stage;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Take the pin in scan mode so that a loaded pattern cannot clear itself at capture
  assign sync_reset_n = scan_mode ? reset_n : stage[1];

endmodule
