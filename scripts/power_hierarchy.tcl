# ============================================================================
# power_hierarchy.tcl  Power of every instance in one activity window
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] analysis_inputs.tcl]

proc required_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "instance power: $name is not set"
    }
    return $::env($name)
}

set netlist_file   [file normalize [required_env POWER_NETLIST]]
set spef_file      [file normalize [required_env POWER_SPEF]]
set saif_file      [file normalize [required_env POWER_SAIF]]
set saif_scope     [required_env POWER_SCOPE]
set power_corner   [required_env POWER_CORNER]
set instance_table [file normalize [required_env POWER_INSTANCES]]
set master_table   [file normalize [required_env POWER_MASTERS]]

foreach path [list $netlist_file $spef_file $saif_file $func_sdc] {
    if {![file readable $path]} {
        error "instance power: cannot read $path"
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
        error "instance power: no $power_corner view $lib"
    }
    read_liberty $lib
}
foreach lib $macro_libs {
    read_liberty $lib
}
set conditions [library_conditions $corner_libs]

# ----------------------------------------------------------------------------
# Routed netlist, parasitics and activity
# ----------------------------------------------------------------------------
read_verilog $netlist_file
link_design $design
set ::clock_tree_built 1
read_sdc $func_sdc
read_spef $spef_file

set uncovered [unannotated_loaded_drivers]
if {[llength $uncovered]} {
    error "instance power: [llength $uncovered] loaded drivers have no parasitics in $spef_file,\
           first [lrange $uncovered 0 4]"
}

read_saif -scope $saif_scope $saif_file

# ----------------------------------------------------------------------------
# Instance table
# ----------------------------------------------------------------------------
set scene     [sta::cmd_scene]
set instances [get_cells *]
set channel   [open $instance_table.run w]
puts $channel "# design      $netlist_file"
puts $channel "# parasitics  $spef_file"
puts $channel "# activity    $saif_file"
puts $channel "# corner      $power_corner"
puts $channel "# conditions  $conditions"
puts $channel "# instances   [llength $instances]"
puts $channel "# total       [lrange [sta::design_power $scene] 0 3]"
puts $channel "instance\tmaster\tinternal\tswitching\tleakage"

set masters {}
foreach instance $instances {
    set master [get_property $instance ref_name]
    dict set masters $master 1
    lassign [sta::instance_power $instance $scene] internal switching leakage
    puts $channel "[get_full_name $instance]\t$master\t$internal\t$switching\t$leakage"
}
puts $channel "# end         [llength $instances]"
close $channel

# ----------------------------------------------------------------------------
# Master table
# ----------------------------------------------------------------------------
# The kind and output pins of each master let the netlist be traced without
# the Liberty files.
set channel [open $master_table.run w]
puts $channel "master\tkind\toutputs"
foreach master [lsort [dict keys $masters]] {
    set cell [get_lib_cells */$master]
    if {[llength $cell] != 1} {
        error "instance power: [llength $cell] library cells named $master"
    }
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        set kind macro
    } elseif {[get_property $cell is_clock_gate]} {
        set kind clock_gate
    } elseif {[get_property $cell is_sequential]} {
        set kind register
    } elseif {[get_property $cell is_buffer]} {
        set kind buffer
    } elseif {[get_property $cell is_inverter]} {
        set kind inverter
    } else {
        set kind logic
    }
    set outputs {}
    foreach pin [get_lib_pins -of_objects $cell] {
        if {[get_property $pin direction] in {output inout}} {
            lappend outputs [regsub {\[\d+\]$} [get_property $pin name] {}]
        }
    }
    puts $channel "$master\t$kind\t[join [lsort -unique $outputs] ,]"
}
close $channel

# The instance table is the file that make waits for, so it comes last.
file rename -force $master_table.run $master_table
file rename -force $instance_table.run $instance_table
puts "instance power: [llength $instances] instances in $instance_table"
