# Channel picture

source flow/settings.tcl
source flow/rules.tcl
set stage $::env(STAGE)
set output $::env(CHANNEL_PICTURE)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $build/$stage/$stage.def
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

# Frame the capture strip between the east column's middle and north macros
# The window runs over the strip and 6 um into each macro. It starts 15 um west of the first wired met4 pin on a
# reserved track at the middle macro's top edge and is 225 um wide, which takes in the group of such pins at
# the west end of that edge.
set lower [$block findInst u_linebuf.u_l1.u_macro]
set upper [$block findInst u_linebuf.u_l0.u_macro]
set pin_x {}
foreach iterm [$lower getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    foreach shape [$iterm getGeometries] {
        lassign $shape layer box
        if {[$layer getName] ne $reserved_layer || [$box yMax] != [[$lower getBBox] yMax]} continue
        if {[on_reserved_track [$box xMin] [$box xMax]]} { lappend pin_x [$box xMin] [$box xMax] }
    }
}
if {![llength $pin_x]} { error "picture: no wired pin of [$lower getName] on a reserved track at its top edge" }
set left [expr {[tcl::mathfunc::min {*}$pin_x] / double($scale) - 15.0}]
set right [expr {$left + 225.0}]
set bottom [expr {[[$lower getBBox] yMax] / double($scale) - 6.0}]
set top [expr {[[$upper getBBox] yMin] / double($scale) + 6.0}]
lassign [lmap value [list $left $bottom $right $top] { expr {round($value * $scale)} }] x_low y_low x_high y_high

# Find the met4 signal wires on reserved tracks in the window
# The shapes of one net on one track make one access wire.
proc track_index {x_min x_max} {
    lassign [reserved_track_step] offset step
    return [expr {round((($x_min + $x_max) / 2.0 / $::scale - $offset) / $step)}]
}
set access_nets {}
set access_wires {}
set access_shapes 0
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    $path_iterator begin [$net getWire]
    while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia] || [[$path_shape cget -layer] getName] ne $reserved_layer} continue
            if {[$shape xMax] < $x_low || [$shape xMin] > $x_high || [$shape yMax] < $y_low || [$shape yMin] > $y_high} continue
            if {![on_reserved_track [$shape xMin] [$shape xMax]]} continue
            set key [list [$net getName] [track_index [$shape xMin] [$shape xMax]]]
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {[dict exists $access_wires $key]} {
                lassign [dict get $access_wires $key] x_min y_min x_max y_max
                set box [list [expr {min($x_min, [$shape xMin])}] [expr {min($y_min, [$shape yMin])}] \
                    [expr {max($x_max, [$shape xMax])}] [expr {max($y_max, [$shape yMax])}]]
            }
            dict set access_wires $key $box
            incr access_shapes
            if {$net ni $access_nets} { lappend access_nets $net }
        }
    }
}

# Draw the reserved tracks over met4 alone
# Every reserved track is a white marker line, and the flow's routing blockage on it is highlighted in cyan.
# Each met4 signal wire on a reserved track gets a white box, and its net is highlighted in red. Standard
# cells are left out. The display controls need the GUI, which runs here without a screen, and a box is drawn
# as four marker lines because a rectangular marker also draws a cross.
proc box_lines {markers x_min y_min x_max y_max} {
    foreach {x0 y0 x1 y1} [list $x_min $y_min $x_max $y_min $x_max $y_min $x_max $y_max \
        $x_max $y_max $x_min $y_max $x_min $y_max $x_min $y_min] {
        [odb::dbMarker_create $markers] addShape [odb::new_Line $x0 $y0 $x1 $y1]
    }
}
proc draw_channel {} {
    global reserved_layer scale output access_nets access_wires left bottom right top x_low y_low x_high y_high
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/$reserved_layer" visible true
    gui::set_display_controls "Layers/$reserved_layer" color "#808080"
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Misc/Instances/Pins" visible true
    gui::set_display_controls "Misc/Detailed view" visible true

    set markers [odb::dbMarkerCategory_createOrReplace [ord::get_db_block] "Reserved tracks"]
    foreach x [reserved_tracks] {
        if {$x >= $x_low && $x <= $x_high} { [odb::dbMarker_create $markers] addShape [odb::new_Line $x $y_low $x $y_high] }
    }
    set margin [expr {round(2.5 * $scale)}]
    dict for {key wire} $access_wires {
        lassign $wire x_min y_min x_max y_max
        box_lines $markers [expr {$x_min - $margin}] [expr {$y_min - $margin}] [expr {$x_max + $margin}] [expr {$y_max + $margin}]
    }
    gui::select_marker_category $markers
    select -type Obstruction -name * -highlight 2
    foreach net $access_nets { gui::highlight_net [$net getName] 4 }
    save_image -area [list $left $bottom $right $top] -resolution 0.125 $output
}
file delete $output
gui::show draw_channel false
if {![file exists $output]} { error "picture: $output was not written" }
puts [format "picture: %s, x %.2f to %.2f um, y %.2f to %.2f um, %d access wires of %d nets on reserved tracks (%d met4 shapes)" \
    $output $left $right $bottom $top [dict size $access_wires] [llength $access_nets] $access_shapes]
