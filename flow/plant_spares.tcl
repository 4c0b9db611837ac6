# Planted spare faults

source flow/settings.tcl
source flow/spare_cells.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(PLANT_SOURCE)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set kind $::env(PLANT_KIND)
if {![llength [spare_instances]]} { error "plant_spares: no spare cells in $::env(PLANT_SOURCE)" }

if {$kind eq "island"} {
    # Count the registers that each island serves
    set islands [dict create]
    foreach inst [spare_instances] {
        regexp $spare_name_pattern [$inst getName] -> island
        dict lappend islands $island $inst
    }
    # For each island, find how far the registers that it serves would lie from the next island without it
    set centres [island_centres]
    set served [dict create]
    set stranded [dict create]
    foreach register [register_centres] {
        lassign $register name x y
        lassign [nearest_island $x $y $centres] distance island
        set next [lindex [nearest_island $x $y $centres $island] 0]
        dict incr served $island
        if {![dict exists $stranded $island] || $next > [dict get $stranded $island]} { dict set stranded $island $next }
    }
    set island [lindex [lsort -stride 2 -index 1 -real -decreasing $stranded] 0]

    # Remove the island whose loss strands a register farthest, with its tie nets
    # Up to release 2.0's first build the island nearest the most registers went; with the islands of the
    # build with the window gates, its registers all lay within the distance target of another island, so
    # the distance item passed. The island that leaves a register farthest from the next one goes instead,
    # so that the distance item fails as well wherever one island's loss can make it fail.
    set members [dict get $islands $island]
    foreach net [spare_tie_nets] {
        if {[string match spare_${island}_tie_* [$net getName]]} { odb::dbNet_destroy $net }
    }
    foreach inst $members { odb::dbInst_destroy $inst }
    lassign [dict get $centres $island] x y
    puts [format "plant_spares: removed island %s at (%.1f, %.1f) um, %d cells, nearest island of %d registers, one of them %.1f um from the next island" \
        $island [expr {$x / $scale}] [expr {$y / $scale}] [llength $members] [dict get $served $island] [expr {[dict get $stranded $island] / $scale}]]
} elseif {$kind eq "input"} {
    # Open the D pin of the first spare flop
    set flops {}
    foreach inst [spare_instances] {
        if {[[$inst getMaster] findMTerm RESET_B] ne "NULL"} { lappend flops [$inst getName] }
    }
    set name [lindex [lsort $flops] 0]
    set iterm [[$block findInst $name] findITerm D]
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "plant_spares: $name/D is already open" }
    $iterm disconnect
    puts "plant_spares: disconnected $name/D from [$net getName]"
} else {
    error "plant_spares: PLANT_KIND must be island or input, not $kind"
}

write_def $::env(PLANT_DEF)
puts "plant_spares: wrote $::env(PLANT_DEF)"
