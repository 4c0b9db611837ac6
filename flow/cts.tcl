# Clock tree

source flow/settings.tcl
source flow/rules.tcl
source flow/spare_cells.tcl

read_corner_views
read_db $build/spares/spares.odb
read_flow_constraints
source $platform/setRC.tcl
set_thread_count $threads
set_dont_use $dont_use
pad_pin_dense_cells
route_clock_trunks
hold_spares
set block [ord::get_db_block]

# Build the trees below the trunks
# The trunk nets are held, so each tree starts at a root gate or a branch buffer. The tool's own options for
# balancing the gated branches come from a hook where one is named.
# No tree wire is longer than clock_buffer_distance. Buffers added to a built tree escape its balance and
# leave late leaves, so long wires get strong drivers below instead.
set tree_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
if {[info exists ::env(CLOCK_TREE_HOOK)]} {
    source $::env(CLOCK_TREE_HOOK)
} else {
    clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 -buf_list $tree_buffers \
        -distance_between_buffers $clock_buffer_distance
}

# Size up the drivers of long clock wires
# A tree buffer that drives more than strong_clock_wire of wire becomes a clkbuf_16, so that the slew of the
# long wires from the root gates stays well inside the 0.75 ns limit at ss after routing.
set strongest [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set resized 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} continue
    set driver "NULL"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![string match sky130_fd_sc_hd__clkbuf_* [[$driver getMaster] getName]]} continue
    if {[$driver getMaster] eq $strongest} continue
    set box [$net getTermBBox]
    set length [expr {double([$box getDX] + [$box getDY]) / [$block getDbUnitsPerMicron]}]
    if {$length <= $strong_clock_wire} continue
    $driver swapMaster $strongest
    incr resized
}
puts "cts: $resized clock buffers sized up for long wires"

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Group the clock pins of registers and macros by branch
# The spare flip-flops' clock pins are tied low and hang on no branch.
set branch_pins {}
set register_pins {}
set tie_nets [spare_tie_nets]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm GCLK] ne "NULL"} continue
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {[$iterm getNet] eq "NULL" || [$iterm getNet] in $tie_nets} continue
        if {!([$master isBlock] && [string match clk* $pin_name]) && !([$master isSequential] && [$iterm isClocked])} continue
        set root [branch_root $iterm]
        if {$root eq "NULL"} { error "cts: no branch above [$inst getName]/$pin_name" }
        set pin [get_pins [$inst getName]/$pin_name]
        dict lappend branch_pins $root $pin
        if {![$master isBlock]} { dict lappend register_pins $root $pin }
    }
}

# Balance the branches
# The tree builder evens the trees behind the root gates and the branch buffers out only coarsely, and never
# between clk and axi_clk, whose registers talk to each other. A branch whose mean arrival lies more than
# balance_tolerance ahead of the latest one, as built, gets a strong buffer at its root, then delay cells ahead
# of it. A branch whose last register already lies within balance_tolerance of the last register of the tree
# is left as it is, because a delay there would widen the skew, which runs from the first register to the last.
# The held root gates are released for each insertion alone; they stay where the floorplan put them.
proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
    return [expr {$total / [llength $pins]}]
}
proc last_arrival {pins} {
    return [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin arrival_max_rise }]]
}
# Each delay cell is picked by its delay at the slow corner, so that it never overshoots by much.
set delay_cells {
    0.80 sky130_fd_sc_hd__clkdlybuf4s50_1 0.45 sky130_fd_sc_hd__clkdlybuf4s25_1
    0.30 sky130_fd_sc_hd__clkdlybuf4s15_1 0.00 sky130_fd_sc_hd__clkbuf_2
}
# Insert one balance cell at the head of a net: a strong clock buffer first, then, once the net's only load is
# a cell of this balance (its name starts with prefix), the delay cell that the lag asks for. A held instance
# is released for the insertion alone.
proc insert_balance_cell {net lag first_cell prefix {held_inst ""}} {
    global delay_cells
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]} }]
    set cell $first_cell
    if {[llength $loads] == 1 && [string match ${prefix}_buffer* [lindex $loads 0]]} {
        foreach {least delay_cell} $delay_cells {
            if {$lag > $least} { set cell $delay_cell; break }
        }
    }
    set held [expr {$held_inst ne "" && [$held_inst isDoNotTouch]}]
    if {$held} { unset_dont_touch [get_cells [$held_inst getName]] }
    insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -buffer_name ${prefix}_buffer -net_name ${prefix}_net
    if {$held} { set_dont_touch [get_cells [$held_inst getName]] }
}
set added 0
set latest [tcl::mathfunc::max {*}[lmap pins [dict values $branch_pins] { mean_arrival $pins }]]
set last_register [tcl::mathfunc::max {*}[lmap pins [dict values $register_pins] { last_arrival $pins }]]
for {set round 0} {$round < 16} {incr round} {
    set means {}
    dict for {root pins} $branch_pins { dict set means $root [mean_arrival $pins] }
    set behind 0
    dict for {root mean} $means {
        set lag [expr {$latest - $mean}]
        if {$lag <= $balance_tolerance} continue
        if {[last_arrival [dict get $register_pins $root]] + $balance_tolerance > $last_register} continue
        incr behind
        insert_balance_cell [[$root getFirstOutput] getNet] $lag sky130_fd_sc_hd__clkbuf_16 balance $root
        incr added
    }
    if {!$behind} break
    estimate_parasitics -placement
}
dict for {root pins} $branch_pins {
    puts [format "cts: branch %-24s %5d clock pins, mean arrival %.3f ns" [$root getName] [llength $pins] [mean_arrival $pins]]
}
puts "cts: $added cells added to balance the branches"

# Balance the leaves
# Inside a branch the tree builder can leave whole leaf clusters early: with the classifier's window gates in,
# the control's registers near the root arrived 0.6 ns ahead of the mean. A leaf net whose registers' mean
# arrival lies more than leaf_tolerance ahead of the mean of all registers of its clock gets a buffer at its
# driver, then delay cells ahead of that, unless its last register lies within leaf_tolerance of the last
# register of the tree. Root gates and branch buffers are left to the branch balance above. The buffer is a
# clkbuf_4: each one runs on every clock edge, and a tolerance of 0.2 ns with clkbuf_8 added 44 of them and
# 0.68 mW to the workload. A leaf whose pins spread over more than leaf_reach gets a clkbuf_16 instead, since a
# clkbuf_4 on a leaf of 330 um gave 206 ps of clock slew at tt, over the sign-off's 150 ps.
set branch_roots [dict keys $branch_pins]
set leaf_pins {}
set leaf_clock {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [$master findMTerm GCLK] ne "NULL"} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isClocked] || [$iterm getNet] eq "NULL" || [$iterm getNet] in $tie_nets} continue
        set driver "NULL"
        foreach candidate [[$iterm getNet] getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq "NULL" || $driver in $branch_roots} continue
        set root [branch_root $iterm]
        set clock [expr {[$root getName] eq "axi_clk_branch_buffer" ? "axi_clk" : "clk"}]
        dict lappend leaf_pins [$driver getName] [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        dict set leaf_clock [$driver getName] $clock
    }
}
set leaf_added 0
for {set round 0} {$round < 8} {incr round} {
    set clock_pins {}
    dict for {driver pins} $leaf_pins { dict lappend clock_pins [dict get $leaf_clock $driver] {*}$pins }
    set clock_mean {}
    dict for {clock pins} $clock_pins { dict set clock_mean $clock [mean_arrival $pins] }
    set last_register [tcl::mathfunc::max {*}[lmap pins [dict values $register_pins] { last_arrival $pins }]]
    set behind 0
    dict for {driver pins} $leaf_pins {
        set lag [expr {[dict get $clock_mean [dict get $leaf_clock $driver]] - [mean_arrival $pins]}]
        if {$lag <= $leaf_tolerance} continue
        if {[last_arrival $pins] + $leaf_tolerance > $last_register} continue
        incr behind
        set leaf_net [[[$block findInst $driver] getFirstOutput] getNet]
        set box [$leaf_net getTermBBox]
        set spread [expr {double([$box getDX] + [$box getDY]) / [$block getDbUnitsPerMicron]}]
        set cell [expr {$spread > $leaf_reach ? "sky130_fd_sc_hd__clkbuf_16" : "sky130_fd_sc_hd__clkbuf_4"}]
        insert_balance_cell $leaf_net $lag $cell leaf
        incr leaf_added
    }
    if {!$behind} break
    estimate_parasitics -placement
}
puts "cts: $leaf_added cells added to balance the leaves"
detailed_placement

# Time the ports against the built tree
# The port budgets count from the mean arrival at the registers, so the constraints are read again now.
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair timing at both corners
repair_timing -setup
repair_timing -hold -hold_margin 0.1
buffer_bare_ports
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $build/cts/setup.rpt
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $build/cts/hold.rpt

write_checkpoint_files cts
