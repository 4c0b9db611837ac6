# Placement

source flow/settings.tcl
source flow/rules.tcl

read_views
read_db $build/pdn/pdn.odb
read_sdc $function_sdc
source $platform/setRC.tcl
set_thread_count $threads
set_dont_use $dont_use
set block [ord::get_db_block]

# Apply the rules that placement and routing keep
pad_pin_dense_cells
route_clock_trunks

# Hold the clock entries
# The port buffers, the root gates and the trunk between them were placed by the floorplan.
foreach net [clock_trunk_nets] {
    foreach iterm [$net getITerms] { set_dont_touch [get_cells [[$iterm getInst] getName]] }
    set_dont_touch [get_nets [$net getName]]
}

# Buffer the ports
# The test controls are under case analysis in this mode, so they get their buffers by name.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
foreach port {scan_en scan_mode} {
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [get_nets -of_objects [get_ports $port]] \
        -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# Place globally
set density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.60}]
global_placement -timing_driven -routability_driven -density $density

# Release the channel mouths
# The legaliser counts a partial blockage over the taps as an overlap, so the blockages end with global placement.
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Repair and legalise
repair_design
detailed_placement
improve_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Report timing and congestion
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $build/place/setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place/electrical.rpt
global_route -allow_congestion -verbose -critical_nets_percentage 0

write_checkpoint_files place
