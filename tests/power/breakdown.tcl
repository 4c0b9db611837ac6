# Power by unit and group

source flow/rules.tcl
source flow/spare_cells.tcl

set block [ord::get_db_block]
set breakdown_start [clock milliseconds]
set breakdown_file $reports/breakdown.tsv
file delete $breakdown_file
puts "breakdown: $window by unit and by group"

# Find the kind of a cell
proc is_clock_gate {master} { expr {[$master findMTerm GCLK] ne "NULL"} }
proc is_buffer {master} {
    regexp {__(buf|clkbuf|bufbuf|bufinv|inv|clkinv|clkinvlp|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$} [$master getName]
}

# Find a port within a few buffers of a cell
# Timing repair can put its own buffers between a port and the port buffer.
proc near_port {inst depth} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getBTerms]]} { return 1 }
        if {$depth == 0} continue
        foreach other [$net getITerms] {
            set neighbor [$other getInst]
            if {$neighbor ne $inst && [is_buffer [$neighbor getMaster]] && [near_port $neighbor [expr {$depth - 1}]]} { return 1 }
        }
    }
    return 0
}

# Walk the clock networks
# Every cell that a clock reaches is a buffer, an inverter, a clock gate, a register's clock pin, a macro's
# clock pin or an antenna diode. Anything else on a clock net is a fault of the layout, not of a rule here.
set clock_cells [dict create]
set queue {}
foreach clock_port {clk axi_clk} {
    lappend queue [list [[$block findBTerm $clock_port] getNet] 0]
}
while {[llength $queue]} {
    lassign [lindex $queue 0] net gated
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$master getType] eq "CORE_ANTENNACELL"} continue
        if {[$master isBlock] && [string match clk* $pin]} continue
        if {[dict exists $clock_cells $inst]} continue
        if {[is_clock_gate $master] && $pin eq "CLK"} {
            dict set clock_cells $inst $gated
            lappend queue [list [[$inst findITerm GCLK] getNet] 1]
        } elseif {[$master isSequential] && [$iterm isClocked]} {
            continue
        } elseif {[is_buffer $master]} {
            dict set clock_cells $inst $gated
            set output [[$inst getFirstOutput] getNet]
            if {$output ne "NULL"} { lappend queue [list $output $gated] }
        } else {
            error "breakdown: [$inst getName] ([$master getName]) takes the clock net [$net getName] on pin $pin"
        }
    }
}

# Mark the trunks
# The trunk is what the rule check routes on met3 and met4: the port buffers, any buffer up to a root gate,
# and the root gates. The branch buffers that the trunk drives start the ungated branches.
set trunk_cells [dict create]
foreach gate [root_clock_gates] { dict set trunk_cells $gate 1 }
foreach net [clock_trunk_nets] {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { dict set trunk_cells [$iterm getInst] 1 }
    }
}
dict for {inst flag} $trunk_cells {
    if {![dict exists $clock_cells $inst]} { error "breakdown: the trunk cell [$inst getName] is not on a clock network" }
}

# Classify every instance
# The rules, in order of precedence:
#   macro             an SRAM block
#   physical          fill, tap and antenna cells
#   spare             spare_<island>_*, the spare cells and their ties
#   clock gate        a gate cell on a clock (root gates u_gate_*, inferred gates, ECO copies)
#   clock buffer      a buffer or inverter that a clock reaches (tree, balance, port, branch and relay)
#   port buffer       input*, output*, *port_buffer*, scan_in_*_buffer*, scan_out_*_buffer*
#   repair buffer     rebuffer*, hold*, load_slew*, max_cap*, wire*, split*, antload*, antbuf*
#   restructured      remap*, logic that timing repair rebuilt
#   unit cell         u_<unit>.*, or eco_u_<unit>_* from the ECO's patch
#   top cell          _<n>_, its tie copies _<n>__<m>, and eco__<n>_
# Synthesized cells take the unit of their hierarchy prefix. Macros, physical cells and clock buffers are
# units of their own, and port buffers belong to top. Repair buffers and restructured logic carry no prefix,
# so each takes the unit of the synthesized cells that drive it, through other such cells.
set unit_names {}
foreach inst [$block getInsts] {
    if {[regexp {^(u_[A-Za-z0-9_]+)[./]} [$inst getName] -> unit] && $unit ni $unit_names} { lappend unit_names $unit }
}
set eco_units [lsort -command {apply {{a b} { expr {[string length $b] - [string length $a]} }}} $unit_names]

set rule_counts [dict create]
foreach rule {macro physical spare "clock gate" "clock buffer" "port buffer" "repair buffer" restructured "unit cell" "top cell" unmatched} {
    dict set rule_counts $rule 0
}
set unit_of [dict create]
set group_of [dict create]
set added_cells {}
set unexpected {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set type [$master getType]
    set unit ""
    if {[regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> prefix]} {
        set unit $prefix
    } elseif {[regexp {^_[0-9]+_(_[0-9]+)?$|^eco__[0-9]+_$} $name]} {
        set unit top
    } elseif {[string match eco_u_* $name]} {
        foreach candidate $eco_units {
            if {[string match eco_${candidate}_* $name]} { set unit $candidate; break }
        }
    }

    if {[$master isBlock]} {
        set rule macro
        set unit macros
        set group macros
    } elseif {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
        set rule physical
        set unit "fill and tap"
        set group "fill and tap"
    } elseif {[regexp $spare_name_pattern $name]} {
        set rule spare
        set unit spares
        set group spares
    } elseif {[is_clock_gate $master]} {
        set rule "clock gate"
        set group [expr {[dict exists $trunk_cells $inst] ? "clock trunk" : "gated branches"}]
        if {$unit eq ""} { lappend unexpected "$name ([$master getName]) is a clock gate outside the units" }
    } elseif {[dict exists $clock_cells $inst]} {
        set rule "clock buffer"
        set unit "clock tree"
        if {[dict exists $trunk_cells $inst]} {
            set group "clock trunk"
        } elseif {[dict get $clock_cells $inst]} {
            set group "gated branches"
        } else {
            set group "ungated branches"
        }
    } elseif {$unit ne ""} {
        set rule [expr {[string match u_* $unit] ? "unit cell" : "top cell"}]
        set group [expr {[$master isSequential] ? "registers" : "combinational"}]
    } elseif {[regexp {^(input|output)[0-9]+$|^([a-z_]+_)?port_buffer[0-9]*$|^scan_(in|out)_[0-9]+_buffer[0-9]*$} $name]} {
        set rule "port buffer"
        set unit top
        set group "port buffers"
        if {![near_port $inst 4] || ![is_buffer $master]} { lappend unexpected "$name ([$master getName]) is named as a port buffer" }
    } elseif {[regexp {^(rebuffer|hold|load_slew|max_cap|wire|split|antload|antbuf)[0-9]+$} $name]} {
        set rule "repair buffer"
        set group "repair buffers"
        lappend added_cells $inst
        if {![is_buffer $master]} { lappend unexpected "$name ([$master getName]) is named as a repair buffer" }
    } elseif {[regexp {^remap[0-9]+$} $name]} {
        set rule restructured
        set group combinational
        lappend added_cells $inst
    } else {
        set rule unmatched
        set group ""
        lappend unexpected "$name ([$master getName]) matches no rule"
    }
    if {[$master isSequential] && $rule ni {macro spare "unit cell" "top cell" "clock gate"}} {
        lappend unexpected "$name ([$master getName]) is a sequential cell under the rule $rule"
    }
    dict incr rule_counts $rule
    dict set group_of $inst $group
    if {$unit ne ""} { dict set unit_of $inst $unit }
}
dict for {rule count} $rule_counts {
    puts [format "breakdown: rule %-14s %7d instances" $rule $count]
}
if {[llength $unexpected]} {
    foreach line [lrange $unexpected 0 19] { puts "breakdown: $line" }
    error "breakdown: [llength $unexpected] instances fall outside the naming rules"
}

# Give each added cell the unit of its drivers
# The most common unit among the drivers wins, and ties go to the first name. A port counts as top, and a
# macro as the unit that holds it.
proc driver_unit {inst depth} {
    global unit_of
    if {[[$inst getMaster] isBlock] && [regexp {^(u_[A-Za-z0-9_]+)[./]} [$inst getName] -> unit]} { return $unit }
    if {[dict exists $unit_of $inst]} { return [dict get $unit_of $inst] }
    if {$depth > 256} { error "breakdown: no synthesized driver within 256 cells of [$inst getName]" }
    set votes [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getBTerms]]} { dict incr votes top }
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { dict incr votes [driver_unit [$other getInst] [expr {$depth + 1}]] }
        }
    }
    if {![dict size $votes]} { error "breakdown: [$inst getName] has no driver" }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $votes]] 0]
    dict set unit_of $inst $best
    return $best
}
foreach inst $added_cells { driver_unit $inst 0 }

# Sum the power of each class
set sums [dict create]
set counts [dict create]
set instances 0
foreach inst [$block getInsts] {
    set power [sta::instance_power [sta::db_inst_to_sta $inst]]
    if {[llength $power] != 4} { error "breakdown: no power for [$inst getName]" }
    incr instances
    foreach classification {unit group} row [list [dict get $unit_of $inst] [dict get $group_of $inst]] {
        set key [list $classification $row]
        dict incr counts $key
        if {![dict exists $sums $key]} { dict set sums $key {0.0 0.0 0.0 0.0} }
        dict set sums $key [lmap sum [dict get $sums $key] value $power { expr {$sum + 1000.0 * $value} }]
    }
}
if {$instances != [sta::network_leaf_instance_count]} {
    error "breakdown: $instances instances in the layout against [sta::network_leaf_instance_count] in the timer"
}

# Check against the report's total
set channel [open $reports/power.json]
set report [read $channel]
close $channel
if {![regexp {"Total":\s*\{[^\}]*"total":\s*([-+0-9.eE]+)} $report -> reported]} {
    error "breakdown: $reports/power.json has no Total total"
}
set reported_mw [expr {1000.0 * $reported}]
foreach classification {unit group} {
    set total 0.0
    dict for {key power} $sums {
        if {[lindex $key 0] eq $classification} { set total [expr {$total + [lindex $power 3]}] }
    }
    set error_pct [expr {100.0 * abs($total - $reported_mw) / max($reported_mw, 1e-9)}]
    puts [format "breakdown: %s rows sum to %.4f mW against %.4f mW reported (%.4f%%)" $classification $total $reported_mw $error_pct]
    if {$error_pct > 0.1} {
        error "breakdown: the $classification rows miss the reported total by more than 0.1%"
    }
}

# Write the rows
set output [open $breakdown_file.part w]
puts $output [join {classification row instances internal_mw switching_mw leakage_mw total_mw} \t]
foreach key [lsort -index 0 -decreasing [lsort -index 1 [dict keys $sums]]] {
    puts $output [join [list {*}$key [dict get $counts $key] {*}[lmap value [dict get $sums $key] { format %.9g $value }]] \t]
}
close $output
file rename -force $breakdown_file.part $breakdown_file
puts [format "breakdown: %s written in %.1f s" $breakdown_file [expr {([clock milliseconds] - $breakdown_start) / 1000.0}]]
