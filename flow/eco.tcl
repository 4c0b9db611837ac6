# Timing and routing ECO

source flow/settings.tcl
source flow/rules.tcl

read_corner_views
read_db $build/route/route.odb
set ::clock_tree_built 1
read_flow_constraints
source $platform/setRC.tcl
set_thread_count $threads
set_dont_use $dont_use
pad_pin_dense_cells
route_clock_trunks
set block [ord::get_db_block]

# Read the parasitics
# ECO_SPEF_FOLDER names a sign-off run's parasitics folder; without it the routed design is extracted here.
if {[info exists ::env(ECO_SPEF_FOLDER)]} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(ECO_SPEF_FOLDER)/$corner.spef
    }
} else {
    extract_parasitics -ext_model_file $rc_rules
    write_spef $build/eco/extracted.spef
    read_spef $build/eco/extracted.spef
}
report_worst_slack -max
report_worst_slack -min

# Record where every cell stands
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# Edit and legalise
# ECO_EDITS names an optional script of edits, and timing is repaired only where a check fails, since each
# repair reroutes what it touches. Unchanged cells stay locked while new and resized ones are placed.
remove_fillers
global_route -start_incremental
set unchanged {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { lappend unchanged [$inst getName] }
}
if {[info exists ::env(ECO_EDITS)]} { source $::env(ECO_EDITS) }
if {[worst_slack -max] < 0} { repair_timing -setup }
if {[worst_slack -min] < 0} { repair_timing -hold -hold_margin 0.05 }
buffer_bare_ports
set locked {}
foreach name $unchanged {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Unroute the nets whose cells changed
# Nets that the router left with violations go too, so that they are routed afresh.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
    }
}
set changed_cells [dict size $touched]
if {[file exists $build/route/drc.rpt]} {
    set report [open $build/route/drc.rpt]
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $report]] {
        if {$name ni {VPWR VGND}} { dict set touched $name 1 }
    }
    close $report
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $touched] nets routed again, $changed_cells of them on changed cells"
global_route -end_incremental

# Route the changed nets
set bottom [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top_layer \
    -output_drc $build/eco/drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $filler_cells
global_connect
check_placement -verbose

# Save the design before extraction, which drops the router's patches
write_checkpoint_files eco

# Report
# The timer sees no wires from an extraction until its parasitics are written and read back.
extract_parasitics -ext_model_file $rc_rules
write_spef $build/eco/eco.spef
read_spef $build/eco/eco.spef
report_worst_slack -max
report_worst_slack -min
report_tns
