# Spare cells

source flow/settings.tcl
source flow/rules.tcl
source flow/spare_cells.tcl

read_views
read_db $build/place/place.odb
set_thread_count $threads
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set halo [expr {round($macro_halo * $scale)}]
proc dbu {microns} { return [expr {round($microns * $::scale)}] }

# Map the free row space
# Rows are kept by their lower edge, since a macro cuts one line of sites into several rows. Every cell with its
# padding, every hard blockage and every macro with its halo is taken; the rest of each row is free.
set levels {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend levels [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set taken {}
proc take {x_min y_min x_max y_max} {
    global taken levels row_height
    foreach y [dict keys $levels] {
        if {$y < $y_max && $y + $row_height > $y_min} { dict lappend taken $y [list $x_min $x_max] }
    }
}
pad_pin_dense_cells
set padded [concat [pin_dense_masters] $tie_cells]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        take [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    } else {
        set pad [expr {[[$inst getMaster] getName] in $padded ? $site : 0}]
        dict lappend taken [$box yMin] [list [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}]]
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} continue
    set box [$blockage getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Find the free slot nearest a point
# Every spare is padded one site on each side, whatever its pin count, and its padding may not meet another
# cell's. The answer is {cost y x orient} in DBU, or an empty list when no slot lies within reach of the point.
proc free_slot {x y width reach} {
    global taken levels row_height site
    set best {}
    dict for {row_y rows} $levels {
        set dy [expr {abs($row_y + $row_height / 2 - $y)}]
        if {$dy >= $reach} continue
        set spans [expr {[dict exists $taken $row_y] ? [lsort -integer -index 0 [dict get $taken $row_y]] : {}}]
        foreach row $rows {
            lassign $row row_x_min row_x_max orient
            set start $row_x_min
            foreach span [concat $spans [list [list $row_x_max $row_x_max]]] {
                lassign $span span_min span_max
                if {$span_max <= $row_x_min} continue
                set span_min [expr {min($span_min, $row_x_max)}]
                set low [expr {$row_x_min + int(ceil(double($start + $site - $row_x_min) / $site)) * $site}]
                set high [expr {$row_x_min + int(floor(double($span_min - $site - $width - $row_x_min) / $site)) * $site}]
                if {$high >= $low} {
                    set want [expr {$row_x_min + round(double($x - $width / 2 - $row_x_min) / $site) * $site}]
                    set left [expr {min(max($want, $low), $high)}]
                    set dx [expr {abs($left + $width / 2 - $x)}]
                    if {$dx + $dy <= $reach && ([llength $best] == 0 || $dx + $dy < [lindex $best 0])} {
                        set best [list [expr {$dx + $dy}] $row_y $left $orient]
                    }
                }
                set start [expr {max($start, $span_max)}]
                if {$start >= $row_x_max} break
            }
        }
    }
    return $best
}

# Build an island around a point
# The tie cell goes nearest the point and the spares around it, largest first. Nothing is created unless
# every cell of the island finds a slot within reach.
set db [ord::get_db]
proc master_of {name} { return [$::db findMaster sky130_fd_sc_hd__$name] }
set island_cells {}
dict for {cell count} $spare_mix {
    for {set index 0} {$index < $count} {incr index} { lappend island_cells [list $cell $index] }
}
set island_cells [lsort -decreasing -command {apply {{a b} {
    expr {[[master_of [lindex $a 0]] getWidth] - [[master_of [lindex $b 0]] getWidth]}
}}} $island_cells]
set island_cells [linsert $island_cells 0 [list $spare_tie tie]]

set islands {}
set centres {}
proc build_island {x y reach kind} {
    global taken island_cells islands centres block
    set saved $taken
    set slots {}
    foreach cell $island_cells {
        set master [master_of [lindex $cell 0]]
        set slot [free_slot $x $y [$master getWidth] $reach]
        if {![llength $slot]} {
            set taken $saved
            return 0
        }
        lassign $slot cost row_y left orient
        dict lappend taken $row_y [list [expr {$left - $::site}] [expr {$left + [$master getWidth] + $::site}]]
        lappend slots [list {*}$cell $row_y $left $orient [expr {$left + [$master getWidth]}]]
    }

    # Keep the island's centre within reach of the point
    set x_min [tcl::mathfunc::min {*}[lmap slot $slots { lindex $slot 3 }]]
    set x_max [tcl::mathfunc::max {*}[lmap slot $slots { lindex $slot 5 }]]
    set y_min [tcl::mathfunc::min {*}[lmap slot $slots { lindex $slot 2 }]]
    set y_max [expr {[tcl::mathfunc::max {*}[lmap slot $slots { lindex $slot 2 }]] + $::row_height}]
    set centre_x [expr {($x_min + $x_max) / 2.0}]
    set centre_y [expr {($y_min + $y_max) / 2.0}]
    if {abs($centre_x - $x) + abs($centre_y - $y) > $reach} {
        set taken $saved
        return 0
    }

    # Create the cells and their ties
    set number [format %02d [expr {[dict size $islands] + 1}]]
    set tie [odb::dbInst_create $block [master_of [lindex $island_cells 0 0]] spare_${number}_tie]
    set high [odb::dbNet_create $block spare_${number}_tie_hi]
    set low [odb::dbNet_create $block spare_${number}_tie_lo]
    [$tie findITerm HI] connect $high
    [$tie findITerm LO] connect $low
    foreach slot $slots {
        lassign $slot cell index row_y left orient
        set inst [expr {$index eq "tie" ? $tie : [odb::dbInst_create $block [master_of $cell] spare_${number}_${cell}_$index]}]
        $inst setOrient $orient
        $inst setLocation $left $row_y
        $inst setPlacementStatus LOCKED
        if {$index eq "tie"} continue

        # Tie the inputs
        # Flip-flops and the clock gate are tied low, which holds the flops in reset and the gate shut;
        # the logic cells are tied high, which shares the load between the two outputs.
        set held [expr {[[$inst getMaster] isSequential]}]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect [expr {$held ? $low : $high}] }
        }
    }
    dict set islands $number [list $kind $centre_x $centre_y $x $y]
    dict set centres $number [list $centre_x $centre_y]
    return 1
}

# Lay the lattice of islands
# Rows of islands stand spare_radius apart, with islands 2 * spare_radius apart along each row and every
# other row shifted by spare_radius, which covers the core within spare_radius in Manhattan distance.
# A point that falls on a macro, or whose island would stand more than spare_search from it in Manhattan
# distance, is left to the fill-in below.
set core [$block getCoreArea]
set radius [dbu $spare_radius]
set reach [dbu $spare_search]
set points 0
set skipped 0
for {set row 0} {[$core yMin] + $row * $radius <= [$core yMax] + $radius} {incr row} {
    set y [expr {min([$core yMin] + $row * $radius, [$core yMax])}]
    for {set x [expr {[$core xMin] - ($row % 2) * $radius}]} {$x <= [$core xMax] + $radius} {incr x [expr {2 * $radius}]} {
        set point_x [expr {min(max($x, [$core xMin]), [$core xMax])}]
        incr points
        if {![build_island $point_x $y $reach lattice]} { incr skipped }
    }
}
puts "spares: [dict size $islands] islands on $points lattice points, $skipped points without an island within $spare_search um of them"

# Fill in beside the macros
# Registers still farther than spare_distance less spare_drift from every island get an island as near them
# as the free rows allow, the farthest register first.
set registers [register_centres]
set limit [dbu [expr {$spare_distance - $spare_drift}]]
set filled 0
while {1} {
    set worst {}
    foreach register $registers {
        lassign $register name x y
        set distance [lindex [nearest_island $x $y $centres] 0]
        if {$distance > $limit && (![llength $worst] || $distance > [lindex $worst 0])} { set worst [list $distance $name $x $y] }
    }
    if {![llength $worst]} break
    lassign $worst distance name x y
    set built 0
    foreach reach_um {25 50 100 200} {
        if {[build_island $x $y [dbu $reach_um] fill]} { set built 1; break }
    }
    if {!$built} { error "spares: no free rows within 200 um of $name" }
    incr filled
}
puts "spares: $filled islands filled in beside the macros"

# Report the share and the distances
set standard [standard_cell_count]
set spare_count [expr {[dict size $islands] * ([llength $island_cells] - 1)}]
set worst 0
foreach register $registers {
    lassign $register name x y
    set worst [expr {max($worst, [lindex [nearest_island $x $y $centres] 0])}]
}
puts [format "spares: %d islands, %d spare cells, %.2f%% of %d standard cells, farthest register %.1f um from an island" \
    [dict size $islands] $spare_count [expr {100.0 * $spare_count / $standard}] $standard [expr {double($worst) / $scale}]]

# Connect the supplies and hold the spares
global_connect
hold_spares
block_spare_gaps
check_placement -verbose

# Write the spare and island lists
file mkdir $build/spares
set channel [open $build/spares/islands.csv w]
puts $channel "island,kind,centre_x_um,centre_y_um,lattice_x_um,lattice_y_um"
dict for {number island} $islands {
    lassign $island kind x y point_x point_y
    puts $channel [format "%s,%s,%.3f,%.3f,%.3f,%.3f" $number $kind [expr {double($x) / $scale}] [expr {double($y) / $scale}] \
        [expr {double($point_x) / $scale}] [expr {double($point_y) / $scale}]]
}
close $channel
set channel [open $build/spares/spares.csv w]
puts $channel "instance,cell,island,x_um,y_um,orient"
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [spare_instances]] {
    regexp $spare_name_pattern [$inst getName] -> number
    lassign [$inst getLocation] x y
    puts $channel [format "%s,%s,%s,%.3f,%.3f,%s" [$inst getName] [[$inst getMaster] getName] $number \
        [expr {double($x) / $scale}] [expr {double($y) / $scale}] [$inst getOrient]]
}
close $channel

write_checkpoint_files spares
