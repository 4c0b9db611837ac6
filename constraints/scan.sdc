# Scan shift mode

# Clocks
# The tester shifts both domains at 25 MHz from one source.
create_clock -name clk -period 40.0 -waveform {0 20.0} [get_ports clk]
create_clock -name axi_clk -period 40.0 -waveform {0 20.0} [get_ports axi_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so it takes 10% on each side.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# Test controls
# Hold the shift: scan_mode takes the internal resets from the reset pins, and scan_en selects the chains and opens every clock gate.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# Transition limit
# The SRAM view's 0.04 ns limit on its address and mask pins is met by no cell of the library at the slow corner.
# The flow reads a copy of the view without it, and OpenSTA takes a limit only on the design, its ports and clocks,
# so those pins are held to this design-wide limit.
set_max_transition 0.75 [current_design]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival axi_clk]

# Scan chains
set_input_delay {*}$core_clock -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]

# Resets
# In this mode the reset pins drive the clear pins of every register, so recovery and removal are timed against the tester's clock.
set_input_delay {*}$core_clock -max 10.0 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0.0 [get_ports rst_n]
set_input_delay {*}$register_clock -max 10.0 [get_ports axi_rst_n]
set_input_delay {*}$register_clock -min 0.0 [get_ports axi_rst_n]

# Functional ports
# The tester holds them during the shift. Their registers still load from them where no scan register stands yet.
set video_inputs [get_ports {vin_valid vin_sof vin_eol vin_eof vin_data[*]}]
set video_outputs [get_ports {vout_valid vout_sof vout_eol vout_eof vout_data[*]}]
set axi_inputs [get_ports {s_axi_awvalid s_axi_wvalid s_axi_bready s_axi_arvalid s_axi_rready s_axi_awaddr[*] s_axi_araddr[*] s_axi_wdata[*] s_axi_wstrb[*]}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_arready s_axi_rvalid s_axi_bresp[*] s_axi_rresp[*] s_axi_rdata[*]}]
set_input_delay {*}$core_clock -max 10.0 $video_inputs
set_input_delay {*}$core_clock -min 0.0 $video_inputs
set_output_delay {*}$core_clock -max 10.0 $video_outputs
set_output_delay {*}$core_clock -min 0.0 $video_outputs
set_input_delay {*}$register_clock -max 10.0 $axi_inputs
set_input_delay {*}$register_clock -min 0.0 $axi_inputs
set_output_delay {*}$register_clock -max 10.0 $axi_outputs
set_output_delay {*}$register_clock -min 0.0 $axi_outputs
