# Floorplan and scan check

source flow/settings.tcl
source flow/rules.tcl
source flow/spare_cells.tcl

set floorplan_def $::env(FLOORPLAN_DEF)
set placed_def $::env(PLACED_DEF)
set failures 0
proc judge {item passed text} {
    global failures
    puts [format "check_floorplan: %-12s %-4s %s" $item [expr {$passed ? "ok" : "FAIL"}] $text]
    if {!$passed} { incr failures }
}
proc microns {dbu} { return [expr {double($dbu) / $::scale}] }

# Read a layout into a fresh database
proc read_layout {path} {
    global tech_lef cell_lef sram_lef
    if {[info exists ::loaded]} {
        odb::dbChip_destroy [[ord::get_db] getChip]
    } else {
        read_lef $tech_lef
        read_lef $cell_lef
        read_lef $sram_lef
    }
    set ::loaded 1
    read_def $path
    set ::block [ord::get_db_block]
    set ::scale [$::block getDbUnitsPerMicron]
    set ::macros [lsearch -all -inline -not [lmap inst [$::block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : ""} }] ""]
}

# Area of a box clipped to a region, both {x_min y_min x_max y_max} in DBU
proc clipped_area {box region} {
    lassign $box x_min y_min x_max y_max
    lassign $region r_x_min r_y_min r_x_max r_y_max
    set width [expr {min($x_max, $r_x_max) - max($x_min, $r_x_min)}]
    set height [expr {min($y_max, $r_y_max) - max($y_min, $r_y_min)}]
    return [expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}]
}
proc box_list {box} { return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }

# Utilization of the floorplan
# Standard cells and taps over the core less the macros and their halos, clipped to the core.
puts "check_floorplan: floorplan $floorplan_def"
read_layout $floorplan_def
set core [box_list [$block getCoreArea]]
set halo [expr {round($macro_halo * $scale)}]
set blocked 0.0
foreach macro $macros {
    lassign [box_list [$macro getBBox]] x_min y_min x_max y_max
    set blocked [expr {$blocked + [clipped_area [list [expr {$x_min - $halo}] [expr {$y_min - $halo}] [expr {$x_max + $halo}] [expr {$y_max + $halo}]] $core]}]
}
set free [expr {[clipped_area $core $core] - $blocked}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} { set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}] }
}
# The outline was sized for the starting utilization at the RTL freeze and is frozen since, so a later
# netlist may fill less of it but not more than a point above it.
set used [expr {$cell_area / $free}]
judge utilization [expr {$used <= $utilization + 0.01}] \
    [format "%.1f%% of %.0f um2 free of macros and halos, at most %.0f%% (starting target %.0f%%)" [expr {100 * $used}] [expr {$free / $scale / $scale}] [expr {100 * $utilization + 1}] [expr {100 * $utilization}]]
set die [$block getDieArea]
set die_aspect [expr {double([$die dx]) / [$die dy]}]
judge outline [expr {abs($die_aspect - $aspect) < 0.1 && [$die xMin] == 0 && [$die yMin] == 0}] \
    [format "die %.2f x %.2f um, aspect %.2f against %.2f" [microns [$die dx]] [microns [$die dy]] $die_aspect $aspect]

# Read the placed design
puts "check_floorplan: placed $placed_def"
read_layout $placed_def
set core [box_list [$block getCoreArea]]
set die [$block getDieArea]

# Macro orientation and cascades
set wrong {}
foreach macro $macros {
    if {[$macro getOrient] ni {R0 MX MY R180}} { lappend wrong "[$macro getName] [$macro getOrient]" }
    set centre [expr {([[$macro getBBox] xMin] + [[$macro getBBox] xMax]) / 2}]
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    if {[regexp {u_y[0-2][./]} [$macro getName]] && $centre > $middle} { lappend wrong "[$macro getName] east of the middle" }
    if {[regexp {u_l[0-2][./]} [$macro getName]] && $centre < $middle} { lappend wrong "[$macro getName] west of the middle" }
}
judge macros [expr {[llength $macros] == 8 && ![llength $wrong]}] "[llength $macros] macros, N FS FN S only, Y cascade west and L cascade east [join $wrong {, }]"

# Keep-outs
# No cell stands in a macro's halo, and the channel mouths stay below their density cap.
set in_halo 0
set halos {}
foreach macro $macros {
    lassign [box_list [$macro getBBox]] x_min y_min x_max y_max
    lappend halos [list [expr {$x_min - $halo}] [expr {$y_min - $halo}] [expr {$x_max + $halo}] [expr {$y_max + $halo}]]
}
set mouths {}
set depth [expr {round($mouth_depth * $scale)}]
foreach left $macros {
    foreach right $macros {
        lassign [box_list [$left getBBox]] left_x_min left_y_min left_x_max left_y_max
        lassign [box_list [$right getBBox]] right_x_min right_y_min right_x_max right_y_max
        if {$left_y_min != $right_y_min || $right_x_min <= $left_x_max || $right_x_min - $left_x_max > 200 * $scale} continue
        lappend mouths [list $left_x_max $left_y_min $right_x_min [expr {$left_y_min + $depth}]]
        lappend mouths [list $left_x_max [expr {$left_y_max - $depth}] $right_x_min $left_y_max]
    }
}
set mouth_cells [lrepeat [llength $mouths] 0.0]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [box_list [$inst getBBox]]
    foreach region $halos { if {[clipped_area $box $region] > 0} { incr in_halo; break } }
    set index 0
    foreach region $mouths {
        lset mouth_cells $index [expr {[lindex $mouth_cells $index] + [clipped_area $box $region]}]
        incr index
    }
}
set fullest 0.0
foreach region $mouths cells $mouth_cells {
    set fullest [expr {max($fullest, $cells / [clipped_area $region $region])}]
}
judge keep-outs [expr {!$in_halo && $fullest <= $mouth_density + 0.05}] \
    [format "%d cells in macro halos, fullest of %d channel mouths %.1f%% against %.0f%%" $in_halo [llength $mouths] [expr {100 * $fullest}] [expr {100 * $mouth_density}]]

# Region density with padding
# The central region lies between the two macro rows; padded cells count one site wider on each side.
set padded [pin_dense_masters]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set rows [lmap row [$block getRows] { box_list [$row getBBox] }]
set south_top [lindex [lsort -integer [lmap macro $macros { expr {[[$macro getBBox] yMin] < [lindex $core 1] + $halo * 5 ? [[$macro getBBox] yMax] : -1} }]] end]
set north_bottom [lindex [lsort -integer [lmap macro $macros { expr {[[$macro getBBox] yMax] > [lindex $core 3] - $halo * 5 ? [[$macro getBBox] yMin] : 1000000000000} }]] 0]
set regions [dict create \
    centre [list [lindex $core 0] [expr {$south_top + $halo}] [lindex $core 2] [expr {round($north_bottom) - $halo}]] \
    south [list [lindex $core 0] [lindex $core 1] [lindex $core 2] [expr {$south_top + $halo}]] \
    north [list [lindex $core 0] [expr {round($north_bottom) - $halo}] [lindex $core 2] [lindex $core 3]]]
set worst_centre 0.0
dict for {name region} $regions {
    set capacity 0.0
    foreach row $rows { set capacity [expr {$capacity + [clipped_area $row $region]}] }
    set demand 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
        lassign [box_list [$inst getBBox]] x_min y_min x_max y_max
        if {[$master getName] in $padded} { set x_min [expr {$x_min - $site}]; set x_max [expr {$x_max + $site}] }
        set demand [expr {$demand + [clipped_area [list $x_min $y_min $x_max $y_max] $region]}]
    }
    set density [expr {$capacity > 0 ? $demand / $capacity : 1.0}]
    if {$name eq "centre"} { set worst_centre $density }
    puts [format "check_floorplan: region %-7s %.1f%% with padding, %.0f um2 of rows" $name [expr {100 * $density}] [expr {$capacity / $scale / $scale}]]
}
judge density [expr {$worst_centre <= $datapath_density_limit}] \
    [format "central region %.1f%%, limit %.0f%%" [expr {100 * $worst_centre}] [expr {100 * $datapath_density_limit}]]

# Pin sides and layers
proc pin_side {bterm} {
    global die
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] <= [$die xMin]} { return [list west $layer] }
    if {[$box xMax] >= [$die xMax]} { return [list east $layer] }
    if {[$box yMin] <= [$die yMin]} { return [list south $layer] }
    if {[$box yMax] >= [$die yMax]} { return [list north $layer] }
    return [list inside $layer]
}
set wanted {
    {^vin_} {west met3} {^vout_} {east met3} {^(clk|axi_clk)$} {south met4}
    {^(s_axi_|scan_|rst_n$|axi_rst_n$)} {south met2} {^(VPWR|VGND)$} {any met5}
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![llength [$bterm getBPins]]} { lappend misplaced "$name unplaced"; continue }
    set found 0
    foreach {pattern place} $wanted {
        if {![regexp $pattern $name]} continue
        set found 1
        set actual [pin_side $bterm]
        if {[lindex $place 0] eq "any"} { set actual [list any [lindex $actual 1]] }
        if {$actual ne $place} { lappend misplaced "$name [join $actual { }]" }
        break
    }
    if {!$found} { lappend misplaced "$name has no side" }
    incr counted
}
judge pins [expr {![llength $misplaced]}] "$counted pins, video in west and out east on met3, AXI, scan and resets south on met2, clocks south on met4 [lrange $misplaced 0 9]"

# Utilization with the spares
# The spare stage adds its islands after global placement, into rows that the floorplan left free.
set spare_area 0.0
foreach inst [spare_instances] {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
}
set with_spares [expr {($cell_area + $spare_area) / $free}]
judge spares [expr {$spare_area > 0 && $with_spares <= $utilization + 0.01}] \
    [format "%.1f%% with %d spare and tie cells of %.0f um2, at most %.0f%%" [expr {100 * $with_spares}] \
        [llength [spare_instances]] [expr {$spare_area / $scale / $scale}] [expr {100 * $utilization + 1}]]

# Routing layers
judge layers [expr {$signal_layers eq "met1-met4" && $clock_trunk_layers eq "met3-met4"}] \
    "signals $signal_layers, clock trunks $clock_trunk_layers, met5 for the grid alone"

# Scan chains
# Each chain runs from a scan_in port through scan data pins and register outputs to its scan_out port.
# Repair may have put buffers on the way, so the next scan data pin is searched through a net's buffers.
# Spare flip-flops are kept off the chains by design while every input is on their own island's tie.
set scan_registers 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    if {[regexp $spare_name_pattern [$inst getName] -> island]} {
        set tied 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![regexp "^spare_${island}_tie_(hi|lo)\$" [[$iterm getNet] getName]])} { set tied 0 }
        }
        if {$tied} {
            incr spare_flops
            continue
        }
    }
    incr scan_registers
}
proc chain_load {net} {
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { return [list port $bterm] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} { return [list register [$iterm getInst]] }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {__(buf|inv|clkbuf|clkinv|dlygate|dlymetal)} [[$inst getMaster] getName]]} continue
        set found [chain_load [[$inst getFirstOutput] getNet]]
        if {[llength $found]} { return $found }
    }
    return {}
}
proc follow_chain {net} {
    set members {}
    while {1} {
        lassign [chain_load $net] kind object
        if {$kind eq "port"} { return $members }
        if {$kind ne "register" || $object in $members} { return [list broken {*}$members] }
        lappend members $object
        set net [[$object findITerm Q] getNet]
    }
}
set lengths {}
set broken 0
set mixed {}
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set members [follow_chain [$bterm getNet]]
    if {[lindex $members 0] eq "broken"} {
        incr broken
        set members [lrange $members 1 end]
    }
    lappend lengths [llength $members]
    set clocks [lsort -unique [lmap inst $members { clock_source [$inst findITerm CLK] }]]
    if {[llength $clocks] > 1} { lappend mixed "[$bterm getName] [join $clocks +]" }
}
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
set linked [expr {[llength $lengths] ? [tcl::mathop::+ {*}$lengths] : 0}]
judge chains [expr {$scan_registers > 0 && !$broken && ![llength $mixed] && $longest <= $scan_chain_limit && $linked == $scan_registers}] \
    "[llength $lengths] chains, $broken broken, longest $longest of $scan_chain_limit, $linked of $scan_registers scan registers on chains, $spare_flops spare flip-flops off them, [llength $mixed] with two clocks [join $mixed {, }]"

# Synchronizer first stages
# Each feeds its second stage alone, which a chain that ends on it or leaves it for another register breaks.
set loaded {}
foreach inst [$block getInsts] {
    if {![regexp $synchronizer_first_stage [$inst getName]]} continue
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [[$iterm getInst] getName] }
    }
    foreach bterm [[[$inst findITerm Q] getNet] getBTerms] { lappend loads [$bterm getName] }
    if {[llength [lsort -unique $loads]] != 1} { lappend loaded "[$inst getName] drives [join [lsort -unique $loads] { }]" }
}
judge synchronizers [expr {![llength $loaded]}] "first stages with a load besides their second stage: [llength $loaded] [join $loaded {, }]"

if {$failures} {
    puts "check_floorplan: FAIL ($failures items)"
    exit 1
}
puts "check_floorplan: PASS"
