# Manufacturability rules

# Read the kit's routing tracks
proc kit_tracks {} {
    global track_file
    set channel [open $track_file]
    set tracks {}
    foreach line [split [read $channel] \n] {
        if {[llength $line] == 4} {
            lassign $line layer direction offset pitch
            dict set tracks $layer $direction [list $offset $pitch]
        }
    }
    close $channel
    return $tracks
}

# Make the kit's tracks on every routing layer
proc make_kit_tracks {} {
    dict for {layer directions} [kit_tracks] {
        lassign [dict get $directions X] x_offset x_pitch
        lassign [dict get $directions Y] y_offset y_pitch
        make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
    }
}

# Rule 3: reserved met4 tracks
# One track in five is kept for the chip's apron buses, counted from the kit's first track at the die's left edge.
proc reserved_track_step {} {
    global reserved_layer reserved_every
    lassign [dict get [kit_tracks] $reserved_layer X] offset pitch
    return [list $offset [expr {$pitch * $reserved_every}]]
}

proc reserved_tracks {} {
    lassign [reserved_track_step] offset step
    set block [ord::get_db_block]
    set scale [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set first [expr {[$die xMin] + round($offset * $scale)}]
    set tracks {}
    for {set x $first} {$x <= [$die xMax]} {incr x [expr {round($step * $scale)}]} { lappend tracks $x }
    return $tracks
}

# True if an x range in DBU comes closer to a reserved track than the layer's spacing
# A wire of minimum width on the track would then break the spacing rule, so the track is taken there.
proc on_reserved_track {x_min x_max} {
    global reserved_layer
    lassign [reserved_track_step] offset step
    set block [ord::get_db_block]
    set scale [$block getDbUnitsPerMicron]
    set layer [[[ord::get_db] getTech] findLayer $reserved_layer]
    set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set origin [expr {[[$block getDieArea] xMin] + round($offset * $scale)}]
    set pitch [expr {round($step * $scale)}]
    set track [expr {$origin + int(floor(double($x_min - $reach - $origin) / $pitch)) * $pitch}]
    for {} {$track - $reach < $x_max} {incr track $pitch} {
        if {$track + $reach > $x_min} { return 1 }
    }
    return 0
}

# Connected signal pins of a macro on the reserved layer, as {x_min y_min x_max y_max} in DBU
proc macro_reserved_layer_pins {instance} {
    global reserved_layer
    set boxes {}
    foreach iterm [$instance getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        foreach shape [$iterm getGeometries] {
            lassign $shape layer box
            if {[$layer getName] eq $reserved_layer} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

# Count a macro's connected pins that touch reserved tracks
proc macro_pins_on_reserved_tracks {instance} {
    set hits 0
    foreach box [macro_reserved_layer_pins $instance] {
        lassign $box x_min y_min x_max y_max
        if {[on_reserved_track $x_min $x_max]} { incr hits }
    }
    return $hits
}

# Block the reserved tracks outside the macros
# Each reserved track gets a met4 obstruction of minimum width over the die. It stops at the macro outlines,
# and short of them by access_gap where a connected macro pin comes closer to the track than the spacing rule
# allows, so that the pin can be reached.
proc block_reserved_tracks {} {
    global reserved_layer access_gap
    set block [ord::get_db_block]
    set scale [$block getDbUnitsPerMicron]
    set layer [[[ord::get_db] getTech] findLayer $reserved_layer]
    set half [expr {[$layer getWidth] / 2}]
    set spacing [$layer getSpacing]
    set die [$block getDieArea]
    set gap [expr {round($access_gap * $scale)}]
    set macros [lsearch -all -inline -exact -index 1 [lmap inst [$block getInsts] { list $inst [[$inst getMaster] isBlock] }] 1]
    set count 0
    foreach x [reserved_tracks] {
        set cuts {}
        foreach pair $macros {
            set inst [lindex $pair 0]
            set box [$inst getBBox]
            if {$x + $half <= [$box xMin] || $x - $half >= [$box xMax]} continue
            set low [$box yMin]
            set high [$box yMax]
            foreach pin [macro_reserved_layer_pins $inst] {
                lassign $pin x_min y_min x_max y_max
                if {$x + $half + $spacing <= $x_min || $x - $half - $spacing >= $x_max} continue
                if {$y_min == [$box yMin]} { set low [expr {min($low, [$box yMin] - $gap)}] }
                if {$y_max == [$box yMax]} { set high [expr {max($high, [$box yMax] + $gap)}] }
            }
            lappend cuts [list $low $high]
        }
        set y [$die yMin]
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut low high
            if {$low > $y} {
                odb::dbObstruction_create $block $layer [expr {$x - $half}] $y [expr {$x + $half}] $low
                incr count
            }
            set y [expr {max($y, $high)}]
        }
        if {$y < [$die yMax]} {
            odb::dbObstruction_create $block $layer [expr {$x - $half}] $y [expr {$x + $half}] [$die yMax]
            incr count
        }
    }
    puts "rules: [llength [reserved_tracks]] reserved $reserved_layer tracks, [format %.2f [lindex [reserved_track_step] 1]] um apart, $count obstructions"
}

# Collect the shapes of a wire or special wire as {layer x_min y_min x_max y_max}
# A via counts on each of its metal layers with its own enclosure there, placed where the via's outline lies.
proc via_shapes {via box} {
    set outline [$via getBBox]
    set dx [expr {[$box xMin] - [$outline xMin]}]
    set dy [expr {[$box yMin] - [$outline yMin]}]
    set shapes {}
    foreach part [$via getBoxes] {
        set layer [$part getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        lappend shapes [list [$layer getName] [expr {[$part xMin] + $dx}] [expr {[$part yMin] + $dy}] \
            [expr {[$part xMax] + $dx}] [expr {[$part yMax] + $dy}]]
    }
    return $shapes
}
proc wire_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set iterator [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lappend shapes {*}[via_shapes $via $shape]
            } else {
                lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                lappend shapes {*}[via_shapes $via $box]
            } else {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $shapes
}

# Connected macro pins on reserved tracks, as {macro x_min y_min x_max y_max} in DBU
proc reserved_macro_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [macro_reserved_layer_pins $inst] {
            lassign $pin x_min y_min x_max y_max
            if {[on_reserved_track $x_min $x_max]} { lappend pins [list $inst {*}$pin] }
        }
    }
    return $pins
}

# Number of the reserved track nearest an x range in DBU
proc track_index {x_min x_max} {
    lassign [reserved_track_step] offset step
    set scale [[ord::get_db_block] getDbUnitsPerMicron]
    set centre [expr {($x_min + $x_max) / 2.0 / $scale - $offset}]
    return [expr {round($centre / $step)}]
}

# True if a shape on a reserved track is a stub: inside a macro outline, or on the track of a reserved macro pin
# within access_gap and one micron of that macro's edge
proc near_reserved_pin {x_min y_min x_max y_max reserved_pins macros} {
    global access_gap
    set gap [expr {round(($access_gap + 1.0) * [[ord::get_db_block] getDbUnitsPerMicron])}]
    foreach macro $macros {
        set box [$macro getBBox]
        if {$x_max > [$box xMin] && $x_min < [$box xMax] && $y_max > [$box yMin] && $y_min < [$box yMax]} { return 1 }
    }
    set track [track_index $x_min $x_max]
    foreach pin $reserved_pins {
        lassign $pin macro pin_x_min pin_y_min pin_x_max pin_y_max
        set box [$macro getBBox]
        if {$track == [track_index $pin_x_min $pin_x_max] && $y_max >= [$box yMin] - $gap && $y_min <= [$box yMax] + $gap} { return 1 }
    }
    return 0
}

# Count a net's stub shapes at the reserved macro pins, as {shapes shapes_on_other_tracks own_pins}
proc net_reserved_stubs {net reserved_pins macros} {
    global reserved_layer
    set own_tracks {}
    foreach iterm [$net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} continue
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer box
            if {[$layer getName] eq $reserved_layer && [on_reserved_track [$box xMin] [$box xMax]]} {
                lappend own_tracks [track_index [$box xMin] [$box xMax]]
            }
        }
    }
    set stubs 0
    set foreign 0
    foreach shape [wire_shapes $net] {
        lassign $shape layer x_min y_min x_max y_max
        if {$layer ne $reserved_layer || ![on_reserved_track $x_min $x_max]} continue
        if {![near_reserved_pin $x_min $y_min $x_max $y_max $reserved_pins $macros]} continue
        incr stubs
        if {[track_index $x_min $x_max] ni $own_tracks} { incr foreign }
    }
    return [list $stubs $foreign [llength $own_tracks]]
}

# Rule 2: pin-dense cells
# A cell is pin-dense if it has at least padding_pin_floor signal pins and padding_pins_per_site of them for each site of its width.
proc pin_dense_masters {} {
    global padding_pin_floor padding_pins_per_site
    set site_width [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
    set masters {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master getType] ne "CORE" || [$master isBlock]} continue
            set signals 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
            }
            set sites [expr {double([$master getWidth]) / $site_width}]
            if {$signals >= $padding_pin_floor && $signals / $sites >= $padding_pins_per_site} {
                lappend masters [$master getName]
            }
        }
    }
    return [lsort $masters]
}

proc pad_pin_dense_cells {} {
    set masters [pin_dense_masters]
    set_placement_padding -masters $masters -left 1 -right 1
    set used 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $masters} { incr used }
    }
    puts "rules: [llength $masters] pin-dense masters padded one site each side, $used cells in the design"
    puts "rules: padded masters [join $masters { }]"

    # Pad the tie cells too
    # A tie cell that abuts some cells (and2_0, o21ai_0) breaks the kit's npc.2 spacing rule.
    global tie_cells
    set_placement_padding -masters $tie_cells -left 1 -right 1
}

# Rule 1: clock trunks
# The trunk runs from each clock port through its port buffer to the root clock gates, and for axi_clk, which
# has no root gate, to the output of its port buffer. Those nets drive no register, so the router gives them
# the clock layers, and the check finds them again from the ports and the gates.
proc root_clock_gates {} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^u_gate_[a-z]+[./]u_cell$} [$inst getName]]} { lappend gates $inst }
    }
    return $gates
}

proc clock_trunk_nets {} {
    set nets {}
    foreach clock_port {clk axi_clk} {
        set port_net [[[ord::get_db_block] findBTerm $clock_port] getNet]
        lappend nets $port_net
        foreach iterm [$port_net getITerms] {
            if {[$iterm isInputSignal] && [regexp {__clkbuf_} [[[$iterm getInst] getMaster] getName]]} {
                lappend nets [[[$iterm getInst] getFirstOutput] getNet]
            }
        }
    }
    foreach gate [root_clock_gates] {
        set net [[$gate findITerm CLK] getNet]
        while {$net ne "NULL" && $net ni $nets} {
            lappend nets $net
            set driver "NULL"
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq "NULL" || ![regexp {__(clk)?(buf|inv)_} [[$driver getMaster] getName]]} break
            set net "NULL"
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} { set net [$iterm getNet] }
            }
        }
    }
    return $nets
}

# Find the branch that a clock pin hangs on
# A branch starts at the cell that the trunk drives: a root gate or a branch buffer. The trunk's net names are
# taken once, on the first call.
proc branch_root {iterm} {
    if {![info exists ::trunk_names]} { set ::trunk_names [lmap net [clock_trunk_nets] { $net getName }] }
    set root "NULL"
    foreach step [clock_path $iterm] {
        lassign $step net driver
        if {[$net getName] in $::trunk_names} { return $root }
        set root $driver
    }
    return "NULL"
}

# The router's own way of holding single nets to layers comes from a hook of the tool's, where one is named.
proc route_clock_trunks {} {
    global signal_layers clock_trunk_layers
    set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
    set trunk_net_names {}
    foreach net [clock_trunk_nets] {
        $net setSigType CLOCK
        lappend trunk_net_names [$net getName]
    }
    puts "rules: signals on $signal_layers, clock trunks on $clock_trunk_layers: [join $trunk_net_names { }]"
    if {[info exists ::env(TRUNK_ROUTING_HOOK)]} { source $::env(TRUNK_ROUTING_HOOK) }
}
