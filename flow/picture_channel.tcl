# Channel picture

source flow/settings.tcl
set stage $::env(STAGE)
set output $::env(CHANNEL_PICTURE)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $build/$stage/$stage.def

# Frame the west channel at the top edges of its two south macros
# The window runs from the last dout1 pins of the south-west macro over the channel to the first ones of the
# south-middle macro, and from below their top edges into the capture strip, at a scale where the reserved
# met4 tracks, the macros' met4 pins and the wires into them can be told apart.
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set west [[$block findInst u_linebuf.u_y0.u_macro] getBBox]
set middle [[$block findInst u_linebuf.u_l3.u_macro] getBBox]
set left [expr {[$west xMax] / double($scale) - 200.0}]
set right [expr {[$middle xMin] / double($scale) + 200.0}]
set bottom [expr {[$west yMax] / double($scale) - 30.0}]
set top [expr {[$west yMax] / double($scale) + 50.0}]

# Draw met4 and the blockages of the reserved tracks alone
set options {}
foreach control {
    Nets/Power Nets/Ground
    Layers/li1 Layers/mcon Layers/met1 Layers/via Layers/met2 Layers/via2 Layers/met3 Layers/via3 Layers/via4 Layers/met5
    Instances/StdCells/Sequential Instances/StdCells/Combinational {Instances/StdCells/Clock tree/Clock gate}
    {Instances/Physical/Fill cell} Instances/Physical/Welltap {Instances/Physical/Tie High/Low}
} {
    lappend options -display_option [list $control false]
}
lappend options -display_option [list Blockages/Routing true] -display_option [list "Misc/Scale bar" true]
save_image -area [list $left $bottom $right $top] -resolution 0.25 {*}$options $output
puts "picture: $output, x $left to $right um, y $bottom to $top um"
