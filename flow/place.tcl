# Placement

source flow/settings.tcl
source flow/rules.tcl

read_views
read_db $build/pdn/pdn.odb
read_flow_constraints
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
# The test controls get their buffers by name: scan_mode is under case analysis in this mode, and scan_en
# also reaches the root gates, which are held.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
foreach port {scan_en scan_mode} {
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [get_nets -of_objects [get_ports $port]] \
        -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# Place globally
# At 90 MHz timing-driven placement buffers more, and a target of 0.60 left the central region at 60.0%
# with padding, on the floorplan's limit; 0.58 leaves it at 58.6%.
set density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.58}]
global_placement -timing_driven -routability_driven -density $density

# Stitch the scan chains by location
source flow/scan_chains.tcl

# Release the channel mouths
# The legaliser counts a partial blockage over the taps as an overlap, so the blockages end with global placement.
set mouths {}
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        set box [$blockage getBBox]
        lappend mouths [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbBlockage_destroy $blockage
    }
}
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Repair and legalise
repair_design

# Move each tie cell beside its loads
# Repair gives the loads of a tie net their own copies of the tie, but the first tie keeps the place that all
# its loads pulled it to in global placement. The reset synchronizers' tie stood 2.2 mm from them, at the far
# macro pins that it had fed, and its long wire broke the slew limit. Each tie moves to the centre of its
# loads' pins, and legalisation finds it a site there.
set moved_ties 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $tie_cells || [$inst getPlacementStatus] ne "PLACED"} continue
    set pins {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load getInst] ne $inst} { lappend pins [$load getBBox] }
        }
    }
    if {![llength $pins]} continue
    set x [expr {round([tcl::mathop::+ {*}[lmap box $pins { expr {[$box xMin] + [$box xMax]} }]] / (2.0 * [llength $pins]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap box $pins { expr {[$box yMin] + [$box yMax]} }]] / (2.0 * [llength $pins]))}]
    $inst setLocation $x $y
    incr moved_ties
}
puts "place: $moved_ties tie cells moved to their loads"
detailed_placement
improve_placement
estimate_parasitics -placement
repair_design
detailed_placement

# Clear the channel mouths again
# Legalisation moves the write registers from the full write strips into the mouths. Hard blockages over
# the middle of each mouth, all but mouth_density of its width, move them out again. They stand row by row
# between the fixed cells, which the legaliser will not have under a blockage, and stay until the routing
# stage fills the rows.
set fixed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        set box [$inst getBBox]
        dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set mouth_blockages 0
foreach mouth $mouths {
    lassign $mouth x_min y_min x_max y_max
    set margin [expr {round(($x_max - $x_min) * $mouth_density / 2)}]
    set left_edge [expr {$x_min + $margin}]
    set right_edge [expr {$x_max - $margin}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] < $y_min || [$row_box yMax] > $y_max} continue
        set spans [expr {[dict exists $fixed [$row_box yMin]] ? [lsort -integer -index 0 [dict get $fixed [$row_box yMin]]] : {}}]
        set start $left_edge
        foreach span [concat $spans [list [list $right_edge $right_edge]]] {
            lassign $span span_min span_max
            set end [expr {min($span_min, $right_edge)}]
            if {$end > $start} {
                odb::dbBlockage_create $block $start [$row_box yMin] $end [$row_box yMax]
                incr mouth_blockages
            }
            set start [expr {max($start, $span_max)}]
        }
    }
}
puts "place: $mouth_blockages blockages clear the middle of the channel mouths"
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
