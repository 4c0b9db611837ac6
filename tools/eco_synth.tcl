# Synthesis of the release 1.1 ECO
# Runs the release's synthesis script unchanged, with its synthesize step extended by ECO_SYNTH_MODE:
#   record  the build also writes the choices of its operators to ECO_SYNTH_CHOICES (report_choices)
#   like    the operators are built as in the recorded build (synthesize -like ECO_SYNTH_CHOICES)
# Recorded on release 1.0's RTL and followed on the patched RTL, the arithmetic that the patch leaves alone
# keeps release 1.0's structure, so that the ECO database can be proved equal to the patched RTL's netlist.

set eco_synth_mode $::env(ECO_SYNTH_MODE)
set eco_synth_choices $::env(ECO_SYNTH_CHOICES)
if {$eco_synth_mode ni {record like}} { error "eco synthesis: ECO_SYNTH_MODE is $eco_synth_mode, not record or like" }
if {$eco_synth_mode eq "like" && ![file exists $eco_synth_choices]} { error "eco synthesis: no choices in $eco_synth_choices" }

rename synthesize release_synthesize
proc synthesize {args} {
    global eco_synth_mode eco_synth_choices
    if {$eco_synth_mode eq "like"} { lappend args -like $eco_synth_choices }
    release_synthesize {*}$args
    if {$eco_synth_mode eq "record"} {
        report_choices > $eco_synth_choices
        puts "synthesis: choices of the operators in $eco_synth_choices"
    }
}
source [file join [file dirname [info script]] synth.tcl]
