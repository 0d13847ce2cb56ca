# ============================================================================
# handoff_hooks.tcl  Layout tool options of the hand-off sessions
# ============================================================================

# ----------------------------------------------------------------------------
# Tied inputs
# ----------------------------------------------------------------------------
# The layout tool times the inputs of a gate that share one net as switching
# together, which reads such a gate faster on the early side than sign-off
# and the open timer do. They time each input alone.
proc time_tied_inputs_alone {} {
    set_joint_inputs 0
}
