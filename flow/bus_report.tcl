# ============================================================================
# bus_report.tcl  Input read bus and result bus timing at placement
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set report_dir  $pnr_dir/reports
set report_file $report_dir/placed_bus.rpt
file mkdir $report_dir
file delete -force $report_file

read_stage placed
read_sdc $func_sdc

# Placement estimate, as the placement stage times its database
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Bus ends
# ----------------------------------------------------------------------------
set input_macros [get_cells -filter "ref_name == $input_macro" *]
set bank_macros  [get_cells -filter "ref_name == $bank_macro" *]
if {[llength $input_macros] != 3 || [llength $bank_macros] != 6} {
    error "found [llength $input_macros] input SRAMs and [llength $bank_macros] bank SRAMs, not 3 and 6"
}
set read_pins [get_pins -of_objects $input_macros -filter "direction == output"]
set bank_data_pins {}
foreach pin [get_pins -of_objects $bank_macros -filter "direction == input"] {
    if {[string match {wd_in*} [get_property $pin lib_pin_name]]} {
        lappend bank_data_pins $pin
    }
}
if {[llength $read_pins] != 384 || [llength $bank_data_pins] != 6 * 256} {
    error "found [llength $read_pins] read data pins and [llength $bank_data_pins] bank data pins, not 384 and 1536"
}

# Registers of each unit and of the arbiter, with their data pins. Clock
# gates are left out, because their enables are not bus ends, and so are
# the scan inputs, which the chains reach from any neighbour.
set unit_registers [dict create]
set unit_data_pins [dict create]
set arbiter_registers {}
set arbiter_data_pins {}
set grant_count 0
foreach cell [get_cells -filter "is_sequential == 1" *] {
    if {[regexp $clock_gate_pattern [get_property $cell ref_name]]} {
        continue
    }
    set name [string map {\\ {}} [get_full_name $cell]]
    set unit [regexp {^gen_unit\[(\d+)\]\.u_unit\.} $name -> index]
    if {!$unit && ![string match u_result_bus.* $name]} {
        continue
    }
    set data_pins {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] eq "D"} {
            lappend data_pins $pin
        }
    }
    if {[llength $data_pins] != 1} {
        error "register $name has [llength $data_pins] data pins"
    }
    if {$unit} {
        dict lappend unit_registers $index $cell
        dict lappend unit_data_pins $index {*}$data_pins
    } else {
        lappend arbiter_registers $cell
        lappend arbiter_data_pins {*}$data_pins
        if {[regexp {^u_result_bus\.unit_grant\[\d+\]} $name]} {
            incr grant_count
        }
    }
}

# The arbiter holds one grant bit a unit, so its grant register gives the
# unit count that every row must cover.
if {!$grant_count} {
    error "no grant register in u_result_bus"
}
set units {}
for {set index 0} {$index < $grant_count} {incr index} {
    if {![dict exists $unit_registers $index]} {
        error "u_result_bus grants $grant_count units, but gen_unit\[$index\].u_unit has no registers"
    }
    lappend units $index
}
if {[dict size $unit_registers] != $grant_count} {
    error "[dict size $unit_registers] units hold registers, but u_result_bus grants $grant_count"
}

# ----------------------------------------------------------------------------
# Path figures
# ----------------------------------------------------------------------------
proc pin_name {pin} {
    return [string map {\\ {}} [get_full_name $pin]]
}

proc pin_place {pin} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
        error "pin [pin_name $pin] has no place"
    }
    return [list $x $y]
}

# A path's span is measured from the pin at which its data leaves the start
# instance (an SRAM's read data or a register's output), not from the clock
# pin that the timer names as its start.
proc path_span {path} {
    set start_cell [get_full_name [get_cells -of_objects [$path startpoint]]]
    set launch ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_full_name [get_cells -of_objects $pin]] ne $start_cell} {
            break
        }
        set launch $pin
    }
    set end [$path endpoint]
    lassign [pin_place $launch] x1 y1
    lassign [pin_place $end] x2 y2
    return [list [pin_name $launch] [pin_name $end] [um [expr {abs($x2 - $x1) + abs($y2 - $y1)}]]]
}

# Worst setup path to each endpoint: endpoint count, worst slack, span of
# the worst path, largest span, and the ends of the worst path
proc bus_figures {label args} {
    set paths [find_timing_paths -path_delay max {*}$args \
                   -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    set worst_of_end [dict create]
    foreach path $paths {
        set endpoint [pin_name [$path endpoint]]
        set slack [sta::time_sta_ui [$path slack]]
        if {![dict exists $worst_of_end $endpoint] || $slack < [lindex [dict get $worst_of_end $endpoint] 1]} {
            dict set worst_of_end $endpoint [list $path $slack]
        }
    }
    if {![dict size $worst_of_end]} {
        error "$label: no timed path"
    }
    set worst ""
    set largest 0.0
    dict for {endpoint entry} $worst_of_end {
        lassign $entry path slack
        lassign [path_span $path] launch end span
        set largest [expr {max($largest, $span)}]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_span $span
            set worst_ends [list $launch $end]
        }
    }
    return [list [dict size $worst_of_end] $worst $worst_span $largest {*}$worst_ends]
}

# ----------------------------------------------------------------------------
# Buses
# ----------------------------------------------------------------------------
set rows {}
foreach index $units {
    set unit "gen_unit\[$index\].u_unit"
    lappend rows [list $unit "input read" \
                      {*}[bus_figures "$unit input read bus" -through $read_pins -to [dict get $unit_data_pins $index]]]
}
foreach index $units {
    set unit "gen_unit\[$index\].u_unit"
    set registers [dict get $unit_registers $index]
    lappend rows [list $unit "result" \
                      {*}[bus_figures "$unit result bus" -from $registers -to $arbiter_data_pins]]
}

# The bank write stage is shared by every unit, so it has one row.
lappend rows [list "all units" "bank write" \
                  {*}[bus_figures "bank write" -from $arbiter_registers -to $bank_data_pins]]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set lines {}
lappend lines "Bus timing of the placed layout ($grade)"
lappend lines ""
lappend lines "database     $pnr_dir/placed.odb"
lappend lines "constraints  $func_sdc"
lappend lines "corner       SS, functional mode, ideal clocks"
lappend lines "parasitics   placement estimate, platform wire RC"
lappend lines ""
lappend lines "Input read rows run from the input SRAMs' read data to the data pins of the unit's registers,"
lappend lines "result rows from the unit's registers to the data pins of u_result_bus, and the bank write row"
lappend lines "from u_result_bus to the bank SRAMs' write data. Scan inputs are not bus ends. Each endpoint"
lappend lines "counts once, with its worst setup path. A span is the Manhattan distance from the pin at which"
lappend lines "the data leaves its start (SRAM read data or register output) to the endpoint."
lappend lines ""
lappend lines [format "%-20s %-11s %9s %17s %19s %18s" Unit Bus Endpoints \
                   "Worst slack (ps)" "Span of worst (um)" "Longest span (um)"]
foreach row $rows {
    lassign $row unit bus count worst worst_span largest
    lappend lines [format "%-20s %-11s %9d %17.1f %19.1f %18.1f" $unit $bus $count $worst $worst_span $largest]
}
lappend lines ""
lappend lines "The worst path of each row starts and ends at these pins."
lappend lines ""
set start_width [tcl::mathfunc::max {*}[lmap row $rows {string length [lindex $row 6]}]]
lappend lines [format "%-20s %-11s %-*s  %s" Unit Bus $start_width Start End]
foreach row $rows {
    lassign $row unit bus count worst worst_span largest launch end
    lappend lines [format "%-20s %-11s %-*s  %s" $unit $bus $start_width $launch $end]
}

set report [open $report_file w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
