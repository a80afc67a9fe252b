# ----------------------------------------------------------------------------
# equivalence_synth.tcl : synthesis again, keeping its stages for eqcheck
# ----------------------------------------------------------------------------

# synth.tcl runs unchanged, with its synthesize call extended by -stages, so
# the stages describe the same netlist as the flow's. equivalence.sh compares
# the two netlists byte for byte before it uses them as hints.
rename synthesize synthesize_as_written
proc synthesize {args} {
    synthesize_as_written {*}$args -stages $::env(EQUIV_STAGES)
}

source [file join [file dirname [info script]] synth.tcl]
