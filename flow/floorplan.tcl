# Floorplan

source flow/settings.tcl
source flow/rules.tcl

# Read the netlist
read_views
read_verilog $build/synth/$top.v
link_design $top
read_sdc $function_sdc
set_thread_count $threads

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
proc dbu {microns} { return [expr {round($microns * $::scale)}] }
proc microns {dbu} { return [expr {double($dbu) / $::scale}] }

# Sum the standard-cell area
# Each flip-flop counts at the area of its scan twin, which replaces it in the next stage.
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    set twin [scan_twin $master]
    if {$twin ne "NULL"} { set master $twin }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
if {[llength $macros] != 8} { error "floorplan: expected 8 SRAM macros, found [llength $macros]" }

# Assign the macros by cascade
# The Y cascade climbs the west side from the south-west corner to the north row's middle, and the L cascade
# comes down the east side to the south row's middle. Each macro is mirrored so that its read port faces the
# centre and its din0 pins lie near the channel that brings its write data.
set slots {
    y0 {south_west MY} y1 {west MY}  y2 {north_west R180} y3 {north_middle MX}
    l0 {north_east MX} l1 {east MX}  l2 {south_east R0}   l3 {south_middle MY}
}
set macro_at {}
foreach inst $macros {
    if {![regexp {u_([yl][0-3])[./]u_macro$} [$inst getName] -> label]} {
        error "floorplan: macro [$inst getName] is in neither cascade"
    }
    lassign [dict get $slots $label] slot orientation
    dict set macro_at $slot $inst
    $inst setOrient $orientation
    puts "floorplan: [$inst getName] at $slot, $orientation"
}

# Size the core
# Standard cells with their taps fill the utilization target of the core less the macros and their halos.
# The width follows from the aspect ratio, but holds three macros and two channels of at least channel_width
# after the middle macros have moved for their offset, and the height follows from the area.
set site_width 0.46
set row_height 2.72
set macro_width [microns [[[lindex $macros 0] getMaster] getWidth]]
set macro_height [microns [[[lindex $macros 0] getMaster] getHeight]]
set tap_share [expr {$site_width / (2 * 14.0)}]
set halo_area [expr {8 * ($macro_width + 2 * $macro_halo) * ($macro_height + 2 * $macro_halo) - 6 * $macro_halo * ($macro_height + 2 * $macro_halo)}]
set free_area [expr {$cell_area / ($utilization - $tap_share)}]
set core_width [expr {max(3 * $macro_width + 2 * ($channel_width + $reserved_every * $site_width / 2), sqrt($aspect * ($free_area + $halo_area)))}]
set core_width [expr {$macro_width + 2 * ceil(($core_width - $macro_width) / 2 / $site_width) * $site_width}]
set core_rows [expr {int(ceil(($free_area + $halo_area) / $core_width / $row_height))}]
set core_height [expr {$core_rows * $row_height}]

# Hold the outline of the RTL freeze
if {[info exists frozen_core]} {
    lassign $frozen_core core_width core_rows
    set core_height [expr {$core_rows * $row_height}]
    puts [format "floorplan: outline frozen at a core of %.2f um and %d rows" $core_width $core_rows]
}
set strip_rows [expr {int(ceil($write_strip / $row_height))}]
set strip [expr {$strip_rows * $row_height}]
puts [format "floorplan: standard cells %.0f um2, core %.2f x %.2f um, %d rows" $cell_area $core_width $core_height $core_rows]

# Choose the macro offsets against the reserved tracks
# Every macro keeps some met4 pins on reserved tracks. The west column moves with the core's left edge,
# the east column with the core's width, and the middle macros about the centre, one site at a time.
proc count_hits {slots x} {
    global macro_at
    set hits 0
    foreach slot $slots {
        set inst [dict get $macro_at $slot]
        $inst setLocation [dbu $x] 0
        incr hits [macro_pins_on_reserved_tracks $inst]
    }
    return $hits
}
proc best_offset {slots x} {
    global site_width reserved_every
    set best {}
    for {set step 0} {$step < 2 * $reserved_every} {incr step} {
        set hits [count_hits $slots [expr {$x + $step * $site_width}]]
        if {$best eq "" || $hits < [lindex $best 1]} { set best [list $step $hits] }
    }
    return $best
}
set margin_sites 22
lassign [best_offset {south_west west north_west} [expr {$margin_sites * $site_width}]] west_step west_hits
set core_x [expr {($margin_sites + $west_step) * $site_width}]
lassign [best_offset {south_east east north_east} [expr {$core_x + $core_width - $macro_width}]] east_step east_hits
set core_width [expr {$core_width + $east_step * $site_width}]
set middle_x [expr {$core_x + round(($core_width - $macro_width) / 2 / $site_width - $reserved_every) * $site_width}]
lassign [best_offset {north_middle south_middle} $middle_x] middle_step middle_hits
set middle_x [expr {$middle_x + $middle_step * $site_width}]
puts "floorplan: met4 pins on reserved tracks, west column $west_hits, east column $east_hits, middle pair $middle_hits"

# Make the die
set core_y [expr {4 * $row_height}]
set die_width [expr {$core_x + $core_width + $margin_sites * $site_width}]
set die_height [expr {$core_y + $core_height + 4 * $row_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
make_kit_tracks
puts [format "floorplan: die %.2f x %.2f um, aspect %.2f" $die_width $die_height [expr {$die_width / $die_height}]]

# Place the macros
set south_y [expr {$core_y + $strip}]
set north_y [expr {$core_y + $core_height - $strip - $macro_height}]
set middle_y [expr {$core_y + round((($south_y + $macro_height + $north_y) / 2 - $macro_height / 2 - $core_y) / $row_height) * $row_height}]
set east_x [expr {$core_x + $core_width - $macro_width}]
set places [dict create \
    south_west [list $core_x $south_y] west [list $core_x $middle_y] north_west [list $core_x $north_y] \
    north_middle [list $middle_x $north_y] south_middle [list $middle_x $south_y] \
    north_east [list $east_x $north_y] east [list $east_x $middle_y] south_east [list $east_x $south_y]]
dict for {slot place} $places {
    set inst [dict get $macro_at $slot]
    $inst setLocation [dbu [lindex $place 0]] [dbu [lindex $place 1]]
    $inst setPlacementStatus FIRM
}
set channel [expr {$middle_x - $core_x - $macro_width}]
set capture_strip [expr {$middle_y - $south_y - $macro_height}]
puts [format "floorplan: channels %.2f and %.2f um, write strips %.2f um, capture strips %.2f and %.2f um" \
    $channel [expr {$east_x - $middle_x - $macro_width}] $strip $capture_strip [expr {$north_y - $middle_y - $macro_height}]]

# Cut rows and place taps
tapcell -distance 14 -tapcell_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep the channel mouths for routing
# Partial blockages hold the cells there to mouth_density, so the wires that turn from the strips into the
# channels find room. DEF takes one kind a blockage, so they are partial and not also soft.
set blockages 0
foreach {left right} {south_west south_middle south_middle south_east north_west north_middle north_middle north_east} {
    set x_low [expr {[microns [[[dict get $macro_at $left] getBBox] xMax]]}]
    set x_high [expr {[microns [[[dict get $macro_at $right] getBBox] xMin]]}]
    set row_y [lindex [dict get $places $left] 1]
    foreach {y_low y_high} [list $row_y [expr {$row_y + $mouth_depth}] [expr {$row_y + $macro_height - $mouth_depth}] [expr {$row_y + $macro_height}]] {
        set blockage [odb::dbBlockage_create $block [dbu $x_low] [dbu $y_low] [dbu $x_high] [dbu $y_high]]
        $blockage setMaxDensity [expr {100 * $mouth_density}]
        incr blockages
    }
}
puts "floorplan: $blockages partial blockages at the channel mouths"

# Keep the south-east write strip for its write registers
# The strip lies between the south-east macro and the die edge, beside the register port's pins, so its wires
# can enter only at its ends. Without a limit the placer filled it with the moire counter and register bank,
# and 206 nets then had to enter across 185 tracks (GRT-1285). A partial blockage holds it to
# write_strip_density, which leaves room for the macro's own write registers.
set box [[dict get $macro_at south_east] getBBox]
set blockage [odb::dbBlockage_create $block [$box xMin] [dbu $core_y] [$box xMax] [$box yMin]]
$blockage setMaxDensity [expr {100 * $write_strip_density}]
puts "floorplan: partial blockage over the south-east write strip at [expr {round(100 * $write_strip_density)}]%"

# Block the reserved tracks
block_reserved_tracks

# Place the clock pins
# clk enters at the mouth of the south-west channel and axi_clk at the south-east one, each on a met4 track
# midway between two reserved tracks.
lassign [dict get [kit_tracks] met4 X] met4_offset met4_pitch
proc free_met4_track {x} {
    global met4_offset met4_pitch reserved_every
    set index [expr {round(($x - $met4_offset) / $met4_pitch)}]
    set index [expr {$index - $index % $reserved_every + $reserved_every / 2}]
    return [expr {$met4_offset + $index * $met4_pitch}]
}
set clock_x [dict create \
    clk [free_met4_track [expr {$core_x + $macro_width + $channel / 2}]] \
    axi_clk [free_met4_track [expr {$east_x - ($east_x - $middle_x - $macro_width) / 2}]]]
dict for {clock_port x} $clock_x {
    place_pin -pin_name $clock_port -layer met4 -location [list $x 1.0] -pin_size {0.6 2.0}
}

# Build the clock entries
# Each clock port drives one port buffer beside its pin. Behind it the trunk reaches the root clock gates,
# and one branch buffer takes every other clock pin, so the trunk nets drive no register. The legaliser does
# not keep the padding of fixed cells, so a one-site blockage stands on each side of them.
proc place_beside {inst x y} {
    global block site_width
    set row_y [dbu $y]
    set site [dbu $site_width]
    set segments {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $row_y} {
            $inst setOrient [$row getOrient]
            lappend segments [list [expr {[$box xMin] + $site}] [expr {[$box xMax] - $site}]]
        }
    }
    set width [[$inst getMaster] getWidth]
    set start [expr {[dbu [expr {round($x / $site_width) * $site_width}]]}]
    set taken {}
    foreach other [$block getInsts] {
        if {$other eq $inst || ![$other isPlaced] || [[$other getMaster] isBlock]} continue
        set box [$other getBBox]
        if {[$box yMin] == $row_y} { lappend taken [list [expr {[$box xMin] - 2 * $site}] [expr {[$box xMax] + 2 * $site}]] }
    }
    for {set attempt 0} {$attempt < 80} {incr attempt} {
        set left [expr {$start + ($attempt % 2 ? -1 : 1) * (($attempt + 1) / 2) * $site}]
        set free 0
        foreach segment $segments {
            if {$left >= [lindex $segment 0] && $left + $width <= [lindex $segment 1]} { set free 1 }
        }
        foreach span $taken {
            if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} { set free 0; break }
        }
        if {$free} break
    }
    if {!$free} { error "floorplan: no room for [$inst getName] near $x $y" }
    $inst setLocation $left $row_y
    $inst setPlacementStatus FIRM
    set top [expr {$row_y + [[$inst getMaster] getHeight]}]
    odb::dbBlockage_create $block [expr {$left - $site}] $row_y $left $top
    odb::dbBlockage_create $block [expr {$left + $width}] $row_y [expr {$left + $width + $site}] $top
}
set gates [root_clock_gates]
foreach clock_port {clk axi_clk} {
    set port_net [[$block findBTerm $clock_port] getNet]
    set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] ${clock_port}_port_buffer]
    set branch_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] ${clock_port}_branch_buffer]
    set trunk_net [odb::dbNet_create $block ${clock_port}_trunk]
    set branch_net [odb::dbNet_create $block ${clock_port}_branch]
    foreach iterm [$port_net getITerms] {
        set target [expr {[$iterm getInst] in $gates ? $trunk_net : $branch_net}]
        $iterm disconnect
        $iterm connect $target
    }
    [$port_buffer findITerm A] connect $port_net
    [$port_buffer findITerm X] connect $trunk_net
    [$branch_buffer findITerm A] connect $trunk_net
    [$branch_buffer findITerm X] connect $branch_net
    foreach net [list $port_net $trunk_net $branch_net] { $net setSigType CLOCK }

    set x [dict get $clock_x $clock_port]
    place_beside $port_buffer [expr {$x - 4.0}] $core_y
    place_beside $branch_buffer [expr {$x + 8.0}] [expr {$core_y + $row_height}]
    set column 0
    foreach gate $gates {
        if {[[[$gate findITerm CLK] getNet] getName] ne [$trunk_net getName]} continue
        place_beside $gate [expr {$x - 28.0 + 14.0 * ($column % 5)}] [expr {$core_y + (2 + $column / 5) * $row_height}]
        incr column
    }
    puts "floorplan: $clock_port pin at [format %.2f $x] um, port buffer, $column root gates, branch buffer"
}

# Place the other pins
# The block replaces release 1.1 in place, so every signal pin takes the layer and centre that the released
# pin table gives. Each shape has the width that the release used on its layer and reaches from the die
# edge to twice its centre's distance from it, rounded up to the manufacturing grid.
set pin_width {met2 0.14 met3 0.30 met4 0.60}
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set pin_table [open $::env(PIN_TABLE)]
set pins_placed 0
while {[gets $pin_table line] >= 0} {
    if {[string match "#*" $line] || [string match "pin,*" $line]} continue
    if {[llength [split $line ,]] != 6} { error "floorplan: unparsed pin table line '$line'" }
    lassign [split $line ,] name direction edge layer x y
    set term [$block findBTerm $name]
    if {$term eq "NULL"} { error "floorplan: the pin table names $name, which the netlist lacks" }
    set half [expr {[dbu [dict get $pin_width $layer]] / 2}]
    set x [dbu $x]
    set y [dbu $y]
    switch $edge {
        west { set box [list 0 [expr {$y - $half}] [expr {2 * $x}] [expr {$y + $half}]] }
        east { set box [list [expr {2 * $x - [dbu $die_width]}] [expr {$y - $half}] [dbu $die_width] [expr {$y + $half}]] }
        south { set box [list [expr {$x - $half}] 0 [expr {$x + $half}] [expr {2 * $y}]] }
        north { set box [list [expr {$x - $half}] [expr {2 * $y - [dbu $die_height]}] [expr {$x + $half}] [dbu $die_height]] }
        default { error "floorplan: pin $name on edge $edge" }
    }
    set box [lmap value $box { expr {int(ceil(double($value) / $grid)) * $grid} }]
    set status PLACED
    foreach bpin [$term getBPins] {
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $term]
    odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer $layer] {*}$box
    $bpin setPlacementStatus $status
    incr pins_placed
}
close $pin_table
set signal_ports 0
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} { incr signal_ports }
}
if {$pins_placed != $signal_ports} { error "floorplan: the pin table places $pins_placed of $signal_ports signal pins" }
puts "floorplan: $pins_placed pins placed as in $::env(PIN_TABLE)"

# Report the floorplan
set free [expr {$core_width * $core_height}]
foreach inst $macros {
    set box [$inst getBBox]
    set low_x [expr {max([microns [$box xMin]] - $macro_halo, $core_x)}]
    set high_x [expr {min([microns [$box xMax]] + $macro_halo, $core_x + $core_width)}]
    set free [expr {$free - ($high_x - $low_x) * ($macro_height + 2 * $macro_halo)}]
}
set placed_area 0.0
set taps 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] eq "CORE_WELLTAP"} { incr taps }
    set twin [scan_twin $master]
    if {$twin ne "NULL"} { set master $twin }
    set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "floorplan: utilization %.1f%% (cells as scan cells and %d taps %.0f um2 over %.0f um2 free of macros and halos)" \
    [expr {100 * $placed_area / $free}] $taps $placed_area $free]

write_checkpoint_files floorplan
