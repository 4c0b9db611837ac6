# Planted grid via on a reserved track

source flow/settings.tcl
source flow/rules.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(PLANT_SOURCE)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

# Find a supply bar on a reserved track and a kept via4 of its net
# The grid script leaves out the via4s on SRAM supply bars at reserved tracks and keeps them on the other bar
# of the same net, where the same met5 straps cross both bars.
proc planting_site {inst} {
    global reserved_layer
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set blocked {}
        set open {}
        foreach shape [$iterm getGeometries] {
            lassign $shape layer box
            if {[$layer getName] ne $reserved_layer} continue
            set bar [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[on_reserved_track [$box xMin] [$box xMax]]} { lappend blocked $bar } else { lappend open $bar }
        }
        if {![llength $blocked]} continue
        foreach swire [[$iterm getNet] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} continue
                set via [$box getBlockVia]
                if {$via eq "NULL" || [[$via getBottomLayer] getName] ne $reserved_layer} continue
                foreach bar $open {
                    lassign $bar x_min y_min x_max y_max
                    if {[$box xMin] >= $x_min && [$box xMax] <= $x_max && [$box yMin] >= $y_min && [$box yMax] <= $y_max} {
                        return [list $iterm $swire $box $via $bar [lindex $blocked 0]]
                    }
                }
            }
        }
    }
    return {}
}
set macros [lsort [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $sram ? [$inst getName] : [continue]} }]]
set site {}
foreach name $macros {
    set inst [$block findInst $name]
    set site [planting_site $inst]
    if {[llength $site]} break
}
if {![llength $site]} { error "plant_rule3: no SRAM supply bar on a reserved track with a kept via4 of its net" }
lassign $site iterm swire kept via open_bar blocked_bar

# Copy the kept via onto the blocked bar at the same strap
# The via moves across by the distance between the two bars' centres and keeps its own y, so it lands where
# the grid first put it.
lassign [$kept getViaXY] kept_x kept_y
set shift [expr {([lindex $blocked_bar 0] + [lindex $blocked_bar 2] - [lindex $open_bar 0] - [lindex $open_bar 2]) / 2}]
set planted [odb::dbSBox_create $swire $via [expr {$kept_x + $shift}] $kept_y STRIPE]
set net [[$iterm getNet] getName]
puts [format "plant_rule3: %s %s on %s/%s at x = %.3f um, y = %.3f um, on the bar from x = %.3f to %.3f um" \
    $net [$via getName] [$inst getName] [[$iterm getMTerm] getName] \
    [expr {double($kept_x + $shift) / $scale}] [expr {double($kept_y) / $scale}] \
    [expr {double([lindex $blocked_bar 0]) / $scale}] [expr {double([lindex $blocked_bar 2]) / $scale}]]
puts [format "plant_rule3: copied from the via at x = %.3f um on the bar from x = %.3f to %.3f um" \
    [expr {double($kept_x) / $scale}] [expr {double([lindex $open_bar 0]) / $scale}] [expr {double([lindex $open_bar 2]) / $scale}]]

# Check that the via's met4 lies on the reserved track
set met4_on_track 0
foreach part [$via getBoxes] {
    set layer [$part getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ne $reserved_layer} continue
    set outline [$via getBBox]
    set x_min [expr {[$planted xMin] + [$part xMin] - [$outline xMin]}]
    set x_max [expr {[$planted xMin] + [$part xMax] - [$outline xMin]}]
    if {[on_reserved_track $x_min $x_max]} { incr met4_on_track }
}
if {!$met4_on_track} { error "plant_rule3: the planted via's $reserved_layer misses the reserved track" }

write_def $::env(PLANT_DEF)
puts "plant_rule3: wrote $::env(PLANT_DEF)"
