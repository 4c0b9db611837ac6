# Synthesis of dmr_top

lassign $argv design_file output_folder threads parameters
set pdk_library $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set platform $::env(FLOW_HOME)/platforms/sky130hd
set sram sky130_sram_2kbyte_1rw1r_32x512_8

# Read the top-level keys of the design file
proc read_design {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set tokens [regexp -all -inline {"(?:[^"\\]|\\.)*"|[\[\]\{\}:,]|[^\s\[\]\{\}:,"]+} $text]
    set design {}
    set depth 0
    set key ""
    set value {}
    set expect_key 1
    foreach token $tokens {
        switch -- $token {
            "\{" - "\[" {
                incr depth
                if {$depth == 1} { set expect_key 1 }
            }
            "\}" - "\]" {
                incr depth -1
                if {$depth == 1 && $key ne ""} { dict set design $key $value; set key ""; set value {} }
            }
            ":" { if {$depth == 1} { set expect_key 0 } }
            "," {
                if {$depth == 1} {
                    if {$key ne ""} { dict set design $key $value; set key ""; set value {} }
                    set expect_key 1
                }
            }
            default {
                set word [string trim $token \"]
                if {$depth == 1 && $expect_key} { set key $word } elseif {$depth == 1 || $depth == 2} { lappend value $word }
            }
        }
    }
    return $design
}
set design [read_design $design_file]
set top [dict get $design top]
puts "synthesis: top $top, [llength [dict get $design files]] files from $design_file"

# Libraries
set_thread_count $threads
read_liberty $pdk_library/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $output_folder/../views/$sram.lib
read_lef -tech $platform/lef/sky130_fd_sc_hd.tlef
read_lef -library $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $output_folder/../views/$sram.lef
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}

# Registers as written
# Registers keep their names and polarity, so that the sign-off's register-by-register comparison with the RTL holds.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Fine-grained clock gates
set_clock_gating -cells sky130_fd_sc_hd__sdlclkp_2 -min_bits 4

# Units kept for their cell counts
# Logic is still optimised across their borders.
set_keep_hierarchy -all -across

# Sources and constraints
set include_options {}
foreach folder [expr {[dict exists $design inc] ? [dict get $design inc] : {}}] { lappend include_options -include $folder }
foreach parameter [split $parameters ,] { lappend include_options -parameter $parameter }
read_rtl -top $top {*}$include_options {*}[dict get $design files]
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Build
synthesize -stages $output_folder/stages
report_results
write_netlist -flat -paths $output_folder/$top.v
write_hints $output_folder/hints
write_register_record $output_folder/registers.tsv
report_cell_usage > $output_folder/cells.txt

# Count cells by module
set counts {}
set areas {}
set master_areas {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![dict exists $master_areas $master]} { dict set master_areas $master [get_property [get_lib_cells */$master] area] }
    set module [expr {[regexp {^\\?(u_[^./]+)[./]} [get_full_name $cell] -> unit] ? $unit : "top"}]
    dict incr counts $module
    if {![dict exists $areas $module]} { dict set areas $module 0.0 }
    dict set areas $module [expr {[dict get $areas $module] + [dict get $master_areas $master]}]
}
set report [open $output_folder/modules.txt w]
puts $report [format "%-16s %8s %12s" module cells area_um2]
foreach module [lsort [dict keys $counts]] {
    puts $report [format "%-16s %8d %12.1f" $module [dict get $counts $module] [dict get $areas $module]]
}
close $report
puts "synthesis: [llength [get_cells *]] cells, counts by module in $output_folder/modules.txt"
