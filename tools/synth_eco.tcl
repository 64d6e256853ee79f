# =============================================================================
# synth_eco.tcl : the release's gatesyn script, built like an earlier run
# =============================================================================

# The release's script runs unchanged. Its synthesize call builds the
# operators as the run named by SYNTH_LIKE did, so that logic outside the
# change keeps its gates and the ECO's netlist can be proved against the new
# one, and every run writes its own choices for a later one.
rename synthesize synthesize_as_written

proc synthesize {args} {
    if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
        lappend args -like $::env(SYNTH_LIKE)
    }
    synthesize_as_written {*}$args
    report_choices > $::env(SYNTH_OUT)/choices.txt
}

source [file join [file dirname [info script]] synth.tcl]
