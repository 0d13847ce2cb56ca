# ============================================================================
# layout_hooks.tcl  Layout tool commands behind the flow's own procedures
# ============================================================================
# The layout stages call these procedures, so that options that only this
# layout tool takes stay out of the flow. The values come from
# flow/settings.tcl.

# ----------------------------------------------------------------------------
# Slew, capacitance and fanout
# ----------------------------------------------------------------------------
# The scan enable is under case analysis in the functional mode, which the
# stages repair, and without -case_ports its net keeps every load
# unbuffered.
proc repair_drivers {} {
    global drv_slew_margin cap_margin
    repair_design -slew_margin $drv_slew_margin -cap_margin $cap_margin -case_ports
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# The tree builder spends skew on timing unless -max_skew bounds it.
proc build_clock_trees {} {
    global clock_buffer clock_max_skew clock_max_slew
    clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
        -max_skew $clock_max_skew -max_slew $clock_max_slew
}

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------
# Rounds of repair on extracted parasitics, each routed and extracted again,
# in every scene that is defined. Its design repair, which runs only where a
# limit is broken, buffers the scan enable too: a routed scan enable net of
# the four-carrier derivative reached 453 ps of slew against 320 ps.
proc repair_on_routes {} {
    global routed_repair_rounds route_hold_margin rcx_rules droute_end_iter
    repair_routed_timing -rounds $routed_repair_rounds \
        -hold_margin $route_hold_margin \
        -extract_args [list -ext_model_file $rcx_rules] \
        -design_args [list -case_ports] \
        -route_args [list -droute_end_iter $droute_end_iter]
}

# ----------------------------------------------------------------------------
# Routing check
# ----------------------------------------------------------------------------
proc check_routes {report_file} {
    detailed_route -check_only -output_drc $report_file
}
