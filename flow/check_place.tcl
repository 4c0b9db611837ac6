# Placed design checks

source flow/settings.tcl

set database $::env(CHECK_ODB)
set report_folder $::env(CHECK_FOLDER)
file mkdir $report_folder
set failures 0

proc fail {message} {
    global failures
    puts "check_place: FAIL $message"
    incr failures
}

read_views
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]

# Check every macro's place
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    lappend macros $inst
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} { fail "macro $name is not placed" }
    if {[$inst getOrient] ni {R0 MX MY R180}} { fail "macro $name is turned [$inst getOrient]" }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "macro $name lies outside the die"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} { fail "macro $name is off the manufacturing grid" }
}
puts "check_place: [llength $macros] macros"
if {[llength $macros] != 8} { fail "expected 8 macros, found [llength $macros]" }
foreach a $macros {
    foreach b $macros {
        if {[$a getId] >= [$b getId]} { continue }
        set box_a [$a getBBox]
        set box_b [$b getBBox]
        if {[$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax] && [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
            fail "macros [$a getName] and [$b getName] overlap"
        }
    }
}

# Check every supply pin
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_supplies
            if {$open_supplies <= 10} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
        }
    }
}
if {$open_supplies > 10} { fail "[expr {$open_supplies - 10}] more supply pins are open" }
puts "check_place: supply pins checked, $open_supplies open"

# Check the constraints of one mode
# read_sdc reports a name that matches nothing as a warning, which the make target turns into a failure.
set mode $::env(CHECK_MODE)
puts "check_place: reading constraints/$mode.sdc"
read_sdc constraints/$mode.sdc
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $report_folder/check_setup_$mode.rpt
set channel [open $report_folder/check_setup_$mode.rpt]
set text [string trim [read $channel]]
close $channel

# Set the spare flip-flops aside
# Their clock pins are tied low by design. A clock pin counts as a spare's only where its net is the spare
# tie of its own island, and the warning's count must then equal the pins set aside.
source flow/spare_cells.tcl
set spare_clocks 0
set kept {}
set count_line ""
foreach line [split $text \n] {
    set word [string trim $line]
    if {[regexp {^Warning: There (are|is) ([0-9]+) unclocked register/latch pins?\.$} $word -> verb count]} {
        set count_line $count
        continue
    }
    if {[regexp {^(spare_([0-9]+)_[a-z0-9_]+)/CLK$} $word -> name island]} {
        set inst [$block findInst $name]
        set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm CLK] getNet]}]
        if {$net ne "NULL" && [$net getName] eq "spare_${island}_tie_lo"} {
            incr spare_clocks
            continue
        }
    }
    lappend kept $line
}
if {$count_line ne "" && $count_line != $spare_clocks} { lappend kept "unclocked register pins: $count_line counted, $spare_clocks of them spare" }
set text [string trim [join $kept \n]]
if {$spare_clocks} { puts "check_place: $spare_clocks spare flip-flop clock pins tied low, set aside as unclocked by design" }
if {$text ne ""} { fail "check_setup in mode $mode:\n$text" } else { puts "check_place: no unconstrained endpoint, loop or unclocked register in mode $mode" }

# Check the port budgets
# The two reset pins are asynchronous by the specification and carry a maximum delay instead.
check_setup -verbose -no_input_delay -no_output_delay > $report_folder/port_delays_$mode.rpt
set channel [open $report_folder/port_delays_$mode.rpt]
set missing {}
foreach line [split [read $channel] \n] {
    set word [string trim $line]
    if {$word eq "" || [string match Warning:* $word] || $word in {rst_n axi_rst_n}} { continue }
    lappend missing $word
}
close $channel
if {[llength $missing]} { fail "ports without a delay in mode $mode: $missing" } else { puts "check_place: every synchronous port has a delay in mode $mode" }

if {$failures} {
    puts "check_place: $failures failures"
    exit 1
}
puts "check_place: PASS"
