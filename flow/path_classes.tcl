# ============================================================================
# path_classes.tcl  Setup and hold at SS by path class
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join $root_dir scripts analysis_inputs.tcl]

set stage      [setting_from_env PATH_STAGE cts]
set database   [file normalize [setting_from_env PATH_DATABASE $pnr_dir/$stage.odb]]
set sdc        [file normalize [setting_from_env PATH_SDC $func_sdc]]
set spef       [setting_from_env PATH_SPEF ""]
set commit     [setting_from_env PATH_COMMIT ""]
set run        [setting_from_env PATH_RUN ""]
set report_dir [file normalize [setting_from_env PATH_DIR $root_dir/build/path_classes/$stage]]
set report     [file normalize [setting_from_env PATH_REPORT $report_dir/path_classes.rpt]]

if {$commit eq "" || $run eq ""} {
    error "the commit and the run of the path class report are not given"
}
foreach input [list $database $sdc] {
    if {![file exists $input]} {
        error "missing input $input"
    }
}
file mkdir $report_dir

# ============================================================================
# Design at SS
# ============================================================================
# Slow corner alone, functional mode, clocks propagated
read_kit
read_db $database
set ::clock_tree_built 1
read_sdc $sdc

# An unrouted stage gets the flow's own estimate. A routed one must come with
# its SPEF, because the placement estimate ignores the wires that it has.
if {$spef ne ""} {
    set spef [file normalize $spef]
    read_spef $spef
    set uncovered [unannotated_loaded_drivers]
    if {[llength $uncovered]} {
        error "[llength $uncovered] loaded drivers of $database have no parasitics in $spef,\
               first [lrange $uncovered 0 4]"
    }
    set parasitics "SPEF $spef"
} else {
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            incr routed
        }
    }
    if {$routed} {
        error "$routed nets of $database are routed: give their parasitics as PATH_SPEF"
    }
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    set parasitics "placement estimate, platform wire RC, clock wires on $clock_wire_layer"
}

proc file_digest {path} {
    return [lindex [exec sha256sum $path] 0]
}

# ============================================================================
# Classes
# ============================================================================
# Every timed endpoint is counted once, in the class of its worst path. A
# path takes the first class in this order whose rule it meets, so that a
# port or macro path is never counted under the logic it passes through.
set class_order {register_port channel detector sram_input sram_output clock_gate
                 loop sequencer result_output other}
set class_titles [dict create \
    loop          "Micro-rotation loop" \
    sequencer     "Sequencer lane control" \
    channel       "Channel input handshake" \
    sram_input    "SRAM inputs" \
    sram_output   "SRAM outputs" \
    result_output "Result bus and output reader" \
    detector      "Detector output" \
    register_port "Register port and ctl_clk side" \
    clock_gate    "Clock gate enables" \
    other         "Everything else"]
set class_rules [dict create \
    register_port "starts or ends at a reg_ port, or either clock is ctl_clk" \
    channel       "starts or ends at a ch_ port" \
    detector      "starts or ends at a det_ port" \
    sram_input    "ends at an SRAM pin" \
    sram_output   "starts at an SRAM, from its clock" \
    clock_gate    "ends at the ENA pin of an ICG cell" \
    loop          "from a datapath register of a unit to one of the same unit" \
    sequencer     "from a u_sequencer.g_unit register into a unit" \
    result_output "ends at a u_result_bus or u_output_reader register" \
    other         "ends at a register of a top-level block, a top port or the scan lockup latch"]
set report_order {loop sequencer channel sram_input sram_output result_output detector
                  register_port clock_gate other}

# The loop registers are those of the loop report: the vectoring and
# rotation datapath registers under each unit guide.
set block [ord::get_db_block]
set loop_owner [dict create]
set loop_units {}
foreach group [$block getGroups] {
    set unit [string range [$group getName] [string length guide_] end]
    lappend loop_units $unit
    foreach pattern $loop_registers {
        foreach cell [get_cells -quiet $unit.$pattern] {
            if {[get_property $cell is_sequential]} {
                dict set loop_owner [string map {\\ {}} [get_full_name $cell]] [string map {\\ {}} $unit]
            }
        }
    }
}
if {![dict size $loop_owner]} {
    error "no unit guides with datapath registers in $database"
}

set macro_names [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macro_names [string map {\\ {}} [$inst getName]] 1
    }
}

# Name, instance, cell and pin of a path's start or end, without escapes
proc pin_facts {pin} {
    set name [string map {\\ {}} [get_full_name $pin]]
    if {[sta::Pin_is_top_level_port $pin]} {
        return [list $name "" "" $name]
    }
    set cell [get_cells -of_objects $pin]
    set instance [string map {\\ {}} [get_full_name $cell]]
    return [list $name $instance [get_property $cell ref_name] [lindex [split $name /] end]]
}

set top_blocks {u_compute_reset u_control_reset u_input_buffer u_dispatch u_sequencer u_result_bus
                u_output_banks u_output_reader u_reg_port u_reg_file}

proc path_class {path} {
    global loop_owner macro_names top_blocks
    lassign [pin_facts [$path startpoint]] start_name start_instance start_cell
    lassign [pin_facts [$path endpoint]] end_name end_instance end_cell end_pin
    set start_port [expr {$start_instance eq ""}]
    set end_port [expr {$end_instance eq ""}]
    set clocks [lmap clock [list [get_property $path startpoint_clock] [get_property $path endpoint_clock]] {
        expr {$clock eq "NULL" || $clock eq "" ? "" : [get_name $clock]}
    }]

    if {($start_port && [string match reg_* $start_name]) || ($end_port && [string match reg_* $end_name]) ||
        "ctl_clk" in $clocks} {
        return register_port
    }
    if {($start_port && [string match ch_* $start_name]) || ($end_port && [string match ch_* $end_name])} {
        return channel
    }
    if {($start_port && [string match det_* $start_name]) || ($end_port && [string match det_* $end_name])} {
        return detector
    }
    if {[dict exists $macro_names $end_instance]} {
        return sram_input
    }
    if {[dict exists $macro_names $start_instance]} {
        return sram_output
    }
    if {[string match ICG* $end_cell] && $end_pin eq "ENA"} {
        return clock_gate
    }
    if {[dict exists $loop_owner $start_instance] && [dict exists $loop_owner $end_instance] &&
        [dict get $loop_owner $start_instance] eq [dict get $loop_owner $end_instance] && $end_pin eq "D"} {
        return loop
    }
    if {[regexp {^u_sequencer\.g_unit\[\d+\]\.} $start_instance] &&
        [regexp {^gen_unit\[\d+\]\.u_unit\.} $end_instance]} {
        return sequencer
    }
    if {[regexp {^u_(result_bus|output_reader)\.} $end_instance]} {
        return result_output
    }
    if {$end_port || $end_instance eq "scan_lockup_latch" ||
        [regexp {^gen_unit\[\d+\]\.} $end_instance] ||
        [lindex [split $end_instance .] 0] in $top_blocks} {
        return other
    }
    return ""
}

# Register group of a pin: its name with every bit index folded
proc pin_group {pin} {
    lassign [pin_facts $pin] name instance
    if {$instance eq ""} {
        set instance $name
    }
    regsub {\$.*$} $instance {} instance
    regsub -all {\[\d+\]} $instance {[*]} instance
    return $instance
}

# ============================================================================
# Cell kinds
# ============================================================================
# ASAP7 has no 2:1 mux cell, so muxes are AND-OR gates, as is much of the
# adder logic around the full adders.
set kind_rules {
    {^FA}              "full adder"
    {^(HA|MAJ)}        "carry (MAJ, HA)"
    {^X(N)?OR}         "xor"
    {^(AO|OA)}         "AND-OR gate"
    {^(N?AND|N?OR)\d}  "simple gate"
    {^(CK)?INV}        "inverter"
    {^(BUF|HB)}        "buffer"
    {^ICG}             "clock gate"
    {^(SDF|DFF|DHL|DLL)} "register"
    {^fakeram}         "SRAM"
}

proc cell_kind {cell} {
    foreach {pattern kind} $::kind_rules {
        if {[regexp $pattern $cell]} {
            return $kind
        }
    }
    return "other cell"
}

proc ps {value} {
    return [format "%+.1f" $value]
}

# Worst path of a class, pin by pin from the launch, then its time by
# step: launch clock, clock-to-output (or the port's input delay), cells
# by kind, wire, and the capture side. A step from one instance to another
# is the wire, and a step within an instance is the cell arc.
proc describe_path {path} {
    set lines {}
    set points [get_property $path points]
    set first [get_property [lindex $points 0] pin]
    set last [lindex $points end]
    lassign [pin_facts $first] first_name first_instance first_cell

    # A bound set with -ignore_clock_latency starts at zero on the clock pin.
    set path_delay [$path is_path_delay]
    if {$first_instance eq ""} {
        set launch_label "input arrival"
        set clock_arrival 0.0
        set previous_instance ""
    } else {
        set cell [get_cells -of_objects $first]
        set clock_pin [lindex [get_pins -of_objects $cell -filter "is_clock == 1"] 0]
        if {$clock_pin eq ""} {
            error "no clock pin on [get_full_name $cell], the start of a worst path"
        }
        set clock_arrival [expr {$path_delay ? 0.0 : [get_property $clock_pin arrival_max_rise]}]
        set launch_label "clock-to-output"
        set previous_instance $first_instance
        lappend lines [format "  %-64s %-24s %-22s %8s %9.1f" [string map {\\ {}} [get_full_name $clock_pin]] \
                           $first_cell "launch clock" "" $clock_arrival]
    }

    set previous_arrival $clock_arrival
    set launch 0.0
    set wire 0.0
    set kinds [dict create]
    set index 0
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        lassign [pin_facts $pin] name instance cell
        set increment [expr {$arrival - $previous_arrival}]
        if {$index == 0} {
            set step $launch_label
            set launch $increment
        } elseif {$instance ne "" && $instance eq $previous_instance} {
            set step [cell_kind $cell]
            if {![dict exists $kinds $step]} {
                dict set kinds $step {0.0 0}
            }
            lassign [dict get $kinds $step] delay count
            dict set kinds $step [list [expr {$delay + $increment}] [incr count]]
        } else {
            set step wire
            set wire [expr {$wire + $increment}]
        }
        lappend lines [format "  %-64s %-24s %-22s %8.1f %9.1f" $name $cell $step $increment $arrival]
        set previous_instance $instance
        set previous_arrival $arrival
        incr index
    }

    set arrival [get_property $last arrival]
    set required [get_property $last required]
    set summary {}
    lappend summary [format "    %-34s %9.1f ps" "launch clock at the start" $clock_arrival]
    lappend summary [format "    %-34s %9.1f ps" $launch_label $launch]
    set cell_total 0.0
    set kind_rows [lmap {kind figures} $kinds {list $kind {*}$figures}]
    foreach row [lsort -real -decreasing -index 1 $kind_rows] {
        lassign $row kind delay count
        lappend summary [format "    %-34s %9.1f ps  %3d cells" $kind $delay $count]
        set cell_total [expr {$cell_total + $delay}]
    }
    lappend summary [format "    %-34s %9.1f ps" wire $wire]
    lappend summary [format "    %-34s %9.1f ps  (%.1f in cells, %.1f in wire)" "data path after the launch" \
                         [expr {$arrival - $clock_arrival - $launch}] $cell_total $wire]
    lappend summary [format "    %-34s %9.1f ps" "data arrival" $arrival]
    if {$path_delay} {
        lappend summary [format "    %-34s %9.1f ps  (a bound that ignores clock latency)" "data required" $required]
    } else {
        set period [sta::time_sta_ui [$path target_clk_time]]
        set capture [sta::time_sta_ui [$path target_clk_delay]]
        set crpr [sta::time_sta_ui [$path check_crpr]]
        set margin [sta::time_sta_ui [$path margin]]
        set uncertainty [expr {$period + $capture + $crpr - $margin - $required}]
        lappend summary [format "    %-34s %9.1f ps" "capture edge" $period]
        lappend summary [format "    %-34s %9.1f ps" "capture clock latency" $capture]
        lappend summary [format "    %-34s %9.1f ps" "reconvergence pessimism removed" $crpr]
        lappend summary [format "    %-34s %9.1f ps" [expr {[$path is_output_delay] ? "output delay" : "setup time"}] \
                             [expr {-$margin}]]
        lappend summary [format "    %-34s %9.1f ps" "uncertainty" [expr {-$uncertainty}]]
        lappend summary [format "    %-34s %9.1f ps" "data required" $required]
    }
    lappend summary [format "    %-34s %9.1f ps" slack [expr {$required - $arrival}]]
    return [list $lines $summary]
}

# ============================================================================
# Loop report cross-check
# ============================================================================
# The loop report's own figures: the worst loop path to each datapath
# register, whatever else reaches it. The class above only holds those
# registers whose worst path is a loop path.
set loop_check [dict create]
dict for {unit loop} [report_loop_paths $stage $report_dir] {
    set slacks [lmap path [dict get $loop paths] {sta::time_sta_ui [$path slack]}]
    set failing 0
    foreach slack $slacks {
        if {$slack < 0} {
            incr failing
        }
    }
    dict set loop_check $unit [list [llength $slacks] [tcl::mathfunc::min {*}$slacks] $failing]
}

# ============================================================================
# Setup and hold, endpoint by endpoint
# ============================================================================
set table [open $report_dir/endpoints.tsv w]
puts $table "check\tclass\tslack_ps\tstartpoint\tendpoint"
set results [dict create]
set unclassified {}
foreach check {setup hold} side {max min} {
    set paths [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1]
    foreach class $class_order {
        dict set results $check $class [dict create count 0 failing 0 total 0.0 worst "" worst_path "" groups {}]
    }

    # An endpoint in several path groups keeps its worst path of all.
    set seen [dict create]
    foreach path $paths {
        set endpoint [string map {\\ {}} [get_full_name [$path endpoint]]]
        set slack [sta::time_sta_ui [$path slack]]
        if {![dict exists $seen $endpoint] || $slack < [lindex [dict get $seen $endpoint] 1]} {
            dict set seen $endpoint [list $path $slack]
        }
    }
    dict for {endpoint worst_of_end} $seen {
        lassign $worst_of_end path slack
        set class [path_class $path]
        set startpoint [string map {\\ {}} [get_full_name [$path startpoint]]]
        if {$class eq ""} {
            lappend unclassified "$check $startpoint -> $endpoint"
            puts $table [format "%s\t\t%.2f\t%s\t%s" $check $slack $startpoint $endpoint]
            continue
        }
        puts $table [format "%s\t%s\t%.2f\t%s\t%s" $check $class $slack $startpoint $endpoint]
        dict with results $check $class {
            incr count
            if {$slack < 0} {
                incr failing
                set total [expr {$total + $slack}]
            }
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set worst_path [list $path $startpoint $endpoint]
            }
            set group "[pin_group [$path startpoint]] -> [pin_group [$path endpoint]]"
            if {![dict exists $groups $group]} {
                dict set groups $group [list 0 0 $slack]
            }
            lassign [dict get $groups $group] group_count group_failing group_worst
            dict set groups $group [list [incr group_count] [expr {$group_failing + ($slack < 0)}] \
                                        [expr {min($group_worst, $slack)}]]
        }
    }
    dict set results $check endpoints [dict size $seen]

    # The worst setup path of each class is taken apart before the hold
    # search replaces the path ends.
    if {$check eq "setup"} {
        foreach class $class_order {
            set worst_path [dict get $results setup $class worst_path]
            if {$worst_path ne ""} {
                lassign $worst_path path startpoint endpoint
                lassign [describe_path $path] lines summary
                set from [$path startpoint]
                if {![sta::Pin_is_top_level_port $from]} {
                    set from [get_cells -of_objects $from]
                }
                with_output_to_variable text [list report_checks -path_delay max -from $from -to [$path endpoint] \
                    -format full_clock_expanded -fields {slew cap fanout} -digits 1]
                dict set results setup $class detail [list $startpoint $endpoint $lines $summary $text]
            }
        }
    }
}
close $table

if {[llength $unclassified]} {
    error "[llength $unclassified] timed endpoints land in no class, first [lrange $unclassified 0 4]"
}
foreach check {setup hold} {
    set counted 0
    foreach class $class_order {
        incr counted [dict get $results $check $class count]
    }
    if {$counted != [dict get $results $check endpoints]} {
        error "$check: $counted endpoints counted in classes, [dict get $results $check endpoints] timed"
    }
}

# ============================================================================
# Report
# ============================================================================
set file [open $report w]
puts $file "# [string repeat = 76]"
puts $file "# [file tail $report]  Setup and hold at SS by path class"
puts $file "# [string repeat = 76]"
puts $file "# Generated by flow/path_classes.tcl (make path_classes). Do not edit."
puts $file "#"
puts $file "# commit      $commit"
puts $file "# run         $run"
puts $file "# database    $database"
puts $file "# database    sha256 [file_digest $database]"
puts $file "# sdc         [string map [list $root_dir/ {}] $sdc]"
puts $file "# sdc         sha256 [file_digest $sdc]"
puts $file "# clocks      [join [lmap clock [all_clocks] {format {%s %.0f ps} [get_name $clock] [get_property $clock period]}] {, }], propagated"
puts $file "# corner      SS, [library_conditions $slow_libs], functional mode, derates and uncertainty of the SDC"
puts $file "# parasitics  $parasitics"
puts $file "# endpoints   each timed endpoint once, in the class of its worst path"
puts $file ""
puts $file "Cells are sorted into kinds by their names. ASAP7 has no 2:1 mux cell, so muxes are AND-OR"
puts $file "gates (AO, OA and their inverting forms), as is much of the adder logic. An input arrival is"
puts $file "the port's input delay after the clock arrival that the constraints refer it to."
puts $file ""
puts $file "Not timed here: the FF corner, the scan shift mode and unconstrained endpoints. Without a SPEF the"
puts $file "wires are estimated from placement, not extracted."
puts $file ""
puts $file "Classes are tried in this order, and the first whose rule a path meets takes its endpoint."
puts $file ""
foreach class $class_order {
    puts $file [format "  %-32s %s" [dict get $class_titles $class] [dict get $class_rules $class]]
}
puts $file ""
puts $file "The table gives each class's endpoints, worst slack, failing endpoints and their total negative slack."
puts $file ""
puts $file [format "%-6s %-32s %9s %10s %8s %11s %9s %10s %8s" "" Class "Setup end" "Worst (ps)" Failing \
                "TNS (ps)" "Hold end" "Worst (ps)" Failing]
foreach class $report_order {
    set setup [dict get $results setup $class]
    set hold [dict get $results hold $class]
    set setup_worst -
    set hold_worst -
    if {[dict get $setup count]} {
        set setup_worst [ps [dict get $setup worst]]
    }
    if {[dict get $hold count]} {
        set hold_worst [ps [dict get $hold worst]]
    }
    puts $file [format "class  %-32s %9d %10s %8d %11.1f %9d %10s %8d" [dict get $class_titles $class] \
                    [dict get $setup count] $setup_worst [dict get $setup failing] [dict get $setup total] \
                    [dict get $hold count] $hold_worst [dict get $hold failing]]
}
set totals {}
foreach check {setup hold} {
    set failing 0
    set total 0.0
    set worst ""
    foreach class $class_order {
        incr failing [dict get $results $check $class failing]
        set total [expr {$total + [dict get $results $check $class total]}]
        set class_worst [dict get $results $check $class worst]
        if {$class_worst ne "" && ($worst eq "" || $class_worst < $worst)} {
            set worst $class_worst
        }
    }
    dict set totals $check [list [dict get $results $check endpoints] [ps $worst] $failing $total]
}
lassign [dict get $totals setup] setup_count setup_worst setup_failing setup_total
lassign [dict get $totals hold] hold_count hold_worst hold_failing
puts $file [format "total  %-32s %9d %10s %8d %11.1f %9d %10s %8d" "All timed endpoints" \
                $setup_count $setup_worst $setup_failing $setup_total $hold_count $hold_worst $hold_failing]

# Loop report figures by unit
puts $file ""
puts $file "The loop report's own figures follow, with the worst loop path to every datapath register of each unit."
puts $file ""
puts $file [format "%-6s %-24s %9s %10s %8s" "" Unit Endpoints "Worst (ps)" Failing]
dict for {unit figures} $loop_check {
    lassign $figures count worst failing
    puts $file [format "loop   %-24s %9d %10s %8d" $unit $count [ps $worst] $failing]
}

# Start and end groups of each class, worst first
puts $file ""
puts $file "Each class is split below by the register groups at the two ends of its endpoints' worst setup paths."
foreach class $report_order {
    set groups [dict get $results setup $class groups]
    if {![dict size $groups]} {
        continue
    }
    set rows [lsort -real -index 3 [lmap {group values} $groups {list $group {*}$values}]]
    set shown [expr {$class eq "other" ? 20 : 8}]
    puts $file ""
    puts $file "[dict get $class_titles $class], [dict size $groups] groups"
    puts $file [format "  %9s %8s %10s  %s" Endpoints Failing "Worst (ps)" "Start group -> end group"]
    foreach row [lrange $rows 0 [expr {$shown - 1}]] {
        lassign $row group count failing worst
        puts $file [format "  %9d %8d %10s  %s" $count $failing [ps $worst] $group]
    }
    if {[llength $rows] > $shown} {
        puts $file "  ... [expr {[llength $rows] - $shown}] more groups in endpoints.tsv of the run"
    }
}

# Worst setup path of each class
foreach class $report_order {
    if {![dict exists $results setup $class detail]} {
        continue
    }
    lassign [dict get $results setup $class detail] startpoint endpoint lines summary text
    puts $file ""
    puts $file "# [string repeat - 76]"
    puts $file "# [dict get $class_titles $class]: worst setup path, slack [ps [dict get $results setup $class worst]] ps"
    puts $file "# [string repeat - 76]"
    puts $file "From $startpoint"
    puts $file "To   $endpoint"
    puts $file ""
    puts $file "Time by step"
    puts $file [join $summary \n]
    puts $file ""
    puts $file [format "  %-64s %-24s %-22s %8s %9s" Pin Cell Step "Incr (ps)" "Time (ps)"]
    puts $file [join $lines \n]
    puts $file ""
    puts $file "Timer's report"
    puts $file [string trimright $text]
}
close $file
puts "wrote $report and $report_dir/endpoints.tsv"
