// Detail magnitude compression

module dmr_compress #(
  parameter int WIDTH = 18
) (
  input  logic [WIDTH-1:0] detail,
  output logic [WIDTH-1:0] truncated
);

  logic [WIDTH-1:0] magnitude;

  // Take the magnitude
  // The most negative input gives 2^(WIDTH-1), which still fits as unsigned.
  assign magnitude = detail[WIDTH-1] ? (~detail + 1'b1) : detail;

  // Keep the leading one and three bits below it
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      truncated[i] = magnitude[i] & ((magnitude >> (i + 4)) == '0);
    end
  end

endmodule
