# COMMIT_APPLIED in spare cells

# The nets that the change joins come from eco/find_nets.py, by function. Each edit takes the nearest unused
# spare of its kind to the logic that it joins, so the islands nearest that logic fill first.
if {![info exists ::env(ECO_NETS)]} {
    puts "eco: FAIL ECO_NETS names no table of the start design's nets"
    exit 1
}
set eco_nets [dict create]
source $::env(ECO_NETS)
set scale [$block getDbUnitsPerMicron]
set used_spares {}
set edit_log {}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc find_register {name} {
    global block
    foreach inst [$block getInsts] {
        if {[string first "${name}\$" [string map {\\ {}} [$inst getName]]] == 0} { return $inst }
    }
    puts "eco: FAIL no register $name in the start design"
    exit 1
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    puts "eco: FAIL [$net getName] has no driver"
    exit 1
}

# Centre of a group of registers
proc anchor {names} {
    set points [lmap name $names { centre [find_register $name] }]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    return [list $x $y]
}

# Take the nearest unused spare of a kind, free it and take its inputs off the ties
# The log gives its distance from the logic that its group joins, logic_point.
proc take_spare {kind point role} {
    global used_spares edit_log scale
    set best {}
    foreach inst [spare_instances] {
        if {![regexp "^spare_\[0-9\]+_${kind}_\[0-9\]+\$" [$inst getName]] || $inst in $used_spares} continue
        set gap [distance [centre $inst] $point]
        if {![llength $best] || $gap < [lindex $best 0]} { set best [list $gap $inst] }
    }
    if {![llength $best]} {
        puts "eco: FAIL no unused $kind spare is left for $role"
        exit 1
    }
    lassign $best gap inst
    if {[info exists ::logic_point]} { set gap [distance [centre $inst] $::logic_point] }
    lappend used_spares $inst
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
            $iterm disconnect
        }
    }
    lappend edit_log [format "%s %s %.1f" $role [$inst getName] [expr {double($gap) / $scale}]]
    return $inst
}

# Nearest net of a function to a point, by its driver
# A driver of drive 0 or 1 counts at twice its distance, since it slews over a long new branch.
proc function_net {role polarity point} {
    global eco_nets block
    set best {}
    foreach name [dict get $eco_nets $role $polarity] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set gap [distance [centre [$iterm getInst]] $point]
            if {[regexp {_[01]$} [[[$iterm getInst] getMaster] getName]]} { set gap [expr {2 * $gap}] }
            if {![llength $best] || $gap < [lindex $best 0]} { set best [list $gap $net] }
        }
    }
    if {![llength $best]} {
        puts "eco: FAIL no net of the start design carries $role ($polarity)"
        exit 1
    }
    return [lindex $best 1]
}

proc output_net {inst pin name} {
    global block
    set net [odb::dbNet_create $block $name]
    [$inst findITerm $pin] connect $net
    return $net
}

proc join_pin {inst pin net} {
    [$inst findITerm $pin] connect $net
}

proc tie {inst level} {
    global block
    regexp {^spare_([0-9]+)_} [$inst getName] -> island
    set net [$block findNet spare_${island}_tie_$level]
    $net setDoNotTouch 0
    return $net
}

# Link a new register into the chain of the nearest scan register on its leaf
# The new register takes the place before that register, so the chain grows by one. The shift path into the
# place, hold buffers included, is kept as it was.
proc link_scan {inst leaf} {
    global edit_log scale
    set point [centre $inst]
    set best {}
    foreach iterm [$leaf getITerms] {
        set owner [$iterm getInst]
        if {[$iterm isOutputSignal] || $owner eq $inst || [$owner findITerm SCD] eq "NULL"} continue
        if {[[$owner findITerm SCD] getNet] eq "NULL"} continue
        set gap [distance [centre $owner] $point]
        if {![llength $best] || $gap < [lindex $best 0]} { set best [list $gap $owner] }
    }
    if {![llength $best]} {
        puts "eco: FAIL no scan register on [$leaf getName] for [$inst getName]"
        exit 1
    }
    lassign $best gap next
    set shift [[$next findITerm SCD] getNet]
    [$next findITerm SCD] disconnect
    [$next findITerm SCD] connect [[$inst findITerm Q] getNet]
    join_pin $inst SCD $shift
    join_pin $inst SCE [[$next findITerm SCE] getNet]
    lappend edit_log [format "scan %s before %s on %s, %.1f um" [$inst getName] [$next getName] [$shift getName] \
        [expr {double($gap) / $scale}]]
}

# Clock, scan and reset of a new register
# The nearest scan register of the clock gives the leaf and the place in its chain.
proc place_register {inst clock reset} {
    global edit_log
    set leaf [lindex [nearest_scan $clock [centre $inst] $inst] 2]
    join_pin $inst CLK $leaf
    join_pin $inst RESET_B $reset
    link_scan $inst $leaf
    lappend edit_log "clock [$inst getName] from [$leaf getName]"
}

# Nearest scan register of a clock's free tree to a point, as {distance register leaf}
proc nearest_scan {clock point {skip {}}} {
    global block
    set best {}
    foreach net [$block getNets] {
        if {![regexp "^clknet_leaf_\[0-9\]+_${clock}_branch\$" [$net getName]]} continue
        foreach iterm [$net getITerms] {
            set owner [$iterm getInst]
            if {[$iterm isOutputSignal] || $owner eq $skip || [$owner findITerm SCD] eq "NULL"} continue
            if {[regexp {^spare_} [$owner getName]]} continue
            set gap [distance [centre $owner] $point]
            if {![llength $best] || $gap < [lindex $best 0]} { set best [list $gap $owner $net] }
        }
    }
    return $best
}

# Nearest island to a point with free spare registers and a scan register of the clock close by
# A new register's shift path then stays short, since the register's output can drive only a short wire.
proc flop_island {point clock count reach skip} {
    global scale used_spares
    set reach [expr {$reach * $scale}]
    set order {}
    dict for {island centre} [island_centres] {
        if {$island in $skip} continue
        lappend order [list [distance $centre $point] $island $centre]
    }
    foreach candidate [lsort -real -index 0 $order] {
        lassign $candidate gap island centre
        set free 0
        foreach inst [spare_instances] {
            if {[regexp "^spare_${island}_sdfrtp_1_\[0-9\]+\$" [$inst getName]] && $inst ni $used_spares} { incr free }
        }
        if {$free >= $count && [lindex [nearest_scan $clock $centre] 0] <= $reach} { return [list $island $centre] }
    }
    puts "eco: FAIL no island has $count free registers within reach of a $clock scan register"
    exit 1
}

# Anchors and islands of the groups
# The commit record sits beside frame control's commit flag, the bit and its clear edge on the next island
# that has registers of the free clock close by, the clear request beside the register port's clear
# registers, and the read changes beside the read data logic.
set commit_point [anchor {u_ctrl.commit_seen u_ctrl.load_armed}]
set status_point [anchor {u_ctrl.status[0] u_regs.clear_request[6]}]
lassign [flop_island $commit_point clk 2 120 {}] commit_island commit_centre
lassign [flop_island $commit_point clk 2 120 [list $commit_island]] bit_island bit_centre
lassign [flop_island $status_point axi_clk 1 120 {}] request_island request_centre
set status_read [find_register {u_regs.s_axi_rdata[7]}]
set id_read [find_register {u_regs.s_axi_rdata[0]}]
set status_select [driver_of [[$status_read findITerm D] getNet]]
set id_select [driver_of [[$id_read findITerm D] getNet]]
foreach {select master} [list $status_select sky130_fd_sc_hd__o21ai_0 $id_select sky130_fd_sc_hd__a22o_1] {
    if {[[$select getMaster] getName] ne $master} {
        puts "eco: FAIL [$select getName] is a [[$select getMaster] getName], not the $master of the start design"
        exit 1
    }
}
set read_cells [list $status_select $id_select [driver_of [[$status_select findITerm A2] getNet]] [driver_of [[$id_select findITerm A2] getNet]]]
set read_point [lmap axis {0 1} {
    expr {[tcl::mathop::+ {*}[lmap cell $read_cells { lindex [centre $cell] $axis }]] / [llength $read_cells]}
}]
puts "eco: islands $commit_island for the commit record, $bit_island for the bit, $request_island for the clear request"

# Registers of the change
set logic_point $commit_point
set pending [take_spare sdfrtp_1 $commit_centre "commit pending"]
set mark [take_spare sdfrtp_1 $commit_centre "commit flag copy"]
set applied [take_spare sdfrtp_1 $bit_centre "commit applied"]
set seen [take_spare sdfrtp_1 $bit_centre "clear seen"]
set logic_point $status_point
set request [take_spare sdfrtp_1 $request_centre "clear request"]
set pending_net [output_net $pending Q eco_commit_pending]
set mark_net [output_net $mark Q eco_commit_mark]
set applied_net [output_net $applied Q eco_commit_applied]
set seen_net [output_net $seen Q eco_applied_clear_seen]
set request_net [output_net $request Q eco_applied_request]

# Take the clear request of bit 7 as bits 0 to 6 are taken
# The write of STATUS with strobe 0, while the port is out of reset, passes data bit 7.
set request_select [take_spare mux2_2 $request_centre "clear request data"]
join_pin $request_select S [function_net clear_write complement [centre $request_select]]
join_pin $request_select A0 [function_net write_data_7 true [centre $request_select]]
join_pin $request_select A1 [tie $request_select lo]
join_pin $request D [output_net $request_select X eco_applied_request_d]
place_register $request axi_clk [tie $request hi]

# Drive the clear request, inverted, to the bit's island
set request_drive [take_spare inv_2 $request_centre "clear request drive"]
join_pin $request_drive A $request_net
set request_far_low [output_net $request_drive Y eco_applied_request_far_n]

# Follow the commit flag and find its changes
set logic_point $commit_point
set toggle [function_net commit_toggle true $commit_centre]
join_pin $mark D $toggle
place_register $mark clk [tie $mark hi]
set change [take_spare xor2_2 $commit_centre "commit change"]
join_pin $change A $toggle
join_pin $change B $mark_net

# Keep a commit that no load has taken, unless the register port is in reset
set either [take_spare nor2_2 $commit_centre "pending or change"]
join_pin $either A $pending_net
join_pin $either B [output_net $change X eco_commit_change]
set fresh [take_spare nor2_2 $commit_centre "fresh commit"]
join_pin $fresh A [output_net $either Y eco_commit_none]
join_pin $fresh B [function_net register_reset true [centre $fresh]]
set fresh_net [output_net $fresh Y eco_commit_fresh]
set shadow_load [function_net shadow_load true $commit_centre]
set keep [take_spare mux2_2 $commit_centre "pending next"]
join_pin $keep A0 $fresh_net
join_pin $keep A1 [tie $keep lo]
join_pin $keep S $shadow_load
join_pin $pending D [output_net $keep X eco_commit_pending_d]
place_register $pending clk [function_net core_reset_n true [centre $pending]]

# Find a load of a fresh commit
set event_low [take_spare nand2_2 $commit_centre "load of a fresh commit"]
join_pin $event_low A $shadow_load
join_pin $event_low B $fresh_net
set event_net [output_net $event_low Y eco_commit_event_n]

# Find the clear edge of bit 7
set request_high [take_spare inv_2 $bit_centre "clear request"]
join_pin $request_high A $request_far_low
set request_far [output_net $request_high Y eco_applied_request_far]
join_pin $seen D $request_far
place_register $seen clk [function_net core_reset_n true [centre $seen]]
set seen_low [take_spare inv_2 $bit_centre "clear seen inverted"]
join_pin $seen_low A $seen_net
set no_clear [take_spare nand2_2 $bit_centre "no clear"]
join_pin $no_clear A $request_far
join_pin $no_clear B [output_net $seen_low Y eco_applied_clear_seen_n]

# Set the bit on a load of a fresh commit and clear it on the clear edge, the event first
set hold_low [take_spare nand2_2 $bit_centre "bit held"]
join_pin $hold_low A $applied_net
join_pin $hold_low B [output_net $no_clear Y eco_applied_no_clear]
# No inverted core reset runs near the island, so an a21oi with one input low serves as the nand2 and a mux2
# applies the reset.
set held [take_spare a21oi_2 $bit_centre "bit set or held"]
join_pin $held A1 $event_net
join_pin $held A2 [output_net $hold_low Y eco_applied_hold_n]
join_pin $held B1 [tie $held lo]
set next [take_spare mux2_2 $bit_centre "bit next"]
join_pin $next S [function_net core_reset_n true [centre $next]]
join_pin $next A0 [tie $next lo]
join_pin $next A1 [output_net $held Y eco_commit_applied_set]
join_pin $applied D [output_net $next X eco_commit_applied_d]
place_register $applied clk [tie $applied hi]

# Drive the bit to the register port's island
set applied_drive [take_spare buf_4 $bit_centre "bit drive"]
join_pin $applied_drive A $applied_net
set applied_far [output_net $applied_drive X eco_commit_applied_far]

# Read of STATUS bit 7
set logic_point $status_point
# Bit 7 of the old read data is 0 at STATUS, so its inverted value on the select's A2 input is 1 there, and
# the bit is set in by clearing that input while STATUS is addressed and the bit is set.
set status_hit [take_spare nand2_2 $request_centre "status read of the bit"]
join_pin $status_hit A [function_net status_index true [centre $status_hit]]
join_pin $status_hit B $applied_far
set status_drive [take_spare buf_4 $request_centre "status read drive"]
join_pin $status_drive A [output_net $status_hit Y eco_status_hit_n]
set logic_point $read_point
set status_value [take_spare mux2_2 $read_point "status read bit 7"]
set old_value [[$status_select findITerm A2] getNet]
[$status_select findITerm A2] disconnect
join_pin $status_value S [output_net $status_drive X eco_status_hit_far_n]
join_pin $status_value A0 [tie $status_value lo]
join_pin $status_value A1 $old_value
join_pin $status_select A2 [output_net $status_value X eco_read_value_7_n]

# ID bit 0
# The ID changes from 0x444D5202 to 0x444D5203, so the ID address sets bit 0 of the read value, which enters
# the select on its A2 input.
set id_low [take_spare a21oi_2 $read_point "ID bit 0"]
set old_value [[$id_select findITerm A2] getNet]
[$id_select findITerm A2] disconnect
join_pin $id_low A1 $old_value
join_pin $id_low A2 [tie $id_low hi]
join_pin $id_low B1 [function_net id_index true $read_point]
set id_value [take_spare inv_2 $read_point "ID bit 0 inverted"]
join_pin $id_value A [output_net $id_low Y eco_read_value_0_n]
join_pin $id_select A2 [output_net $id_value Y eco_read_value_0]

# Record the spares used
foreach line $edit_log { puts "eco: $line" }
set channel [open $build/eco/used_spares.csv w]
puts $channel "instance,cell,role"
foreach line $edit_log {
    if {[regexp {^(.*) (spare_\S+) [0-9.]+$} $line -> role name]} {
        puts $channel "$name,[[[$block findInst $name] getMaster] getName],$role"
    }
}
close $channel
puts "eco: [llength $used_spares] spares used, list in $build/eco/used_spares.csv"
