# Idle power table

package require json

set reports [lindex $argv 0]
set stage [lindex $argv 1]
set windows {workload bypass hold}
set failures {}

# Scale the absolute figures with the clock rate
# The targets in mW were set at 75 MHz (13.333 ns) and grow with the rate, 1.2 times at 90 MHz.
if {![info exists ::env(CLK_PERIOD_NS)]} {
    puts "power: FAIL CLK_PERIOD_NS is not set"
    exit 1
}
set rate_scale [expr {13.333 / $::env(CLK_PERIOD_NS)}]
puts [format "power: clk period %s ns, absolute targets scaled by %.3f" $::env(CLK_PERIOD_NS) $rate_scale]

# Note a failure and go on
proc fail {message} {
    lappend ::failures $message
    puts "power: FAIL $message"
}

# Read a whole file
proc read_file {name} {
    set channel [open $name]
    set text [read $channel]
    close $channel
    return $text
}

# Read each window's reports
set least_annotated_pct 95.0
foreach window $windows {
    set folder $reports/$window
    foreach name {annotation.rpt power.json macros.json} {
        if {![file exists $folder/$name] || [file size $folder/$name] == 0} {
            puts "power: FAIL $window: $folder/$name is missing or empty"
            exit 1
        }
    }

    # Check the activity annotation
    # The dump must give the activity of nearly every pin, or the defaults would set the figure.
    set counts [dict create]
    foreach line [split [read_file $folder/annotation.rpt] \n] {
        if {[string trim $line] eq ""} continue
        if {[regexp {^\s*(\S+)\s+([0-9]+)\s*$} $line -> source count]} {
            dict set counts $source $count
        } elseif {![regexp {^Unannotated pins:} $line]} {
            fail "$window: unparsed annotation line '$line'"
        }
    }
    if {![dict exists $counts vcd] || ![dict exists $counts unannotated]} {
        fail "$window: the annotation report lacks its vcd or unannotated count"
        continue
    }
    set all 0
    dict for {source count} $counts { incr all $count }
    set annotated_pct [expr {100.0 * [dict get $counts vcd] / max($all, 1)}]
    puts [format "power: %s annotates %d of %d pins from the dump (%.1f%%)" $window [dict get $counts vcd] $all $annotated_pct]
    if {$annotated_pct < $least_annotated_pct} {
        fail [format "%s: only %.1f%% of the pins have activity from the dump, less than %.0f%%" $window $annotated_pct $least_annotated_pct]
    }

    # Take the groups
    if {[catch {json::json2dict [read_file $folder/power.json]} groups]} {
        fail "$window: power.json does not parse: $groups"
        continue
    }
    foreach group {Sequential Combinational Clock Macro Pad Total} {
        foreach kind {internal switching leakage total} {
            if {![dict exists $groups $group $kind]} {
                fail "$window: power.json lacks $group $kind"
                dict set groups $group $kind 0.0
            }
        }
    }

    # Take the standard cells as all but the macros
    foreach kind {internal switching leakage total} {
        set cells [expr {[dict get $groups Total $kind] - [dict get $groups Macro $kind]}]
        dict set power $window cells $kind [expr {1000.0 * $cells}]
    }
    dict set power $window macro [expr {1000.0 * [dict get $groups Macro total]}]

    # Take each macro
    if {[catch {json::json2dict [read_file $folder/macros.json]} instances]} {
        fail "$window: macros.json does not parse: $instances"
        continue
    }
    if {[llength $instances] == 0} {
        fail "$window: the macro report lists no macro"
    }
    set macro_sum 0.0
    foreach instance $instances {
        if {![dict exists $instance name] || ![dict exists $instance total]} {
            fail "$window: a macro entry lacks its name or total"
            continue
        }
        dict set power $window each [dict get $instance name] [expr {1000.0 * [dict get $instance total]}]
        set macro_sum [expr {$macro_sum + 1000.0 * [dict get $instance total]}]
    }

    # Check that the macro group holds the macros alone
    set macro_group [dict get $power $window macro]
    if {abs($macro_sum - $macro_group) > 0.01 * max($macro_group, 0.01)} {
        fail [format "%s: the macro group (%.3f mW) differs from the sum of the macros (%.3f mW)" $window $macro_group $macro_sum]
    }
}
if {[llength $failures] > 0} {
    puts "power: FAIL [llength $failures] problems in the reports"
    exit 1
}

# Print the table
set full [dict get $power workload cells total]
if {$full <= 0.0} {
    puts "power: FAIL the workload's standard-cell power is not positive"
    exit 1
}
puts ""
set design [expr {$stage eq "route" ? "routed" : $stage eq "place" ? "placed" : $stage}]
puts "Standard-cell power of the $design design by window, typical corner, in mW"
puts [format "%-10s %10s %10s %10s %10s %8s %10s" window internal switching leakage total ratio macros]
foreach window $windows {
    set cells [dict get $power $window cells]
    set ratio [expr {100.0 * [dict get $cells total] / $full}]
    dict set power $window ratio $ratio
    puts [format "%-10s %10.3f %10.3f %10.5f %10.3f %7.1f%% %10.3f" $window \
        [dict get $cells internal] [dict get $cells switching] [dict get $cells leakage] \
        [dict get $cells total] $ratio [dict get $power $window macro]]
}

# Print each macro against the assumed figure
# The larger of the Liberty's figure at full load and the assumed one is the one taken.
set assumed_macro_mw [expr {3.0 * $rate_scale}]
puts ""
puts [format "Macro power in mW, against the %.1f mW a macro at full rate that the requirements assume" $assumed_macro_mw]
puts [format "%-26s %9s %9s %9s %9s" macro workload bypass hold taken]
foreach name [lsort [dict keys [dict get $power workload each]]] {
    set row {}
    foreach window $windows {
        if {![dict exists $power $window each $name]} {
            fail "$window: no power for macro $name"
            lappend row 0.0
        } else {
            lappend row [dict get $power $window each $name]
        }
    }
    set taken [expr {max([lindex $row 0], $assumed_macro_mw)}]
    set source [expr {[lindex $row 0] >= $assumed_macro_mw ? "Liberty" : "assumed"}]
    puts [format "%-26s %9.3f %9.3f %9.3f %9.3f %s" $name {*}$row $taken $source]
}
puts "The macro figures are estimates, because the SRAM has a typical view only."

# Judge the idle windows
# Bypass and hold are held to the idle limit each on its own.
set limit_pct 15.0
puts ""
foreach window {bypass hold} {
    set ratio [dict get $power $window ratio]
    if {$ratio > $limit_pct} {
        fail [format "%s standard-cell power is %.1f%% of the workload's, over the limit of %.0f%%" $window $ratio $limit_pct]
    } else {
        puts [format "power: %s standard-cell power is %.1f%% of the workload's (limit %.0f%%)" $window $ratio $limit_pct]
    }
}

# Judge the figures against release 1.1's
# Release 1.2 recovers power against release 1.1's own figures from this script on its routed database,
# and the bypass figure is also held in mW, so that a larger workload figure cannot buy its ratio.
# Release 2.0 scales the mW targets with the clock rate.
set baseline_workload_mw 61.421
set baseline_bypass_mw 8.824
set targets [list \
    bypass ratio 12.0 "%" "of the workload's" \
    bypass mw [expr {0.85 * $baseline_bypass_mw * $rate_scale}] " mW" [format "85%% of release 1.1's %s mW at 75 MHz, times %.3f" $baseline_bypass_mw $rate_scale] \
    hold ratio 4.1 "%" "of the workload's" \
    workload mw [expr {0.97 * $baseline_workload_mw * $rate_scale}] " mW" [format "97%% of release 1.1's %s mW at 75 MHz, times %.3f" $baseline_workload_mw $rate_scale]]
foreach {window kind limit unit against} $targets {
    set value [expr {$kind eq "ratio" ? [dict get $power $window ratio] : [dict get $power $window cells total]}]
    set text [format "%s standard-cell power %.3f%s against at most %.3f%s (%s)" $window $value $unit $limit $unit $against]
    if {$value > $limit} {
        fail $text
    } else {
        puts "power: $text"
    }
}
if {[llength $failures] > 0} {
    puts "power: FAIL idle power"
    exit 1
}
puts "power: PASS idle power"
