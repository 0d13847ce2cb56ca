# ============================================================================
# window_power.tcl  Power of one activity window at one corner
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] analysis_inputs.tcl]

proc required_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "window power: $name is not set"
    }
    return $::env($name)
}

set netlist_file [file normalize [required_env POWER_NETLIST]]
set spef_file    [file normalize [required_env POWER_SPEF]]
set saif_file    [file normalize [required_env POWER_SAIF]]
set saif_scope   [required_env POWER_SCOPE]
set report_file  [file normalize [required_env POWER_REPORT]]
set power_corner [required_env POWER_CORNER]

foreach path [list $netlist_file $spef_file $saif_file $func_sdc] {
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
set corner_libs [lmap lib $slow_libs {string map [list _SS_ _${power_corner}_] $lib}]
foreach lib $corner_libs {
    if {![file readable $lib]} {
        error "window power: no $power_corner view $lib"
    }
    read_liberty $lib
}

# The SRAM views are typical only and serve every corner.
foreach lib $macro_libs {
    read_liberty $lib
}

set conditions [library_conditions $corner_libs]

# ----------------------------------------------------------------------------
# Routed netlist and its extracted parasitics
# ----------------------------------------------------------------------------
read_verilog $netlist_file
link_design $design
set ::clock_tree_built 1
read_sdc $func_sdc
read_spef $spef_file

set uncovered [unannotated_loaded_drivers]
if {[llength $uncovered]} {
    error "window power: [llength $uncovered] loaded drivers have no parasitics in $spef_file,\
           first [lrange $uncovered 0 4]"
}

# ----------------------------------------------------------------------------
# Activity and power
# ----------------------------------------------------------------------------
read_saif -scope $saif_scope $saif_file

set report [open $report_file w]
puts $report "design      $netlist_file"
puts $report "parasitics  read from $spef_file"
puts $report "activity    $saif_file"
puts $report "corner      $power_corner"
puts $report "conditions  $conditions"
puts $report "instances   [llength [[ord::get_db_block] getInsts]]"
close $report

report_activity_annotation >> $report_file
report_power -digits 4 >> $report_file
