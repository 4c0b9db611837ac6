# Manufacturability rule check

source flow/settings.tcl
source flow/rules.tcl

set layout $::env(CHECK_DEF)
puts "check_rules: reading $layout"
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $layout
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set failures {}
set open {}

# Rule 1: clock trunks on met3 and met4
proc layer_range {range} {
    lassign [split $range -] low high
    set names {}
    foreach layer [[[ord::get_db] getTech] getLayers] {
        if {[$layer getType] eq "ROUTING"} { lappend names [$layer getName] }
    }
    return [lrange $names [lsearch $names $low] [lsearch $names $high]]
}
set trunk_layers [layer_range $clock_trunk_layers]
set pin_reach [expr {round($trunk_pin_reach * $scale)}]
set trunk_nets [clock_trunk_nets]
set unrouted 0
set stacks 0
set off_layer 0
set registers 0
foreach net $trunk_nets {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential] && [$iterm getInst] ni [root_clock_gates]} { incr registers }
    }
    set shapes [wire_shapes $net]
    if {![llength $shapes]} { incr unrouted; continue }
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [$iterm getBBox] }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getBBox] }
    foreach shape $shapes {
        lassign $shape layer x_min y_min x_max y_max
        if {$layer in $trunk_layers} continue
        set near 0
        foreach pin $pins {
            if {$x_max >= [$pin xMin] - $pin_reach && $x_min <= [$pin xMax] + $pin_reach &&
                $y_max >= [$pin yMin] - $pin_reach && $y_min <= [$pin yMax] + $pin_reach} { set near 1; break }
        }
        if {$near} { incr stacks } else { incr off_layer }
    }
}
puts "check_rules: rule 1, [llength $trunk_nets] trunk nets ([join [lmap net $trunk_nets { $net getName }] { }]), $unrouted unrouted"
puts "check_rules: rule 1, $off_layer trunk shapes off $clock_trunk_layers, $stacks within $trunk_pin_reach um of the pins they enter, $registers register clock pins on the trunk"
if {[llength $trunk_nets] < 3} { puts "check_rules: rule 1, trunk not found" }
if {$off_layer || $registers || [llength $trunk_nets] < 3} {
    lappend failures "rule 1 ($off_layer trunk shapes off $clock_trunk_layers, $registers register clock pins, [llength $trunk_nets] trunk nets)"
    puts "check_rules: rule 1 FAIL"
} else {
    puts "check_rules: rule 1 held"
}

# Rule 2: pin-dense cells padded one site each side
set padded [pin_dense_masters]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set rows {}
set padded_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match *decap* [$master getName]]} continue
    if {[regexp {__fill_} [$master getName]]} continue
    set box [$inst getBBox]
    set is_padded [expr {[$master getName] in $padded}]
    incr padded_count $is_padded
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $is_padded [$inst getName]]
}
set crowded 0
set examples {}
dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    for {set i 1} {$i < [llength $cells]} {incr i} {
        lassign [lindex $cells [expr {$i - 1}]] left_min left_max left_padded left_name
        lassign [lindex $cells $i] right_min right_max right_padded right_name
        if {($left_padded || $right_padded) && $right_min - $left_max < $site} {
            incr crowded
            if {[llength $examples] < 5} { lappend examples "$left_name|$right_name" }
        }
    }
}
puts "check_rules: rule 2, $padded_count pin-dense cells of [llength $padded] masters, $crowded closer than one site to another logic cell [join $examples { }]"
if {$crowded} {
    lappend failures "rule 2 ($crowded cells too close)"
    puts "check_rules: rule 2 FAIL"
} else {
    puts "check_rules: rule 2 held"
}

# Rule 3: reserved met4 tracks and met5
# Class flow: shapes that the flow added on a reserved track away from the macro pins (must be none).
# Class stub: wires into a macro pin that sits on a reserved track, within access_gap of the macro's edge,
# and shapes that reach into a macro's outline, such as pin vias and the grid's vias onto its supply bars.
# Class macro: reserved tracks inside a macro outline, all of which the SRAM's abstract blocks on met4.
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : ""} }] ""]
set reserved_pins [reserved_macro_pins]

# Count the pins on reserved tracks that get a wire
# A pin whose net reaches no other pin or port (an unread dout bit) is never routed, so it is not counted.
set wired_pins 0
foreach macro $macros {
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        foreach shape [$iterm getGeometries] {
            lassign $shape layer box
            if {[$layer getName] eq $reserved_layer && [on_reserved_track [$box xMin] [$box xMax]]} { incr wired_pins }
        }
    }
}

set flow_shapes 0
set stub_signal_shapes 0
set stub_grid_shapes 0
set met5_signals 0
set examples {}
foreach net [$block getNets] {
    set signal [expr {[$net getSigType] ni {POWER GROUND}}]
    foreach shape [wire_shapes $net] {
        lassign $shape layer x_min y_min x_max y_max
        if {$layer eq "met5" && $signal} { incr met5_signals; continue }
        if {$layer ne $reserved_layer || ![on_reserved_track $x_min $x_max]} continue
        if {[near_reserved_pin $x_min $y_min $x_max $y_max $reserved_pins $macros]} {
            if {$signal} { incr stub_signal_shapes } else { incr stub_grid_shapes }
        } else {
            incr flow_shapes
            if {[llength $examples] < 5} { lappend examples "[$net getName]@[format %.2f [expr {double($x_min) / $scale}]],[format %.2f [expr {double($y_min) / $scale}]]" }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer eq "met5" && [$bterm getSigType] ni {POWER GROUND}} { incr met5_signals }
            if {$layer eq $reserved_layer && [on_reserved_track [$box xMin] [$box xMax]]} {
                incr flow_shapes
                lappend examples "pin [$bterm getName]"
            }
        }
    }
}
set macro_tracks 0
foreach macro $macros {
    set box [$macro getBBox]
    foreach x [reserved_tracks] {
        if {$x > [$box xMin] && $x < [$box xMax]} { incr macro_tracks }
    }
}
set tracks [llength [reserved_tracks]]
puts "check_rules: rule 3, $tracks reserved tracks: flow $flow_shapes [join $examples { }]"
set stub_shapes [expr {$stub_signal_shapes + $stub_grid_shapes}]
puts "check_rules: rule 3, stub $stub_shapes shapes, $stub_signal_shapes signal shapes at $wired_pins wired macro pins on reserved tracks and $stub_grid_shapes grid shapes"
puts "check_rules: rule 3, macro $macro_tracks reserved track crossings inside the macro outlines"
puts "check_rules: rule 3, $met5_signals signal shapes on met5"

# Count the reserved tracks that no macro comes near
set track_layer [[[ord::get_db] getTech] findLayer $reserved_layer]
set reach [expr {[$track_layer getWidth] / 2 + [$track_layer getSpacing]}]
set clear 0
foreach x [reserved_tracks] {
    set taken 0
    foreach macro $macros {
        set box [$macro getBBox]
        if {$x + $reach > [$box xMin] && $x - $reach < [$box xMax]} { set taken 1; break }
    }
    if {!$taken} { incr clear }
}
puts "check_rules: rule 3, $clear of $tracks reserved tracks clear of the macros from the south edge to the north edge"

# Hold the stub and macro classes to their rows in the list of open items
# The macro row gives its figure as the first number after the key. The stub row begins with
# "N signal shapes and N grid shapes", and each part is held to its own figure, so that grid shapes that come
# back fail even where fewer signal shapes keep the class total down. A missing or unreadable row fails, so
# that the check never passes a class that nothing lists.
set pending_file tb/pending
set number {[0-9]{1,3}(?:,[0-9]{3})+|[0-9]+}
proc pending_figures {key form} {
    global pending_file
    if {![file readable $pending_file]} {
        puts "check_rules: rule 3, cannot read $pending_file"
        return {}
    }
    set channel [open $pending_file]
    set lines [split [read $channel] \n]
    close $channel
    foreach line $lines {
        if {![regexp {^(\S+)\s+(.*)$} $line -> name text] || $name ne $key} continue
        set match [regexp -inline -- $form $text]
        if {[llength $match]} { return [lmap figure [lrange $match 1 end] { string map {, ""} $figure }] }
        puts "check_rules: rule 3, row $key in $pending_file does not begin with its figures: $line"
        return {}
    }
    puts "check_rules: rule 3, no row $key in $pending_file"
    return {}
}
if {$flow_shapes} { lappend failures "rule 3 (flow class $flow_shapes)" }
if {$met5_signals} { lappend failures "rule 3 ($met5_signals signal shapes on met5)" }
set stub_listed [pending_figures rule-3-pin-stubs "^($number) signal shapes and ($number) grid shapes(?:\[ ,;\]|$)"]
set macro_listed [pending_figures rule-3-macro-metal "^($number)(?:\[ ,;\]|$)"]
set listed_classes {}
foreach {class count key listed} [list \
    "stub class signal part" $stub_signal_shapes rule-3-pin-stubs [lindex $stub_listed 0] \
    "stub class grid part" $stub_grid_shapes rule-3-pin-stubs [lindex $stub_listed 1] \
    "macro class" $macro_tracks rule-3-macro-metal [lindex $macro_listed 0]] {
    if {$listed eq ""} {
        lappend failures "rule 3 ($class $count, no figure in $pending_file)"
    } elseif {$count > $listed} {
        lappend failures "rule 3 ($class $count above the $listed of $key)"
    } elseif {$count > 0} {
        if {[lindex $class 0] ni $listed_classes} { lappend listed_classes [lindex $class 0] }
        puts "check_rules: rule 3, $class $count open, row $key in $pending_file lists $listed"
    } else {
        puts "check_rules: rule 3, $class $count held, row $key in $pending_file lists $listed"
    }
}
if {[llength $listed_classes]} {
    lappend open "rule 3 ([join $listed_classes {, }] class[expr {[llength $listed_classes] > 1 ? {es} : {}}] listed in $pending_file)"
}
if {[lsearch -glob $failures {rule 3 *}] >= 0} {
    puts "check_rules: rule 3 FAIL"
} elseif {[llength $listed_classes]} {
    puts "check_rules: rule 3 OPEN"
} else {
    puts "check_rules: rule 3 held"
}

# Report the verdict
# Only the classes listed in tb/pending may stay open, and any other violation gives a nonzero exit status.
set held {}
foreach rule {1 2 3} {
    if {[lsearch -glob [concat $failures $open] "rule $rule *"] < 0} { lappend held $rule }
}
set summary $failures
foreach item $open { lappend summary "OPEN $item" }
if {[llength $held] == 1} {
    lappend summary "rule $held held"
} elseif {[llength $held] > 1} {
    lappend summary "rules [join [lrange $held 0 end-1] {, }] and [lindex $held end] held"
}
if {[llength $failures]} {
    puts "check_rules: FAIL [join $summary {, }]"
    exit 1
}
if {[llength $open]} {
    puts "check_rules: [join $summary {, }]"
} else {
    puts "check_rules: PASS [join $summary {, }]"
}
