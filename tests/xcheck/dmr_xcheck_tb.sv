// Four-state check of the control outputs

`timescale 1ns/1ps

module dmr_xcheck_tb;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic vin_valid = 1'b0;
  logic [19:0] vin_data = '0;
  logic vin_sof = 1'b0;
  logic vin_eol = 1'b0;
  logic vin_eof = 1'b0;
  logic vout_valid;
  logic [19:0] vout_data;
  logic vout_sof;
  logic vout_eol;
  logic vout_eof;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [7:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [7:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b1;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic [23:0] scan_out;
  logic checking = 1'b0;
  int unsigned unknowns = 0;
  int unsigned checked = 0;

  dmr_top dut (
    .clk (clk),
    .axi_clk (axi_clk),
    .rst_n (rst_n),
    .axi_rst_n (axi_rst_n),
    .vin_valid (vin_valid),
    .vin_data (vin_data),
    .vin_sof (vin_sof),
    .vin_eol (vin_eol),
    .vin_eof (vin_eof),
    .vout_valid (vout_valid),
    .vout_data (vout_data),
    .vout_sof (vout_sof),
    .vout_eol (vout_eol),
    .vout_eof (vout_eof),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr (s_axi_awaddr),
    .s_axi_wvalid (s_axi_wvalid),
    .s_axi_wready (s_axi_wready),
    .s_axi_wdata (s_axi_wdata),
    .s_axi_wstrb (s_axi_wstrb),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (s_axi_bready),
    .s_axi_bresp (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr (s_axi_araddr),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (s_axi_rready),
    .s_axi_rdata (s_axi_rdata),
    .s_axi_rresp (s_axi_rresp),
    .scan_en (1'b0),
    .scan_mode (1'b0),
    .scan_in ('0),
    .scan_out (scan_out)
  );

  // Drive the two clocks from one source
  always #6.6665 clk = ~clk;

  always @(posedge clk) begin
    axi_clk <= ~axi_clk;
  end

  // Leave out the scan outputs of a netlist
  // After the scan stage each scan output carries the last register of its chain, a data register without a
  // reset value, so +netlist checks the functional control outputs alone.
  logic [23:0] scan_checked;
  assign scan_checked = $test$plusargs("netlist") ? '0 : scan_out;

  // Check the control outputs on every clk edge once reset has acted
  always @(negedge clk) begin
    if (checking) begin
      checked++;
      if ($isunknown({vout_valid, vout_sof, vout_eol, vout_eof, s_axi_awready, s_axi_wready, s_axi_bvalid,
                      s_axi_bresp, s_axi_arvalid, s_axi_arready, s_axi_rvalid, s_axi_rresp, scan_checked})) begin
        unknowns++;
        if (unknowns <= 5) begin
          $display("xcheck: unknown control output at time %0t: vout %b%b%b%b axi %b%b%b%b%b", $time,
                   vout_valid, vout_sof, vout_eol, vout_eof,
                   s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid);
        end
      end
    end
  end

  // Send one frame of eight full-rate lines
  task automatic send_frame();
    for (int line = 0; line < 8; line++) begin
      for (int pair = 0; pair < 512; pair++) begin
        @(posedge clk);
        vin_valid <= 1'b1;
        vin_data <= {10'(line * 37 + pair), 10'(pair * 3)};
        vin_sof <= (line == 0) && (pair == 0);
        vin_eol <= (pair == 511);
        vin_eof <= (line == 7) && (pair == 511);
      end
      @(posedge clk);
      vin_valid <= 1'b0;
      vin_sof <= 1'b0;
      vin_eol <= 1'b0;
      vin_eof <= 1'b0;
      repeat (8) @(posedge clk);
    end
  endtask

  initial begin
    $display("xcheck: both resets low");
    repeat (2) @(posedge clk);
    checking = 1'b1;
    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    $display("xcheck: resets released");

    // Write and read one threshold
    @(posedge axi_clk);
    s_axi_awvalid <= 1'b1;
    s_axi_awaddr <= 8'h10;
    s_axi_wvalid <= 1'b1;
    s_axi_wdata <= 32'd100;
    s_axi_wstrb <= 4'hf;
    do @(posedge axi_clk); while (!(s_axi_awready && s_axi_wready));
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_arvalid <= 1'b1;
    s_axi_araddr <= 8'h10;
    do @(posedge axi_clk); while (!s_axi_arready);
    s_axi_arvalid <= 1'b0;

    $display("xcheck: one frame");
    send_frame();
    repeat (5 * 520) @(posedge clk);

    $display("xcheck: %0d clk edges checked, %0d with an unknown control output", checked, unknowns);
    if (unknowns != 0) begin
      $error("xcheck: FAIL");
    end else begin
      $display("xcheck: PASS");
    end
    $finish;
  end

endmodule
