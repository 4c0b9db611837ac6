# Timing ECO on the routed design

source flow/settings.tcl
source flow/rules.tcl

read_corner_views
read_db $build/route/route.odb
set ::clock_tree_built 1
read_sdc $function_sdc
source $platform/setRC.tcl
set_thread_count $threads
set_dont_use $dont_use
pad_pin_dense_cells
route_clock_trunks

# Read the sign-off parasitics
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF_FOLDER)/$corner.spef
}
report_worst_slack -max
report_worst_slack -min

# Edit and reroute
# Unchanged cells stay locked while the new and resized ones are legalised.
set block [ord::get_db_block]
remove_fillers
global_route -start_incremental
set unchanged {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { lappend unchanged $inst }
}
if {[info exists ::env(ECO_EDITS)]} { source $::env(ECO_EDITS) }
repair_timing -setup
repair_timing -hold -hold_margin 0.1
foreach inst $unchanged { $inst setPlacementStatus LOCKED }
detailed_placement
foreach inst $unchanged { $inst setPlacementStatus PLACED }
global_route -end_incremental
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] \
    -output_drc $build/eco/drc.rpt -verbose 1
filler_placement $filler_cells
global_connect

write_checkpoint_files eco
