# ============================================================================
# handoff_readback.tcl  Hand-off views read back as a top level reads them
# ============================================================================
# Runs in sta or openroad, one corner a session. Every setting comes from the
# environment, so that no file of the layout flow is read.

source [file join [file dirname [info script]] handoff_timing.tcl]

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "setting $name is not given"
    }
    return $::env($name)
}

set handoff_dir [file normalize [setting HANDOFF_DIR]]
set check       [setting HANDOFF_CHECK]
set suffix      [setting HANDOFF_SUFFIX]
set corner_libs [setting HANDOFF_LIBS]
set macro_cells [setting HANDOFF_MACROS]
set report_file [file normalize [setting HANDOFF_REPORT]]
set design      katabatic_qrd
set figures     {}

proc figure {args} {
    lappend ::figures [join $args \t]
}

# Worst slack of one side over every path group, in ps
proc worst_slack {side} {
    set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1]
    if {![llength $ends]} {
        error "no constrained path for $side"
    }
    return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# Worst slack of the paths from or to one port in ps, empty without a path
proc path_slack {side args} {
    set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 {*}$args]
    if {![llength $ends]} {
        return ""
    }
    return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# The kit's Liberty has timing groups on output pins, which the timer skips
if {[info commands suppress_msg] ne ""} {
    suppress_msg 1212
} else {
    suppress_message STA 1212
}
proc read_corner_libs {} {
    foreach lib $::corner_libs {
        read_liberty $lib
    }
}

# ============================================================================
# Constraints on the netlist and parasitics
# ============================================================================
# The hand-off SDC alone, on the hand-off netlist and SPEF, with the kit's
# Liberty. Its figures are compared with sign-off's, which read the
# project's own constraints.
if {$check eq "constraints"} {
    set mode [setting HANDOFF_MODE]
    read_corner_libs
    read_verilog $handoff_dir/$design.v
    link_design $design
    read_spef $handoff_dir/$design.spef
    read_sdc $handoff_dir/${design}_${mode}_[setting HANDOFF_SUFFIX].sdc

    set uncovered [unannotated_loaded_drivers]
    figure unannotated_loaded_drivers [llength $uncovered]
    with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}
    set open_ends 0
    regexp {(\d+) unconstrained endpoint} $unconstrained -> open_ends
    figure unconstrained_endpoints $open_ends
    figure setup_slack_ps [format %.3f [worst_slack max]]
    figure hold_slack_ps [format %.3f [worst_slack min]]
    dict for {clock values} [arrival_summary [register_clock_arrivals $macro_cells]] {
        figure clock_arrival $clock {*}[lmap value $values {format %.3f $value}]
    }
}

# ============================================================================
# Port arcs
# ============================================================================
# The same bare constraints for the flat netlist and for the Liberty model:
# ideal port edges, zero external delays, no drivers, the outputs' loads and
# no uncertainty. For an input, the setup figure is the period less the
# slack and the hold figure the negative hold slack. For an output, the
# clock to output delay is the period less the setup slack (late) and the
# hold slack (early).
if {$check eq "arcs"} {
    set source [setting HANDOFF_SOURCE]
    if {$source eq "flat"} {
        read_corner_libs
        read_verilog $handoff_dir/$design.v
        link_design $design
        read_spef $handoff_dir/$design.spef
    } else {
        # The abstract and the model together, as the top reads the block
        foreach lef [setting HANDOFF_LEFS] {
            read_lef $lef
        }
        read_lef $handoff_dir/$design.lef
        read_corner_libs
        read_liberty $handoff_dir/${design}_$suffix.lib
        read_verilog [setting HANDOFF_WRAPPER]
        link_design ${design}_top
        set master [[ord::get_db] findMaster $design]
        if {$master eq "NULL"} {
            error "the abstract holds no $design"
        }
        figure lef_size_um [format %.3f [expr {[$master getWidth] / 1000.0}]] \
            [format %.3f [expr {[$master getHeight] / 1000.0}]]
        figure lef_pins [llength [$master getMTerms]]
    }

    create_clock -name clk -period 1000 [get_ports clk]
    create_clock -name ctl_clk -period 4000 [get_ports ctl_clk]
    set_propagated_clock [all_clocks]
    set_case_analysis 0 [get_ports scan_en]
    if {$source eq "flat"} {
        # The model carries these derates already
        set_timing_derate -early 0.95 -cell_delay
        set_timing_derate -late  1.05 -cell_delay
        set_timing_derate -early 0.95 -net_delay
        set_timing_derate -late  1.05 -net_delay
        set sram_cells [get_lib_cells [lmap cell $macro_cells {string cat */ $cell}]]
        set_timing_derate -early 0.90 -cell_delay $sram_cells
        set_timing_derate -late  1.10 -cell_delay $sram_cells
    }
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks ctl_clk] -to [get_clocks clk]
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ctl_clk]
    set_false_path -hold -from [get_clocks ctl_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks ctl_clk]

    set groups {
        ch   clk      1000 {ch_valid ch_data[*]}   ch_ready
        det  clk      1000 det_ready               {det_valid det_data[*]}
        reg  ctl_clk  4000 {reg_req reg_we reg_addr[*] reg_wdata[*]} {reg_ack reg_rdata[*]}
    }
    foreach {group clock period inputs outputs} $groups {
        set_input_delay 0 -clock $clock [get_ports $inputs]
        set_output_delay 0 -clock $clock [get_ports $outputs]
    }
    set_load 5 [get_ports {ch_ready reg_ack reg_rdata[*]}]
    set_load 10 [get_ports {det_valid det_data[*]}]

    # A search frees the paths of the one before, so each slack is taken
    # at once.
    foreach {group clock period inputs outputs} $groups {
        foreach port [get_ports $inputs] {
            set late [path_slack max -from $port]
            set early [path_slack min -from $port]
            if {$late eq "" || $early eq ""} {
                figure arc $group [get_full_name $port] input none none
                continue
            }
            figure arc $group [get_full_name $port] input \
                [format %.3f [expr {$period - $late}]] [format %.3f [expr {-$early}]]
        }
        foreach port [get_ports $outputs] {
            set late [path_slack max -to $port]
            set early [path_slack min -to $port]
            if {$late eq "" || $early eq ""} {
                figure arc $group [get_full_name $port] output none none
                continue
            }
            figure arc $group [get_full_name $port] output \
                [format %.3f [expr {$period - $late}]] [format %.3f $early]
        }
    }
}

set channel [open $report_file w]
puts $channel [join $figures \n]
close $channel
puts "wrote [llength $figures] figures of the $check check at $suffix into $report_file"
