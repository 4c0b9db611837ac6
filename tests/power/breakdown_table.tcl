# Power breakdown tables

set reports [lindex $argv 0]
set windows {workload bypass hold}
set group_order {"clock trunk" "gated branches" "ungated branches" registers combinational "port buffers" "repair buffers" spares "fill and tap" macros}
set columns {classification row instances internal_mw switching_mw leakage_mw total_mw}

# Stop on a fault of the input
proc fail {message} {
    puts "breakdown: FAIL $message"
    exit 1
}

# Read each window's rows
set power [dict create]
set cells [dict create]
foreach window $windows {
    set file $reports/$window/breakdown.tsv
    if {![file exists $file] || [file size $file] == 0} { fail "$file is missing or empty" }
    if {![file exists $reports/$window/power.json] || [file mtime $file] < [file mtime $reports/$window/power.json]} {
        fail "$file is older than the power report beside it"
    }
    set channel [open $file]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    if {[lindex $lines 0] ne [join $columns \t]} { fail "$file has the header '[lindex $lines 0]'" }

    foreach line [lrange $lines 1 end] {
        set fields [split $line \t]
        if {[llength $fields] != 7} { fail "$file: unparsed line '$line'" }
        lassign $fields classification row instances internal switching leakage total
        if {$classification ni {unit group} || ![string is integer -strict $instances]} { fail "$file: unparsed line '$line'" }
        foreach value [list $internal $switching $leakage $total] {
            if {![string is double -strict $value]} { fail "$file: unparsed line '$line'" }
        }
        set key [list $classification $row]
        if {[dict exists $power $window $key]} { fail "$file: the row '$row' appears twice" }
        dict set power $window $key $total
        dict set cells $window $key $instances
    }
}

# Check that the windows share one layout
set keys [lsort [dict keys [dict get $power workload]]]
foreach window $windows {
    if {[lsort [dict keys [dict get $power $window]]] ne $keys} { fail "$window has other rows than the workload" }
    foreach key $keys {
        if {[dict get $cells $window $key] != [dict get $cells workload $key]} {
            fail "$window counts another number of instances in '[lindex $key 1]' than the workload"
        }
    }
}
foreach classification {unit group} {
    if {![llength [lsearch -all -index 0 $keys $classification]]} { fail "no $classification rows" }
}
foreach key $keys {
    if {[lindex $key 0] eq "group" && [lindex $key 1] ni $group_order} { fail "unknown group '[lindex $key 1]'" }
}

# Check that both classifications cover the same instances and power
foreach window $windows {
    set sums {unit {0 0.0} group {0 0.0}}
    dict for {key total} [dict get $power $window] {
        lassign [dict get $sums [lindex $key 0]] count sum
        dict set sums [lindex $key 0] [list [expr {$count + [dict get $cells $window $key]}] [expr {$sum + $total}]]
    }
    lassign [dict get $sums unit] unit_count unit_sum
    lassign [dict get $sums group] group_count group_sum
    if {$unit_count != $group_count || abs($unit_sum - $group_sum) > 0.001 * max($unit_sum, 1e-9)} {
        fail [format "%s: the units hold %d instances and %.4f mW, the groups %d and %.4f mW" $window $unit_count $unit_sum $group_count $group_sum]
    }
}

# Print one classification
proc print_table {classification title rows} {
    global power cells windows
    puts ""
    puts $title
    puts [format "%-18s %7s %10s %10s %10s" $classification cells {*}$windows]
    foreach window $windows {
        dict set totals $window 0.0
        dict set macros $window 0.0
    }
    foreach row $rows {
        set key [list $classification $row]
        set values {}
        foreach window $windows {
            set value [dict get $power $window $key]
            lappend values [format %10.3f $value]
            dict set totals $window [expr {[dict get $totals $window] + $value}]
            if {$row eq "macros"} { dict set macros $window $value }
        }
        puts [format "%-18s %7d %s" $row [dict get $cells workload $key] [join $values " "]]
    }
    puts [format "%-18s %7s %s" "standard cells" "" [join [lmap window $windows { format %10.3f [expr {[dict get $totals $window] - [dict get $macros $window]}] }] " "]]
    puts [format "%-18s %7s %s" total "" [join [lmap window $windows { format %10.3f [dict get $totals $window] }] " "]]
}

# Print the units
# The synthesized units come first by name, then the clock tree, top, the physical cells and the macros.
set units [lmap key $keys { expr {[lindex $key 0] eq "unit" ? [lindex $key 1] : [continue]} }]
set last {"clock tree" top spares "fill and tap" macros}
set unit_rows [concat [lsort [lmap unit $units { expr {$unit in $last ? [continue] : $unit} }]] [lmap unit $last { expr {$unit in $units ? $unit : [continue]} }]]
if {"macros" ni $unit_rows} { fail "no macros unit row" }
print_table unit "Power by unit and window, typical corner, in mW" $unit_rows

# Print the groups
set group_rows [lmap group $group_order { expr {[list group $group] in $keys ? $group : [continue]} }]
if {"macros" ni $group_rows} { fail "no macros group row" }
print_table group "Power by group and window, typical corner, in mW" $group_rows
puts ""
puts "The macro figures are estimates, because the SRAM has a typical view only."
