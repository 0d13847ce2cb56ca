# ============================================================================
# route.tcl  Global and detailed routing, fill and final views
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_stage cts 1

# The functional mode alone is repaired here, and the ECO stage repairs
# both. Both are reported at the end.
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set report_dir $pnr_dir/reports
file mkdir $report_dir
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Without -allow_congestion the router stops the stage on any overflow.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $report_dir/route_congestion.rpt
estimate_parasitics -global_routing
stage_reports global_route

# Setup and hold are repaired on the detailed routes, not on these. A full
# repair here, and the whole global route of the repaired design that it
# needs, took a root net of the clock the long way round, and setup fell from -18 to
# -101 ps. With less capacity held back the route stayed, but detailed
# routing then left 150 violations where the result bus passes north of the
# banks. The slack here carries the slew of long nets that are not yet
# buffered, so the bound below only stops a design far off.
# A configuration whose result bus nets run long round the crowded strip
# repairs them on these routes. The router then reroutes only the touched
# nets, so the clock nets keep their routes.
if {$route_gr_repair} {
    puts [format "Setup on global routes before repair: %.1f ps" [sta::worst_slack -max]]
    global_route -start_incremental
    repair_drivers
    repair_timing -setup -setup_margin 0
    legalize_in_guides
    global_route -end_incremental
    estimate_parasitics -global_routing
    puts [format "Setup on global routes after repair: %.1f ps" [sta::worst_slack -max]]
    stage_reports global_route_repaired
}
lassign [corner_slack slow max] worst_setup
if {$worst_setup < $route_start_slack} {
    error "setup misses by [format %.1f $worst_setup] ps on global routes, past the\
           $route_start_slack ps at which detailed routing starts"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -droute_end_iter $droute_end_iter -output_drc $report_dir/route_drc.rpt -verbose 1
write_db $pnr_dir/routed.odb

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------
repair_on_routes

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Every gap in every row is filled. Taps stay where they are.
filler_placement $filler_masters
global_connect
check_placement

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set antenna_count [check_antennas -report_file $report_dir/route_antenna.rpt]
set wiring_faults [check_wiring]
check_routes $report_dir/route_drc_final.rpt
puts "Antenna violations: $antenna_count, wiring faults: $wiring_faults"

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $pnr_dir/final.odb
write_def $pnr_dir/final.def
write_verilog -remove_cells $filler_masters $pnr_dir/final.v

read_modes
annotate_routes $pnr_dir/final.spef
stage_reports route
