# ============================================================================
# place.tcl  Timing-driven placement, repair and placed reports
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_stage scan_stitch

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# A constraint that matches nothing, or a timing end that none reaches,
# stops the flow.
utl::redirectStringBegin
read_sdc $func_sdc
set sdc_messages [utl::redirectStringEnd]
puts -nonewline $sdc_messages
set unmatched [lsearch -all -inline -regexp [split $sdc_messages \n] {not found|does nothing}]
if {[llength $unmatched]} {
    error "[llength $unmatched] constraints match nothing, first: [lindex $unmatched 0]"
}
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops
set setup_messages [utl::redirectStringEnd]
puts -nonewline $setup_messages
if {[regexp -nocase {warning|error} $setup_messages]} {
    error "the constraints leave timing ends open or clocks missing"
}
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Scan enable trees
# ----------------------------------------------------------------------------
# The scan enable port drives every scan flop. Left to placement and design
# repair as one net, its clusters can mix loads far apart behind one
# buffer; with a buffer for each unit guide at the centre of its scan flops
# in the first placement, the tree below each one is built from loads that
# lie together. The buffers are kept through the repairs.
if {$scan_enable_trees} {
    set enable_net [[$block findBTerm $scan_enable_port] getNet]
    set loads_by_group {}
    foreach iterm [$enable_net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] ne "INPUT" || [$inst getGroup] eq "NULL"} {
            continue
        }
        dict lappend loads_by_group [[$inst getGroup] getName] $iterm
    }
    if {![dict size $loads_by_group]} {
        error "no scan flop of a unit guide is on the scan enable net"
    }
    dict for {group iterms} $loads_by_group {
        set x 0
        set y 0
        set pins {}
        foreach iterm $iterms {
            incr x [[[$iterm getInst] getBBox] xCenter]
            incr y [[[$iterm getInst] getBBox] yCenter]
            lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
        set location [list [um [expr {$x / [llength $iterms]}]] [um [expr {$y / [llength $iterms]}]]]
        if {![regexp {\[(\d+)\\?\]} $group -> index]} {
            error "unit guide $group has no index"
        }
        insert_buffer -buffer_cell $scan_enable_buffer -load_pins $pins -location $location \
            -buffer_name scan_enable_unit$index -net_name scan_enable_unit$index
        set buffer [[[[lindex $iterms 0] getNet] getFirstOutput] getInst]
        if {[$buffer getMaster] ne [[ord::get_db] findMaster $scan_enable_buffer]} {
            error "the scan enable loads of $group are not behind the new buffer"
        }
        [$block findGroup $group] addInst $buffer
        set_dont_touch [get_cells [$buffer getName]]
        puts "Scan enable of $group: [llength $pins] loads behind [$buffer getName] at $location"
    }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The first placement, which ordered the chains, is the start.
if {$place_routability} {
    global_placement -timing_driven -routability_driven -skip_initial_place -density $place_density \
        -routability_max_density $routability_density
} else {
    global_placement -timing_driven -skip_initial_place -density $place_density
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# The groups and the clock gates beside them are fixed before repair, so
# that repair and legalization place around them
source [file join [file dirname [info script]] spares.tcl]

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------
# scan_en is under case analysis in this mode, but it reaches every scan
# flop and needs its buffer tree.
estimate_parasitics -placement
repair_drivers

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
# Setup repair rebuffers long nets, so design rules are repaired once more
# behind it.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
estimate_parasitics -placement
repair_drivers

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
legalize_in_guides

# Repair on the parasitics of a trial global route, from the legal places
if {$place_route_repair} {
    set_global_routing_layer_adjustment $signal_layers $routing_adjustment
    global_route -allow_congestion
    estimate_parasitics -global_routing
    puts [format "Setup on trial global routes before repair: %.1f ps" [sta::worst_slack -max]]
    repair_timing -setup -setup_margin $setup_margin
    repair_drivers
    puts [format "Setup on trial global routes after repair: %.1f ps" [sta::worst_slack -max]]
    legalize_in_guides
}

# Drivers that repair put between IB1 and IB2, where no row is, land far
# from their loads, so their nets are repaired once more where they stand.
estimate_parasitics -placement
repair_drivers
legalize_in_guides
optimize_mirroring
check_placement
global_connect

# Macros fixed, inside the die and apart
set die [$block getDieArea]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} ||
        [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        error "macro [$inst getName] is not fixed inside the die"
    }
    foreach other $macro_boxes {
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
            [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            error "macro [$inst getName] overlaps another"
        }
    }
    lappend macro_boxes $box
}

# Every supply pin of every cell and macro on its net
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $floating]} {
    error "[llength $floating] supply pins unconnected, first [lindex $floating 0]"
}

write_stage placed
write_verilog $pnr_dir/placed.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set report_dir $pnr_dir/reports
file mkdir $report_dir

# Summary: slack, TNS, area and Vt mix
set summary [open $report_dir/placed_summary.rpt w]
set cell_count 0
set cell_area  0.0
set vt_count   {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt
    dict incr vt_count $vt
}
puts $summary [format "worst setup slack   %8.1f ps" [sta::worst_slack -max]]
puts $summary [format "total negative      %8.1f ps" [sta::total_negative_slack -max]]
puts $summary [format "failing endpoints   %8d" [sta::endpoint_violation_count max]]
puts $summary [format "placed cells        %8d" $cell_count]
puts $summary [format "cell area           %8.1f um2" $cell_area]
dict for {vt count} $vt_count {
    puts $summary [format "%-5s cells          %8d  %5.1f %%" $vt $count [expr {100.0 * $count / $cell_count}]]
}
close $summary

report_checks -path_delay max -group_path_count $report_path_count -fields {slew cap fanout} \
    -format full_clock_expanded > $report_dir/placed_paths.rpt
report_checks -path_delay max -group_path_count $report_path_count -format end \
    > $report_dir/placed_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/placed_drv.rpt

if {$unit_guides} {
    report_loop_paths placed
}

# Density map in 10 um bins: cell area over the row area in each bin
set bin [dbu $density_bin]
set die [$block getDieArea]
set columns [expr {int(ceil(double([$die dx]) / $bin))}]
set rows    [expr {int(ceil(double([$die dy]) / $bin))}]
array set used {}
array set room {}
foreach row [$block getRows] {
    set box [$row getBBox]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x [[$row getSite] getWidth]} {
        set key "[expr {$x / $bin}],[expr {[$box yMin] / $bin}]"
        set room($key) [expr {[info exists room($key)] ? $room($key) + 1 : 1}]
    }
}
set site_area [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) * \
                     [[[lindex [$block getRows] 0] getSite] getHeight]}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        continue
    }
    set box [$inst getBBox]
    set key "[expr {[$box xCenter] / $bin}],[expr {[$box yCenter] / $bin}]"
    set used($key) [expr {([info exists used($key)] ? $used($key) : 0) + double([$box dx]) * [$box dy]}]
}
set density [open $report_dir/placed_density.rpt w]
puts $density "Cell area over row area in percent, [format %.0f $density_bin] um bins, north at the top"
for {set y [expr {$rows - 1}]} {$y >= 0} {incr y -1} {
    set line [format "%6.0f |" [expr {$y * $density_bin}]]
    for {set x 0} {$x < $columns} {incr x} {
        set key "$x,$y"
        if {![info exists room($key)]} {
            append line "   ."
        } else {
            set share [expr {100.0 * ([info exists used($key)] ? $used($key) : 0) / ($room($key) * $site_area)}]
            append line [format " %3.0f" [expr {min(999, $share)}]]
        }
    }
    puts $density $line
}
close $density

# Congestion from a trial global route, not kept in the database
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -allow_congestion -congestion_report_file $report_dir/placed_congestion.rpt

foreach report [expr {$unit_guides ? {placed_summary.rpt placed_loop_summary.rpt} : {placed_summary.rpt}}] {
    puts "---- $report"
    puts [string trimright [read [open $report_dir/$report]]]
}
report_checks -path_delay max -group_path_count 5 -format end
