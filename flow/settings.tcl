# ============================================================================
# settings.tcl  Layout settings of katabatic_qrd, by stage
# ============================================================================

proc setting_from_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# ----------------------------------------------------------------------------
# Design and run
# ----------------------------------------------------------------------------
set design            katabatic_qrd
set root_dir          [file normalize [file join [file dirname [info script]] ..]]
set netlist           [file normalize [setting_from_env NETLIST     $root_dir/build/synth/katabatic_qrd.v]]
set pnr_dir           [file normalize [setting_from_env PNR_DIR     $root_dir/build/pnr]]
set func_sdc          [file normalize [setting_from_env FUNC_SDC    $root_dir/constraints/func.sdc]]
set thread_count      [setting_from_env PNR_THREADS 8]

file mkdir $pnr_dir
set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
set platform_dir      $::env(FLOW_HOME)/platforms/asap7
set lef_dir           $platform_dir/lef
set lib_dir           $platform_dir/lib/NLDM
set tech_lef          $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs         [list $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
                            $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
                            $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set input_macro       fakeram_256x128
set bank_macro        fakeram7_64x256
set macro_lefs        [list $lef_dir/$input_macro.lef $lef_dir/$bank_macro.lef]
set macro_libs        [list $lib_dir/$input_macro.lib $lib_dir/$bank_macro.lib]
set site_name         asap7sc7p5t

# Slow corner views, cells first so that they set the time unit
set slow_libs {}
foreach vt {RVT LVT SLVT} {
    lappend slow_libs \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

proc read_kit {} {
    global tech_lef cell_lefs macro_lefs slow_libs macro_libs platform_dir
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    source $platform_dir/liberty_suppressions.tcl
    foreach lib [concat $slow_libs $macro_libs] {
        read_liberty $lib
    }
}

proc read_stage {stage} {
    global pnr_dir
    read_kit
    read_db $pnr_dir/$stage.odb
}

proc write_stage {stage} {
    global pnr_dir
    write_db $pnr_dir/$stage.odb
    write_def $pnr_dir/$stage.def
}

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# One row of margin at the south and north edges keeps the outer rails
# inside the die. Macros sit on the die's east and west edges.
set target_utilization  0.53
set aspect_ratio        1.3
set core_margin_y       0.270
set macro_halo          2.0
set input_channel       6.0
set bank_channel        12.0
set bank_gap            4.0
set row_height          0.270
set site_width          0.054
set m4_pitch            0.048
set m5_pitch            0.048
set m5_offset           0.012

# Scan flops and the lockup latch count in the outline before they exist
set scan_twins          {DFFHQN SDFH}
set lockup_master       DLLx1_ASAP7_75t_R

# Taps: every cell must lie within 30 um of one
set tap_master          TAPCELL_ASAP7_75t_R
set tap_distance        25
set min_tapped_row      4.0

# Pins
set pin_hor_layers      {M4 M6}
set pin_ver_layers      {M5}
set pin_corner_keepout  2.0

# Routing: M1 holds the cells' own pins and rails
set signal_layers       M2-M7
set clock_layers        M4-M7

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set supply_pin_layer    M9
set rail_width          0.018
set rail_pitch          0.540
set m5_strap            {width 0.120 spacing 0.072 pitch  5.400 offset 0.300}
set m6_strap            {width 0.288 spacing 0.096 pitch  5.400 offset 0.513}
set m7_strap            {width 0.544 spacing 0.544 pitch 10.800 offset 2.000}
set m8_strap            {width 1.600 spacing 1.600 pitch 21.600 offset 4.000}
set m9_strap            {width 1.600 spacing 1.600 pitch 21.600 offset 4.000}
set m6_m7_cut_pitch     0.078
set m8_m9_cut_pitch     0.114

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set chain_count         12
set chain_tolerance     0.10
set scan_enable_port    scan_en
set scan_in_port        scan_in
set scan_out_port       scan_out
set control_clock_port  ctl_clk
set clock_gate_pattern  {^ICG}
set sync_first_pattern  {\.first_stage}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# A strip beside the back of the inner banks stays out of the unit guides,
# for the result bus and the bank logic. Without it these crowd into the
# bank channel, where global routing overflowed at three times capacity.
set place_density       0.62
set max_guide_density   0.70
set unit_guide_type     INCLUSIVE
set min_guide_share     0.05
set bank_side_reserve   10.0
set unit_pattern        {^((?:[^.]*\.)*?u_unit[^.]*)\.}
set companion_pattern   {^u_sequencer\.g_unit\\?\[(\d+)\\?\]\.}
set control_pattern     {^(u_reg_port|u_reg_file|u_dispatch|u_sequencer|u_compute_reset|u_control_reset)$}
set loop_registers      {u_vector.* g_rotate*.u_real.* g_rotate*.u_imag.*}
set dont_use_cells      {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
set slew_margin         10
set cap_margin          10
set setup_margin        0
set routing_adjustment  0.25
set density_bin         10.0
set report_path_count   20
