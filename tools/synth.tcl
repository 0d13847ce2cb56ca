# ============================================================================
# synth.tcl  gatesyn synthesis of katabatic_qrd at the SS corner
# ============================================================================
# gatesyn tools/synth.tcl OUT_DIR NUM_UNITS THREADS SDC SOURCES..

lassign $argv out_dir num_units threads sdc_file
set sources [lrange $argv 4 end]
file mkdir $out_dir

set_thread_count $threads

# ============================================================================
# Libraries
# ============================================================================
# SLOW_LIBS holds every Vt at SS and then the SRAM views. The first file sets
# the units (ps, fF), so the SRAM views, which are in ns and pF, come last.
read_liberty $env(SLOW_LIBS)

# Flops without a scan twin (true output, or asynchronous set and clear), the
# scan flops and latches that the scan step places itself, the
# fractional-drive cells that the kit's platform bars for routing congestion,
# and every SLVT cell. Synthesis times on wires estimated by fan-out, which
# read the clock 90 ps short where the routed design met it with 30 ps to
# spare, and it spent SLVT on 16% of the cells. Mapped to RVT and LVT alone,
# the layout's timing repair brings SLVT in only where the placed paths need
# it (7% of the cells after routing), and idle leakage at SS after the
# leakage stage fell from 0.55 to 0.39 mW.
set_dont_use {
    DFFHQx4_ASAP7_75t_*  DFFLQx4_ASAP7_75t_*  DFFASRHQNx1_ASAP7_75t_*
    SDFH*_ASAP7_75t_*    SDFL*_ASAP7_75t_*
    DHLx*_ASAP7_75t_*    DLLx*_ASAP7_75t_*
    *x1p*_ASAP7_75t_*    *xp*_ASAP7_75t_*
    *_ASAP7_75t_SL
}

# ============================================================================
# Registers
# ============================================================================
# Every register of the RTL keeps its name and its polarity, so that the
# equivalence and sign-off checks pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ============================================================================
# Clock gating
# ============================================================================
# Register enables of four bits or more get an inferred gate, in addition to
# the unit gates that the RTL places. Left to itself, synthesis split the
# enable of each 18-bit working register on a critical path over two gates
# of 9 bits, or a gate of 15 bits and 3 bits with multiplexers, so 56 gates
# served the 32 working registers of a unit. One gate now serves one
# register of up to 18 bits.
set_clock_gating -cells ICGx2_ASAP7_75t_L -min_bits 4 -max_bits 18

# ============================================================================
# Design
# ============================================================================
read_rtl -top katabatic_qrd -parameter NUM_UNITS=$num_units $sources
read_sdc -read_dir /opt/signoff $sdc_file

# ============================================================================
# Synthesis
# ============================================================================
synthesize -stages $out_dir/hints
write_hints $out_dir/hints
write_netlist $out_dir/katabatic_qrd.v
write_register_record $out_dir/registers.tsv

# ============================================================================
# Reports
# ============================================================================
report_results          > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 50  > $out_dir/paths.rpt

# Counts by kind and Vt, with the SRAM macros apart from the standard cells
set counts [dict create]
foreach name {cells flops clock_gates inferred_gates macros LVT RVT SLVT} { dict set counts $name 0 }
set cell_area  0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[string match fakeram* $master]} {
        dict incr counts macros
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        continue
    }
    dict incr counts cells
    set cell_area [expr {$cell_area + [get_property $cell area]}]
    if {[string match DFF* $master]} { dict incr counts flops }
    if {[string match ICG* $master]} {
        dict incr counts clock_gates
        if {[string match {clockgate$*} [get_full_name $cell]]} { dict incr counts inferred_gates }
    }
    switch -glob -- $master {
        *_ASAP7_75t_SL { dict incr counts SLVT }
        *_ASAP7_75t_R  { dict incr counts RVT }
        *_ASAP7_75t_L  { dict incr counts LVT }
    }
}

set report [open $out_dir/katabatic_qrd.cells.rpt w]
puts $report [format "%-18s %s" num_units $num_units]
dict for {name value} $counts { puts $report [format "%-18s %d" $name $value] }
foreach vt {LVT RVT SLVT} {
    puts $report [format "%-18s %.1f" ${vt}_pct [expr {100.0 * [dict get $counts $vt] / [dict get $counts cells]}]]
}
puts $report [format "%-18s %.1f" cell_area_um2  $cell_area]
puts $report [format "%-18s %.1f" macro_area_um2 $macro_area]
puts $report [format "%-18s %.1f" ideal_wns_ps   [worst_slack -max]]
close $report
