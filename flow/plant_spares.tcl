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
    set centres [island_centres]
    set served [dict create]
    foreach register [register_centres] {
        lassign $register name x y
        dict incr served [lindex [nearest_island $x $y $centres] 1]
    }
    set island [lindex [lsort -stride 2 -index 1 -integer -decreasing $served] 0]

    # Remove the busiest island with its tie nets
    # The island nearest the most registers goes, so that the distance item fails as well.
    set members [dict get $islands $island]
    foreach net [spare_tie_nets] {
        if {[string match spare_${island}_tie_* [$net getName]]} { odb::dbNet_destroy $net }
    }
    foreach inst $members { odb::dbInst_destroy $inst }
    lassign [dict get $centres $island] x y
    puts [format "plant_spares: removed island %s at (%.1f, %.1f) um, %d cells, nearest island of %d registers" \
        $island [expr {$x / $scale}] [expr {$y / $scale}] [llength $members] [dict get $served $island]]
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
