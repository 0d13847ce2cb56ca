# ============================================================================
# final_reports.tcl  Loop paths and Vt share of the final layout
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set stage [setting_from_env FINAL_STAGE eco]
set spef  [setting_from_env FINAL_SPEF ""]
if {$spef eq "" || ![file exists $spef]} {
    error "no SS parasitics to time the loop paths on: '$spef'"
}

# ============================================================================
# Micro-rotation loop at SS
# ============================================================================
# Slow corner alone, on the parasitics that sign-off extracted
read_stage $stage

set ::clock_tree_built 1
read_sdc $func_sdc
read_spef $spef

report_loop_paths $stage

# ============================================================================
# Vt share
# ============================================================================
# Logic, clock and repair cells count; taps, fill and decap carry no logic.
# The cap is the specification's 28% of cells.
set slvt_cap 28.0
set counts [dict create R 0 L 0 SL 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
        continue
    }
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
        continue
    }
    dict incr counts $flavour
    incr cells
}
set vt_file [open $pnr_dir/reports/${stage}_vt_share.rpt w]
foreach flavour {R L SL} {
    set line [format "%-3s %7d cells  %5.1f %%" $flavour [dict get $counts $flavour] \
                  [expr {100.0 * [dict get $counts $flavour] / $cells}]]
    puts $vt_file $line
    puts $line
}
set slvt_share [expr {100.0 * [dict get $counts SL] / $cells}]
set verdict [expr {$slvt_share <= $slvt_cap ? "PASS" : "FAIL"}]
puts $vt_file [format "SLVT %.1f %% of %d cells, cap %.1f %%: %s" $slvt_share $cells $slvt_cap $verdict]
close $vt_file
puts [format "SLVT %.1f %% of %d cells, cap %.1f %%: %s" $slvt_share $cells $slvt_cap $verdict]
if {$verdict ne "PASS"} {
    error "SLVT share over the cap"
}
