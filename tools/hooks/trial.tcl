# Trials

# Open a trial that can be taken back with its wiring, and close it, keeping it or not.
proc trial_begin {} { begin_trial }
proc trial_end {keep} {
    if {$keep} { end_trial -keep } else { end_trial -undo }
}
