# ============================================================================
# eco.tcl  Last timing repair of both modes on the routed database
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_stage leakage 1

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Both modes at both corners. Shift times the two clocks together, so the
# register port crossing and the reset pins have hold checks there that the
# functional constraints waive.
if {$port_budgets_on_routes} {
    annotate_routes $pnr_dir/eco_start.spef
}
read_modes
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set report_dir $pnr_dir/reports
file mkdir $report_dir
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------
# Whatever the route stage left in either mode is repaired here, and the
# changed nets are routed again. A clean database passes through unchanged.
annotate_routes $pnr_dir/eco_start.spef
stage_reports eco_start
remove_fillers
repair_on_routes

# ----------------------------------------------------------------------------
# Fill and checks
# ----------------------------------------------------------------------------
filler_placement $filler_masters
global_connect
check_placement
set antenna_count [check_antennas -report_file $report_dir/eco_antenna.rpt]
set wiring_faults [check_wiring]
check_routes $report_dir/eco_drc.rpt
puts "Antenna violations: $antenna_count, wiring faults: $wiring_faults"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_db $pnr_dir/eco.odb
write_def $pnr_dir/eco.def
write_verilog -remove_cells $filler_masters $pnr_dir/eco.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
annotate_routes $pnr_dir/eco.spef
stage_reports eco
