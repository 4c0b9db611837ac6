# Scan insertion

source flow/settings.tcl

read_views
read_db $build/floorplan/floorplan.odb
set_thread_count $threads
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every flip-flop for its scan twin
# The new cell takes the old name and nets. Its SCD input stays open until the chains are stitched after
# global placement.
set swapped {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin $master]
    if {$twin eq "NULL"} continue

    set name [$inst getName]
    $inst rename ${name}_plain
    set scan [odb::dbInst_create $block $twin $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { [$scan findITerm [[$iterm getMTerm] getName]] connect $net }
    }
    odb::dbInst_destroy $inst
    [$scan findITerm SCE] connect $scan_enable
    dict incr swapped "[$master getName] -> [$twin getName]"
}
set count 0
dict for {pair number} $swapped {
    puts "scan: $number $pair"
    incr count $number
}
puts "scan: $count flip-flops swapped for scan flip-flops"

# Open the clock gates in shift
# Synthesis ties the test enable of the gates that it infers; every gate takes scan_en instead.
set gates 0
foreach inst [$block getInsts] {
    set test_enable [$inst findITerm SCE]
    if {$test_enable eq "NULL" || [[$inst getMaster] findMTerm GCLK] eq "NULL"} continue
    if {[$test_enable getNet] ne $scan_enable} {
        $test_enable disconnect
        $test_enable connect $scan_enable
    }
    incr gates
}
puts "scan: $gates clock gates take scan_en as their test enable"


write_checkpoint_files scan
