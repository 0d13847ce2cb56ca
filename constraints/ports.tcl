# ============================================================================
# ports.tcl  Port groups, drivers and loads of every mode
# ============================================================================

# ============================================================================
# Port groups
# ============================================================================
set channel_inputs    [get_ports {ch_valid ch_data[*]}]
set channel_outputs   [get_ports ch_ready]
set detector_inputs   [get_ports det_ready]
set detector_outputs  [get_ports {det_valid det_data[*]}]
set register_inputs   [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs  [get_ports {reg_ack reg_rdata[*]}]
set scan_outputs      [get_ports {scan_out[*]}]

# Chain 0 starts with the ctl_clk flops behind its lockup latch, so its input
# is timed on ctl_clk. Every other chain input, and scan_en, is on clk.
set control_scan_inputs [get_ports {scan_in[0]}]
set compute_scan_inputs [get_ports {
    scan_en
    scan_in[1]  scan_in[2]  scan_in[3]  scan_in[4]  scan_in[5]  scan_in[6]
    scan_in[7]  scan_in[8]  scan_in[9]  scan_in[10] scan_in[11]
}]

# ============================================================================
# Drivers
# ============================================================================
# The hand-off timing views are written without drivers, because a model
# would otherwise count the driving cell into every arc of the block.
if {![info exists ::views_without_drivers] || !$::views_without_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# ============================================================================
# Loads
# ============================================================================
set_load 5  $channel_outputs
set_load 10 $detector_outputs
set_load 5  $register_outputs
set_load 5  $scan_outputs
