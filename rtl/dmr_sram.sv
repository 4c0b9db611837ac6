// Line store macro

module dmr_sram #(
  parameter int WIDTH = 20
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic read,
  input  logic [8:0] read_address,
  input  logic [8:0] write_address,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] tap
);

  logic read_q;
  logic [WIDTH-1:0] capture_q;
  logic [WIDTH-1:0] write_q;
  logic [WIDTH-1:0] read_data;
  logic [31-WIDTH:0] unused_read_data;
  logic [31:0] unused_port0_data;
  logic [31:0] stored_data;
  logic write_clk;
  logic read_clk;

  // Remember the read for the next edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= read;
    end
  end

  // Capture the read word
  // dout1 is valid only from after the falling edge to just after the next rising edge,
  // so this register loads on exactly that edge and feeds only the write register.
  always_ff @(posedge clk) begin
    if (read_q) begin
      capture_q <= read_data;
    end
  end

  // Hold the word for the next macro
  always_ff @(posedge clk) begin
    if (read_q) begin
      write_q <= capture_q;
    end
  end

  assign tap = write_q;

  // Pad the unused bits with zeros
  assign stored_data = {{(32 - WIDTH){1'b0}}, write_data};

  // Clock each port on its accesses alone
  // The macro draws the same energy on every edge of either clock, selected or not, so each port's clock
  // is gated to the edges where the port is selected.
  dmr_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  dmr_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // Write on the edge after each read, read through port 1
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (write_clk),
    .csb0   (!read_q),
    .web0   (!read_q),
    .wmask0 (4'b1111),
    .addr0  (write_address),
    .din0   (stored_data),
    .dout0  (unused_port0_data),
    .clk1   (read_clk),
    .csb1   (!read),
    .addr1  (read_address),
    .dout1  ({unused_read_data, read_data})
  );

endmodule
