# Spare cells

# Spare cells and their tie cells are named spare_ISLAND_CELL_INDEX and spare_ISLAND_tie.
set spare_name_pattern {^spare_([0-9]+)_}

proc spare_instances {} {
    global spare_name_pattern
    set spares {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $spare_name_pattern [$inst getName]]} { lappend spares $inst }
    }
    return $spares
}

proc spare_tie_nets {} {
    global spare_name_pattern
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[regexp "${spare_name_pattern}tie_(hi|lo)\$" [$net getName]]} { lappend nets $net }
    }
    return $nets
}

# Centre of each island's bounding box, as a dict of {x y} in DBU by island number
proc island_centres {} {
    global spare_name_pattern
    set islands [dict create]
    foreach inst [spare_instances] {
        regexp $spare_name_pattern [$inst getName] -> island
        dict lappend islands $island [$inst getBBox]
    }
    set centres [dict create]
    dict for {island boxes} $islands {
        set x_min [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
        set x_max [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
        set y_min [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
        set y_max [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
        dict set centres $island [list [expr {($x_min + $x_max) / 2.0}] [expr {($y_min + $y_max) / 2.0}]]
    }
    return $centres
}

# Registers of the standard-cell area, spares and clock gates left out, as {name x y} with the centre in DBU
proc register_centres {} {
    global spare_name_pattern
    set registers {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential] || [$master findMTerm GCLK] ne "NULL"} continue
        if {[regexp $spare_name_pattern [$inst getName]]} continue
        set box [$inst getBBox]
        lappend registers [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    return $registers
}

# Nearest island to a point, as {distance island}, Manhattan in DBU, leaving out the island named skip
proc nearest_island {x y centres {skip ""}} {
    set nearest {inf none}
    dict for {island centre} $centres {
        if {$island eq $skip} continue
        set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
        if {$distance < [lindex $nearest 0]} { set nearest [list $distance $island] }
    }
    return $nearest
}

# Standard cells, without macros, taps, fill, decap and tie cells
proc standard_cell_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        if {[regexp {__(fill|decap|tapvpwrvgnd|conb)_} [$master getName]]} continue
        incr count
    }
    return $count
}

# Hold the spares and their ties
# Spare flip-flops stay free of dont_touch, which stops the tree builder; they are on no clock or timing path,
# so no repair reaches them. The router's own way of holding single nets to layers comes from a hook.
proc hold_spares {} {
    global spare_tie_layers
    set flops 0
    foreach inst [spare_instances] {
        if {[[$inst getMaster] isSequential] && [$inst findITerm GCLK] eq "NULL"} {
            incr flops
        } else {
            $inst setDoNotTouch 1
        }
    }
    set tie_net_names {}
    foreach net [spare_tie_nets] {
        $net setDoNotTouch 1
        lappend tie_net_names [$net getName]
    }
    puts "spares: [llength [spare_instances]] spare and tie cells held, $flops flip-flops without dont_touch, [llength $tie_net_names] tie nets"
    if {[llength $tie_net_names] && [info exists ::env(SPARE_TIE_ROUTING_HOOK)]} { source $::env(SPARE_TIE_ROUTING_HOOK) }
}

# Keep the legaliser off the sites beside each spare
# The legaliser does not keep the padding of fixed cells, so a one-site hard blockage stands on each side of
# every spare and tie cell until fill.
proc block_spare_gaps {} {
    set block [ord::get_db_block]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set count 0
    foreach inst [spare_instances] {
        set box [$inst getBBox]
        odb::dbBlockage_create $block [expr {[$box xMin] - $site}] [$box yMin] [$box xMin] [$box yMax]
        odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $site}] [$box yMax]
        incr count 2
    }
    puts "spares: $count one-site blockages beside the spare and tie cells"
}
