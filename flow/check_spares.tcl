# Spare cell check

# Run the items under a catch
# The script sources itself once inside it, so that an error anywhere ends in a FAIL line and exit 1.
if {![info exists spare_check_running]} {
    set spare_check_running 1
    if {[catch {source [info script]} message]} {
        puts "check_spares: FAIL (error: $message)"
        exit 1
    }
    exit 0
}

source flow/settings.tcl
source flow/rules.tcl
source flow/spare_cells.tcl

set failures {}
proc report {item flaws text} {
    global failures
    if {[llength $flaws]} {
        lappend failures $item
        set more [expr {[llength $flaws] > 5 ? " ..." : ""}]
        puts "check_spares: $item FAIL, $text: [join [lrange $flaws 0 4] {, }]$more"
    } else {
        puts "check_spares: $item ok, $text"
    }
}
proc give_up {text} {
    puts "check_spares: FAIL ($text)"
    exit 1
}

# Read the settings of the run
foreach name {CHECK_DEF SPARE_LIST SPARE_ROUTED} {
    if {![info exists ::env($name)]} { give_up "$name is not set" }
}
set layout $::env(CHECK_DEF)
set spare_list $::env(SPARE_LIST)
set routed $::env(SPARE_ROUTED)
if {$routed ni {0 1}} { give_up "SPARE_ROUTED must be 0 or 1, not \"$routed\"" }
foreach file [list $layout $spare_list] {
    if {![file readable $file]} { give_up "cannot read $file" }
}

# Read the spare list
# Every line must be the header or a full row, so that no spare is skipped unseen.
puts "check_spares: reading $spare_list"
set channel [open $spare_list]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
if {[lindex $lines 0] ne "instance,cell,island,x_um,y_um,orient"} { give_up "$spare_list has no header" }
set listed [dict create]
set line_number 1
foreach line [lrange $lines 1 end] {
    incr line_number
    set fields [split $line ,]
    lassign $fields name cell island x y orient
    if {[llength $fields] != 6 || ![regexp $spare_name_pattern $name -> name_island] || $name_island ne $island ||
        ![regexp {^sky130_fd_sc_hd__[a-z0-9_]+$} $cell] || ![string is double -strict $x] || ![string is double -strict $y] ||
        $orient ni {R0 R90 R180 R270 MX MY MXR90 MYR90} || [dict exists $listed $name]} {
        give_up "$spare_list line $line_number unreadable: $line"
    }
    dict set listed $name [list $cell $island $x $y $orient]
}
if {![dict size $listed]} { give_up "$spare_list lists no spares" }

# Read the spares that a metal-only change used
# Their inputs and outputs join the design, so the tie, output and design-net items pass them over. Each must
# be a listed spare, and stays held to its place by the frozen item.
set used [dict create]
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
    set used_list $::env(SPARE_USED)
    if {![file readable $used_list]} { give_up "cannot read $used_list" }
    set channel [open $used_list]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    if {[lindex $lines 0] ne "instance,cell,role"} { give_up "$used_list has no header" }
    foreach line [lrange $lines 1 end] {
        lassign [split $line ,] name cell role
        if {![dict exists $listed $name] || [lindex [dict get $listed $name] 0] ne $cell || $role eq "" || [dict exists $used $name]} {
            give_up "$used_list line unreadable or not a listed spare: $line"
        }
        dict set used $name $role
    }
    if {![dict size $used]} { give_up "$used_list lists no spares" }
    puts "check_spares: [dict size $used] spares used by a change, from $used_list"
}

# Read the layout
puts "check_spares: reading $layout"
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $layout
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set spares [spare_instances]
if {![llength $spares]} { give_up "no spare cells in $layout" }
set spare_names [lmap inst $spares { $inst getName }]

# Group the spares by island
set tie_master sky130_fd_sc_hd__$spare_tie
set islands [dict create]
set ties [dict create]
foreach inst $spares {
    regexp $spare_name_pattern [$inst getName] -> island
    dict lappend islands $island $inst
    if {[$inst getName] eq "spare_${island}_tie"} { dict set ties $island $inst }
}

# Check the mix of each island
set flaws {}
dict for {island members} $islands {
    set found [dict create]
    foreach inst $members {
        set master [[$inst getMaster] getName]
        if {[$inst getName] eq "spare_${island}_tie"} {
            set kind [expr {$master eq $tie_master ? "tie" : "tie of $master"}]
        } elseif {[regexp "^spare_${island}_(.+)_\[0-9\]+\$" [$inst getName] -> cell] && $master eq "sky130_fd_sc_hd__$cell"} {
            set kind $cell
        } else {
            set kind "[$inst getName] of $master"
        }
        dict incr found $kind
    }
    set expected [dict merge $spare_mix {tie 1}]
    foreach kind [lsort -unique [concat [dict keys $expected] [dict keys $found]]] {
        set want [expr {[dict exists $expected $kind] ? [dict get $expected $kind] : 0}]
        set have [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
        if {$have < $want} { lappend flaws "island $island missing [expr {$want - $have}] $kind" }
        if {$have > $want} { lappend flaws "island $island extra [expr {$have - $want}] $kind" }
    }
}
set listed_islands [lsort -unique [lmap {name row} $listed { lindex $row 1 }]]
set found_islands [lsort [dict keys $islands]]
foreach island $listed_islands {
    if {$island ni $found_islands} { lappend flaws "island $island missing" }
}
foreach island $found_islands {
    if {$island ni $listed_islands} { lappend flaws "island $island not in the list" }
}
set mix_size [tcl::mathop::+ {*}[dict values $spare_mix]]
report mix $flaws "[llength $found_islands] islands in the DEF, [llength $listed_islands] in the list, each to hold $mix_size spare cells and one $spare_tie tie"

# Check the share of the standard cells
set standard [standard_cell_count]
set spare_count [expr {[llength $spares] - [dict size $ties]}]
set share [expr {double($spare_count) / $standard}]
lassign $spare_share share_low share_high
report share [expr {$share < $share_low || $share > $share_high ? {{outside the bounds}} : {}}] [format "%d spare cells of %d standard cells, %.2f%%, bounds %.0f%% to %.0f%%" $spare_count $standard \
    [expr {100 * $share}] [expr {100 * $share_low}] [expr {100 * $share_high}]]

# Check the distance of every register to its nearest island
set centres [island_centres]
set registers [register_centres]
set beyond {}
set farthest {0 none none}
set limit [expr {$spare_distance * $scale}]
foreach register $registers {
    lassign $register name x y
    set nearest [nearest_island $x $y $centres]
    if {[lindex $nearest 0] > $limit} { lappend beyond $name }
    if {[lindex $nearest 0] > [lindex $farthest 0]} { set farthest [list [lindex $nearest 0] $name [lindex $nearest 1]] }
}
lassign $farthest distance name island
if {![llength $registers]} { lappend beyond "no registers found" }
report distance $beyond [format "%d registers, farthest %s at %.1f um from island %s, %d beyond %.0f um" \
    [llength $registers] $name [expr {$distance / $scale}] $island [llength $beyond] $spare_distance]

# Check the tie connections
# Every input of a spare must hang on a tie net of its own island that only that island's tie cell drives.
# The reset of every flop and every input of the clock gate must be on the low net.
set flaws {}
set inputs 0
foreach inst $spares {
    regexp $spare_name_pattern [$inst getName] -> island
    if {[$inst getName] eq "spare_${island}_tie" || [dict exists $used [$inst getName]]} continue
    set gate [expr {[$inst findITerm GCLK] ne "NULL"}]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        incr inputs
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        set net [$iterm getNet]
        if {$net eq "NULL"} { lappend flaws "$pin open"; continue }
        set drivers {}
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { lappend drivers "[[$other getInst] getName]/[[$other getMTerm] getName]" }
        }
        foreach bterm [$net getBTerms] { lappend drivers [$bterm getName] }
        set low_net [expr {$drivers eq [list spare_${island}_tie/LO]}]
        if {!$low_net && $drivers ne [list spare_${island}_tie/HI]} {
            lappend flaws "$pin on [$net getName] driven by [expr {[llength $drivers] ? [join $drivers +] : {nothing}}]"
        } elseif {!$low_net && ($gate || [[$iterm getMTerm] getName] eq "RESET_B")} {
            lappend flaws "$pin on the high net"
        }
    }
}

# Check the loads of the tie nets
# A tie net is any net on a tie cell's output or with a tie net's name, and its island is the tie's.
set tie_nets [dict create]
foreach net [spare_tie_nets] {
    regexp $spare_name_pattern [$net getName] -> island
    dict set tie_nets $net $island
}
dict for {island tie} $ties {
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { dict set tie_nets [$iterm getNet] $island }
    }
}
dict for {net island} $tie_nets {
    foreach iterm [$net getITerms] {
        set owner [[$iterm getInst] getName]
        if {![regexp "^spare_${island}_" $owner]} { lappend flaws "[$net getName] reaches $owner/[[$iterm getMTerm] getName]" }
    }
    foreach bterm [$net getBTerms] { lappend flaws "[$net getName] reaches port [$bterm getName]" }
}
report ties $flaws "$inputs spare inputs, [dict size $tie_nets] tie nets, [llength $flaws] misconnected"

# Check that the outputs are open
set flaws {}
set outputs 0
foreach inst $spares {
    if {[regexp {^spare_[0-9]+_tie$} [$inst getName]] || [dict exists $used [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend flaws "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
        }
    }
}
report outputs $flaws "$outputs spare outputs, [llength $flaws] on a net with another pin or port"

# Check that no spare net reaches the design
set flaws {}
set nets {}
foreach inst $spares {
    if {[dict exists $used [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $net in $nets} continue
        lappend nets $net
        foreach other [$net getITerms] {
            if {![regexp $spare_name_pattern [[$other getInst] getName]]} {
                lappend flaws "[$net getName] reaches [[$other getInst] getName]/[[$other getMTerm] getName]"
            }
        }
        foreach bterm [$net getBTerms] { lappend flaws "[$net getName] reaches port [$bterm getName]" }
    }
}
report "scan and clock" $flaws "[llength $nets] signal nets on spare pins, [llength $flaws] connections to a design cell or port (covers scan chains, the clock tree, resets and ports)"

# Check that the spares stay where the list put them
set flaws {}
dict for {name row} $listed {
    lassign $row cell island x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { lappend flaws "$name missing"; continue }
    lassign [$inst getLocation] inst_x inst_y
    if {[[$inst getMaster] getName] ne $cell} { lappend flaws "$name is [[$inst getMaster] getName]" }
    if {$inst_x != round($x * $scale) || $inst_y != round($y * $scale) || [$inst getOrient] ne $orient} {
        lappend flaws [format "%s at %.3f %.3f %s" $name [expr {double($inst_x) / $scale}] [expr {double($inst_y) / $scale}] [$inst getOrient]]
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend flaws "$name [$inst getPlacementStatus]" }
}
foreach name $spare_names {
    if {![dict exists $listed $name]} { lappend flaws "$name not in the list" }
}
report frozen $flaws "[dict size $listed] listed spare and tie cells, [llength $spare_names] in the DEF, [llength $flaws] not as listed"

# Check the layers of the tie wiring
# A via counts on each of its metal layers, so via2 and up fail along with met3 and up.
if {$routed} {
    set top_layer [lindex [split $spare_tie_layers -] end]
    set top_level [[[[ord::get_db] getTech] findLayer $top_layer] getRoutingLevel]
    set high_nets {}
    set unrouted {}
    set above [dict create]
    set wired 0
    set shapes 0
    foreach net [dict keys $tie_nets] {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        set layers [lmap shape [wire_shapes $net] { lindex $shape 0 }]
        if {![llength $layers]} { lappend unrouted "[$net getName] unrouted"; continue }
        incr wired
        incr shapes [llength $layers]
        foreach name $layers {
            if {[[[[ord::get_db] getTech] findLayer $name] getRoutingLevel] <= $top_level} continue
            dict incr above $name
            if {"[$net getName] on $name" ni $high_nets} { lappend high_nets "[$net getName] on $name" }
        }
    }
    set flaws [concat $high_nets $unrouted]
    set counts [expr {[dict size $above] ? [join [lmap {name count} $above { expr {"$count on $name"} }] {, }] : "none"}]
    report layers $flaws "$wired tie nets wired with $shapes metal shapes, [llength $unrouted] unrouted, $counts above $top_layer"
} else {
    puts "check_spares: layers not checked, the design is not routed (SPARE_ROUTED=0)"
}

# Report the verdict
if {[llength $failures]} {
    puts "check_spares: FAIL ([join $failures {, }])"
    exit 1
}
puts "check_spares: PASS ([expr {$routed ? 8 : 7}] items held[expr {$routed ? "" : ", layers not checked"}][expr {[dict size $used] ? ", [dict size $used] used spares passed over by the tie, output and design-net items" : ""}])"
