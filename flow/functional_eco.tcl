# Functional ECO on a routed database

source flow/settings.tcl
source flow/rules.tcl

read_corner_views
read_db $::env(ECO_START_ODB)
set ::clock_tree_built 1
read_flow_constraints
source $platform/setRC.tcl
set_thread_count $threads
set_dont_use $dont_use
pad_pin_dense_cells
route_clock_trunks
set block [ord::get_db_block]
source $::env(ECO_PATCH)
report_worst_slack -max
report_worst_slack -min

# Record where every cell stands
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental


# Lock the start cells, so that legalisation moves only new and resized cells
proc lock_start_cells {} {
    global before
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }
}
proc unlock_start_cells {} {
    global before
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before [$inst getName]]} { $inst setPlacementStatus PLACED }
    }
}

# Repair and legalise with the start cells locked
# Slew and capacitance keep a margin of 30%: at 20% one new net read 0.78 ns at sign-off against 0.75.
# The hold margin covers the flow timer's difference from the sign-off's at the fast corner (0.02 ns was
# seen) and no more, since every path of the start within the margin would get hold buffers too.
set eco_hold_margin 0.04
proc repair_locked {} {
    global eco_hold_margin
    repair_design -slew_margin 30 -cap_margin 30
    if {[worst_slack -max] < 0} { repair_timing -setup }
    if {[worst_slack -min] < $eco_hold_margin} { repair_timing -hold -hold_margin $eco_hold_margin }
    buffer_bare_ports
    detailed_placement
    unlock_start_cells
    check_placement -verbose
}

# Resolve a reference of the patch to a net of the database
proc patch_net {reference} {
    global block new_nets
    set kind [lindex [dict keys $reference] 0]
    set value [dict get $reference $kind]
    switch -- $kind {
        net { return [dict get $new_nets $value] }
        port {
            set bterm [$block findBTerm $value]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "eco: no port $value" }
            return [$bterm getNet]
        }
        pins {
            if {[llength $value] != 1} { error "eco: reference $reference needs a place to choose from" }
            return [patch_net [list pin [lindex $value 0]]]
        }
        pin {
            lassign $value inst_name pin_name
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} { error "eco: no cell $inst_name in the start database" }
            set iterm [$inst findITerm $pin_name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: no net on $inst_name/$pin_name" }
            return [$iterm getNet]
        }
    }
    error "eco: reference $reference has no net"
}

# Choose the candidate net whose driver is nearest to a cell
# A port's net is taken only where nothing else has the values, so that ports keep meeting buffers alone.
proc nearest_candidate {candidates inst} {
    global block
    lassign [$inst getLocation] x y
    set best "NULL"
    set best_distance 0
    foreach candidate $candidates {
        lassign $candidate inst_name pin_name
        set driver [$block findInst $inst_name]
        if {$driver eq "NULL" || [$driver findITerm $pin_name] eq "NULL" || [[$driver findITerm $pin_name] getNet] eq "NULL"} continue
        if {[llength [[[$driver findITerm $pin_name] getNet] getBTerms]] && [llength $candidates] > 1} continue
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best [[$driver findITerm $pin_name] getNet]
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} { error "eco: no candidate net of [$inst getName] is in the start database" }
    return $best
}

# Add the cells and their nets
# Registers become scan registers here, as the scan stage makes every register of the start.
set new_nets {}
set added {}
set registers {}
foreach cell [dict get $patch cells] {
    dict for {pin reference} [dict get $cell pins] {
        if {$reference ne "null" && [dict exists $reference net] && ![dict exists $new_nets [dict get $reference net]]} {
            set name [dict get $reference net]
            dict set new_nets $name [odb::dbNet_create $block $name]
        }
    }
}
foreach cell [dict get $patch cells] {
    set master [[ord::get_db] findMaster [dict get $cell master]]
    if {$master eq "NULL"} { error "eco: no master [dict get $cell master]" }
    if {[dict get $cell register]} {
        set master [scan_twin $master]
    }
    set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} [dict get $cell name]]]
    if {$inst eq "NULL"} { error "eco: could not add [dict get $cell name]" }
    lappend added $inst
    if {[dict get $cell register]} { lappend registers $inst }
}
set later {}
foreach cell [dict get $patch cells] {
    set inst [$block findInst [dict get $cell name]]
    dict for {pin reference} [dict get $cell pins] {
        if {$reference eq "null"} continue
        if {[dict exists $reference pins] && [llength [dict get $reference pins]] > 1} {
            lappend later $inst $pin $reference
            [$inst findITerm $pin] connect [patch_net [list pin [lindex [dict get $reference pins] 0]]]
            continue
        }
        if {[dict exists $reference clock_gate] || [dict exists $reference clock_port] || [dict exists $reference scan_enable]} {
            lappend later $inst $pin $reference
            continue
        }
        [$inst findITerm $pin] connect [patch_net $reference]
    }
}

# Reconnect the changed pins
# The nets that lose a pin here or in the sweep below keep wires to it, so they are routed again.
set reconnected {}
set left_nets {}
set joined_nets {}
foreach item [dict get $patch connections] {
    set inst [$block findInst [dict get $item instance]]
    if {$inst eq "NULL"} { error "eco: no cell [dict get $item instance]" }
    set reference [dict get $item to]
    if {[dict exists $reference pins]} {
        set net [nearest_candidate [dict get $reference pins] $inst]
    } else {
        set net [patch_net $reference]
    }
    set iterm [$inst findITerm [dict get $item pin]]
    if {[$iterm getNet] ne "NULL"} { lappend left_nets [[$iterm getNet] getName] }
    $iterm disconnect
    $iterm connect $net
    lappend joined_nets [$net getName]
    lappend reconnected $inst
}
puts "eco: [llength $added] cells added, [llength $registers] of them registers, [llength [dict get $patch connections]] pins reconnected"

# Remove the logic that drives nothing now
# Only combinational cells go; registers, clock gates, macros and the cells of the physical rows stay.
proc drives_nothing {inst} {
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} { return 0 }
    }
    return [expr {$outputs > 0}]
}
# The sweep starts from the drivers of the nets that lost a pin, so cells that drove nothing in the start stay.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return "NULL"
}
proc sweep_from {net_names} {
    global left_nets
    set block [ord::get_db_block]
    set removed {}
    set pending {}
    foreach name $net_names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [net_driver $net] ne "NULL"} { lappend pending [[net_driver $net] getName] }
    }
    while {[llength $pending]} {
        set pending [lassign $pending name]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} continue
        if {![drives_nothing $inst]} continue
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets $net
                lappend left_nets [$net getName]
            }
        }
        lappend removed "[$inst getName] [$master getName]"
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            } elseif {[net_driver $net] ne "NULL"} {
                lappend pending [[net_driver $net] getName]
            }
        }
    }
    return $removed
}
set removed [sweep_from $left_nets]
puts "eco: [llength $removed] cells that drove nothing removed"

# Place each new cell at the mean of the pins it joins
# Cells that join only new cells take their places from them, over a few rounds.
proc pin_centre {iterm} {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "NONE" && ![info exists ::estimated($inst)]} { return {} }
    if {[info exists ::estimated($inst)]} { return $::estimated($inst) }
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
for {set round 0} {$round < 12} {incr round} {
    foreach inst $added {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                set centre [pin_centre $other]
                if {$centre eq {}} continue
                incr sum_x [lindex $centre 0]
                incr sum_y [lindex $centre 1]
                incr count
            }
        }
        if {$count} { set ::estimated($inst) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
    }
}
foreach inst $added {
    if {![info exists ::estimated($inst)]} { error "eco: no place for [$inst getName]" }
    lassign $::estimated($inst) x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Keep new cells from under the held SRAM wires
# The wires of the SRAM nets that reach a reserved track are held while the router works (see below). Where
# such a wire runs on li1 or met1, or drops a via onto them, a new cell under it can have its pins shut in
# (a22o_1/B2 was), so the free sites under each of those shapes, with a margin, get placement blockages
# until the new cells stand. Sites of start cells and macros are left out of them, since the legaliser
# refuses a fixed cell under a blockage.
proc is_macro_net {net} {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { return 1 }
    }
    return 0
}
proc held_wire_blockages {occupied} {
    global reserved_layer
    set block [ord::get_db_block]
    set margin [expr {2 * [$block getDbUnitsPerMicron]}]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set row_y {}
    foreach row [$block getRows] { lappend row_y [lindex [$row getOrigin] 1] }
    set row_y [lsort -integer -unique $row_y]
    # Occupied x ranges in each row, and the macros' outlines
    set taken {}
    set macro_boxes {}
    foreach inst $occupied {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            continue
        }
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} { dict lappend taken $y [list [$box xMin] [$box xMax]] }
    }
    set blockages {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" || ![is_macro_net $net]} continue
        set on_track 0
        set low_boxes {}
        set iterator [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $iterator begin [$net getWire]
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set low [expr {$via eq "NULL" ? "" : [[$via getBottomLayer] getName]}]
            } else {
                set low [[$shape getTechLayer] getName]
                if {$low eq $reserved_layer && [on_reserved_track [$shape xMin] [$shape xMax]]} { set on_track 1 }
            }
            if {$low in {li1 met1}} { lappend low_boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] }
        }
        if {!$on_track} continue
        foreach box $low_boxes {
            lassign $box x_min y_min x_max y_max
            set x_min [expr {$x_min - $margin}]
            set x_max [expr {$x_max + $margin}]
            foreach y $row_y {
                if {$y + $row_height <= $y_min - $margin || $y >= $y_max + $margin} continue
                set cuts {}
                if {[dict exists $taken $y]} {
                    foreach range [dict get $taken $y] {
                        if {[lindex $range 1] > $x_min && [lindex $range 0] < $x_max} { lappend cuts $range }
                    }
                }
                foreach macro $macro_boxes {
                    lassign $macro macro_x_min macro_y_min macro_x_max macro_y_max
                    if {$macro_y_max > $y && $macro_y_min < $y + $row_height} { lappend cuts [list $macro_x_min $macro_x_max] }
                }
                set x $x_min
                foreach range [lsort -integer -index 0 $cuts] {
                    lassign $range cut_min cut_max
                    if {$cut_min > $x} { lappend blockages [odb::dbBlockage_create $block $x $y [expr {min($cut_min, $x_max)}] [expr {$y + $row_height}]] }
                    set x [expr {max($x, $cut_max)}]
                    if {$x >= $x_max} break
                }
                if {$x < $x_max} { lappend blockages [odb::dbBlockage_create $block $x $y $x_max [expr {$y + $row_height}]] }
            }
        }
    }
    return $blockages
}
set occupied {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} { lappend occupied $inst }
}
set held_wire_blockages [held_wire_blockages $occupied]
puts "eco: [llength $held_wire_blockages] placement blockages over free sites under held SRAM wires"

# Spread the new cells among the locked start cells
# The means alone pile cells of one cone onto a few sites and stretch a chain of them between its far ends.
lock_start_cells
global_placement -incremental -density 0.7

# Keep the new cells out of the south band
# The band below and between the south macros holds the register port's pins, port buffers, read-data
# registers and the wires into the macros' port-0 pins. New cells there left the router with shorts and
# made it reroute those macro wires, so they stand at least eco_pin_band above the core's edge.
set eco_pin_band 40.0
set core_box [$block getCoreArea]
set band_top [expr {[$core_box yMin] + round($eco_pin_band * [$block getDbUnitsPerMicron])}]
set lifted 0
foreach inst $added {
    lassign [$inst getLocation] x y
    if {$y < $band_top} {
        $inst setLocation $x $band_top
        incr lifted
    }
}
puts "eco: $lifted new cells lifted out of the pin band"

# Join each new pin that has several candidate nets to the nearest
# The first candidate held its driver through the sweep; a driver that is left without loads goes now.
set moved_from {}
foreach {inst pin reference} $later {
    if {![dict exists $reference pins]} continue
    set iterm [$inst findITerm $pin]
    set net [nearest_candidate [dict get $reference pins] $inst]
    if {[$iterm getNet] eq $net} continue
    lappend moved_from [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect $net
}
set removed [concat $removed [sweep_from $moved_from]]
puts "eco: [llength $removed] cells that drove nothing removed in all"

# Clock the new cells from their trees
# A new clock pin joins the leaf net of its clock gate's or port's tree that drives the nearest register,
# and a new test enable the scan enable net that drives the nearest one.
proc tree_leaves {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        set sinks 0
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            if {[regexp {__clk(buf|dlybuf)|__buf_} $name] && ![$inst isDoNotTouch]} {
                set output [[$inst getFirstOutput] getNet]
                if {$output ne "NULL"} { lappend pending $output }
            } else {
                incr sinks
            }
        }
        if {$sinks} { lappend leaves $current }
    }
    return $leaves
}
proc nearest_leaf {leaves inst} {
    lassign [$inst getLocation] x y
    set best "NULL"
    set best_distance 0
    foreach leaf $leaves {
        foreach iterm [$leaf getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal] || [$master isBlock] || [$master findMTerm GCLK] ne "NULL"} continue
            lassign [[$iterm getInst] getLocation] sink_x sink_y
            set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
            if {$best eq "NULL" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
    }
    return $best
}
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_enable_nets {}
foreach inst [$block getInsts] {
    set iterm [$inst findITerm SCE]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [lsearch -exact $added $inst] < 0} {
        lappend scan_enable_nets [$iterm getNet]
    }
}
set scan_enable_nets [lsort -unique $scan_enable_nets]
# Leaves that clock port registers take no new sink, so that the port registers keep their clock arrival,
# and no leaf takes more than leaf_new_loads new sinks, so that every leaf keeps close to its delay.
set leaf_new_loads 4
# A register drives a port where its output reaches one through buffers and inverters alone.
proc drives_port {inst} {
    set q [$inst findITerm Q]
    if {$q eq "NULL" || [$q getNet] eq "NULL"} { return 0 }
    set nets [list [$q getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            if {[llength [$net getBTerms]]} { return 1 }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {![regexp {__(buf|clkbuf|inv|clkinv|bufinv|bufbuf|dlygate|clkdlybuf)} [[$load getMaster] getName]]} continue
                set output [$load getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
            }
        }
        set nets $next
    }
    return 0
}
proc eligible_leaves {leaves} {
    set eligible {}
    foreach leaf $leaves {
        set port 0
        foreach iterm [$leaf getITerms] {
            if {[$iterm isInputSignal] && [drives_port [$iterm getInst]]} { set port 1 }
        }
        if {!$port} { lappend eligible $leaf }
    }
    return $eligible
}
set new_loads {}
foreach {inst pin reference} $later {
    if {[dict exists $reference clock_gate]} {
        set gate [$block findInst [dict get $reference clock_gate]]
        if {$gate eq "NULL"} { error "eco: no clock gate [dict get $reference clock_gate]" }
        set leaves [tree_leaves [[$gate findITerm GCLK] getNet]]
    } elseif {[dict exists $reference clock_port]} {
        set leaves [tree_leaves [[$block findBTerm [dict get $reference clock_port]] getNet]]
    } else {
        continue
    }
    set open {}
    foreach leaf [eligible_leaves $leaves] {
        if {![dict exists $new_loads [$leaf getName]] || [dict get $new_loads [$leaf getName]] < $leaf_new_loads} { lappend open $leaf }
    }
    set leaf [nearest_leaf $open $inst]
    if {$leaf eq "NULL"} { error "eco: no leaf with room for [$inst getName]/$pin" }
    [$inst findITerm $pin] connect $leaf
    dict incr new_loads [$leaf getName]
}
puts "eco: new clock pins on [dict size $new_loads] leaves, at most $leaf_new_loads a leaf, none on a leaf of port registers"
foreach {inst pin reference} $later {
    if {![dict exists $reference scan_enable]} continue
    [$inst findITerm $pin] connect [nearest_leaf $scan_enable_nets $inst]
}
foreach inst $registers {
    [$inst findITerm SCE] connect [nearest_leaf $scan_enable_nets $inst]
}

# Split the loads of new clock gates among copies of the gate
# A gate that drives more than clock_gate_loads registers is copied, each copy with the gate's clock, enable
# and test enable, and drives a group of neighbouring registers from their middle. A gate alone left their
# clock slew at 1.03 ns, clock buffers behind it put them 1.3 ns after the mean of the tree, and copies for
# 11 registers each left 166 ps at tt.
set clock_gate_loads 6
set gate_copies 0
# Groups come from halving the registers across the longer side of their box until each holds at most
# limit.
proc split_sinks {sinks limit} {
    if {[llength $sinks] <= $limit} { return [list $sinks] }
    set xs [lmap sink $sinks { lindex [[$sink getInst] getLocation] 0 }]
    set ys [lmap sink $sinks { lindex [[$sink getInst] getLocation] 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -command [list apply {{axis a b} {
        expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
    }} $axis] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_sinks [lrange $sorted $half end] $limit]]
}
foreach gate $added {
    set gclk [$gate findITerm GCLK]
    if {$gclk eq "NULL" || [$gclk getNet] eq "NULL"} continue
    set net [$gclk getNet]
    set sinks [lsearch -all -inline -not -exact [$net getITerms] $gclk]
    if {[llength $sinks] <= $clock_gate_loads} continue
    set groups [split_sinks $sinks $clock_gate_loads]
    set count [llength $groups]
    for {set index 0} {$index < $count} {incr index} {
        set group [lindex $groups $index]
        set sum_x 0
        set sum_y 0
        foreach sink $group {
            lassign [[$sink getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        if {$index == 0} {
            set copy $gate
        } else {
            set name "[$gate getName]_$index"
            set copy [odb::dbInst_create $block [$gate getMaster] $name]
            set output [odb::dbNet_create $block ${name}_gclk]
            foreach iterm [$gate getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
                if {$pin eq "GCLK"} {
                    [$copy findITerm GCLK] connect $output
                } else {
                    [$copy findITerm $pin] connect [$iterm getNet]
                }
            }
            foreach sink $group {
                $sink disconnect
                $sink connect $output
            }
            lappend added $copy
            incr gate_copies
        }
        $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $copy setPlacementStatus PLACED
    }
}
puts "eco: $gate_copies copies of new clock gates added, at most $clock_gate_loads registers a gate"

# Relay the clock to new sinks far from their leaf
# A gate's tree stands among the registers that it clocked in release 1.0, and new registers that their
# logic pulls elsewhere would hang on the end of a long leaf wire, which broke the clock slew limit at the
# leaf's own registers (244 ps at tt). Such sinks, farther than eco_relay_reach from every start sink of
# their leaf, take the clock from a pair of buffers: the first beside the buffer ahead of the leaf's, fed from
# the net ahead of that one, drives the long wire, and the second, among the sinks, drives them. A single
# buffer beside the leaf's left 295 ps at the far sinks. Fed two levels up, the pair comes close to the
# leaf's arrival, and the tree's own nets keep their load.
set eco_relay_reach 150.0
set relay_master sky130_fd_sc_hd__clkbuf_16
set relay_reach [expr {round($eco_relay_reach * [$block getDbUnitsPerMicron])}]
set relays 0
proc buffer_input {inst} {
    if {$inst eq "NULL" || ![regexp {__clkbuf_|__buf_} [[$inst getMaster] getName]]} { return "NULL" }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "NULL" }
    return [$input getNet]
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return "NULL"
}
foreach leaf_name [dict keys $new_loads] {
    set leaf [$block findNet $leaf_name]
    set driver [net_driver $leaf]
    set start_sinks {}
    set new_sinks {}
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[lsearch -exact $added [$iterm getInst]] >= 0} { lappend new_sinks $iterm } else { lappend start_sinks $iterm }
    }
    if {$driver eq "NULL" || ![llength $start_sinks]} continue
    set far {}
    foreach iterm $new_sinks {
        lassign [[$iterm getInst] getLocation] x y
        set nearest -1
        foreach sink $start_sinks {
            lassign [[$sink getInst] getLocation] sink_x sink_y
            set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
            if {$nearest < 0 || $distance < $nearest} { set nearest $distance }
        }
        if {$nearest > $relay_reach} { lappend far $iterm }
    }
    if {![llength $far]} continue
    set parent [buffer_input $driver]
    if {$parent eq "NULL"} {
        puts "eco: [llength $far] new sinks of $leaf_name lie far from it, but its driver is no buffer"
        continue
    }
    set feed $parent
    set feed_place [$driver getLocation]
    set grandparent [buffer_input [net_driver $parent]]
    if {$grandparent ne "NULL"} {
        set feed $grandparent
        set feed_place [[net_driver $parent] getLocation]
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $far {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set name eco_clock_relay_$relays
    set first [odb::dbInst_create $block [[ord::get_db] findMaster $relay_master] ${name}_a]
    set second [odb::dbInst_create $block [[ord::get_db] findMaster $relay_master] ${name}_b]
    set trunk [odb::dbNet_create $block ${name}_trunk]
    set output [odb::dbNet_create $block ${name}_net]
    [$first findITerm A] connect $feed
    [$first findITerm X] connect $trunk
    [$second findITerm A] connect $trunk
    [$second findITerm X] connect $output
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $output
    }
    $first setLocation {*}$feed_place
    $second setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    foreach inst [list $first $second] {
        $inst setPlacementStatus PLACED
        lappend added $inst
    }
    incr relays
    puts "eco: $name takes [llength $far] new sinks of $leaf_name from [$feed getName]"
}
puts "eco: $relays clock relays added"

# Stitch the new registers into one chain of their clock domain
# The chain nearest to them that stays within the limit takes them, each ahead of its nearest member.
set chain_of {}
set chains {}
foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} continue
    set members {}
    set net [$bterm getNet]
    while {$net ne "NULL"} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} break
        if {[$driver findITerm SCD] ne "NULL"} {
            lappend members $driver
            set net [[$driver findITerm SCD] getNet]
        } elseif {[$driver findITerm A] ne "NULL"} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    dict set chains [$bterm getName] [lreverse $members]
}
set new_domain [clock_source [[lindex $registers 0] findITerm CLK]]
foreach inst $registers {
    if {[clock_source [$inst findITerm CLK]] ne $new_domain} { error "eco: the new registers have more than one clock" }
}
set sum_x 0
set sum_y 0
foreach inst $registers {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
}
set centre_x [expr {$sum_x / [llength $registers]}]
set centre_y [expr {$sum_y / [llength $registers]}]
set chosen ""
set chosen_distance 0
dict for {port members} $chains {
    if {[llength $members] == 0 || [clock_source [[lindex $members 0] findITerm CLK]] ne $new_domain} continue
    if {[llength $members] + [llength $registers] > $scan_chain_limit} continue
    foreach member $members {
        lassign [$member getLocation] x y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$chosen eq "" || $distance < $chosen_distance} {
            set chosen $port
            set chosen_distance $distance
        }
    }
}
if {$chosen eq ""} { error "eco: no chain of $new_domain has room for [llength $registers] registers" }
set members [dict get $chains $chosen]
foreach inst $registers {
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach member $members {
        if {[lsearch -exact $registers $member] >= 0} continue
        set position [lsearch -exact $members $member]
        # The chain's first register takes its data from scan_in; a new register there would be a port register.
        if {$position == 0} continue
        if {[regexp $synchronizer_first_stage [[lindex $members [expr {$position - 1}]] getName]]} continue
        lassign [$member getLocation] member_x member_y
        set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $member
            set best_distance $distance
        }
    }
    set data [$best findITerm SCD]
    set previous [$data getNet]
    $data disconnect
    [$inst findITerm SCD] connect $previous
    $data connect [[$inst findITerm Q] getNet]
    set members [linsert $members [lsearch -exact $members $best] $inst]
}
puts "eco: [llength $registers] registers stitched into the chain of $chosen, [llength $members] registers long"

# Legalise the new cells
# Every start cell stays locked, so that only the new cells move.
detailed_placement

# Save the placed change for judging before routing
file mkdir $build/functional
write_db $build/functional/placed.odb
write_def $build/functional/placed.def
if {[info exists ::env(ECO_STOP_AT)] && $::env(ECO_STOP_AT) eq "placement"} {
    puts "eco: stopped after placement"
    exit
}

# Repair the new paths
# The start cells stay locked, so repair sizes them in place and legalisation moves only new and resized cells.
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_locked
report_worst_slack -max
report_worst_slack -min

# Route again the nets whose cells changed since a snapshot of the cells
# Nets that lost a pin keep wires to it, so they go too.
proc cell_snapshot {} {
    set snapshot {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set snapshot [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    }
    return $snapshot
}
proc route_changed {snapshot extra_nets pass} {
    global build signal_layers
    set block [ord::get_db_block]
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
        }
    }
    foreach name $extra_nets { dict set touched $name 1 }
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "eco: pass $pass routes [dict size $touched] nets again"
    global_route -end_incremental
    if {[info exists ::env(ECO_STOP_AT)] && $::env(ECO_STOP_AT) eq "global_route"} {
        puts "eco: stopped after global routing"
        exit
    }
    set changed_boxes {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        lappend changed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign [freeze_macro_nets $touched $changed_boxes] frozen over
    if {[llength $over]} {
        if {[catch {route_until_clean 1 0} violations]} {
            puts "eco: the router stopped with held wires over placed cells: $violations"
            set violations 1
        }
        if {$violations} {
            puts "eco: $violations violations with every macro net held; the [expr {[llength $over] / 3}] over placed cells are let go"
            thaw_macro_nets $over
            set over {}
            route_until_clean 3 1
        }
    } else {
        route_until_clean 3 1
    }
    thaw_macro_nets [concat $frozen $over]
    return [dict size $touched]
}

# Hold the wires into the macros' pins on reserved tracks while the router works
# The router reroutes neighbours to clear its violations, and a wire into an SRAM pin on a reserved track
# that it reroutes can take more pieces of that track. Each such net that the pass does not change, and that
# reaches a reserved track, gets its wire detached and its shapes as special wires, which the
# router keeps clear of; afterwards the special wires go and the wire comes back. Wires that run over a
# placed cell on li1 or met1, or drop a via onto them there, are held too, since such a wire left free was
# rerouted onto more of a reserved track; they may stand in the way of the cell's pins, so if the router
# cannot clear its violations with them held, they are let go and the router is called again.
proc freeze_macro_nets {touched changed_boxes} {
    global reserved_layer
    set access_layers {li1 met1}
    set block [ord::get_db_block]
    set bin [expr {20 * [$block getDbUnitsPerMicron]}]
    set margin [expr {2 * [$block getDbUnitsPerMicron]}]
    set bins {}
    foreach box $changed_boxes {
        lassign $box x_min y_min x_max y_max
        for {set bx [expr {($x_min - $margin) / $bin}]} {$bx <= ($x_max + $margin) / $bin} {incr bx} {
            for {set by [expr {($y_min - $margin) / $bin}]} {$by <= ($y_max + $margin) / $bin} {incr by} {
                dict lappend bins "$bx $by" [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] [expr {$x_max + $margin}] [expr {$y_max + $margin}]]
            }
        }
    }
    set frozen {}
    set over {}
    set free {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        if {[dict exists $touched [$net getName]]} {
            continue
        }
        set macro_net 0
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} { set macro_net 1 }
        }
        if {!$macro_net} continue
        set wire [$net getWire]
        set on_track 0
        set over_change 0
        set iterator [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            set x_min [$shape xMin]
            set y_min [$shape yMin]
            set x_max [$shape xMax]
            set y_max [$shape yMax]
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq $reserved_layer && [on_reserved_track $x_min $x_max]} { set on_track 1 }
            # Only shapes that reach down to li1 or met1 can stand in the way of a new cell's pin access.
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set low [expr {$via eq "NULL" ? "" : [[$via getBottomLayer] getName]}]
            } else {
                set low [[$shape getTechLayer] getName]
            }
            if {$low ni $access_layers} continue
            for {set bx [expr {$x_min / $bin}]} {$bx <= $x_max / $bin && !$over_change} {incr bx} {
                for {set by [expr {$y_min / $bin}]} {$by <= $y_max / $bin && !$over_change} {incr by} {
                    if {![dict exists $bins "$bx $by"]} continue
                    foreach box [dict get $bins "$bx $by"] {
                        lassign $box box_x_min box_y_min box_x_max box_y_max
                        if {$x_max >= $box_x_min && $x_min <= $box_x_max && $y_max >= $box_y_min && $y_min <= $box_y_max} { set over_change 1 }
                    }
                }
            }
            if {$over_change} break
        }
        if {!$on_track} continue
        if {$over_change} { lappend free [$net getName] }
        set swire [odb::dbSWire_create $net ROUTED]
        set iterator [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { error "eco: [$net getName] has a via that is no technology via" }
                set box [$via getBBox]
                set x [expr {[$shape xMin] - [$box xMin]}]
                set y [expr {[$shape yMin] - [$box yMin]}]
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        $wire detach
        $net setSpecial
        if {$over_change} {
            lappend over $net $wire $swire
        } else {
            lappend frozen $net $wire $swire
        }
    }
    puts "eco: [expr {([llength $frozen] + [llength $over]) / 3}] macro nets held while routing; [llength $free] of them run over placed cells: [join $free {, }]"
    return [list $frozen $over]
}
proc thaw_macro_nets {frozen} {
    foreach {net wire swire} $frozen {
        odb::dbSWire_destroy $swire
        $net clearSpecial
        $wire attach $net
    }
}

# Route in detail until no violation is left
# A further call goes on from the wires of the last, up to calls calls. Where must_clear is 0, the violations
# left are returned.
proc route_until_clean {calls must_clear} {
    global build signal_layers
    set bottom [lindex [split $signal_layers -] 0]
    set top_layer [lindex [split $signal_layers -] 1]
    for {set call 1} {$call <= $calls} {incr call} {
        detailed_route -bottom_routing_layer $bottom -top_routing_layer $top_layer \
            -output_drc $build/functional/drc.rpt -droute_end_iter 64 -verbose 1
        set report [open $build/functional/drc.rpt]
        set violations [regexp -all {violation type} [read $report]]
        close $report
        puts "eco: detailed routing call $call leaves $violations violations"
        if {$violations == 0} { return 0 }
    }
    if {!$must_clear} { return $violations }
    error "eco: detailed routing left $violations violations"
}

# Route the changed nets
set rerouted [route_changed $before [concat $left_nets $joined_nets] 1]

# Repair what the routed wires show
# The extraction gives the new nets their real wires. Repair then runs as before, with the start cells
# locked, and only the nets that it touched are routed again.
extract_parasitics -ext_model_file $rc_rules
write_spef $build/functional/pass1.spef
read_spef $build/functional/pass1.spef
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 4 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $build/functional/pass1_setup.rpt
report_checks -path_delay min -group_path_count 4 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $build/functional/pass1_hold.rpt
set snapshot [cell_snapshot]
global_route -start_incremental
lock_start_cells
repair_locked
incr rerouted [route_changed $snapshot {} 2]

# Repair once more on the wires of the second pass
# A repair buffer of the second pass can stand far from its driver, whose new wire then breaks the slew
# limit (0.76 ns against 0.75 on an o22ai_1). Only a pass that changes a cell is routed.
extract_parasitics -ext_model_file $rc_rules
write_spef $build/functional/pass2.spef
read_spef $build/functional/pass2.spef
# A pass that adds buffers is extracted and repaired again, up to twice.
for {set round 1} {$round <= 2} {incr round} {
    set snapshot [cell_snapshot]
    global_route -start_incremental
    lock_start_cells
    repair_locked
    if {$snapshot eq [cell_snapshot]} {
        global_route -end_incremental
        puts "eco: pass 3 round $round changes no cell"
        break
    }
    incr rerouted [route_changed $snapshot {} 3]
    extract_parasitics -ext_model_file $rc_rules
    write_spef $build/functional/pass3.spef
    read_spef $build/functional/pass3.spef
}

# Repair the antennas of the rerouted nets
set cells [llength [$block getInsts]]
repair_antennas
if {[llength [$block getInsts]] > $cells} {
    puts "eco: [expr {[llength [$block getInsts]] - $cells}] antenna diodes added"
    set snapshot [cell_snapshot]
    global_route -start_incremental
    lock_start_cells
    detailed_placement
    unlock_start_cells
    route_changed $snapshot {} 4
}
# Route again the nets that reach onto a reserved track
# The router may take a reserved track where the flow's blockage stops short of a macro for the macro's own
# pins, and reroute a neighbour's wire there. Each such shape gets a blockage of its own while its net is
# routed again, and the blockages go once the route is clean. Nets into the macros' met4 pins need those
# pieces of track and are left to the rule check.
proc reserved_track_intruders {} {
    global reserved_layer
    set intruders {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        set macro_net 0
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} { set macro_net 1 }
        }
        if {$macro_net} continue
        set iterator [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $iterator begin [$net getWire]
        set boxes {}
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} continue
                foreach part [$via getBoxes] {
                    set layer [$part getTechLayer]
                    if {$layer eq "NULL" || [$layer getName] ne $reserved_layer} continue
                    set dx [expr {[$shape xMin] - [[$via getBBox] xMin]}]
                    set dy [expr {[$shape yMin] - [[$via getBBox] yMin]}]
                    set box [list [expr {[$part xMin] + $dx}] [expr {[$part yMin] + $dy}] [expr {[$part xMax] + $dx}] [expr {[$part yMax] + $dy}]]
                    if {[on_reserved_track [lindex $box 0] [lindex $box 2]]} { lappend boxes $box }
                }
                continue
            }
            if {[[$shape getTechLayer] getName] ne $reserved_layer || ![on_reserved_track [$shape xMin] [$shape xMax]]} continue
            lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        if {[llength $boxes]} { lappend intruders $net $boxes }
    }
    return $intruders
}
# The blockages of every round stay until the last, so that a net that moves to another piece of track is
# kept off both.
set intruders [reserved_track_intruders]
set blockages {}
set layer [[ord::get_db_tech] findLayer $reserved_layer]
set scale [$block getDbUnitsPerMicron]
for {set round 1} {[llength $intruders] && $round <= 4} {incr round} {
    set names {}
    foreach {net boxes} $intruders {
        set places [lmap box $boxes { format (%.2f,%.2f) [expr {double([lindex $box 0]) / $scale}] [expr {double([lindex $box 1]) / $scale}] }]
        lappend names [$net getName]
        puts "eco: [$net getName] reaches onto a reserved track at [join $places { }] um"
        foreach box $boxes {
            lappend blockages [odb::dbObstruction_create $block $layer {*}$box]
        }
    }
    set snapshot [cell_snapshot]
    global_route -start_incremental
    route_changed $snapshot $names [expr {4 + $round}]
    set intruders [reserved_track_intruders]
}
foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
if {[llength $intruders]} { error "eco: [expr {[llength $intruders] / 2}] nets still reach onto a reserved track" }
foreach blockage $held_wire_blockages { odb::dbBlockage_destroy $blockage }
filler_placement $filler_cells
global_connect
check_placement -verbose

# Record the change against the start
set record [open $build/functional/changes.tsv w]
puts $record "change\tcell\tmaster"
set counts {added 0 removed 0 resized 0 moved 0}
set final [cell_snapshot]
dict for {name place} $final {
    if {[string match FILLER_* $name]} continue
    if {![dict exists $before $name]} {
        set change added
    } elseif {[lindex [dict get $before $name] 2] ne [lindex $place 2]} {
        set change resized
    } elseif {[lrange [dict get $before $name] 0 1] ne [lrange $place 0 1]} {
        set change moved
    } else {
        continue
    }
    dict incr counts $change
    puts $record "$change\t$name\t[lindex $place 2]"
}
dict for {name place} $before {
    if {[string match FILLER_* $name] || [dict exists $final $name]} continue
    dict incr counts removed
    puts $record "removed\t$name\t[lindex $place 2]"
}
foreach inst $reconnected { puts $record "reconnected\t[$inst getName]\t[[$inst getMaster] getName]" }
close $record
puts "eco: against the start, [join [lmap {change count} $counts { expr {"$count $change"} }] {, }], $rerouted nets routed again"

# Save the design before extraction, which drops the router's patches
write_checkpoint_files functional

# Report
extract_parasitics -ext_model_file $rc_rules
write_spef $build/functional/functional.spef
read_spef $build/functional/functional.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 4 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $build/functional/setup.rpt
report_checks -path_delay min -group_path_count 4 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $build/functional/hold.rpt
