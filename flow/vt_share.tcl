# ============================================================================
# vt_share.tcl  SLVT share of a layout against its cap
# ============================================================================
# Runs on the database already loaded, as in final_reports.tcl, or else
# on VT_DATABASE.

if {![info exists report_dir]} {
    source [file join [file dirname [info script]] settings.tcl]
    set stage      [setting_from_env VT_STAGE eco]
    set report_dir [file normalize [setting_from_env VT_REPORT_DIR $pnr_dir/reports]]
    file mkdir $report_dir
}
if {[ord::get_db_block] eq "NULL"} {
    read_db [file normalize [setting_from_env VT_DATABASE $pnr_dir/$stage.odb]]
}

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
if {$cells == 0} {
    error "no standard cells in the layout to count"
}
set vt_file [open $report_dir/${stage}_vt_share.rpt w]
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
