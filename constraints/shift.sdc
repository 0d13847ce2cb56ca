# ============================================================================
# shift.sdc  Scan shift mode constraints
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================
# Both clocks take the same tester edge in shift, so they are timed together
# and the path from the ctl_clk flops through the lockup latch into the clk
# flops of chain 0 is checked.
create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name ctl_clk -period 10000 [get_ports ctl_clk]

set_clock_uncertainty -setup 30  [get_clocks clk]
set_clock_uncertainty -setup 120 [get_clocks ctl_clk]
set_clock_uncertainty -hold  10  [get_clocks {clk ctl_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Drivers, loads and derates
# ============================================================================
source [file join [file dirname [info script]] ports.tcl]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they carry a wider derate.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ============================================================================
# clk ports
# ============================================================================
# The tester strobes every port at 30% of the shift period, resets and
# scan_en included. scan_en is left free in this mode, so that its paths
# to the scan flops and to the test enable of every clock gate are timed
# for setup and hold, from the shift edge before capture to the edge after.
source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set compute_inputs  [concat $channel_inputs $detector_inputs $compute_scan_inputs [get_ports rst_n]]
set compute_outputs [concat $channel_outputs $detector_outputs $scan_outputs]

set_input_delay  {*}$compute -max 3000 $compute_inputs
set_input_delay  {*}$compute -min 0    $compute_inputs
set_output_delay {*}$compute -max 3000 $compute_outputs
set_output_delay {*}$compute -min 0    $compute_outputs

# ============================================================================
# ctl_clk ports
# ============================================================================
set control [at_mean_arrival ctl_clk]
set control_inputs [concat $register_inputs $control_scan_inputs [get_ports ctl_rst_n]]

set_input_delay  {*}$control -max 3000 $control_inputs
set_input_delay  {*}$control -min 0    $control_inputs
set_output_delay {*}$control -max 3000 $register_outputs
set_output_delay {*}$control -min 0    $register_outputs
