# Planted rule 3 violation

source flow/settings.tcl
source flow/rules.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(PLANT_SOURCE)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

# Choose the reserved track nearest the die's centre
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set track [lindex [lsort -integer -command {apply {{a b} { expr {abs($a - $::centre_x) - abs($b - $::centre_x)} }}} [reserved_tracks]] 0]

# Keep the wire in the logic, well away from every macro's edge
set length [expr {round(20.0 * $scale)}]
set clearance [expr {round(($access_gap + 50.0) * $scale)}]
set y_low [expr {$centre_y - $length / 2}]
set y_high [expr {$y_low + $length}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$y_high + $clearance > [$box yMin] && $y_low - $clearance < [$box yMax] &&
        $track + $clearance > [$box xMin] && $track - $clearance < [$box xMax]} {
        error "plant_rule3: the wire at the die's centre comes within [expr {$clearance / $scale}] um of [$inst getName]"
    }
}

# Draw one met4 segment on the track in a net of its own
set net [odb::dbNet_create $block planted_rule3]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[[ord::get_db] getTech] findLayer $reserved_layer] ROUTED
$encoder addPoint $track $y_low
$encoder addPoint $track $y_high
$encoder end
puts [format "plant_rule3: %s wire at x = %.2f um, y = %.2f to %.2f um" $reserved_layer \
    [expr {double($track) / $scale}] [expr {double($y_low) / $scale}] [expr {double($y_high) / $scale}]]

write_def $::env(PLANT_DEF)
puts "plant_rule3: wrote $::env(PLANT_DEF)"
