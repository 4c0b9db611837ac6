// Energy log conversion

module dmr_log2 #(
  parameter int WIDTH = 23,
  parameter int OFFSET = 1
) (
  input  logic [WIDTH-1:0] energy,
  output logic [7:0] level
);

  logic [WIDTH+2:0] padded;
  logic [4:0] octave;
  logic [2:0] fraction;

  // Pad three zeros below bit 0
  assign padded = {energy, 3'b000};

  // Find the leading one and the three bits below it
  always_comb begin
    octave = '0;
    fraction = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (energy[i]) begin
        octave = 5'(i + OFFSET);
        fraction = padded[i +: 3];
      end
    end
  end

  // Give zero energy level 0
  assign level = (energy == '0) ? 8'd0 : {octave, fraction};

endmodule
