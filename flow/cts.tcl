# Clock tree

source flow/settings.tcl
source flow/rules.tcl

read_corner_views
read_db $build/place/place.odb
read_sdc $function_sdc
source $platform/setRC.tcl
set_thread_count $threads
set_dont_use $dont_use
pad_pin_dense_cells
route_clock_trunks

# Find the clock nets below the trunks
# The trunks from the ports to the root gates were built by the floorplan and get no tree. Every other net that
# reaches a clock pin gets one, the nets behind the root gates and the branch buffers among them.
set trunks [lmap net [clock_trunk_nets] { $net getName }]
set clock_pins [concat [all_registers -clock_pins] \
    [get_pins -of_objects [get_cells -filter "ref_name =~ *sdlclkp*"] -filter "lib_pin_name == CLK"] \
    [get_pins -of_objects [get_cells -filter "ref_name == $sram"] -filter "lib_pin_name =~ clk*"]]
set tree_nets {}
foreach pin $clock_pins {
    set net [get_name [get_nets -of_objects $pin]]
    if {$net ni $trunks && $net ni $tree_nets} { lappend tree_nets $net }
}
puts "cts: trees on [llength $tree_nets] clock nets below [llength $trunks] trunk nets"

# Build the trees
clock_tree_synthesis -clk_nets $tree_nets -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} -sink_clustering_enable
set_propagated_clock [all_clocks]
repair_clock_nets

# Time the ports against the built tree
# The port budgets count from the mean arrival at the registers, so the constraints are read again now.
set ::clock_tree_built 1
read_sdc $function_sdc
estimate_parasitics -placement

# Repair timing at both corners
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_clock_skew

write_checkpoint_files cts
