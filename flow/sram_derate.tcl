# SRAM derate margins

source flow/settings.tcl

proc fail {message} {
    puts "sram_derate: FAIL $message"
    exit 1
}

# Check the inputs
set corner $::env(SRAM_DERATE_CORNER)
set output $::env(SRAM_DERATE_OUT)
set signoff_out $::env(SIGNOFF_OUT)
set sides {ss_100C_1v60 late ff_n40C_1v95 early}
if {![dict exists $sides $corner]} { fail "no derate side is set for corner $corner" }
set side [dict get $sides $corner]
set cell_liberty $pdk_root/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set layout $build/eco/eco.def
set spef $signoff_out/parasitics/$corner.spef
set signoff_report $signoff_out/report.json
foreach file [list $tech_lef $cell_lef $sram_lef $cell_liberty $sram_liberty $layout $spef $signoff_report $function_sdc] {
    if {![file readable $file]} { fail "missing input $file" }
}
file mkdir $output

# Read the routed block at one corner
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $cell_liberty
read_liberty $sram_liberty
read_def $layout
set_thread_count $threads
puts "sram_derate: $corner, $layout, $spef"

# Read the parasitics and the functional constraints
# The parasitics are read again after the constraints because the SDC's clock-arrival helper leaves
# reduced net models behind that the later port loads do not reach.
read_spef $spef
set ::clock_tree_built 1
read_sdc $function_sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef

# Find the macro pins
set macros [get_cells -filter "ref_name == $sram" *]
if {[llength $macros] != 8} { fail "expected 8 macros of $sram, found [llength $macros]" }
set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
set macro_inputs {}
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
    if {![get_property $pin is_register_clock]} { lappend macro_inputs $pin }
}
puts "sram_derate: [llength $macros] macros, [llength $macro_inputs] data inputs, [llength $macro_outputs] outputs"

# Worst slack of a set of paths, with its start and end
proc worst {delay args} {
    set ends [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 {*}$args]
    if {![llength $ends]} { fail "no $delay path found for $args" }
    set end [lindex $ends 0]
    list [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

proc measure {} {
    global macro_inputs macro_outputs
    set figures {}
    foreach {check delay} {setup max hold min} {
        dict set figures $check into [worst $delay -to $macro_inputs]
        dict set figures $check out [worst $delay -through $macro_outputs]
        dict set figures $check block [worst $delay]
    }
    return $figures
}

proc set_sram_derate {value} {
    global side sram
    set_timing_derate -$side -cell_delay $value [get_lib_cells */$sram]
}

# Worst slack of the macro paths on this corner's side
proc macro_slack {} {
    global side macro_inputs macro_outputs
    set delay [expr {$side eq "late" ? "max" : "min"}]
    expr {min([lindex [worst $delay -to $macro_inputs] 0], [lindex [worst $delay -through $macro_outputs] 0])}
}

# Compare the baseline with the sign-off run
# The derates as the SDC sets them must give the sign-off figures, or the table below means nothing.
set baseline [measure]
set channel [open $signoff_report]
set report [read $channel]
close $channel
foreach {check delay} {setup max hold min} {
    if {![regexp "\"${check}_slack_func_${corner}_ns\"\\s*:\\s*(\[-0-9.eE+\]+)" $report -> signed_off]} {
        fail "$signoff_report has no ${check}_slack_func_${corner}_ns"
    }
    set measured [lindex [dict get $baseline $check block] 0]
    set difference [expr {abs($measured - $signed_off)}]
    puts [format "sram_derate: baseline %s %.4f ns, sign-off %.4f ns, %.1f ps apart" $check $measured $signed_off [expr {$difference * 1000}]]
    if {$difference > 0.005} { fail "baseline $check slack is more than 5 ps from the sign-off figure" }
}

# Sweep the derate
set derates [dict get {late {1.10 1.25 1.50} early {0.90 0.75 0.50}} $side]
set rows {}
foreach derate $derates {
    set_sram_derate $derate
    set figures [measure]
    set row [list $corner $side $derate]
    foreach check {setup hold} {
        foreach group {into out block} { lappend row [format %.3f [lindex [dict get $figures $check $group] 0]] }
    }
    lappend rows $row
    puts "sram_derate: $row"
}

# Bisect for the derate at which the first macro path fails
# The late search doubles its upper bound until a path fails, up to 16 times the typical delay.
# The early search stops at zero delay.
set passing [lindex $derates 0]
set_sram_derate $passing
if {[macro_slack] < 0} { fail "a macro path fails at the baseline derate $passing" }
if {$side eq "late"} {
    set failing 2.0
    while {[set_sram_derate $failing; macro_slack] >= 0} {
        puts "sram_derate: late derate $failing passes"
        set passing $failing
        set failing [expr {$failing * 2}]
        if {$failing > 10.0} break
    }
} else {
    set failing 0.0
}
set check [expr {$side eq "late" ? "setup" : "hold"}]
set_sram_derate $failing
if {[macro_slack] >= 0} {
    set figures [measure]
    set limit [format "%s %s passes down to derate %.3f: %.4f ns into the macros, %.4f ns out of them" $check $side $failing \
        [lindex [dict get $figures $check into] 0] [lindex [dict get $figures $check out] 0]]
} else {
    while {abs($failing - $passing) > 0.001} {
        set middle [expr {($failing + $passing) / 2}]
        set_sram_derate $middle
        set slack [macro_slack]
        puts [format "sram_derate: %s derate %.4f, macro slack %.4f ns" $side $middle $slack]
        if {$slack < 0} { set failing $middle } else { set passing $middle }
    }
    set_sram_derate $failing
    set figures [measure]
    set path [expr {[lindex [dict get $figures $check into] 0] < [lindex [dict get $figures $check out] 0] ? "into" : "out"}]
    lassign [dict get $figures $check $path] slack from to
    set limit [format "%s %s fails from derate %.3f (passes at %.3f): %.4f ns, %s to %s" $check $side $failing $passing $slack $from $to]
}
puts "sram_derate: $limit"

# Write the table
set table $output/$corner.txt
set channel [open $table w]
puts $channel [format "%-14s %-6s %7s %8s %8s %8s %8s %8s %8s" corner side derate setup_in setup_out setup_all hold_in hold_out hold_all]
foreach row $rows { puts $channel [format "%-14s %-6s %7s %8s %8s %8s %8s %8s %8s" {*}$row] }
puts $channel "limit $corner: $limit"
close $channel
puts "sram_derate: wrote $table"
