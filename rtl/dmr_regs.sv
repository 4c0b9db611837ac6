// Register port and register bank

module dmr_regs #(
  parameter int CLS_WINDOW = 8
) (
  input  logic              axi_clk,
  input  logic              clk,
  /* verilator lint_off SYNCASYNCNET */
  // The handshake resets at once, the registers that feed the clk domain on the next edge.
  input  logic              axi_reset_n,
  /* verilator lint_on SYNCASYNCNET */
  // The core's reset, which closes the port at once
  input  logic              core_reset_n,
  input  logic              scan_en,

  // AXI4-Lite slave
  // Address bits 1:0, data bits 31:12 and their strobes are ignored by every register.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic              s_axi_awvalid,
  output logic              s_axi_awready,
  input  logic [7:0]        s_axi_awaddr,
  input  logic              s_axi_wvalid,
  output logic              s_axi_wready,
  input  logic [31:0]       s_axi_wdata,
  input  logic [3:0]        s_axi_wstrb,
  output logic              s_axi_bvalid,
  input  logic              s_axi_bready,
  output logic [1:0]        s_axi_bresp,
  input  logic              s_axi_arvalid,
  output logic              s_axi_arready,
  input  logic [7:0]        s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              s_axi_rvalid,
  input  logic              s_axi_rready,
  output logic [31:0]       s_axi_rdata,
  output logic [1:0]        s_axi_rresp,

  // Committed bank and requests to the core
  output logic              committed_bypass,
  output logic              committed_hold,
  output logic [1:0][2:0][11:0] committed_threshold,
  output logic              commit_toggle,
  output logic [7:0]        clear_request,
  output logic              register_reset,

  // Core state
  input  logic              core_ready,
  input  logic [6:0]        status,
  input  logic              commit_applied,
  input  logic [15:0]       frame_count,
  input  logic [11:0]       line_count,
  input  logic [21:0]       moire_count
);

  // Register offsets, as word indices
  localparam logic [5:0] ID_INDEX = 6'h00;
  localparam logic [5:0] CTRL_INDEX = 6'h01;
  localparam logic [5:0] COMMIT_INDEX = 6'h02;
  localparam logic [5:0] STATUS_INDEX = 6'h03;
  localparam logic [5:0] T_LH1_INDEX = 6'h04;
  localparam logic [5:0] T_HL1_INDEX = 6'h05;
  localparam logic [5:0] T_HH1_INDEX = 6'h06;
  localparam logic [5:0] T_LH2_INDEX = 6'h07;
  localparam logic [5:0] T_HL2_INDEX = 6'h08;
  localparam logic [5:0] T_HH2_INDEX = 6'h09;
  localparam logic [5:0] FRAME_COUNT_INDEX = 6'h0A;
  localparam logic [5:0] LINE_COUNT_INDEX = 6'h0B;
  localparam logic [5:0] CONFIG_INDEX = 6'h0C;
  localparam logic [5:0] MOIRE_COUNT_INDEX = 6'h0D;

  localparam logic [31:0] BLOCK_ID = 32'h444D_5203;
  localparam logic [4:0] WINDOW_SIZE = 5'(CLS_WINDOW);

  logic              port_open;
  logic              address_held;
  logic [5:0]        held_address;
  logic              data_held;
  logic [11:0]       held_data;
  logic [1:0]        held_strobe;
  logic              write_response;
  logic              read_response;
  logic              address_fire;
  logic              data_fire;
  logic              read_fire;
  logic              write_now;
  logic [5:0]        write_index;
  logic [11:0]       write_data;
  logic [1:0]        write_strobe;
  logic [5:0]        read_index;
  logic [31:0]       read_value;
  logic              live_bypass;
  logic              live_hold;
  logic [1:0][2:0][11:0] live_threshold;
  logic              commit_now;
  logic              clk_live;
  logic              clk_commit;
  logic              core_open;
  logic              core_clear_n;
  logic              phase_toggle;
  logic              phase_seen;
  logic              first_half;

  // Tell the first clk cycle of each axi_clk cycle from the second
  // phase_toggle changes on every axi_clk edge and phase_seen follows it on every clk edge, so the two differ
  // from an axi_clk edge to the clk edge between two axi_clk edges. Only one of them changes on any edge, so
  // first_half does not glitch. The port's reset holds phase_toggle at 0, also on the edge on which that
  // reset ends, so phase_seen is held at 1 through the reset. first_half is then true in the first clk cycle
  // after that edge, in which the port can already be open.
  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      phase_toggle <= 1'b0;
    end else begin
      phase_toggle <= ~phase_toggle;
    end
  end

  // The port's reset reaches phase_seen at once, so phase_seen can go metastable where that reset begins.
  // first_half only clears core_open, which the same reset keeps from the ports and which is reloaded on every
  // axi_clk edge before the reset ends, so this reaches no port.
  always_ff @(posedge clk) begin
    phase_seen <= phase_toggle | ~axi_reset_n;
  end

  assign first_half = phase_toggle ^ phase_seen;

  // Check that first_half follows axi_clk while the port is out of reset
  always @(negedge clk) begin
    if (axi_reset_n) begin
      assert (first_half == axi_clk)
        else $error("first_half does not follow axi_clk");
    end
  end

  // Accept nothing while either domain is in reset
  // core_ready is a clk register, which may change on a clk edge between two axi_clk edges, where the port's
  // budget leaves too little time for the way to the pins, so the ready outputs come from core_open, its
  // copy on axi_clk. A core reset that begins in the first clk cycle of an axi_clk cycle clears the copy at
  // once, so that the ready outputs are low from the next clk edge, a whole clk period before the handshake
  // edge. One that begins in the second clk cycle, too close to the handshake edge for a master to see the
  // change, takes effect on that edge, through the copy's input. The clear's release comes on a clk edge and is
  // timed against axi_clk as recovery and removal.
  assign core_clear_n = core_reset_n | ~first_half;

  always_ff @(posedge axi_clk or negedge core_clear_n) begin
    if (!core_clear_n) begin
      core_open <= 1'b0;
    end else begin
      core_open <= core_ready & core_reset_n;
    end
  end

  assign port_open = axi_reset_n & core_open;

  // Decode the handshakes
  assign s_axi_awready = port_open & ~address_held & ~write_response;
  assign s_axi_wready = port_open & ~data_held & ~write_response;
  assign s_axi_arready = port_open & ~read_response;
  assign address_fire = s_axi_awvalid & s_axi_awready;
  assign data_fire = s_axi_wvalid & s_axi_wready;
  assign read_fire = s_axi_arvalid & s_axi_arready;

  // Write on the edge of the later handshake
  assign write_now = (address_held | address_fire) & (data_held | data_fire);
  assign write_index = address_held ? held_address : s_axi_awaddr[7:2];
  assign write_data = data_held ? held_data : s_axi_wdata[11:0];
  assign write_strobe = data_held ? held_strobe : s_axi_wstrb[1:0];

  // Gate the clocks of the live and committed registers
  // Both banks load only on a write, so they draw no clock while the port is idle. Every register keeps its
  // own enable, so the gates change no function. Each gate is open while this domain's reset is low, for the
  // banks' synchronous reset.
  assign commit_now = write_now & (write_index == COMMIT_INDEX) & write_strobe[0] & write_data[0];

  dmr_clock_gate u_gate_live (
    .clk         (axi_clk),
    .enable      (write_now | ~axi_reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_live)
  );

  dmr_clock_gate u_gate_commit (
    .clk         (axi_clk),
    .enable      (commit_now | ~axi_reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_commit)
  );

  // Hold an address or data that arrives first
  always_ff @(posedge axi_clk or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
    end else begin
      address_held <= (address_held | address_fire) & ~write_now;
      data_held <= (data_held | data_fire) & ~write_now;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (address_fire) begin
      held_address <= s_axi_awaddr[7:2];
    end
    if (data_fire) begin
      held_data <= s_axi_wdata[11:0];
      held_strobe <= s_axi_wstrb[1:0];
    end
  end

  // Answer each write
  always_ff @(posedge axi_clk or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      write_response <= 1'b0;
    end else if (write_now) begin
      write_response <= 1'b1;
    end else if (s_axi_bready) begin
      write_response <= 1'b0;
    end
  end

  assign s_axi_bvalid = write_response;
  assign s_axi_bresp = 2'b00;

  // Write the live registers
  always_ff @(posedge clk_live) begin
    if (!axi_reset_n) begin
      live_bypass <= 1'b0;
      live_hold <= 1'b0;
      live_threshold <= '0;
    end else if (write_now) begin
      if (write_index == CTRL_INDEX && write_strobe[0]) begin
        live_bypass <= write_data[0];
        live_hold <= write_data[1];
      end
      for (int level = 0; level < 2; level++) begin
        for (int orientation = 0; orientation < 3; orientation++) begin
          if (write_index == T_LH1_INDEX + 6'(3 * level + orientation)) begin
            if (write_strobe[0]) begin
              live_threshold[level][orientation][7:0] <= write_data[7:0];
            end
            if (write_strobe[1]) begin
              live_threshold[level][orientation][11:8] <= write_data[11:8];
            end
          end
        end
      end
    end
  end

  // Commit the live registers and toggle the flag
  // The bank and the flag feed the clk domain, so they reset on this clock's edge only.
  always_ff @(posedge clk_commit) begin
    if (!axi_reset_n) begin
      committed_bypass <= 1'b0;
      committed_hold <= 1'b0;
      committed_threshold <= '0;
      commit_toggle <= 1'b0;
    end else if (commit_now) begin
      committed_bypass <= live_bypass;
      committed_hold <= live_hold;
      committed_threshold <= live_threshold;
      commit_toggle <= ~commit_toggle;
    end
  end

  // Hold each clear request for one cycle
  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      clear_request <= '0;
    end else if (write_now && write_index == STATUS_INDEX && write_strobe[0]) begin
      clear_request <= write_data[7:0];
    end else begin
      clear_request <= '0;
    end
  end

  // Tell the core that this domain is in reset
  always_ff @(posedge axi_clk) begin
    register_reset <= ~axi_reset_n;
  end

  // Select the read data
  assign read_index = s_axi_araddr[7:2];

  always_comb begin
    read_value = '0;
    case (read_index)
      ID_INDEX: read_value = BLOCK_ID;
      CTRL_INDEX: read_value[1:0] = {live_hold, live_bypass};
      STATUS_INDEX: read_value[7:0] = {commit_applied, status};
      T_LH1_INDEX: read_value[11:0] = live_threshold[0][0];
      T_HL1_INDEX: read_value[11:0] = live_threshold[0][1];
      T_HH1_INDEX: read_value[11:0] = live_threshold[0][2];
      T_LH2_INDEX: read_value[11:0] = live_threshold[1][0];
      T_HL2_INDEX: read_value[11:0] = live_threshold[1][1];
      T_HH2_INDEX: read_value[11:0] = live_threshold[1][2];
      FRAME_COUNT_INDEX: read_value[15:0] = frame_count;
      LINE_COUNT_INDEX: read_value[11:0] = line_count;
      CONFIG_INDEX: read_value[4:0] = WINDOW_SIZE;
      MOIRE_COUNT_INDEX: read_value[21:0] = moire_count;
      default: read_value = '0;
    endcase
  end

  // Answer each read
  always_ff @(posedge axi_clk or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      read_response <= 1'b0;
      s_axi_rdata <= '0;
    end else if (read_fire) begin
      read_response <= 1'b1;
      s_axi_rdata <= read_value;
    end else if (s_axi_rready) begin
      read_response <= 1'b0;
    end
  end

  assign s_axi_rvalid = read_response;
  assign s_axi_rresp = 2'b00;

endmodule
