# Spare buffer on a design net

# Hang the input of a spare buffer on the data net of the register nearest any island
# The output stays open, so the function is unchanged while two nets are rewired in metal.
set centres [island_centres]
set nearest {}
foreach register [register_centres] {
    lassign $register name x y
    set data [[$block findInst $name] findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
    lassign [nearest_island $x $y $centres] distance island
    if {![llength $nearest] || $distance < [lindex $nearest 0]} { set nearest [list $distance $island [$data getNet]] }
}
lassign $nearest distance island net
set spare [$block findInst spare_${island}_buf_4_0]
set input [$spare findITerm A]
$spare setDoNotTouch 0
[$input getNet] setDoNotTouch 0
$input disconnect
$input connect $net
puts [format "eco: [$spare getName]/A moved to %s, %.1f um from the island" [$net getName] [expr {$distance / 1000.0}]]
