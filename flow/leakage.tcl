# ============================================================================
# leakage.tcl  Threshold swaps for leakage on the routed database
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set stage_start [clock milliseconds]
set database $pnr_dir/final.odb
if {![file readable $database]} {
    error "no routed database $database"
}

# ----------------------------------------------------------------------------
# Kit and database
# ----------------------------------------------------------------------------
# A third corner with the typical views gives the leakage at TT. Corners
# must be defined before the first library is read, so the kit is read here
# and not through read_kit.
set typical_libs [lmap lib $slow_libs {string map {_SS_ _TT_} $lib}]
define_corners slow fast typical
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
source $platform_dir/liberty_suppressions.tcl
foreach corner {slow fast typical} libs [list $slow_libs $fast_libs $typical_libs] {
    foreach lib [concat $libs $macro_libs] {
        read_liberty -corner $corner $lib
    }
}
read_db $database

if {$port_budgets_on_routes} {
    annotate_routes $pnr_dir/leakage_start.spef
}
read_modes
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $pnr_dir/reports
file mkdir $report_dir

# Fill goes back after the swaps
remove_fillers
annotate_routes $pnr_dir/leakage_start.spef

# ----------------------------------------------------------------------------
# Figures before and after
# ----------------------------------------------------------------------------
set flavours {R L SL}
set cell_classes {registers clock other loop}

# Class of each cell that has a threshold flavour: registers, clock tree
# cells and clock gates, or other logic
proc cell_class {cell} {
    if {[get_property $cell is_clock_gate]} {
        return clock
    }
    if {[get_property $cell is_sequential]} {
        return registers
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[llength [get_property $pin clocks]]} {
            return clock
        }
    }
    return other
}

proc is_loop_register {name} {
    foreach pattern $::loop_registers {
        if {[string match "*.$pattern" $name]} {
            return 1
        }
    }
    return 0
}

# Cells by class and flavour; loop counts the loop registers a second time.
proc flavour_census {} {
    global flavours cell_classes
    set counts [dict create]
    foreach class $cell_classes {
        foreach flavour $flavours {
            dict set counts $class $flavour 0
        }
    }
    foreach cell [get_cells *] {
        if {![regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> flavour]} {
            continue
        }
        if {[regexp {^(FILLER|TAPCELL|DECAP)} [get_property $cell ref_name]]} {
            continue
        }
        set class [cell_class $cell]
        dict set counts $class $flavour [expr {[dict get $counts $class $flavour] + 1}]
        if {$class eq "registers" && [is_loop_register [get_full_name $cell]]} {
            dict set counts loop $flavour [expr {[dict get $counts loop $flavour] + 1}]
        }
    }
    return $counts
}

# Leakage of the standard cells in mW at each corner, by group, with the
# timer's default state probabilities
proc leakage_by_corner {} {
    set result [dict create]
    foreach corner {slow typical fast} {
        with_output_to_variable text [list report_power -corner $corner -format json -digits 6]
        set total 0.0
        foreach group {Sequential Combinational Clock} {
            if {![regexp "\"$group\": \\{\[^\\}\]*\"leakage\": (\[-0-9.e+\]+)" $text -> watts]} {
                error "no $group leakage in the power report at $corner"
            }
            dict set result $corner $group [expr {$watts * 1e3}]
            set total [expr {$total + $watts * 1e3}]
        }
        dict set result $corner total $total
    }
    return $result
}

# Setup slack of every endpoint at SS in the functional mode
proc endpoint_slacks {} {
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 \
                   -endpoint_path_count 1]
    if {![llength $paths]} {
        error "no timed endpoint at SS"
    }
    return [lmap path $paths {sta::time_sta_ui [$path slack]}]
}

proc scene_slacks {} {
    global scene_names
    set result [dict create]
    foreach scene $scene_names {
        dict set result $scene setup [worst_slack -max -corner $scene]
        dict set result $scene hold [worst_slack -min -corner $scene]
    }
    return $result
}

# Slew and capacitance limits that fail
proc limit_faults {} {
    return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

set census_before  [flavour_census]
set leakage_before [leakage_by_corner]
set slacks_before  [endpoint_slacks]
set scenes_before  [scene_slacks]
set limits_before  [limit_faults]

# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------
# Worst setup slack through a cell, over all its pins and scenes. Pins that
# no path reaches count as infinite.
proc through_slack {pins} {
    set worst 1e30
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Worst slew over the nets that a cell drives
proc output_slew {pins} {
    set worst 0.0
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

proc next_master {master_name} {
    global db flavours
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> base flavour]} {
        return NULL
    }
    set index [lsearch -exact $flavours $flavour]
    if {$index == 0} {
        return NULL
    }
    set name $base[lindex $flavours [expr {$index - 1}]]
    if {![llength [get_lib_cells -quiet */$name]]} {
        return NULL
    }
    return [$db findMaster $name]
}

# One entry a cell: its instance, class, own pins and the pins of the nets
# that it drives
set candidates [dict create]
set fixed_cells 0
foreach cell [get_cells *] {
    set master_name [get_property $cell ref_name]
    if {![regexp {_ASAP7_75t_(L|SL)$} $master_name]} {
        continue
    }
    set name [get_full_name $cell]
    set inst [$block findInst $name]
    set class [cell_class $cell]
    if {[regexp $leakage_fixed_cells $master_name] || [$inst isDoNotTouch]
        || ($class eq "clock" && !$leakage_clock_cells)} {
        incr fixed_cells
        continue
    }
    set pins [get_pins -of_objects $cell]
    set driven {}
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        foreach net [get_nets -quiet -of_objects $pin] {
            lappend driven {*}[get_pins -quiet -of_objects $net]
        }
    }
    dict set candidates $name [dict create inst $inst class $class pins $pins driven $driven]
}
puts "Swap candidates: [dict size $candidates], cells held: $fixed_cells"

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------
# A batch is swapped and timed at once. A member is swapped back when the
# worst slack through it falls under the margin, or when the slew on the
# nets that it drives rises past the bound of its class and past its own
# slew before. A swap also moves paths that do not pass through the cell.
# Its lower input capacitance makes the clock of its neighbours on a clock
# net arrive earlier, which takes setup slack from the paths that they
# capture, and the timer carries the worst slew at each pin onward, so a
# slower cell on a side branch slows the critical path beyond the pin where
# they join. An endpoint that falls under the margin, or further under it,
# therefore sends back the members on its capture clock nets and in its
# fan-in. A batch that still leaves an endpoint worse than before is swapped
# back whole.
set data_slew_bound [expr {[sta::max_slew_check_limit] * (1.0 - $slew_margin / 100.0)}]

# Worst setup slack and pin of each endpoint under the margin
proc endpoints_under_margin {} {
    global leakage_margin
    set result [dict create]
    foreach path [find_timing_paths -path_delay max -slack_max $leakage_margin \
                      -group_path_count 1000000 -endpoint_path_count 1] {
        set pin [$path endpoint]
        set name [get_full_name $pin]
        set slack [sta::time_sta_ui [$path slack]]
        if {![dict exists $result $name] || $slack < [lindex [dict get $result $name] 0]} {
            dict set result $name [list $slack $pin]
        }
    }
    return $result
}

# Clock nets from an instance's clock pins back to the clock source
proc clock_nets_behind {cell} {
    set seen [dict create]
    set nets {}
    set pins [get_pins -of_objects $cell -filter "direction == input"]
    while {[llength $pins]} {
        set next {}
        foreach pin $pins {
            if {![llength [get_property $pin clocks]]} {
                continue
            }
            foreach net [get_nets -quiet -of_objects $pin] {
                if {[dict exists $seen [get_full_name $net]]} {
                    continue
                }
                dict set seen [get_full_name $net] 1
                lappend nets $net
                foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                    lappend next {*}[get_pins -of_objects [get_property $driver instance] -filter "direction == input"]
                }
            }
        }
        set pins $next
    }
    return $nets
}

# Members that fail their own checks, then members to blame for endpoints
# that lost slack under the margin. Returns the members and the count of
# endpoints that no member explains.
proc batch_faults {swapped under_before} {
    global candidates leakage_margin clock_max_slew data_slew_bound
    set undo {}
    foreach name $swapped {
        set entry [dict get $candidates $name]
        set bound [expr {[dict get $entry class] eq "clock" ? $clock_max_slew : $data_slew_bound}]
        set slew [output_slew [dict get $entry driven]]
        if {[through_slack [dict get $entry pins]] < $leakage_margin
            || ($slew > $bound && $slew > [dict get $entry slew] + 0.1)} {
            lappend undo $name
        }
    }
    if {[llength $undo]} {
        return [list $undo 0]
    }

    set members [dict create]
    foreach name $swapped {
        dict set members $name 1
    }
    set unexplained 0
    dict for {endpoint found} [endpoints_under_margin] {
        lassign $found slack endpoint_pin
        if {[dict exists $under_before $endpoint] && $slack >= [lindex [dict get $under_before $endpoint] 0] - 0.01} {
            continue
        }
        set blamed {}
        set clock_nets {}
        if {![get_property $endpoint_pin is_port]} {
            set clock_nets [clock_nets_behind [get_property $endpoint_pin instance]]
        }
        set suspects {}
        foreach net $clock_nets {
            foreach pin [get_pins -quiet -of_objects $net] {
                lappend suspects [get_property $pin instance]
            }
        }
        lappend suspects {*}[get_fanin -to $endpoint_pin -flat -only_cells]
        foreach cell $suspects {
            set name [get_full_name $cell]
            if {[dict exists $members $name] && $name ni $blamed} {
                lappend blamed $name
            }
        }
        if {![llength $blamed]} {
            incr unexplained
        }
        lappend undo {*}$blamed
    }
    return [list [lsort -unique $undo] $unexplained]
}

proc swap_back {names} {
    global candidates
    foreach name $names {
        [dict get $candidates $name inst] swapMaster [dict get $candidates $name old]
    }
}

proc try_batch {names} {
    global candidates leakage_margin leakage_undo_rounds
    set batch_start [clock milliseconds]

    # Figures of the members before any of them is swapped, since each
    # swap sends the next query through a timing update
    set members {}
    foreach name $names {
        set entry [dict get $candidates $name]
        if {[through_slack [dict get $entry pins]] < $leakage_margin} {
            continue
        }
        set inst [dict get $entry inst]
        set master [next_master [[$inst getMaster] getName]]
        if {$master eq "NULL"} {
            continue
        }
        dict set candidates $name old [$inst getMaster]
        dict set candidates $name new $master
        dict set candidates $name slew [output_slew [dict get $entry driven]]
        lappend members $name
    }
    set under_before [endpoints_under_margin]
    set worst_before [worst_slack -max]

    foreach name $members {
        [dict get $candidates $name inst] swapMaster [dict get $candidates $name new]
    }
    set swapped $members
    set back_own 0
    set back_whole 0
    set unexplained 0
    for {set round 0} {$round <= $leakage_undo_rounds} {incr round} {
        lassign [batch_faults $swapped $under_before] undo unexplained
        if {![llength $undo] || $round == $leakage_undo_rounds} {
            break
        }
        swap_back $undo
        set remaining {}
        foreach name $swapped {
            if {$name ni $undo} {
                lappend remaining $name
            }
        }
        set swapped $remaining
        incr back_own [llength $undo]
    }
    if {[llength $undo] || $unexplained} {
        swap_back $swapped
        set back_whole [llength $swapped]
        set swapped {}
    }
    set rejected {}
    foreach name $members {
        if {$name ni $swapped} {
            lappend rejected $name
        }
    }
    puts [format "batch of %4d  %4d swapped  %4d kept  %4d swapped back  %4d with the whole batch  worst %6.1f to %6.1f ps  %.1f s" \
              [llength $names] [llength $members] [llength $swapped] $back_own $back_whole \
              $worst_before [worst_slack -max] [expr {([clock milliseconds] - $batch_start) / 1000.0}]]
    return [list $swapped $rejected]
}

# Cells of one path have one slack and sit side by side in the order, so
# each batch takes every n-th name, and those of one path fall into
# different batches.
proc run_batches {names size} {
    set count [expr {([llength $names] + $size - 1) / $size}]
    set kept {}
    set rejected {}
    for {set batch 0} {$batch < $count} {incr batch} {
        set members {}
        for {set index $batch} {$index < [llength $names]} {incr index $count} {
            lappend members [lindex $names $index]
        }
        lassign [try_batch $members] batch_kept batch_rejected
        lappend kept {*}$batch_kept
        lappend rejected {*}$batch_rejected
    }
    return [list $kept $rejected]
}

# Candidates of one flavour with their slack above the margin, most slack
# first, ties by name
proc ordered_candidates {flavour} {
    global candidates leakage_margin
    set rows {}
    foreach name [lsort [dict keys $candidates]] {
        set inst [dict get $candidates $name inst]
        if {![string match *_ASAP7_75t_$flavour [[$inst getMaster] getName]]} {
            continue
        }
        set slack [through_slack [dict get $candidates $name pins]]
        if {$slack >= $leakage_margin} {
            lappend rows [list $name $slack]
        }
    }
    return [lmap row [lsort -real -decreasing -index 1 $rows] {lindex $row 0}]
}

set swap_log {}
set swap_count 0
foreach from {SL L} to {L R} {
    set step_start [clock milliseconds]
    set names [ordered_candidates $from]
    lassign [run_batches $names $leakage_batch] kept rejected
    lassign [run_batches $rejected $leakage_retry_batch] kept_again rejected_again
    set line [format "%-2s to %-2s  %6d tried  %6d swapped  %6d on retry  %6d kept back  worst setup %6.1f ps  %5.1f s" \
                  $from $to [llength $names] [llength $kept] [llength $kept_again] [llength $rejected_again] \
                  [worst_slack -max -corner slow] [expr {([clock milliseconds] - $step_start) / 1000.0}]]
    puts $line
    lappend swap_log $line
    incr swap_count [expr {[llength $kept] + [llength $kept_again]}]
}
if {!$swap_count} {
    error "no cell could take a higher threshold with $leakage_margin ps of setup slack left"
}
set swap_seconds [expr {([clock milliseconds] - $stage_start) / 1000.0}]

# ----------------------------------------------------------------------------
# Fill and database
# ----------------------------------------------------------------------------
# The kit's rules only bar overlapping threshold layers, and each cell keeps
# its layer inside its outline, so any fill is legal. The fill is still
# placed again so that each gap takes the flavour of its new neighbour, as
# the route stage placed it.
filler_placement $filler_masters
global_connect
check_placement
write_stage leakage

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set census_after  [flavour_census]
set leakage_after [leakage_by_corner]
set slacks_after  [endpoint_slacks]
set scenes_after  [scene_slacks]
set limits_after  [limit_faults]

proc percent {part whole} {
    return [expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}]
}

set lines {}
lappend lines "Threshold swaps on $database"
lappend lines "Margin $leakage_margin ps at SS, batches of $leakage_batch, $leakage_retry_batch on retry,\
               [format %.1f $swap_seconds] s from the start of the stage to the last swap"
lappend lines ""
lappend lines {*}$swap_log

# Cells by class and flavour
set class_labels {registers registers loop "loop registers" clock "clock cells" other "other logic"}
lappend lines ""
lappend lines [format "%-15s %-7s %8s %8s %8s %8s" Class When R L SL Cells]
foreach class {registers loop clock other} {
    foreach when {before after} census [list $census_before $census_after] {
        set row [dict get $census $class]
        set sum [tcl::mathop::+ {*}[dict values $row]]
        lappend lines [format "%-15s %-7s %8d %8d %8d %8d" [dict get $class_labels $class] $when \
                           [dict get $row R] [dict get $row L] [dict get $row SL] $sum]
    }
}
foreach when {before after} census [list $census_before $census_after] {
    set cells 0
    set slvt 0
    foreach class {registers clock other} {
        incr cells [tcl::mathop::+ {*}[dict values [dict get $census $class]]]
        incr slvt [dict get $census $class SL]
    }
    if {!$cells} {
        error "no cell with a threshold flavour $when the swaps"
    }
    lappend lines [format "SLVT share %-6s %5.1f %% of %d cells" $when [percent $slvt $cells] $cells]
}

# Leakage by corner, at the timer's default state probabilities
lappend lines ""
lappend lines [format "%-8s %-14s %10s %10s %8s" Corner Group "Before mW" "After mW" Change]
foreach corner {slow typical fast} {
    foreach group {Sequential Combinational Clock total} {
        set before [dict get $leakage_before $corner $group]
        set after [dict get $leakage_after $corner $group]
        lappend lines [format "%-8s %-14s %10.4f %10.4f %7.1f%%" $corner $group $before $after \
                           [expr {$before > 0 ? 100.0 * ($after - $before) / $before : 0.0}]]
    }
}

# Worst slack by scene, and limits that fail
lappend lines ""
lappend lines [format "%-11s %-6s %10s %10s" Scene Check "Before ps" "After ps"]
foreach scene $scene_names {
    foreach check {setup hold} {
        lappend lines [format "%-11s %-6s %10.1f %10.1f" $scene $check \
                           [dict get $scenes_before $scene $check] [dict get $scenes_after $scene $check]]
    }
}
foreach limit {slew capacitance} before $limits_before after $limits_after {
    lappend lines [format "%-18s %10d %10d" "max $limit faults" $before $after]
}

# Setup slack of the endpoints at SS in bins of 10 ps, the last bin open
set bins [dict create]
foreach when {before after} slacks [list $slacks_before $slacks_after] {
    foreach slack $slacks {
        set bin [expr {min(int(floor($slack / $leakage_histogram_bin)) * $leakage_histogram_bin, $leakage_histogram_top)}]
        dict incr bins "$when,$bin"
    }
}
set low [expr {min(int(floor(min([tcl::mathfunc::min {*}$slacks_before], [tcl::mathfunc::min {*}$slacks_after])
                             / $leakage_histogram_bin)) * $leakage_histogram_bin, $leakage_histogram_top)}]
lappend lines ""
lappend lines [format "%-17s %8s %8s" "Setup slack ps" Before After]
for {set bin $low} {$bin <= $leakage_histogram_top} {incr bin $leakage_histogram_bin} {
    set label [expr {$bin < $leakage_histogram_top ? [format "%5d to %5d" $bin [expr {$bin + $leakage_histogram_bin}]] \
                                                   : [format "%5d and more" $bin]}]
    set before [expr {[dict exists $bins "before,$bin"] ? [dict get $bins "before,$bin"] : 0}]
    set after [expr {[dict exists $bins "after,$bin"] ? [dict get $bins "after,$bin"] : 0}]
    lappend lines [format "%-17s %8d %8d" $label $before $after]
}
lappend lines [format "%-17s %8d %8d" endpoints [llength $slacks_before] [llength $slacks_after]]

set report [open $report_dir/leakage_swaps.rpt w]
puts $report [join $lines \n]
close $report
puts "---- leakage_swaps.rpt"
puts [join $lines \n]

stage_reports leakage
report_loop_paths leakage
