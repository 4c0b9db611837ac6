# Timing and routing ECO

source flow/settings.tcl
source flow/rules.tcl
source flow/spare_cells.tcl

read_corner_views
read_db $build/route/route.odb
set ::clock_tree_built 1
read_flow_constraints
source $platform/setRC.tcl
set_thread_count $threads
set_dont_use $dont_use
pad_pin_dense_cells
route_clock_trunks
hold_spares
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
block_spare_gaps
detailed_placement
foreach blockage [$block getBlockages] { odb::dbBlockage_destroy $blockage }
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

# Find the detours at the SRAM pins on reserved tracks
# The router's first try leaves a few nets on a reserved track beside another net's macro pin, and a few
# accesses with more than three shapes a pin. Every such shape counts against rule 3's stub figure, so those
# nets are routed again.
set reserved_pins [reserved_macro_pins]
set macros [lsort -unique [lmap pin $reserved_pins { lindex $pin 0 }]]
set detours 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set own_tracks {}
    foreach iterm [$net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} continue
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer box
            if {[$layer getName] eq $reserved_layer && [on_reserved_track [$box xMin] [$box xMax]]} {
                lappend own_tracks [track_index [$box xMin] [$box xMax]]
            }
        }
    }
    set stubs 0
    set foreign 0
    foreach shape [wire_shapes $net] {
        lassign $shape layer x_min y_min x_max y_max
        if {$layer ne $reserved_layer || ![on_reserved_track $x_min $x_max]} continue
        if {![near_reserved_pin $x_min $y_min $x_max $y_max $reserved_pins $macros]} continue
        incr stubs
        if {[track_index $x_min $x_max] ni $own_tracks} { incr foreign }
    }
    if {$foreign || $stubs > 3 * [llength $own_tracks]} {
        dict set touched [$net getName] 1
        incr detours
    }
}
puts "eco: $detours nets with detours at the SRAM pins on reserved tracks"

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
