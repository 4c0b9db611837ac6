# Hand-off set

source flow/settings.tcl
source flow/rules.tcl
set handoff $::env(HANDOFF)
set step $::env(HANDOFF_STEP)
set kit_libraries [dict create slow $slow_liberty typical $typical_liberty fast $fast_liberty]
set extraction_corners [dict create slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95]

# Stop with a hand-off failure
proc fail {message} {
    puts "handoff: FAIL $message"
    exit 1
}

# Check that a view exists and is not empty
proc require {path} {
    if {![file exists $path] || [file size $path] == 0} { fail "missing or empty view $path" }
}

# Run a reader and turn its error into a hand-off failure
proc read_view {what args} {
    if {[catch {uplevel 1 $args} message]} { fail "cannot read $what: [lindex [split $message \n] 0]" }
}

# Write a list, one item a line
proc write_list {path header items} {
    set channel [open $path w]
    puts $channel "# $header"
    foreach item $items { puts $channel $item }
    close $channel
    puts "handoff: [llength $items] lines in $path"
}

# Bit names of a netlist's ports
# The ports are taken from the declarations of the top module, buses blasted to bits.
proc netlist_ports {netlist module} {
    set channel [open $netlist]
    set text [read $channel]
    close $channel
    set start [string first "module $module " $text]
    if {$start < 0} { set start [string first "module $module(" $text] }
    if {$start < 0} { fail "no module $module in $netlist" }
    set body [string range $text $start [string first endmodule $text $start]]
    set ports {}
    foreach {match direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^\s;]+)\s*;} $body] {
        if {$range eq ""} {
            dict set ports $name $direction
            continue
        }
        regexp {\[(\d+):(\d+)\]} $range -> high low
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} { dict set ports "$name\[$bit\]" $direction }
    }
    return $ports
}

# Rule lists of this kit and design
# The lists come from the rule procedures that the flow itself runs, on the routed database.
if {$step eq "rules"} {
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    read_view "routed database" read_db $handoff/layout/$top.odb
    set block [ord::get_db_block]
    set scale [$block getDbUnitsPerMicron]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

    # Write the pin-dense masters with their signal pins and width in sites
    set rows {}
    foreach name [pin_dense_masters] {
        set master [[ord::get_db] findMaster $name]
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
        }
        lappend rows [format "%s\t%d\t%d" $name $signals [expr {[$master getWidth] / $site_width}]]
    }
    write_list $handoff/rules/pin_dense_cells.txt \
        "master, signal pins, width in sites; padded one site each side (at least $padding_pin_floor pins and $padding_pins_per_site a site)" $rows

    # Write the reserved tracks as x in um
    lassign [reserved_track_step] offset step_um
    set tracks [lmap x [reserved_tracks] { format %.3f [expr {double($x) / $scale}] }]
    write_list $handoff/rules/reserved_tracks.txt \
        "x in um of the $reserved_layer tracks kept free for the chip, one in $reserved_every, [format %.2f $step_um] um apart" $tracks

    # Write the clock trunk nets
    write_list $handoff/rules/trunk_nets.txt "clock trunk nets, routed on $clock_trunk_layers only" \
        [lmap net [clock_trunk_nets] { $net getName }]
    if {[llength [clock_trunk_nets]] < 3} { fail "clock trunk not found in the routed database" }
    exit 0
}

# Timing of the routed netlist at one corner and mode
# The netlist is read with the kit's Liberty, the sign-off run's parasitics of the same corner and the
# mode's own SDC, so this also reads back the netlist, each SPEF and each SDC of the set.
if {$step eq "timing"} {
    set corner $::env(HANDOFF_CORNER)
    set mode $::env(HANDOFF_MODE)
    set grade $::env(HANDOFF_GRADE)
    set extraction [dict get $extraction_corners $corner]
    set netlist $handoff/views/$top.v
    set spef $handoff/parasitics/${top}_$extraction.spef
    set sdc $handoff/constraints/[expr {$mode eq "func" ? "func_$grade" : $mode}].sdc
    set signoff_json $handoff/signoff_report_$grade.json
    foreach path [list $netlist $spef $sdc $signoff_json] { require $path }
    set reports $handoff/timing/$grade/$mode/$extraction
    file mkdir $reports

    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    read_liberty [dict get $kit_libraries $corner]
    read_liberty $sram_liberty
    read_view "netlist $netlist" read_verilog $netlist
    read_view "netlist $netlist" link_design $top
    read_view "parasitics $spef" read_spef $spef
    set ::clock_tree_built 1
    read_view "constraints $sdc" read_sdc $sdc
    set_propagated_clock [all_clocks]
    set_thread_count $threads

    # Check that the parasitics cover every net with a load
    # Drivers without a load (unread inputs, unused sum and carry outputs, the spare output of a tie cell)
    # have no wire, so the extraction leaves them out.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set unloaded 0
    set missing {}
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        set driver [expr {[string first / $name] >= 0 ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
        if {$driver eq ""} { fail "unparsed line of the parasitic annotation: $line" }
        set net [expr {[string first / $name] >= 0 ? [get_nets -quiet -of_objects $driver] : [get_nets -quiet $name]}]
        set loads 0
        if {$net ni {"" NULL}} {
            incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
        }
        if {$loads} { lappend missing $name } else { incr unloaded }
    }
    if {[llength $missing]} { fail "[llength $missing] loaded nets of $netlist have no parasitics in $spef, such as [lrange $missing 0 4]" }
    puts "handoff: parasitics of $spef annotate every loaded net, $unloaded drivers without a load have none"

    # Write the worst paths, the skew and the slack summary
    report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} -digits 3 > $reports/flow_setup.rpt
    report_checks -path_delay min -group_path_count 10 -fields {slew cap input_pins fanout} -digits 3 > $reports/flow_hold.rpt
    report_clock_skew -setup -digits 3 > $reports/flow_clock_skew.rpt
    report_clock_skew -hold -digits 3 >> $reports/flow_clock_skew.rpt
    set setup_slack [sta::worst_slack -max]
    set hold_slack [sta::worst_slack -min]
    set setup_total [sta::total_negative_slack -max]
    set hold_total [sta::total_negative_slack -min]
    set endpoints [llength [sta::endpoints]]
    if {$endpoints == 0 || ![string is double -strict $setup_slack] || abs($setup_slack) > 1e6} {
        fail "no timed path in $mode at $extraction"
    }

    # Put the sign-off run's figures beside the timer's
    set channel [open $signoff_json]
    set report [read $channel]
    close $channel
    set signoff_slack {}
    foreach check {setup hold} {
        set key ${check}_slack_${mode}_${extraction}_ns
        if {![regexp "\"$key\": *(\[-0-9.eE+\]+)" $report -> value]} { fail "the sign-off report has no figure $key" }
        lappend signoff_slack $value
    }
    set channel [open $reports/flow_summary.tsv w]
    puts $channel [format "%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%d" $grade $mode $extraction \
        [lindex $signoff_slack 0] $setup_slack $setup_total [lindex $signoff_slack 1] $hold_slack $hold_total $endpoints]
    close $channel
    puts [format "handoff: %s %s %s setup %.3f ns (sign-off %.3f), hold %.3f ns (sign-off %.3f), %d endpoints" \
        $grade $mode $extraction $setup_slack [lindex $signoff_slack 0] $hold_slack [lindex $signoff_slack 1] $endpoints]
    exit 0
}

# Abstract and timing view of one corner against the netlist's ports
# A wrapper instantiates the block by the abstract and the Liberty cell and ties every port through, so
# the timer links the view and times its arcs.
if {$step eq "abstract"} {
    set corner $::env(HANDOFF_CORNER)
    set lef $handoff/views/$top.lef
    set liberty $handoff/views/${top}_$corner.lib
    set netlist $handoff/views/$top.v
    foreach path [list $lef $liberty $netlist] { require $path }
    set ports [netlist_ports $netlist $top]
    if {![dict size $ports]} { fail "no ports of $top in $netlist" }

    # Write the wrapper
    set directions {}
    set bits {}
    dict for {name direction} $ports {
        set base [regsub {\[\d+\]$} $name {}]
        dict set directions $base $direction
        if {[regexp {\[(\d+)\]$} $name -> index]} { dict lappend bits $base $index }
    }
    set wrapper $handoff/checks/${top}_wrapper.v
    set channel [open $wrapper w]
    puts $channel "// Wrapper of $top for the view read-back, written by flow/handoff.tcl"
    puts $channel "module ${top}_wrapper ([join [dict keys $directions] {, }]);"
    set connections {}
    dict for {base direction} $directions {
        set range ""
        if {[dict exists $bits $base]} { set range "\[[tcl::mathfunc::max {*}[dict get $bits $base]]:[tcl::mathfunc::min {*}[dict get $bits $base]]\] " }
        puts $channel "  $direction $range$base;"
        lappend connections ".$base\($base\)"
    }
    puts $channel "  $top u_block ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel

    read_lef $tech_lef
    read_view "abstract $lef" read_lef $lef
    read_view "timing view $liberty" read_liberty $liberty
    read_view "wrapper $wrapper" read_verilog $wrapper
    read_view "wrapper $wrapper" link_design ${top}_wrapper

    # Compare the pins of the abstract and the timing view with the netlist's ports
    set master [[ord::get_db] findMaster $top]
    if {$master eq "NULL"} { fail "$lef has no macro $top" }
    set lef_pins [lsort [lmap mterm [$master getMTerms] { expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]} }]]
    set liberty_pins [lsort [lmap pin [get_pins u_block/*] { regsub {^u_block/} [get_full_name $pin] {} }]]
    set netlist_pins [lsort [dict keys $ports]]
    if {$lef_pins ne $netlist_pins} {
        fail "abstract pins differ from the netlist's ports: [llength $lef_pins] against [llength $netlist_pins]"
    }
    if {$liberty_pins ne $netlist_pins} {
        fail "$corner timing view pins differ from the netlist's ports: [llength $liberty_pins] against [llength $netlist_pins]"
    }

    # Check that each port reaches the block's pin of its own name, so that buses keep their bit order
    set crossed {}
    foreach name $netlist_pins {
        set reached [lmap pin [get_pins -quiet -of_objects [get_nets -quiet $name]] { get_full_name $pin }]
        if {"u_block/$name" ni $reached} { lappend crossed $name }
    }
    if {[llength $crossed]} { fail "[llength $crossed] ports do not reach the block pin of their name, such as [lrange $crossed 0 4]" }
    set arcs 0
    foreach pin [get_pins u_block/*] { incr arcs [llength [get_timing_edges -from $pin]] }
    if {$arcs == 0} { fail "$corner timing view has no timing arcs" }

    # Time the view with both clocks
    # The block's own clock latency lies in its arcs, so the clocks stay ideal here.
    create_clock -name clk -period $::env(CLK_PERIOD_NS) [get_ports clk]
    create_clock -name axi_clk -period [expr {2.0 * $::env(CLK_PERIOD_NS)}] [get_ports axi_clk]
    set_input_delay 0 -clock clk [all_inputs -no_clocks]
    set_output_delay 0 -clock clk [all_outputs]
    with_output_to_variable paths { report_checks -path_delay min_max -group_path_count 1 }
    if {[string first "No paths found" $paths] >= 0 || ![regexp {slack} $paths]} { fail "$corner timing view times no path" }
    set report $handoff/checks/abstract_$corner.rpt
    set channel [open $report w]
    puts $channel $paths
    close $channel
    puts "handoff: $corner timing view and abstract read back, [llength $netlist_pins] pins match the netlist, $arcs arcs, paths in $report"
    exit 0
}

fail "unknown step $step"
