# Timing of the paths through the change

source flow/settings.tcl

proc fail {message} {
    puts "new_paths: FAIL $message"
    exit 1
}

# Check the inputs
set corner $::env(NEW_PATHS_CORNER)
set signoff_out $::env(SIGNOFF_OUT)
set used_list $::env(SPARE_USED)
set cell_liberty $pdk_root/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set layout $build/eco/eco.def
set spef $signoff_out/parasitics/$corner.spef
foreach file [list $tech_lef $cell_lef $sram_lef $cell_liberty $sram_liberty $layout $spef $used_list $function_sdc] {
    if {![file readable $file]} { fail "missing input $file" }
}

# Read the routed block at one corner, with the sign-off parasitics and OCV as the SDC sets them
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $cell_liberty
read_liberty $sram_liberty
read_def $layout
set_thread_count $threads
read_spef $spef
set ::clock_tree_built 1
read_sdc $function_sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef
puts "new_paths: $corner, $layout, $spef"

# Read the spares that the change used
set channel [open $used_list]
set spares [lmap line [lrange [split [string trimright [read $channel] \n] \n] 1 end] { lindex [split $line ,] 0 }]
close $channel
set registers {}
set gates {}
foreach name $spares {
    set cell [get_cells $name]
    if {[llength [get_pins -of_objects $cell -filter "name == CLK"]]} { lappend registers $cell } else { lappend gates $cell }
}
puts "new_paths: [llength $registers] registers and [llength $gates] gates of the change"

# Report the worst path of each kind
# Paths into and out of the new registers, through the new gates, and from the bit to the read data.
proc worst {label delay args} {
    set ends [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 {*}$args]
    if {![llength $ends]} {
        puts "new_paths: $label none"
        return
    }
    set end [lindex $ends 0]
    puts [format "new_paths: %s %s slack %.3f ns, %s to %s" $label [expr {$delay eq "max" ? "setup" : "hold"}] \
        [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
set side [expr {[string match ss* $corner] ? "max" : "min"}]
set data_pins [get_pins -of_objects $registers -filter "direction == input && name != CLK"]
worst "into the new registers" $side -to $data_pins
worst "from the new registers" $side -from $registers
worst "through the new gates" $side -through [get_pins -of_objects $gates -filter "direction == output"]
worst "into the read data" $side -from $registers -to [get_cells -filter "ref_name =~ *sdfrtp*" {u_regs.s_axi_rdata*}]
report_checks -path_delay $side -through [get_pins -of_objects [concat $registers $gates] -filter "direction == output"] \
    -group_path_count 3 -format full_clock_expanded
