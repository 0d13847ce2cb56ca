# ============================================================================
# metal_eco_views.tcl  Database, netlist, chains and reports of the ECO
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set eco_dir    [file normalize $::env(ECO_PNR_DIR)]
set base_chain [file normalize $::env(BASE_CHAINS)]
set report_dir $eco_dir/reports
file mkdir $report_dir

read_kit 1
read_def $eco_dir/metal_eco.def
set block [ord::get_db_block]

write_db $eco_dir/metal_eco.odb
write_verilog -remove_cells $filler_masters $eco_dir/metal_eco.v

# ----------------------------------------------------------------------------
# Layout checks
# ----------------------------------------------------------------------------
check_placement
set antenna_count [check_antennas -report_file $report_dir/metal_eco_antenna.rpt]
set wiring_faults [check_wiring]
check_routes $report_dir/metal_eco_drc.rpt
puts "Antenna violations: $antenna_count, wiring faults: $wiring_faults"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# A flop's scan source is the flop or port reached backwards from its SI
# pin through buffers and inverters. A spare flop that the change put on a
# chain is the source of the flop that follows it and takes its place in
# the base's chain list, after its own source.
proc scan_source {inst} {
    set iterm [$inst findITerm SI]
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        if {[llength [$net getBTerms]]} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return [$bterm getName]
                }
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getInst] getMaster]
        if {[$master isSequential]} {
            return [[$driver getInst] getName]
        }
        set inputs [lmap term [[$driver getInst] getITerms] {
            expr {[$term isInputSignal] ? $term : [continue]}
        }]
        if {[llength $inputs] != 1} {
            return ""
        }
        set iterm [lindex $inputs 0]
    }
}

set handle [open $base_chain]
set header [gets $handle]
set chain_rows {}
while {[gets $handle row] >= 0} {
    if {$row ne ""} {
        lappend chain_rows [split $row \t]
    }
}
close $handle

# Spare flops that the change connected, by the flop that follows each
set inserted [dict create]
foreach inst [$block getInsts] {
    if {![string match ${spare_prefix}* [$inst getName]] || ![[$inst getMaster] isSequential]} {
        continue
    }
    set scan_in [[$inst findITerm SI] getNet]
    if {$scan_in eq "NULL" || [string match ${spare_prefix}*_low [$scan_in getName]]} {
        continue
    }
    set output [[$inst findITerm QN] getNet]
    set follower ""
    foreach row $chain_rows {
        set other [$block findInst [string map {\\ {}} [lindex $row 3]]]
        if {$other ne "NULL" && [scan_source $other] eq [$inst getName]} {
            set follower [lindex $row 3]
        }
    }
    if {$follower eq ""} {
        error "spare flop [$inst getName] has its scan input connected but no chain flop follows it"
    }
    dict set inserted $follower [list [$inst getName] [scan_source $inst]]
}

set chain_file [open $eco_dir/scan_chains.tsv w]
puts $chain_file $header
set shift 0
set current_chain ""
foreach row $chain_rows {
    lassign $row chain position clock name
    if {$chain ne $current_chain} {
        set shift 0
        set current_chain $chain
    }
    if {[dict exists $inserted $name]} {
        lassign [dict get $inserted $name] spare source
        set previous [lindex $chain_rows [expr {[lsearch -exact $chain_rows $row] - 1}] 3]
        if {[string map {\\ {}} $previous] ne [string map {\\ {}} $source]} {
            error "spare flop $spare takes its scan input from $source, not from $previous ahead of $name"
        }
        puts $chain_file [join [list $chain [expr {$position + $shift}] $clock $spare] \t]
        incr shift
    }
    puts $chain_file [join [list $chain [expr {$position + $shift}] $clock $name] \t]
}
close $chain_file
puts "Spare flops put on chains: [dict size $inserted]"

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
read_modes
source $platform_dir/setRC.tcl
annotate_routes $eco_dir/metal_eco.spef
stage_reports metal_eco
report_loop_paths metal_eco

# Clock gates of the register groups: arrival at the gate, and the setup
# and hold slack of the enable against it
set gate_lines {}
foreach inst [$block getInsts] {
    if {![regexp $spare_gate_pattern [$inst getName]] || [regexp $unit_gate_pattern [$inst getName]]} {
        continue
    }
    set name [$inst getName]
    foreach corner $corner_names {
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $name/CLK]]
        set early nan
        set late nan
        regexp {\((?:ctl_)?clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
        set slacks {}
        foreach side {max min} {
            set paths [find_timing_paths -path_delay $side -corner $corner -to [get_pins $name/ENA] -group_path_count 1]
            lappend slacks [expr {[llength $paths] ? [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]] : "none"}]
        }
        lappend gate_lines [format "%-5s %-44s clock at %6.1f to %6.1f ps  enable setup %7s ps  hold %7s ps" \
                                $corner $name $early $late {*}$slacks]
    }
}
set gate_file [open $report_dir/metal_eco_gates.rpt w]
puts $gate_file [join $gate_lines \n]
close $gate_file
puts [join $gate_lines \n]
