# Clock insertion delay at one corner

source flow/settings.tcl
set stage $::env(FINAL_STAGE)
set corner $::env(LATENCY_CORNER)
set spef $::env(LATENCY_SPEF)
set output $::env(LATENCY_REPORT)
set libraries [dict create slow $slow_liberty typical $typical_liberty fast $fast_liberty]

# Read the routed block at one corner with the sign-off parasitics
# One corner a session, since a second corner's delays would mix into the latencies.
if {![file exists $spef]} { error "clock_latency: no parasitics at $spef" }
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty [dict get $libraries $corner]
read_liberty $sram_liberty
read_db $build/$stage/$stage.odb
set ::clock_tree_built 1
read_sdc $function_sdc
set_propagated_clock [all_clocks]
read_spef $spef

# Collect the clock arrivals at every register and macro clock pin
# The derates are taken off, so that the figures are the corner's nominal insertion delays.
unset_timing_derate
set arrivals [dict create]
foreach clock {clk axi_clk} {
    dict set arrivals $clock {}
}
foreach pin [get_pins -hierarchical */* -filter "is_register_clock == 1"] {
    foreach clock [get_property $pin clocks] {
        set name [get_full_name $clock]
        if {![dict exists $arrivals $name]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} { error "clock_latency: no arrival at [get_full_name $pin]" }
        dict lappend arrivals $name $arrival
    }
}

# Write the figures
set channel [open $output w]
puts $channel "corner,clock,sinks,min_ns,mean_ns,max_ns"
foreach clock {clk axi_clk} {
    set values [dict get $arrivals $clock]
    if {[llength $values] == 0} { error "clock_latency: no sinks found on $clock" }
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set line [format "%s,%s,%d,%.3f,%.3f,%.3f" $corner $clock [llength $values] [lindex $sorted 0] $mean [lindex $sorted end]]
    puts $channel $line
    puts "clock_latency: $line"
}
close $channel
report_clock_latency -include_internal_latency
