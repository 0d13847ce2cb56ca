# ============================================================================
# func_1g2.sdc  Functional mode constraints, 1.2 GHz grade
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================
create_clock -name clk     -period 833  [get_ports clk]
create_clock -name ctl_clk -period 4000 [get_ports ctl_clk]

set_clock_uncertainty -setup 30  [get_clocks clk]
set_clock_uncertainty -setup 120 [get_clocks ctl_clk]
set_clock_uncertainty -hold  10  [get_clocks {clk ctl_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================
# Scan shift is held off: every scan flop captures its functional input and
# every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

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
# clk interfaces
# ============================================================================
source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]

# Channel input, west edge
set_input_delay  {*}$compute -max 400 $channel_inputs
set_input_delay  {*}$compute -min 0   $channel_inputs
set_output_delay {*}$compute -max 400 $channel_outputs
set_output_delay {*}$compute -min 0   $channel_outputs

# Detector output, east edge
set_input_delay  {*}$compute -max 450 $detector_inputs
set_input_delay  {*}$compute -min 0   $detector_inputs
set_output_delay {*}$compute -max 450 $detector_outputs
set_output_delay {*}$compute -min 0   $detector_outputs

# Scan ports, 30% of the period
set_input_delay  {*}$compute -max 250 $compute_scan_inputs
set_input_delay  {*}$compute -min 0   $compute_scan_inputs
set_output_delay {*}$compute -max 250 $scan_outputs
set_output_delay {*}$compute -min 0   $scan_outputs

# ============================================================================
# ctl_clk interfaces
# ============================================================================
set control [at_mean_arrival ctl_clk]

# Register port
set_input_delay  {*}$control -max 2000 $register_inputs
set_input_delay  {*}$control -min 0    $register_inputs
set_output_delay {*}$control -max 2000 $register_outputs
set_output_delay {*}$control -min 0    $register_outputs

# Scan input of the control chain, 30% of the period
set_input_delay  {*}$control -max 1200 $control_scan_inputs
set_input_delay  {*}$control -min 0    $control_scan_inputs

# ============================================================================
# Register port crossing
# ============================================================================
# One clk period bounds every path between the asynchronous clocks. The
# holding registers load at the same edge as the request or acknowledge level
# that they travel with, and the other side reads them only after that level
# has passed its two-flop synchronizer, two or more of its own cycles later.
# A skew under one period of the faster clock is then sampled whole.
set crossing_bound 833

# Request level, address and write data from the control side
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ctl_clk] -to [get_clocks clk]
# Acknowledge level, read data and the compute reset state from the compute side
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ctl_clk]
# Hold does not apply between asynchronous clocks: the bound above stays.
set_false_path -hold -from [get_clocks ctl_clk] -to [get_clocks clk]
# Hold does not apply between asynchronous clocks: the bound above stays.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ctl_clk]

# ============================================================================
# Reset inputs
# ============================================================================
# rst_n and ctl_rst_n are asynchronous at the pins and reach only the first
# stage of their two-flop synchronizers. Each gets an input delay of zero at
# its clock's source only so that the timer counts the path as clocked. The
# bound below replaces the setup check, and hold does not apply.
set_input_delay -clock clk     0 [get_ports rst_n]
set_input_delay -clock ctl_clk 0 [get_ports ctl_rst_n]

# Reset pins are bounded like the crossing, one clk period to the synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n ctl_rst_n}]
# Asynchronous reset pins have no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n ctl_rst_n}]
