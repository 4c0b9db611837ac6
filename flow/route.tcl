# Routing

source flow/settings.tcl
source flow/rules.tcl
source flow/spare_cells.tcl

read_corner_views
read_db $build/cts/cts.odb
set ::clock_tree_built 1
read_flow_constraints
source $platform/setRC.tcl
set_thread_count $threads
set_dont_use $dont_use
pad_pin_dense_cells
route_clock_trunks
hold_spares

# Route globally and repair
global_route -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
# Mend slew and load with a margin, because the sign-off's extraction of the routed wires reads higher than
# the global routes' estimate: two pins passed here at 0.75 ns and read 0.91 and 0.93 ns at sign-off.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup
repair_timing -hold -hold_margin 0.1
buffer_bare_ports
repair_antennas
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

# Route in detail
# The reserved met4 tracks stay closed by the floorplan's obstructions, and met5 carries the grid alone.
set bottom [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top_layer \
    -output_drc $build/route/drc.rpt -droute_end_iter 64 -verbose 1
repair_antennas
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top_layer \
    -output_drc $build/route/drc.rpt -droute_end_iter 64 -verbose 1

# Fill and connect
# The one-site blockages beside the clock entry cells go first, so that fill closes the gaps and no well
# ends within the spacing rule of the next one.
foreach blockage [[ord::get_db_block] getBlockages] { odb::dbBlockage_destroy $blockage }
filler_placement $filler_cells
global_connect
check_placement -verbose

# Save the routed design before extraction, which drops the router's patches
write_checkpoint_files route

# Report
extract_corners $build/route/route
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $build/route/setup.rpt
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $build/route/hold.rpt
