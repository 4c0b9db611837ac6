# Hand-off views

source flow/settings.tcl
source flow/rules.tcl
set corner $::env(VIEW_CORNER)
set stage $::env(FINAL_STAGE)
set output $build/handoff
set libraries [dict create slow $slow_liberty typical $typical_liberty fast $fast_liberty]

# Read the design at one corner
# Each timing view is written in a session of its own, since with several corners loaded the fast view
# takes the slow clock-to-output. The constraints leave out the port drivers, which write_timing_model
# would count into every arc.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty [dict get $libraries $corner]
read_liberty $sram_liberty
read_db $build/$stage/$stage.odb
set ::clock_tree_built 1
read_sdc $output/views.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_thread_count $threads
extract_parasitics -ext_model_file $rc_rules

# Bring the extraction into the timer
# The timer sees no wires from an extraction until its parasitics are written and read back.
write_spef $build/handoff/${top}_$corner.spef
read_spef $build/handoff/${top}_$corner.spef

# Write the timing view
write_timing_model -library_name ${top}_$corner $output/${top}_$corner.lib
puts "views: $output/${top}_$corner.lib"

# Write the views that have no corner
if {$corner eq "slow"} {
    write_abstract_lef $output/$top.lef

    # Open the reserved tracks in the abstract
    # The abstract blocks met4 over the whole die. Its met4 obstruction is replaced by columns between the
    # reserved tracks, kept the spacing rule away from a wire on each track, and by the macros' outlines
    # with access_gap above and below, where their own met4 and the stubs into their pins lie.
    set block [ord::get_db_block]
    set scale [$block getDbUnitsPerMicron]
    set layer [[[ord::get_db] getTech] findLayer $reserved_layer]
    set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set die [$block getDieArea]
    set rectangles {}
    set left [$die xMin]
    foreach x [concat [reserved_tracks] [expr {[$die xMax] + $reach}]] {
        if {$x - $reach > $left} { lappend rectangles [list $left [$die yMin] [expr {$x - $reach}] [$die yMax]] }
        set left [expr {$x + $reach}]
    }
    set gap [expr {round(($access_gap + 1.0) * $scale)}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend rectangles [list [$box xMin] [expr {max([$box yMin] - $gap, [$die yMin])}] [$box xMax] [expr {min([$box yMax] + $gap, [$die yMax])}]]
    }
    set channel [open $output/$top.lef]
    set lines [split [read $channel] \n]
    close $channel
    set edited {}
    set in_obstruction 0
    set on_layer 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1 }
        if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
            set on_layer [expr {$name eq $reserved_layer}]
            lappend edited $line
            if {$on_layer} {
                foreach rectangle $rectangles {
                    lappend edited [format "     RECT %.3f %.3f %.3f %.3f ;" {*}[lmap value $rectangle { expr {double($value) / $scale} }]]
                }
            }
            continue
        }
        if {$in_obstruction && [regexp {^\s*END\s*$} $line]} { set in_obstruction 0; set on_layer 0 }
        if {$on_layer && [regexp {^\s*RECT} $line]} continue
        lappend edited $line
    }
    set channel [open $output/$top.lef w]
    puts -nonewline $channel [join $edited \n]
    close $channel
    puts "views: [llength [reserved_tracks]] reserved $reserved_layer tracks left open in the abstract's obstructions"
    write_verilog $output/$top.v
    write_spef $output/$top.spef
    write_sdc $output/$top.sdc
    puts "views: $output/$top.lef, $top.v, $top.spef and $top.sdc"
}
