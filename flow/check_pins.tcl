# Pin table check

source flow/settings.tcl

set failures {}
proc fail {text} {
    global failures
    lappend failures $text
    puts "check_pins: FAIL $text"
}

# Read the frozen die size
# The pin table holds no outline, so the size comes from the environment, and the check fails without it.
set frozen_die {}
if {[info exists ::env(PIN_DIE_UM)]} { set frozen_die $::env(PIN_DIE_UM) }
set number {^-?[0-9]+(\.[0-9]+)?$}
if {[llength $frozen_die] != 2 || ![regexp $number [lindex $frozen_die 0]] || ![regexp $number [lindex $frozen_die 1]]} {
    puts "check_pins: FAIL PIN_DIE_UM must give the die's width and height in um, not \"$frozen_die\""
    exit 1
}
lassign $frozen_die frozen_width frozen_height

# Read the pin table
# Every line that is not a comment, the header or a full row fails, so that no row is skipped unseen.
set table [expr {[info exists ::env(PIN_TABLE)] ? $::env(PIN_TABLE) : "doc/pins.csv"}]
puts "check_pins: reading $table"
if {![file readable $table]} {
    puts "check_pins: FAIL cannot read $table"
    exit 1
}
set channel [open $table]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set header_seen 0
set line_number 0
set expected [dict create]
foreach line $lines {
    incr line_number
    if {[string index $line 0] eq "#"} continue
    if {!$header_seen} {
        set header_seen 1
        if {$line ne "pin,direction,edge,layer,x_um,y_um"} { fail "$table line $line_number is not the header: $line" }
        continue
    }
    set fields [split $line ,]
    lassign $fields name direction edge layer x y
    if {[llength $fields] != 6 || ![regexp {^[A-Za-z_][A-Za-z0-9_]*(\[[0-9]+\])?$} $name] ||
        $direction ni {input output inout} || $edge ni {west south east north} || ![regexp {^[a-z0-9]+$} $layer] ||
        ![regexp $number $x] || ![regexp $number $y]} {
        fail "$table line $line_number unparsed: $line"
        continue
    }
    if {[dict exists $expected $name]} {
        fail "$table line $line_number repeats $name"
        continue
    }
    dict set expected $name [list $direction $edge $layer $x $y]
}
if {!$header_seen} { fail "$table has no header" }
if {![dict size $expected]} { fail "$table lists no pins" }
puts "check_pins: [dict size $expected] pins in $table"

# Read the layout
set layout $::env(CHECK_DEF)
puts "check_pins: reading $layout"
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $layout
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# Compare the outline
set die_width [expr {[$die dx] / $scale}]
set die_height [expr {[$die dy] / $scale}]
puts [format "check_pins: die %.3f x %.3f um, frozen %.3f x %.3f um" $die_width $die_height $frozen_width $frozen_height]
if {abs($die_width - $frozen_width) > 0.0005 || abs($die_height - $frozen_height) > 0.0005} {
    fail [format "die %.3f x %.3f um, frozen outline %.3f x %.3f um" $die_width $die_height $frozen_width $frozen_height]
}
if {![[$block getDieAreaPolygon] isRect]} { fail "die area is not a rectangle" }

# Name the edge that a pin shape touches
proc pin_side {box die} {
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}

# Collect the signal pins of the layout
# A pin must have exactly one shape, as the table gives one position a pin. Supply pins are left out,
# as in the table.
set found [dict create]
set widths [dict create]
foreach term [$block getBTerms] {
    set net [$term getNet]
    set type [expr {$net eq "NULL" ? [$term getSigType] : [$net getSigType]}]
    if {$type in {POWER GROUND}} continue
    set name [$term getName]
    set boxes {}
    foreach pin [$term getBPins] { lappend boxes {*}[$pin getBoxes] }
    if {[llength $boxes] != 1} {
        fail "$name has [llength $boxes] pin shapes, the table implies one"
        dict set found $name {}
        continue
    }
    set box [lindex $boxes 0]
    set side [pin_side $box $die]
    set layer [[$box getTechLayer] getName]
    set x [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) / $scale}]
    set y [expr {(([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]) / $scale}]
    if {$side in {west east}} {
        set width [expr {[$box dy] / $scale}]
        set depth [expr {[$box dx] / $scale}]
    } else {
        set width [expr {[$box dx] / $scale}]
        set depth [expr {[$box dy] / $scale}]
    }
    dict set found $name [list [string tolower [$term getIoType]] $side $layer $x $y $depth]
    dict lappend widths [format "%s %.3f" $layer $width] $name
}
puts "check_pins: [dict size $found] signal pins in the layout"

# Report the shape widths along the edge
# The table gives no width, so these are printed for the record and not compared.
set width_list {}
dict for {key names} $widths { lappend width_list "[lindex $key 0] [lindex $key 1] um ([llength $names])" }
puts "check_pins: widths along the edge, not in the table: [join [lsort $width_list] {, }]"

# Compare pin by pin
# A shape that touches its edge with its centre at distance d from it is 2d deep, so the depth is held to
# twice the table's distance, within the table's rounding.
foreach name [lsort -dictionary [dict keys $expected]] {
    if {![dict exists $found $name]} { fail "$name is in $table but not in the layout" }
}
set common {}
foreach name [lsort -dictionary [dict keys $found]] {
    if {![dict exists $expected $name]} {
        fail "$name is in the layout but not in $table"
        continue
    }
    if {![llength [dict get $found $name]]} continue
    lassign [dict get $expected $name] direction edge layer x y
    lassign [dict get $found $name] found_direction found_edge found_layer found_x found_y found_depth
    if {$found_direction ne $direction} { fail "$name direction $found_direction, table $direction" }
    if {$found_edge ne $edge} { fail "$name edge $found_edge, table $edge" }
    if {$found_layer ne $layer} { fail "$name layer $found_layer, table $layer" }
    if {abs($found_x - $x) > 0.001 + 1e-9 || abs($found_y - $y) > 0.001 + 1e-9} {
        fail [format "%s centre (%.3f, %.3f) um, table (%.3f, %.3f) um" $name $found_x $found_y $x $y]
    }
    set distance [dict get [list west $x east [expr {$frozen_width - $x}] south $y north [expr {$frozen_height - $y}]] $edge]
    if {$found_edge eq $edge && abs($found_depth - 2.0 * $distance) > 0.002 + 1e-9} {
        fail [format "%s shape %.3f um deep, table implies %.3f um" $name $found_depth [expr {2.0 * $distance}]]
    }
    if {$found_edge eq $edge} { lappend common $name }
}

# Compare the order along each edge
# Pins are ranked by position along their edge, west and east from south to north, south and north from
# west to east. Only pins on the same edge in both are ranked, so that a moved or missing pin is named once.
foreach edge {west south east north} {
    set along [expr {$edge in {west east} ? 4 : 3}]
    set table_rows {}
    set layout_rows {}
    foreach name $common {
        if {[lindex [dict get $expected $name] 1] ne $edge} continue
        lappend table_rows [list $name [lindex [dict get $expected $name] $along]]
        lappend layout_rows [list $name [lindex [dict get $found $name] $along]]
    }
    set table_order [lmap row [lsort -real -index 1 [lsort -index 0 $table_rows]] { lindex $row 0 }]
    set layout_order [lmap row [lsort -real -index 1 [lsort -index 0 $layout_rows]] { lindex $row 0 }]
    set moved 0
    for {set i 0} {$i < [llength $table_order]} {incr i} {
        set name [lindex $layout_order $i]
        if {$name ne [lindex $table_order $i]} {
            fail "$name is pin [expr {$i + 1}] along the $edge edge, table has it at [expr {[lsearch -exact $table_order $name] + 1}]"
            incr moved
        }
    }
    puts "check_pins: $edge edge, [llength $table_order] pins, $moved out of order"
}

# Report the verdict
if {[llength $failures]} {
    puts "check_pins: FAIL [llength $failures] difference[expr {[llength $failures] == 1 ? {} : {s}}] from $table"
    exit 1
}
puts "check_pins: PASS [dict size $expected] signal pins equal $table"
