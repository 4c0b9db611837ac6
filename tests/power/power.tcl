# Power of one activity window

source flow/settings.tcl

set window $::env(POWER_WINDOW)
set layout $::env(POWER_LAYOUT)
set dump $::env(POWER_VCD)
set reports $::env(POWER_REPORTS)
file mkdir $reports
puts "power: $window from $dump on $layout"

# Read the layout and the typical views
# Power is taken at the typical corner, as sign-off takes it. The SRAM's typical view is its only one.
read_db $layout
read_liberty $pdk_root/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $pdk_root/libs.ref/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
read_sdc $function_sdc

# Extract the routed wires, or estimate the placed ones
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    puts "power: extracting the routed wires"
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $rc_rules
    write_spef $reports/layout.spef
    read_spef $reports/layout.spef
    file delete $reports/layout.spef
} else {
    puts "power: estimating the wires of a placed design"
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

# Read the dump's header
set input [open $dump]
fconfigure $input -translation binary
set header {}
while {[gets $input line] >= 0} {
    lappend header $line
    if {[string match {*$enddefinitions*} $line]} break
}

# Declare each pin under the code of its net
# The dump holds the nets of the netlist, and the timer matches a dump's signals to pins only. Every
# instance pin of a dumped net is declared in a copy of the header under the net's code. The pins on
# the bus ports stay undeclared, because a code of a bus cannot stand for one bit, and take the
# activity of their port.
set scopes [dict create]
set nets 0
set unknown 0
foreach line $header {
    if {![regexp {^\s*\$var\s+\S+\s+1\s+(\S+)\s+(\S+)\s+\$end} $line -> code name]} continue
    set net [$block findNet [string trimleft $name \\]]
    if {$net eq "NULL"} {
        incr unknown
        continue
    }
    incr nets
    foreach iterm [$net getITerms] {
        dict lappend scopes [[$iterm getInst] getName] "\$var wire 1 $code [[$iterm getMTerm] getName] \$end"
    }
}
puts "power: $nets nets of the dump name [dict size $scopes] instances, $unknown names are not nets"
if {$nets == 0} {
    error "power: the dump names no net of the layout"
}

# Write the copy with the pins
set activity $reports/pins.vcd
if {[file normalize $activity] eq [file normalize $dump]} {
    error "power: the copy would overwrite the dump $dump"
}
set body [expr {[file size $dump] - [tell $input]}]
set output [open $activity w]
fconfigure $output -translation binary
set placed 0
foreach line $header {
    puts $output $line
    if {[regexp {^\s*\$scope\s+module\s+dut\s+\$end} $line]} {
        dict for {instance pins} $scopes {
            puts $output "\$scope module $instance \$end"
            puts $output [join $pins \n]
            puts $output "\$upscope \$end"
        }
        set placed 1
    }
}
if {!$placed} {
    error "power: the dump has no scope dut"
}
fcopy $input $output -size $body
close $input
close $output

# Read the window's activity
read_vcd -scope dmr_power_tb/bench/dut $activity
file delete $activity
report_activity_annotation > $reports/annotation.rpt

# Report the groups and each macro
set macros [get_cells -filter "ref_name == $sram"]
puts "power: [llength $macros] macros"
report_power -format json -digits 4 > $reports/power.json
report_power -instances $macros -format json -digits 4 > $reports/macros.json
puts "power: $window reports in $reports"

# Break the power down
source tests/power/breakdown.tcl
