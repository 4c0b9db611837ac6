# Layout picture

source flow/settings.tcl
set stage $::env(STAGE)
set picture_width 800

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $build/$stage/$stage.def

# Draw the whole die
set options {}
foreach control {Nets/Power Nets/Ground Layers/met5 Layers/via4} {
    lappend options -display_option [list $control false]
}
# Scale the die to picture_width pixels
set block [ord::get_db_block]
set resolution [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron] / $picture_width}]
save_image -resolution $resolution {*}$options $build/$stage/$stage.png
puts "picture: $build/$stage/$stage.png"
