# Synthesis with stages for equivalence

# Run the flow's own script, with the inner stages written beside its netlist.
# The stages only guide the checker, and the same inputs give the same netlist as the flow's run.
rename synthesize synthesize_flow
proc synthesize {args} {
    synthesize_flow {*}$args -stages $::env(EQUIV_STAGES_DIR)
}

source [file join [file dirname [info script]] synth.tcl]
