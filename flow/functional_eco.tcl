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
# The hold margin covers the flow timer's difference from the sign-off's at the fast corner (0.02 ns was
# seen) and no more, since every path of the start within the margin would get hold buffers too.
set eco_hold_margin 0.04
proc repair_locked {} {
    global eco_hold_margin
    repair_design -slew_margin 20 -cap_margin 20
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
proc drives_port {inst} {
    set q [$inst findITerm Q]
    if {$q eq "NULL" || [$q getNet] eq "NULL"} { return 0 }
    set net [$q getNet]
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[regexp {__(buf|clkbuf)_} [[$load getMaster] getName]] && [[$load getFirstOutput] getNet] ne "NULL"
            && [llength [[[$load getFirstOutput] getNet] getBTerms]]} { return 1 }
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

# Buffer the outputs of new clock gates
# A gate drives its registers through clock buffers of at most clock_buffer_loads sinks each, placed among
# them, since the gate alone leaves their clock slew over the limit.
set clock_buffer_master sky130_fd_sc_hd__clkbuf_16
set clock_buffer_loads 24
set clock_buffers 0
foreach gate $added {
    set gclk [$gate findITerm GCLK]
    if {$gclk eq "NULL" || [$gclk getNet] eq "NULL"} continue
    set net [$gclk getNet]
    set sinks [lsearch -all -inline -not -exact [$net getITerms] $gclk]
    if {[llength $sinks] <= 4} continue
    set sinks [lsort -command {apply {{a b} {
        expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
    }}} $sinks]
    set count [expr {int(ceil(double([llength $sinks]) / $clock_buffer_loads))}]
    for {set index 0} {$index < $count} {incr index} {
        set group [lrange $sinks [expr {$index * [llength $sinks] / $count}] [expr {($index + 1) * [llength $sinks] / $count - 1}]]
        set sum_x 0
        set sum_y 0
        foreach sink $group {
            lassign [[$sink getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set name eco_clock_buffer_$clock_buffers
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer_master] $name]
        set output [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        foreach sink $group {
            $sink disconnect
            $sink connect $output
        }
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        lappend added $buffer
        incr clock_buffers
    }
}
puts "eco: $clock_buffers clock buffers added behind the new clock gates"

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
        if {$position > 0 && [regexp $synchronizer_first_stage [[lindex $members [expr {$position - 1}]] getName]]} continue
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
    set frozen [freeze_macro_nets $touched $changed_boxes]
    route_until_clean
    thaw_macro_nets $frozen
    return [dict size $touched]
}

# Hold the wires into the macros' pins on reserved tracks while the router works
# The router reroutes neighbours to clear its violations, and a wire into an SRAM pin on a reserved track
# that it reroutes can take more pieces of that track. Each such net that the pass does not change, and that
# runs over no cell that the pass placed, gets its wire detached and its shapes as special wires, which the
# router keeps clear of; afterwards the special wires go and the wire comes back.
proc freeze_macro_nets {touched changed_boxes} {
    global reserved_layer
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
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        if {[dict exists $touched [$net getName]]} continue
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
        if {!$on_track || $over_change} continue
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
        lappend frozen $net $wire $swire
    }
    puts "eco: [expr {[llength $frozen] / 3}] macro nets held while routing"
    return $frozen
}
proc thaw_macro_nets {frozen} {
    foreach {net wire swire} $frozen {
        odb::dbSWire_destroy $swire
        $net clearSpecial
        $wire attach $net
    }
}

# Route in detail until no violation is left
# A further call goes on from the wires of the last, so up to three calls are made.
proc route_until_clean {} {
    global build signal_layers
    set bottom [lindex [split $signal_layers -] 0]
    set top_layer [lindex [split $signal_layers -] 1]
    for {set call 1} {$call <= 3} {incr call} {
        detailed_route -bottom_routing_layer $bottom -top_routing_layer $top_layer \
            -output_drc $build/functional/drc.rpt -droute_end_iter 64 -verbose 1
        set report [open $build/functional/drc.rpt]
        set violations [regexp -all {violation type} [read $report]]
        close $report
        puts "eco: detailed routing call $call leaves $violations violations"
        if {$violations == 0} return
    }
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
    route_changed $snapshot {} 3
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
set intruders [reserved_track_intruders]
for {set round 1} {[llength $intruders] && $round <= 3} {incr round} {
    set names [lmap {net boxes} $intruders { $net getName }]
    puts "eco: [llength $names] nets reach onto a reserved track: [join $names { }]"
    set layer [[ord::get_db_tech] findLayer $reserved_layer]
    set blockages {}
    foreach {net boxes} $intruders {
        foreach box $boxes {
            lappend blockages [odb::dbObstruction_create $block $layer {*}$box]
        }
    }
    set snapshot [cell_snapshot]
    global_route -start_incremental
    route_changed $snapshot $names [expr {3 + $round}]
    foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
    set intruders [reserved_track_intruders]
}
if {[llength $intruders]} { error "eco: [expr {[llength $intruders] / 2}] nets still reach onto a reserved track" }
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
