# Layout picture

source flow/settings.tcl
set stage $::env(STAGE)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $build/$stage/$stage.def

# Draw the whole die
set options {}
foreach control {Nets/Power Nets/Ground Layers/met5 Layers/via4} {
    lappend options -display_option [list $control false]
}
save_image -resolution 2.0 {*}$options $build/$stage/$stage.png
puts "picture: $build/$stage/$stage.png"
