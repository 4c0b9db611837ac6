# Power grid

source flow/settings.tcl
source flow/rules.tcl

read_views
read_db $build/scan/scan.odb
set_thread_count $threads
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

# Connect the supply pins
add_global_connection -net VPWR -inst_pattern .* -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VGND -inst_pattern .* -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VPWR -inst_pattern .* -pin_pattern {^vccd1$} -power
add_global_connection -net VGND -inst_pattern .* -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# Place the met4 straps between reserved tracks
# Each strap is centred midway between two reserved tracks, and the pitch is a whole number of reserved steps,
# so no strap ever covers a reserved track.
lassign [reserved_track_step] track_offset reserved_step
set met4_pitch [expr {$met4_pitch_tracks * $reserved_step / $reserved_every}]
set core_x [expr {double([[$block getCoreArea] xMin]) / $scale}]
set strap_left [expr {$track_offset + $reserved_step / 2 - $strap_width / 2}]
set met4_offset [expr {fmod($strap_left - $core_x + 10 * $reserved_step, $reserved_step) + 2 * $reserved_step}]
set met4_spacing [expr {$met4_pitch / 2 - $strap_width}]
puts [format "pdn: met4 straps %.2f um wide every %.2f um from %.2f um, met5 straps %.2f um every %.2f um" \
    $strap_width $met4_pitch $met4_offset $strap_width $met5_pitch]

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $met4_pitch -spacing $met4_spacing -offset $met4_offset
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $met5_pitch -offset [expr {$met5_pitch / 2}]
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM grid
# The SRAM's vccd1 and vssd1 bars run upright on met4; the core's met5 straps cross them and join them there.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram -halo $macro_halo -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Drop the vias on SRAM supply bars at reserved tracks
# A via4 on a bar within met4's spacing rule of a reserved track puts grid metal on that track, so such bars
# get none. The macro's met3 rings join its bars, and each supply keeps the vias on its other bar.
set dropped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} { error "pdn: [$inst getName]/[[$iterm getMTerm] getName] has no supply net" }
        set bars {}
        foreach shape [$iterm getGeometries] {
            lassign $shape layer box
            if {[$layer getName] eq $reserved_layer} {
                lappend bars [list [on_reserved_track [$box xMin] [$box xMax]] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set kept 0
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} continue
                set via [$box getBlockVia]
                if {$via eq "NULL"} { set via [$box getTechVia] }
                if {[[$via getBottomLayer] getName] ne $reserved_layer} continue
                foreach bar $bars {
                    lassign $bar blocked x_min y_min x_max y_max
                    if {[$box xMax] <= $x_min || [$box xMin] >= $x_max || [$box yMax] <= $y_min || [$box yMin] >= $y_max} continue
                    if {$blocked} {
                        odb::dbSBox_destroy $box
                        incr dropped
                    } else {
                        incr kept
                    }
                    break
                }
            }
        }
        if {!$kept} { error "pdn: [$inst getName] keeps no [$net getName] via off the reserved tracks" }
    }
}
puts "pdn: $dropped vias left out on SRAM supply bars at reserved tracks"

# Check the straps against the reserved tracks
set misses 0
foreach net {VPWR VGND} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $reserved_layer} continue
            if {[on_reserved_track [$box xMin] [$box xMax]]} { incr misses }
        }
    }
}
if {$misses} { error "pdn: $misses supply shapes on reserved $reserved_layer tracks" }
puts "pdn: no supply shape on a reserved track"

# Check that every supply pin reaches the grid
foreach net {VPWR VGND} { check_power_grid -net $net }

# Write the feed points for the drop analysis
# The chip's met5 straps run on across the block's west and east edges at the same pitch, so each of the
# block's met5 straps on that pitch is fed at both of its ends. The grid's extra straps at the core's top
# and bottom edges lie off the pitch and get no feed.
set sources [open $build/pdn/power_sources.toml w]
puts $sources "# Feed points of the supplies, written by flow/pdn.tcl and copied here by make power-sources"
puts $sources "\[power\]"
foreach net {VPWR VGND} {
    set straps {}
    set phases {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]
            set phase [format %.2f [expr {fmod($y, $met5_pitch)}]]
            dict incr phases $phase
            lappend straps [list $phase $y [expr {[$box xMin] / double($scale)}] [expr {[$box xMax] / double($scale)}]]
        }
    }
    set pitch_phase [lindex [lsort -stride 2 -index 1 -integer -decreasing $phases] 0]
    set points {}
    foreach strap $straps {
        lassign $strap phase y x_min x_max
        if {$phase ne $pitch_phase} continue
        lappend points [format {["met5", %.2f, %.2f]} [expr {$x_min + 1.0}] $y] [format {["met5", %.2f, %.2f]} [expr {$x_max - 1.0}] $y]
    }
    if {![llength $points]} { error "pdn: no met5 strap on $net" }
    puts $sources "sources.$net = \[[join $points {, }]\]"
    puts "pdn: [llength $points] feed points on $net at the ends of its met5 straps"
}
close $sources

write_checkpoint_files pdn
