# Functional mode

# Clock period
# One file serves both speed grades. CLK_PERIOD_NS gives the clk period: 11.111 for the 90 MHz grade and
# 13.333 for the 75 MHz one. The build and each sign-off configuration set it; there is no default.
if {![info exists ::env(CLK_PERIOD_NS)]} { error "func.sdc: CLK_PERIOD_NS is not set" }
set clk_period $::env(CLK_PERIOD_NS)

# Clocks
# axi_clk comes from the same source as clk and rises with every second clk edge, so both are timed together.
create_clock -name clk -period $clk_period -waveform [list 0 [expr {$clk_period / 2.0}]] [get_ports clk]
create_clock -name axi_clk -period [expr {2.0 * $clk_period}] -waveform [list 0 $clk_period] [get_ports axi_clk]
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
# Hold the functional mode: scan_mode picks the synchronised resets and scan_en closes the shift path and the test enables of the clock gates.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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

# Video input
set video_inputs [get_ports {vin_valid vin_sof vin_eol vin_eof vin_data[*]}]
set_input_delay {*}$core_clock -max 6.0 $video_inputs
set_input_delay {*}$core_clock -min 0.0 $video_inputs

# Video output
set video_outputs [get_ports {vout_valid vout_sof vout_eol vout_eof vout_data[*]}]
set_output_delay {*}$core_clock -max 6.7 $video_outputs
set_output_delay {*}$core_clock -min 0.0 $video_outputs

# AXI4-Lite
set axi_inputs [get_ports {s_axi_awvalid s_axi_wvalid s_axi_bready s_axi_arvalid s_axi_rready s_axi_awaddr[*] s_axi_araddr[*] s_axi_wdata[*] s_axi_wstrb[*]}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_arready s_axi_rvalid s_axi_bresp[*] s_axi_rresp[*] s_axi_rdata[*]}]
set_input_delay {*}$register_clock -max 10.7 $axi_inputs
set_input_delay {*}$register_clock -min 0.0 $axi_inputs
set_output_delay {*}$register_clock -max 10.7 $axi_outputs
set_output_delay {*}$register_clock -min 0.0 $axi_outputs

# Resets
# rst_n and axi_rst_n assert at any time and reach only the clear pins of their synchronisers in this mode.
# Bound the wire to a third of the clk period (4.4 ns at 75 MHz, 3.7 ns at 90 MHz), and drop the hold check
# that an asynchronous input cannot have.
set reset_inputs [get_ports {rst_n axi_rst_n}]
set_max_delay [format %.1f [expr {$clk_period / 3.0}]] -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Scan chain ports
# The chains shift in the scan mode only, but scan_in still reaches the scan flops' inputs here
# and their last registers still drive scan_out, so both keep the video budgets.
set_input_delay {*}$core_clock -max 6.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 6.7 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]
