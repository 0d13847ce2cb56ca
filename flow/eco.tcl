# ============================================================================
# eco.tcl  Scan enable slew and shift hold on the routed database
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_stage final 1

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Shift times both clocks together, so the register port crossing and the
# reset pins have hold checks there that the functional constraints waive.
# The scan enable is left free: held constant, its nets carry no slew, and
# the scan enable tree of unit 2 reached 423 ps at SS against 320.
set shift_sdc [file join [file dirname $func_sdc] shift.sdc]
set ::clock_tree_built 1
read_sdc $shift_sdc
unset_case_analysis [get_ports $scan_enable_port]
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set report_dir $pnr_dir/reports
file mkdir $report_dir
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------
# Hold checks do not depend on the period, so the shift timing covers the
# functional hold checks as well. Setup in the functional mode is judged by
# sign-off after this stage.
remove_fillers
repair_routed_timing -rounds $routed_repair_rounds \
    -hold_margin $route_hold_margin \
    -extract_args [list -ext_model_file $rcx_rules] \
    -route_args [list -droute_end_iter $droute_end_iter]

# ----------------------------------------------------------------------------
# Fill and checks
# ----------------------------------------------------------------------------
filler_placement $filler_masters
global_connect
check_placement
set antenna_count [check_antennas -report_file $report_dir/eco_antenna.rpt]
set wiring_faults [check_wiring]
detailed_route -check_only -output_drc $report_dir/eco_drc.rpt
puts "Antenna violations: $antenna_count, wiring faults: $wiring_faults"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_db $pnr_dir/eco.odb
write_def $pnr_dir/eco.def
write_verilog -remove_cells $filler_masters $pnr_dir/eco.v

extract_parasitics -ext_model_file $rcx_rules
report_check_types -max_slew -max_capacitance -violators > $report_dir/eco_drv.rpt
foreach corner $corner_names {
    report_checks -path_delay min -corner $corner -group_path_count $report_path_count \
        -format end > $report_dir/eco_${corner}_shift_hold.rpt
    lassign [corner_slack $corner min] worst total count
    puts [format "%-5s shift hold worst %8.1f ps  total %10.1f ps  failing %6d" $corner $worst $total $count]
}
