# Timing and routing ECO

source flow/settings.tcl
source flow/rules.tcl
source flow/spare_cells.tcl

read_corner_views
# ECO_FROM names another routed database to start from, such as a release's final one for a metal-only change.
read_db [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "$build/route/route.odb"}]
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
    extract_corners $build/eco/extracted
}
report_worst_slack -max
report_worst_slack -min

# Record where every cell stands and what every net connects
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
proc net_pins {net} {
    return [lsort [concat [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }] \
        [lmap bterm [$net getBTerms] { $bterm getName }]]]
}
set connections {}
foreach net [$block getNets] { dict set connections [$net getName] [net_pins $net] }

# Edit and legalise
# ECO_EDITS names an optional script of edits, and timing is repaired only where a check fails, since each
# repair reroutes what it touches. Unchanged cells stay locked while new and resized ones are placed.
# With ECO_METAL_ONLY set, the base layers must stay: no cell is added, moved or resized, fill stays, and a
# timing miss stops the stage, to be mended with spare cells in the edit script.
set metal_only [expr {[info exists ::env(ECO_METAL_ONLY)] && $::env(ECO_METAL_ONLY)}]
if {!$metal_only} { remove_fillers }
global_route -start_incremental
set unchanged {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { lappend unchanged [$inst getName] }
}
if {[info exists ::env(ECO_EDITS)]} { source $::env(ECO_EDITS) }

# Find the slew and load misses
# Timing repair at global routing rebuilds logic with small cells, and the extracted wires can then break the
# slew limit that the estimates met (an xnor2_1 at 0.897 ns against 0.75 ns). repair_design mends such nets.
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: $electrical slew and load misses"
if {$metal_only} {
    # New wires have no extraction yet and are estimated, so the routed check at the end decides.
    report_check_types -max_slew -max_capacitance -violators
    puts "eco: estimated before routing, setup [worst_slack -max] ns, hold [worst_slack -min] ns, $electrical slew and load misses"
} else {
    if {$electrical} { repair_design }
    if {[worst_slack -max] < 0} { repair_timing -setup }
    if {[worst_slack -min] < 0} { repair_timing -hold -hold_margin 0.05 }

    # Repair removal in the scan shift
    # The flow times the functional mode, where scan_mode keeps the reset pins off the clear pins. In the shift
    # they reach every clear pin against the tester's clock, and a register whose clock comes late missed
    # removal there by 0.33 ns at ss, so that mode's hold and removal are repaired as well.
    read_sdc constraints/scan.sdc
    set_propagated_clock [all_clocks]
    puts "eco: scan shift, hold [worst_slack -min] ns"
    if {[worst_slack -min] < 0.05} { repair_timing -hold -hold_margin 0.05 }
    read_flow_constraints
    set_propagated_clock [all_clocks]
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
}

# Unroute the nets whose cells or connections changed
# Nets that the router left with violations go too, so that they are routed afresh.
set touched {}
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} continue
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
    }
}
set removed_cells [llength [lmap name [dict keys $before] { expr {[$block findInst $name] eq "NULL" ? $name : [continue]} }]]
if {$metal_only && ($changed_cells || $removed_cells)} {
    puts "eco: FAIL the metal-only change adds, moves or resizes $changed_cells cells and removes $removed_cells"
    exit 1
}
set rewired 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $connections [$net getName]] || [dict get $connections [$net getName]] ne [net_pins $net]} {
        dict set touched [$net getName] 1
        incr rewired
    }
}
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
puts "eco: [dict size $touched] nets routed again: $changed_cells changed cells, $rewired nets rewired"
global_route -end_incremental

# Route the changed nets
set bottom [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top_layer \
    -output_drc $build/eco/drc.rpt -droute_end_iter 64 -verbose 1

# Route the accesses to the SRAM pins on reserved tracks again
# The router reaches most of these pins with a wire down the reserved track to a via, three or four shapes that
# count against rule 3's stub figure, where a via at the pin with a short jog into it takes two. Each net with
# more than one stub shape a pin, or any on another pin's track, is routed again in a trial, with the track
# closed from stub_closures of the macro's edge to the end of the access gap. The trial is kept if the net's
# shapes fall and the rule check of the router finds no violation once the closure is gone. A closure much
# nearer the edge breaks the spacing to the pin. The tool's trials come from a hook; without one the accesses
# stay as routed.
set reserved_pins [reserved_macro_pins]
set macros [lsort -unique [lmap pin $reserved_pins { lindex $pin 0 }]]
set track_layer [[ord::get_db_tech] findLayer $reserved_layer]
set half [expr {[$track_layer getWidth] / 2}]
set scale [$block getDbUnitsPerMicron]
lassign [reserved_track_step] track_offset track_step
proc close_pin_tracks {net near} {
    global reserved_layer track_layer half scale track_offset track_step access_gap block
    set far [expr {round($access_gap * $scale)}]
    set near [expr {round($near * $scale)}]
    set closures {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer pin
            if {[$layer getName] ne $reserved_layer || ![on_reserved_track [$pin xMin] [$pin xMax]]} continue
            set x [expr {round(($track_offset + [track_index [$pin xMin] [$pin xMax]] * $track_step) * $scale)}]
            if {[$pin yMin] == [$box yMin]} {
                lappend closures [odb::dbObstruction_create $block $track_layer [expr {$x - $half}] [expr {[$box yMin] - $far}] [expr {$x + $half}] [expr {[$box yMin] - $near}]]
            } elseif {[$pin yMax] == [$box yMax]} {
                lappend closures [odb::dbObstruction_create $block $track_layer [expr {$x - $half}] [expr {[$box yMax] + $near}] [expr {$x + $half}] [expr {[$box yMax] + $far}]]
            }
        }
    }
    return $closures
}

# Find the access rows of a net's pins on reserved tracks
# Each row is a y in DBU at stub_access_inset inside the macro edge of such a pin.
proc access_rows {net} {
    global reserved_layer stub_access_inset scale
    set rows {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set inset [expr {round($stub_access_inset * $scale)}]
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer pin
            if {[$layer getName] ne $reserved_layer || ![on_reserved_track [$pin xMin] [$pin xMax]]} continue
            if {[$pin yMin] == [$box yMin]} { lappend rows [expr {[$box yMin] + $inset}] }
            if {[$pin yMax] == [$box yMax]} { lappend rows [expr {[$box yMax] - $inset}] }
        }
    }
    return [lsort -integer -unique $rows]
}

# Lay the horizontal tracks of the access layer through one row, or back on the kit's pattern
# The routed design lies off the kit's tracks in part (GRT-9013), and the router then sets vias and jogs at
# the pins on rows of the line-to-via pitch from the kit's first track. No such row falls within the narrow
# band inside a macro edge where a via clears both the closure and the macro's own met3 and met4, so each
# trial lays the rows through that band and the kit's tracks come back before the trial ends. A via 0.16 um
# inside the edge clears a closure at 0.5 um and the macro's blockage, which starts 0.62 um in, and 0.615 um is
# met3's line-to-via pitch.
set stub_access_layer met3
set stub_access_inset 0.16
set stub_access_pitch 0.615
set access_layer [[ord::get_db_tech] findLayer $stub_access_layer]
set kit_rows_x [[$block findTrackGrid $access_layer] getGridPatternX 0]
set kit_rows_y [[$block findTrackGrid $access_layer] getGridPatternY 0]
proc lay_access_rows {pattern_y} {
    global block access_layer kit_rows_x
    odb::dbTrackGrid_destroy [$block findTrackGrid $access_layer]
    set grid [odb::dbTrackGrid_create $block $access_layer]
    $grid addGridPatternX {*}$kit_rows_x
    $grid addGridPatternY {*}$pattern_y
}
proc access_pattern {row} {
    global block stub_access_pitch scale
    set pitch [expr {round($stub_access_pitch * $scale)}]
    set offset [expr {$row % $pitch}]
    return [list $offset [expr {([[$block getDieArea] yMax] - $offset) / $pitch + 1}] $pitch]
}

# Count the router's violations in the design as it stands
proc router_violations {report} {
    global bottom top_layer
    file delete $report
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top_layer -output_drc $report -check_only -verbose 0
    set channel [open $report]
    set count [regexp -all {violation type} [read $channel]]
    close $channel
    return $count
}

set candidates {}
set before 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    lassign [net_reserved_stubs $net $reserved_pins $macros] stubs foreign pins
    incr before $stubs
    if {$foreign || $stubs > $pins} { lappend candidates [list $net $stubs] }
}
puts "eco: $before stub shapes at the SRAM pins on reserved tracks, [llength $candidates] nets to route again"
if {$metal_only} {
    puts "eco: a metal-only change leaves the accesses as routed"
} elseif {[info exists ::env(TRIAL_HOOK)]} {
    source $::env(TRIAL_HOOK)
    set saved 0
    set kept 0
    set tries 0
    foreach candidate [lsort -index 1 -integer -decreasing $candidates] {
        lassign $candidate net stubs
        set layouts {}
        foreach row [access_rows $net] {
            foreach near $stub_closures { lappend layouts [list [access_pattern $row] $near] }
        }
        foreach near $stub_closures { lappend layouts [list $kit_rows_y $near] }
        foreach layout $layouts {
            lassign $layout pattern near
            incr tries
            trial_begin
            lay_access_rows $pattern
            set closures [close_pin_tracks $net $near]
            global_route -start_incremental
            odb::dbWire_destroy [$net getWire]
            global_route -end_incremental
            detailed_route -bottom_routing_layer $bottom -top_routing_layer $top_layer \
                -output_drc $build/eco/drc_trial.rpt -droute_end_iter 64 -verbose 0
            foreach closure $closures { odb::dbObstruction_destroy $closure }
            lay_access_rows $kit_rows_y
            set after [lindex [net_reserved_stubs $net $reserved_pins $macros] 0]
            if {$after < $stubs && [router_violations $build/eco/drc_check.rpt] == 0} {
                trial_end 1
                incr saved [expr {$stubs - $after}]
                incr kept
                break
            }
            trial_end 0
        }
    }
    puts "eco: $kept of [llength $candidates] nets routed again with the track closed in $tries trials, [expr {$before - $saved}] stub shapes left"
    if {[[$block findTrackGrid $access_layer] getGridPatternY 0] ne $kit_rows_y} {
        puts "eco: FAIL the $stub_access_layer tracks did not return to the kit's tracks"
        exit 1
    }
    set left [router_violations $build/eco/drc_trials.rpt]
    puts "eco: $left router violations after the trials"
    if {$left} {
        puts "eco: FAIL the trials left router violations ($build/eco/drc_trials.rpt)"
        exit 1
    }
} else {
    puts "eco: no trial hook, so the accesses stay as routed"
}
if {!$metal_only} { filler_placement $filler_cells }
global_connect
check_placement -verbose

# Save the design before extraction, which drops the router's patches
write_checkpoint_files eco

# Report
# The timer sees no wires from an extraction until its parasitics are written and read back.
extract_corners $build/eco/eco
report_worst_slack -max
report_worst_slack -min
report_tns

# Report the slew and load misses left, and hold a metal-only change to timing after routing
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: $electrical slew and load misses after routing"
if {$metal_only && ([worst_slack -max] < 0 || [worst_slack -min] < 0 || $electrical)} {
    report_check_types -max_slew -max_capacitance -violators
    puts "eco: FAIL the routed metal-only change misses timing (setup [worst_slack -max] ns, hold [worst_slack -min] ns, $electrical slew and load misses)"
    exit 1
}
