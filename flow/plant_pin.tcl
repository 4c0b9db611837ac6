# Planted pin move

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(PLANT_SOURCE)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# Find the pin and its one shape
set name $::env(PLANT_PIN)
set term [$block findBTerm $name]
if {$term eq "NULL"} { error "plant_pin: no pin $name in $::env(PLANT_SOURCE)" }
set pins [$term getBPins]
if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} { error "plant_pin: $name has more than one pin shape" }
set pin [lindex $pins 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set status [$pin getPlacementStatus]

# Find the tracks on either side along the edge
set along_y [expr {[$box xMin] <= [$die xMin] || [$box xMax] >= [$die xMax]}]
set grid [$block findTrackGrid $layer]
if {$along_y} {
    set tracks [lsort -integer -unique [$grid getGridY]]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
} else {
    set tracks [lsort -integer -unique [$grid getGridX]]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
}
set index [lsearch -integer -sorted -bisect $tracks $centre]
set below [lindex $tracks [expr {[lindex $tracks $index] == $centre ? $index - 1 : $index}]]
set above [lindex $tracks [expr {$index + 1}]]

# Take the first side whose track leaves the layer's spacing to every other pin
# A move onto a neighbour's shape would be a short as well as a move, which the check need not tell apart.
set spacing [$layer getSpacing]
set step ""
foreach track [list $above $below] {
    if {$track eq ""} continue
    set offset [expr {$track - $centre}]
    lassign [expr {$along_y ? [list 0 $offset] : [list $offset 0]}] dx dy
    set x_min [expr {[$box xMin] + $dx}]
    set y_min [expr {[$box yMin] + $dy}]
    set x_max [expr {[$box xMax] + $dx}]
    set y_max [expr {[$box yMax] + $dy}]
    set clear 1
    foreach other [$block getBTerms] {
        if {$other eq $term} continue
        foreach other_pin [$other getBPins] {
            foreach other_box [$other_pin getBoxes] {
                if {[$other_box getTechLayer] ne $layer} continue
                if {[$other_box xMin] < $x_max + $spacing && [$other_box xMax] > $x_min - $spacing &&
                    [$other_box yMin] < $y_max + $spacing && [$other_box yMax] > $y_min - $spacing} { set clear 0 }
            }
        }
    }
    if {$clear} {
        set step [list $x_min $y_min $x_max $y_max]
        break
    }
}
if {$step eq ""} { error "plant_pin: both tracks next to $name are taken" }

# Replace the pin with one moved by that track
set old_x [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) / $scale}]
set old_y [expr {(([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]) / $scale}]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $term]
odb::dbBox_create $pin $layer {*}$step
$pin setPlacementStatus $status
lassign $step x_min y_min x_max y_max
puts [format "plant_pin: moved %s on %s from (%.3f, %.3f) to (%.3f, %.3f) um, one track along its edge" $name \
    [$layer getName] $old_x $old_y [expr {(($x_min + $x_max) / 2.0 - [$die xMin]) / $scale}] \
    [expr {(($y_min + $y_max) / 2.0 - [$die yMin]) / $scale}]]

write_def $::env(PLANT_DEF)
puts "plant_pin: wrote $::env(PLANT_DEF)"
