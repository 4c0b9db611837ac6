# Worst paths of a placed trial
# Reads a stage's database with the flow's constraints at the slow corner, estimates the wires from placement
# and lists the worst setup endpoints with their start points, for the trial placements of a speed grade.
# TRIAL_STAGE names the stage (place by default) and TRIAL_COUNT the number of endpoints.

source flow/settings.tcl

set stage [expr {[info exists ::env(TRIAL_STAGE)] ? $::env(TRIAL_STAGE) : "place"}]
set count [expr {[info exists ::env(TRIAL_COUNT)] ? $::env(TRIAL_COUNT) : 400}]
read_views
read_db $build/$stage/$stage.odb
read_flow_constraints
source $platform/setRC.tcl
set_thread_count $threads
if {$stage ne "place" && $stage ne "spares"} { set_propagated_clock [all_clocks] }
estimate_parasitics -placement
report_worst_slack -max
report_tns
set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
set out [open $build/$stage/trial_paths.tsv w]
puts $out "slack_ns\tstart\tend\tlevels"
foreach path $paths {
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set levels [llength [get_property $path points]]
    puts $out [format "%.3f\t%s\t%s\t%d" $slack $start $end $levels]
}
close $out
puts "trial_paths: [llength $paths] endpoints in $build/$stage/trial_paths.tsv"
