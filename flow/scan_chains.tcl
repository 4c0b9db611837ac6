# Scan chain stitching

# Order registers along a band serpentine
# Bands of scan_band_height follow each other up or down as asked, and x turns at each band.
proc serpentine {registers direction} {
    global scan_band_height scale
    set band [expr {round($scan_band_height * $scale)}]
    set keyed {}
    foreach register $registers {
        lassign $register inst x y
        set row [expr {$y / $band}]
        if {$direction eq "down"} { set row [expr {-$row}] }
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

# Group the scan registers by clock branch
# Two neighbours of a chain on different branches of the tree see the skew between the branches on their shift
# path, and in one layout 1,648 of 3,375 such links needed hold cells against 11 of 4,392 links inside a branch.
# Each chain therefore stays on one branch: a root gate, or the branch buffer of a clock without one.
set groups {}
set group_clock {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock eq ""} { error "scan: no clock port behind [$inst getName]" }
    set root [branch_root [$inst findITerm CLK]]
    if {$root eq "NULL"} { error "scan: no clock branch above [$inst getName]" }
    set group [$root getName]
    lassign [$inst getLocation] x y
    dict lappend groups $group [list $inst $x $y]
    dict set group_clock $group $clock
}

# Share the scan ports between the branches
# Each branch gets the chains that its registers need within the limit, and every further chain goes to the
# branch with the most registers a chain, so that the longest chain is as short as the count allows.
set scan_ins [lsort -dictionary [lmap bterm [$block getBTerms] { expr {[string match scan_in* [$bterm getName]] ? [$bterm getName] : [continue]} }]]
set chain_total [llength $scan_ins]
set chain_counts {}
dict for {group registers} $groups {
    dict set chain_counts $group [expr {int(ceil(double([llength $registers]) / $scan_chain_limit))}]
}
set assigned [tcl::mathop::+ {*}[dict values $chain_counts]]
if {$assigned > $chain_total} { error "scan: [dict size $groups] branches need $assigned chains, and there are $chain_total" }
for {} {$assigned < $chain_total} {incr assigned} {
    set fullest ""
    dict for {group registers} $groups {
        set load [expr {double([llength $registers]) / [dict get $chain_counts $group]}]
        if {$fullest eq "" || $load > $fullest_load} {
            set fullest $group
            set fullest_load $load
        }
    }
    dict incr chain_counts $fullest
}

# Order each branch into chains
# Registers are cut into upright stripes of equal count, and each chain climbs the west half of its stripe
# and comes down the east half, so that both of its ends lie on the south side, where the scan pins are.
set chains {}
foreach group [lsort [dict keys $groups]] {
    set registers [dict get $groups $group]
    set count [llength $registers]
    set stripes [dict get $chain_counts $group]
    if {$stripes < 1 || ceil(double($count) / $stripes) > $scan_chain_limit} {
        error "scan: $count registers of $group do not fit $stripes chains of $scan_chain_limit"
    }
    set domain [dict get $group_clock $group]
    set by_x [lsort -integer -index 1 $registers]
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
        set members [lrange $by_x [expr {$stripe * $count / $stripes}] [expr {($stripe + 1) * $count / $stripes - 1}]]
        set half [expr {[llength $members] / 2}]
        set order [concat [serpentine [lrange $members 0 [expr {$half - 1}]] up] [serpentine [lrange $members $half end] down]]
        lappend chains [list $domain $order]
    }
    puts "scan: branch $group of $domain has $count scan registers in $stripes chains"
}

# Keep each synchronizer's first stage right ahead of its second
# A chain that ended on a first stage, or went on from it to another register, would give that stage a
# second load, which the synchronizer must not have.
set moved 0
foreach first [lmap inst [$block getInsts] { expr {[regexp $synchronizer_first_stage [$inst getName]] ? $inst : [continue]} }] {
    set second "NULL"
    foreach iterm [[[$first findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCD] ne "NULL"} { set second [$iterm getInst] }
    }
    if {$second eq "NULL"} { error "scan: no second stage behind [$first getName]" }
    set index 0
    foreach chain $chains {
        lassign $chain domain order
        set order [lsearch -all -inline -not -exact $order $first]
        set position [lsearch -exact $order $second]
        if {$position >= 0} { set order [linsert $order $position $first] }
        lset chains $index [list $domain $order]
        incr index
    }
    incr moved
}
puts "scan: $moved synchronizer first stages kept ahead of their second stages"

# Stitch the chains to the scan ports
# The scan outputs leave through the buffers that the netlist already gives them; the inputs get one each.
set buffer_master sky130_fd_sc_hd__buf_4
set index 0
foreach chain $chains {
    lassign $chain domain order
    set scan_in [$block findBTerm scan_in\[$index\]]
    set scan_out [$block findBTerm scan_out\[$index\]]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "scan: no scan port pair $index" }

    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_in\[$index\]]
        $scan_in connect $previous
    }
    foreach inst $order {
        set data [$inst findITerm SCD]
        $data disconnect
        $data connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    set out_net [$scan_out getNet]
    set driver "NULL"
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne "NULL" && [regexp {__buf_[0-9]+$} [[$driver getMaster] getName]]} {
        [$driver findITerm A] disconnect
        [$driver findITerm A] connect $previous
    } else {
        $scan_out disconnect
        $scan_out connect $previous
        insert_buffer -buffer_cell $buffer_master -net [get_nets [$previous getName]] \
            -buffer_name scan_out_${index}_buffer -net_name scan_out_${index}_net
    }
    insert_buffer -buffer_cell $buffer_master -net [get_nets [[$scan_in getNet] getName]] \
        -buffer_name scan_in_${index}_buffer -net_name scan_in_${index}_net
    puts "scan: chain $index on $domain, [llength $order] registers"
    incr index
}

# Remove tie cells left without loads
set ties 0
foreach inst [$block getInsts] {
    if {![regexp {__conb_} [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
    }
    if {$loads} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            $iterm disconnect
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
    incr ties
}
puts "scan: $ties tie cells left without loads removed"
