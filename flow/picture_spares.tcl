# Spare island picture

source flow/settings.tcl
set stage $::env(STAGE)
set picture_width 800

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $build/$stage/$stage.def

# Mark each island
# Cells are too small to see at this scale, so each island's outline, widened by island_margin, is drawn as a
# placement blockage in this session's copy of the layout. Wires are hidden.
source flow/spare_cells.tcl
set island_margin 15.0
set block [ord::get_db_block]
set margin [expr {round($island_margin * [$block getDbUnitsPerMicron])}]
set outlines {}
foreach inst [spare_instances] {
    regexp $spare_name_pattern [$inst getName] -> island
    set box [$inst getBBox]
    if {![dict exists $outlines $island]} { dict set outlines $island [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    lassign [dict get $outlines $island] x_min y_min x_max y_max
    dict set outlines $island [list [expr {min($x_min, [$box xMin])}] [expr {min($y_min, [$box yMin])}] \
        [expr {max($x_max, [$box xMax])}] [expr {max($y_max, [$box yMax])}]]
}
dict for {island outline} $outlines {
    lassign $outline x_min y_min x_max y_max
    odb::dbBlockage_create $block [expr {$x_min - $margin}] [expr {$y_min - $margin}] [expr {$x_max + $margin}] [expr {$y_max + $margin}]
}
set options {}
foreach control {Nets/Signal Nets/Power Nets/Ground Nets/Clock Layers/met1 Layers/met2 Layers/met3 Layers/met4 Layers/met5 Layers/via Layers/via2 Layers/via3 Layers/via4 Layers/mcon Layers/li1} {
    lappend options -display_option [list $control false]
}
set block [ord::get_db_block]
set resolution [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron] / $picture_width}]
save_image -resolution $resolution {*}$options $::env(SPARE_PICTURE)
puts "picture: $::env(SPARE_PICTURE)"
