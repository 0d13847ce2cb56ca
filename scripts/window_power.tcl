# ============================================================================
# window_power.tcl  Power of one activity window on a gate-level netlist
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

proc required_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "window power: $name is not set"
    }
    return $::env($name)
}

set design_file  [file normalize [required_env POWER_DESIGN]]
set saif_file    [file normalize [required_env POWER_SAIF]]
set saif_scope   [required_env POWER_SCOPE]
set report_file  [file normalize [required_env POWER_REPORT]]
set power_corner [setting_from_env POWER_CORNER TT]
set spef_file    [setting_from_env POWER_SPEF ""]

foreach path [list $design_file $saif_file $func_sdc] {
    if {![file readable $path]} {
        error "window power: cannot read $path"
    }
}

# ----------------------------------------------------------------------------
# Kit at the power corner
# ----------------------------------------------------------------------------
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
source $platform_dir/liberty_suppressions.tcl
foreach lib $slow_libs {
    set corner_lib [string map [list _SS_ _${power_corner}_] $lib]
    if {![file readable $corner_lib]} {
        error "window power: no $power_corner view $corner_lib"
    }
    read_liberty $corner_lib
}
foreach lib $macro_libs {
    read_liberty $lib
}

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------
# A routed netlist comes with its extracted parasitics. A placed DEF has no
# wires, so its nets are estimated from placement and the clock net, which
# has no tree yet, from the clock layer that the tree will use.
if {$spef_file ne ""} {
    if {![file readable $spef_file]} {
        error "window power: cannot read $spef_file"
    }
    read_verilog $design_file
    link_design $design
    read_sdc $func_sdc
    read_spef $spef_file
    set parasitics "read from $spef_file"
} else {
    read_def $design_file
    read_sdc $func_sdc
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# ----------------------------------------------------------------------------
# Activity and power
# ----------------------------------------------------------------------------
read_saif -scope $saif_scope $saif_file

set report [open $report_file w]
puts $report "design      $design_file"
puts $report "parasitics  $parasitics"
puts $report "activity    $saif_file"
puts $report "corner      $power_corner"
puts $report "instances   [llength [[ord::get_db_block] getInsts]]"
close $report

report_activity_annotation >> $report_file
report_power >> $report_file
