# ============================================================================
# settings.tcl  Layout settings of katabatic_qrd, by stage
# ============================================================================

proc setting_from_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Speed grade, named as its sign-off configuration. The utilization band
# binds the 1.0 GHz grade and is only reported for the faster one.
set grade             [setting_from_env GRADE katabatic_qrd]
set utilization_band  [setting_from_env UTILIZATION_BAND bind]

# Open items of the project's own checks, one key a line in the pending file.
# Each key starts with the grade's name, so that a row of one grade is never
# read for the other.
set pending_file [file normalize [file join [file dirname [info script]] .. signoff pending]]

proc pending_item {item} {
    set key $::grade.$item
    if {![file exists $::pending_file]} {
        return 0
    }
    set handle [open $::pending_file]
    set rows [split [read $handle] "\n"]
    close $handle
    foreach row $rows {
        if {[regexp -inline {^\S+} $row] eq $key} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Design and run
# ----------------------------------------------------------------------------
set design            katabatic_qrd
set root_dir          [file normalize [file join [file dirname [info script]] ..]]
set netlist           [file normalize [setting_from_env NETLIST     $root_dir/build/synth/katabatic_qrd.v]]
set pnr_dir           [file normalize [setting_from_env PNR_DIR     $root_dir/build/pnr]]
set func_sdc          [file normalize [setting_from_env FUNC_SDC    $root_dir/constraints/func.sdc]]
set shift_sdc         [file normalize [setting_from_env SHIFT_SDC   [file join [file dirname $func_sdc] shift.sdc]]]
set layout_hooks      [file normalize [setting_from_env LAYOUT_HOOKS $root_dir/tools/layout_hooks.tcl]]
set thread_count      [setting_from_env PNR_THREADS 8]

file mkdir $pnr_dir
set_thread_count $thread_count
source $layout_hooks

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

# Fast corner views, for hold from the clock tree on. The SRAM views are
# typical only and serve both corners.
set fast_libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]
set corner_names      {slow fast}
set scene_names       $corner_names

proc read_kit {{corners 0}} {
    global tech_lef cell_lefs macro_lefs slow_libs fast_libs macro_libs platform_dir
    if {$corners} {
        define_corners slow fast
    }
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    source $platform_dir/liberty_suppressions.tcl
    if {!$corners} {
        foreach lib [concat $slow_libs $macro_libs] {
            read_liberty $lib
        }
        return
    }
    foreach lib [concat $slow_libs $macro_libs] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat $fast_libs $macro_libs] {
        read_liberty -corner fast $lib
    }
}

proc read_stage {stage {corners 0}} {
    global pnr_dir
    read_kit $corners
    read_db $pnr_dir/$stage.odb
}

# Both modes once the tree is built: the corners of read_kit time the
# functional mode, and the shift mode gets a scene at each corner. The scan
# enable is free in shift, so that its nets carry slew and both the data
# and the scan inputs of every flop get hold repair.
proc read_modes {} {
    global func_sdc shift_sdc slow_libs fast_libs macro_libs scene_names corner_names
    set ::clock_tree_built 1
    read_sdc -mode func $func_sdc
    read_sdc -mode shift $shift_sdc
    define_scene shift_slow -mode shift -liberty [lmap lib [concat $slow_libs $macro_libs] {file normalize $lib}]
    define_scene shift_fast -mode shift -liberty [lmap lib [concat $fast_libs $macro_libs] {file normalize $lib}]
    set_mode func
    set scene_names [concat $corner_names shift_slow shift_fast]
}

# Parasitics of the routed wires, through a SPEF file so that timing sees them
proc annotate_routes {spef_file} {
    global rcx_rules
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef_file
    read_spef $spef_file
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
# The outline was fixed at RTL freeze from 53% utilization of the
# scan-inserted netlist and a height of 1.3 times the width. The stage
# checks the netlist against it on every run. One row of margin at the
# south and north edges keeps the outer rails inside the die. Macros sit
# on the die's east and west edges. A configuration with an outline of its
# own sets it in its settings file.
set die_width           [setting_from_env DIE_WIDTH 155.412]
set die_height          [setting_from_env DIE_HEIGHT 202.230]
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
set pin_hor_layers      {M4}
set pin_ver_layers      {M5}
set pin_corner_keepout  2.0
set reference_pin_places $root_dir/flow/pin_places.tsv

# Routing: M1 holds the cells' own pins and rails
set signal_layers       M2-M7
set clock_layers        M4-M7

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# The grid ends on M7, whose straps run north to south over the whole
# outline and are the supply pins. The chip's M8 straps cross the block at
# any pitch and offset and drop onto them, and its M9 straps tie in through
# its M8, so M8 and M9 stay free over the block.
set supply_pin_layer    M7
set rail_width          0.018
set rail_pitch          0.540
set m5_strap            {width 0.120 spacing 0.072 pitch  5.400 offset 0.300}
set m6_strap            {width 0.288 spacing 0.096 pitch  5.400 offset 0.513}
set m7_strap            {width 0.544 spacing 0.544 pitch 10.800 offset 2.000}
set m6_m7_cut_pitch     0.078
set chip_strap_layers   {V7 M8 V8 M9}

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
# A strip beside the back of the inner banks and a band above the top bank
# row stay out of the unit guides, for the result bus and the bank logic.
# Without the strip these crowd into the bank channel, where global routing
# overflowed at three times capacity, and without the band the result words
# of units 2 to 4 crowd into the strip's north end.
set place_density       0.62
set max_guide_density   0.70
set unit_guide_type     INCLUSIVE
# UNIT_GUIDES=0 places the units without guides, for comparison runs only
set unit_guides         [setting_from_env UNIT_GUIDES 1]
set unit_result_logic   [setting_from_env UNIT_RESULT_LOGIC 0]
set min_guide_share     0.05
set bank_side_reserve   [setting_from_env BANK_SIDE_RESERVE 8.0]
set bank_top_reserve    [setting_from_env BANK_TOP_RESERVE 4.0]
set unit_pattern        {^((?:[^.]*\.)*?u_unit[^.]*)\.}
set companion_pattern   {^u_sequencer\.g_unit\\?\[(\d+)\\?\]\.}
set control_pattern     {^(u_reg_port|u_reg_file|u_dispatch|u_sequencer|u_compute_reset|u_control_reset)$}
set loop_registers      {u_vector.* g_rotate*.u_real.* g_rotate*.u_imag.*}
set dont_use_cells      {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
set slew_margin         10
# Design repair of the placed and clock tree stages. A configuration whose
# crowded routes lengthen long nets keeps more in hand there.
set drv_slew_margin     [setting_from_env DRV_SLEW_MARGIN $slew_margin]
set cap_margin          10
# PLACE_ROUTABILITY=1 has the global placer look at trial routes and make
# room where they crowd, within the density cap below.
set place_routability   [setting_from_env PLACE_ROUTABILITY 0]
set routability_density 0.80
# SCAN_ENABLE_TREES=1 gives each unit's scan flops a buffer of their own at
# their centre, ahead of design repair, which then builds the unit's scan
# enable tree below it from loads that lie together.
set scan_enable_trees   [setting_from_env SCAN_ENABLE_TREES 0]
set scan_enable_buffer  BUFx12f_ASAP7_75t_R
# PLACE_ROUTE_REPAIR=1 repairs setup and design rules at placement once more
# on the parasitics of a trial global route, which sees the ways round the
# banks and the crowded strips that the placement estimate does not.
set place_route_repair  [setting_from_env PLACE_ROUTE_REPAIR 0]
set setup_margin        0
set routing_adjustment  0.25
set density_bin         10.0
set report_path_count   20

# Spare groups: a regular grid over the rows, one group beside each clock
# gate of the register groups and one at the register port. The mix is
# given in the specification's section on spare cells. ASAP7 has no 2:1
# mux, so the AND-OR cell with an inverter on the select serves as one.
set spare_prefix        spare_
set spare_tie           TIELOx1_ASAP7_75t_R
set spare_mix           {sdfh  SDFHx1_ASAP7_75t_R  nand0 NAND2x1_ASAP7_75t_R nand1 NAND2x1_ASAP7_75t_R
                         nor0  NOR2x1_ASAP7_75t_R  nor1  NOR2x1_ASAP7_75t_R  aoi21 AOI21x1_ASAP7_75t_R
                         oai21 OAI21x1_ASAP7_75t_R xor2  XOR2x1_ASAP7_75t_R  ao22  AO22x1_ASAP7_75t_R
                         inv0  INVx1_ASAP7_75t_R   inv1  INVx1_ASAP7_75t_R   buf   BUFx2_ASAP7_75t_R}
set spare_pitch         26.0
set spare_max_distance  20.0
set spare_gate_pattern  {u_clock_gate\.u_cell$}
set spare_gate_count    [setting_from_env SPARE_GATE_COUNT 12]
set spare_port_pattern  u_reg_port.*

# Repair buffers and free cells join no group, and legalization would push
# those inside a unit's guide out of it, up to 100 um away. Each joins the
# group of the guide that it lies in.
proc legalize_in_guides {} {
    set block [ord::get_db_block]
    set guide_boxes {}
    foreach group [$block getGroups] {
        foreach box [[$group getRegion] getBoundaries] {
            lappend guide_boxes [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        set x [[$inst getBBox] xCenter]
        set y [[$inst getBBox] yCenter]
        foreach guide $guide_boxes {
            lassign $guide group x1 y1 x2 y2
            if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
                $group addInst $inst
                incr joined
                break
            }
        }
    }
    puts "Cells joined to the guide they lie in: $joined"
    detailed_placement
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Clock wires are estimated on M5, whose resistance is about a third of the
# platform's default clock estimate. The tree is built for the slow corner
# with a slew aim under the 60 ps that sign-off allows at typical.
set clock_buffer        BUFx12f_ASAP7_75t_L
set clock_wire_layer    M5
set clock_max_skew      40
set clock_max_slew      60
set unit_gate_pattern   {u_unit\.u_clock_gate\.}
set sram_clock_pin      clk
set sram_buffer_row     5.0
set port_skew_limit     30
set hold_margin         15
set cts_setup_margin    10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set rcx_rules           $platform_dir/rcx_patterns.rules
# PORT_BUDGETS_ON_ROUTES=1 has the leakage and ECO stages read the
# constraints once the routed wires are extracted. The port budgets count
# from the register nearest the mean clock arrival when they are read, and
# read before extraction that is another register than sign-off's: 13 ps
# earlier on the derivative's layout, where the ECO stage then read +19 ps
# on det_ready paths that sign-off failed by 1.9 ps.
set port_budgets_on_routes [setting_from_env PORT_BUDGETS_ON_ROUTES 0]
set route_hold_margin   10
set route_start_slack   [setting_from_env ROUTE_START_SLACK -100]
# ROUTE_GR_REPAIR=1 repairs setup and design rules once more on the global
# routes of the clock tree stage's layout, ahead of the start bound, and
# reroutes only the nets that the repair touched.
set route_gr_repair     [setting_from_env ROUTE_GR_REPAIR 0]
set routed_repair_rounds 3
# Rows hold cells of three implants, and each gap takes fill of its own.
set filler_masters      [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
set droute_end_iter     64

# ----------------------------------------------------------------------------
# Leakage recovery
# ----------------------------------------------------------------------------
# On the routed database each cell takes the next higher threshold where the
# worst setup slack through it stays at or above the margin at SS. The margin
# keeps 5 ps over the 10 ps that the swaps must leave at sign-off, for the
# hold buffers and routes of the ECO stage and for sign-off's extraction,
# which read 2 ps less than the stage on the layout of margin 25. A margin of
# 12 ps left 11.8 ps after the ECO stage. Smaller batches swap back fewer
# cells that share a path with a failing one, and take longer.
set leakage_margin        15
set leakage_batch         500
set leakage_retry_batch   100
set leakage_undo_rounds   4
# The clock tree keeps its thresholds. The port delays are taken from the
# register nearest the mean clock arrival when the constraints are read, so
# a slower tree moves every port path once the next stage reads them, which
# the swapping session cannot see. With the tree swapped on the release 1.0
# layout, the worst setup slack read 25.0 ps in the session and 13.6 ps in
# the ECO stage; on the gated layout at a 12 ps margin, 605 of 943 clock
# cells went to RVT and the ECO stage read 1.2 ps.
set leakage_clock_cells   0
set leakage_fixed_cells   {^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)}
set leakage_histogram_bin 10
set leakage_histogram_top 300

# ----------------------------------------------------------------------------
# Reports behind the tree
# ----------------------------------------------------------------------------
# Worst slack, total negative slack and failing ends of one corner
proc corner_slack {corner side} {
    set paths [find_timing_paths -path_delay $side -corner $corner -slack_max 0 \
                   -group_path_count 1000000 -endpoint_path_count 1]
    set worst [sta::time_sta_ui [[lindex [find_timing_paths -path_delay $side -corner $corner \
                                              -sort_by_slack -group_path_count 1] 0] slack]]
    set total 0.0
    foreach path $paths {
        set total [expr {$total + [sta::time_sta_ui [$path slack]]}]
    }
    return [list $worst $total [llength $paths]]
}

# Micro-rotation loop: every path that starts and ends at the datapath
# registers of one unit, worst path per endpoint, into reports/. Returns a
# dictionary by unit of its register count and its paths, worst first.
proc report_loop_paths {stage {report_dir ""}} {
    global pnr_dir loop_registers
    set block [ord::get_db_block]
    if {$report_dir eq ""} {
        set report_dir $pnr_dir/reports
    }
    file mkdir $report_dir
    set loop_file [open $report_dir/${stage}_loop_paths.tsv w]
    puts $loop_file "unit\tslack_ps\tstartpoint\tendpoint"
    set loop_summary {}
    set loops [dict create]
    set loop_units [lsort -dictionary [lmap group [$block getGroups] {
                        string range [$group getName] [string length guide_] end}]]
    if {![llength $loop_units]} {
        error "no unit guides, so no unit to report loop paths for"
    }
    foreach unit $loop_units {
        set registers {}
        set data_pins {}
        foreach pattern $loop_registers {
            foreach cell [get_cells -quiet $unit.$pattern] {
                if {![get_property $cell is_sequential]} {
                    continue
                }
                lappend registers $cell
                foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
                    if {[get_property $pin lib_pin_name] eq "D"} {
                        lappend data_pins $pin
                    }
                }
            }
        }
        if {![llength $registers] || [llength $data_pins] != [llength $registers]} {
            error "found [llength $registers] datapath registers and [llength $data_pins] data pins under $unit"
        }
        set paths [find_timing_paths -path_delay max -from $registers -to $data_pins \
                       -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
        set worst ""
        set failing 0
        foreach path $paths {
            set slack [sta::time_sta_ui [$path slack]]
            puts $loop_file [format "%s\t%.1f\t%s\t%s" $unit $slack \
                                 [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            if {$slack < 0} {
                incr failing
            }
        }
        lappend loop_summary [format "%-24s %5d registers %5d endpoints  worst %7.1f ps  %5d failing" \
                                  $unit [llength $registers] [llength $paths] $worst $failing]
        dict set loops [string map {\\ {}} $unit] [dict create registers [llength $registers] paths $paths]
    }
    close $loop_file
    set loop_report [open $report_dir/${stage}_loop_summary.rpt w]
    puts $loop_report [join $loop_summary \n]
    puts [join $loop_summary \n]
    close $loop_report
    return $loops
}

# Slack, clock figures and port registers of a stage, into reports/
proc stage_reports {stage} {
    global pnr_dir corner_names scene_names unit_gate_pattern port_skew_limit report_path_count
    set block [ord::get_db_block]
    set report_dir $pnr_dir/reports
    file mkdir $report_dir
    set lines {}

    # Slack by mode and corner
    foreach scene $scene_names {
        foreach side {max min} check {setup hold} {
            lassign [corner_slack $scene $side] worst total count
            lappend lines [format "%-10s %-6s worst %8.1f ps  total %10.1f ps  failing %6d" \
                               $scene $check $worst $total $count]
        }
    }

    # Clocks: latency spread, skew and the slowest register clock pin
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set found [::clock_arrival::sinks $name]
        dict for {corner pins} $found {
            set times [dict values $pins]
            set mean [::clock_arrival::mean $pins]
            set slowest 0.0
            foreach pin [dict keys $pins] {
                set slowest [expr {max($slowest, [get_property $pin slew_max])}]
            }
            lappend lines [format "%-5s clock %-8s %5d registers  latency %6.1f to %6.1f, mean %6.1f ps  clock pin slew up to %5.1f ps" \
                               $corner $name [llength $times] [tcl::mathfunc::min {*}$times] \
                               [tcl::mathfunc::max {*}$times] $mean $slowest]
        }
        foreach corner $corner_names {
            with_output_to_variable skew [list report_clock_skew -clocks $name -corner $corner -digits 1]
            regexp {([-0-9.]+)\s+setup skew} $skew -> setup_skew
            if {[info exists setup_skew]} {
                lappend lines [format "%-5s clock %-8s setup skew %6.1f ps" $corner $name $setup_skew]
                unset setup_skew
            }
        }
    }

    # Registers on port paths against the mean arrival of their clock
    set port_registers {}
    set port_cells [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
                           [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
    foreach cell $port_cells {
        if {[get_full_name $cell] ne ""} {
            dict set port_registers [get_full_name $cell] 1
        }
    }
    set worst_gap 0.0
    set far {}
    foreach clock [all_clocks] {
        dict for {corner pins} [::clock_arrival::sinks [get_name $clock]] {
            set mean [::clock_arrival::mean $pins]
            dict for {pin time} $pins {
                set inst [get_full_name [get_property $pin instance]]
                if {![dict exists $port_registers $inst]} {
                    continue
                }
                set gap [expr {$time - $mean}]
                set worst_gap [expr {max($worst_gap, abs($gap))}]
                if {abs($gap) > $port_skew_limit} {
                    lappend far [format "%-5s %-8s %-60s %+6.1f ps" $corner [get_name $clock] $inst $gap]
                }
            }
        }
    }
    lappend lines [format "port registers %d, largest gap to the mean %5.1f ps, %d over %s ps" \
                       [dict size $port_registers] $worst_gap [llength $far] $port_skew_limit]
    set far_file [open $report_dir/${stage}_port_registers.rpt w]
    puts $far_file [join $far \n]
    close $far_file

    # Unit clock gates: arrival at the gate and the enable's slack
    foreach inst [$block getInsts] {
        if {![regexp $unit_gate_pattern [$inst getName]]} {
            continue
        }
        set name [$inst getName]
        set clock_pin [get_pins $name/CLK]
        set enable_pin [get_pins $name/ENA]
        foreach corner $corner_names {
            with_output_to_variable text [list report_arrival -scene $corner -digits 3 $clock_pin]
            set early nan
            set late nan
            regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
            set enable_slack [sta::time_sta_ui [[lindex [find_timing_paths -path_delay max -corner $corner \
                                                              -to $enable_pin -group_path_count 1] 0] slack]]
            lappend lines [format "%-5s gate %-44s clock at %6.1f to %6.1f ps  enable slack %7.1f ps" \
                               $corner $name $early $late $enable_slack]
        }
    }

    set summary [open $report_dir/${stage}_summary.rpt w]
    puts $summary [join $lines \n]
    close $summary
    puts "---- ${stage}_summary.rpt"
    puts [join $lines \n]

    foreach scene $scene_names {
        report_checks -path_delay max -corner $scene -group_path_count $report_path_count \
            -fields {slew cap fanout} -format full_clock_expanded > $report_dir/${stage}_${scene}_setup.rpt
        report_checks -path_delay min -corner $scene -group_path_count $report_path_count \
            -fields {slew cap fanout} -format full_clock_expanded > $report_dir/${stage}_${scene}_hold.rpt
    }
    foreach corner $corner_names {
        report_clock_skew -corner $corner > $report_dir/${stage}_${corner}_skew.rpt
        report_clock_latency -corner $corner > $report_dir/${stage}_${corner}_latency.rpt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_drv.rpt
}
