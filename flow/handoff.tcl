# ============================================================================
# handoff.tcl  Views of the final layout for the chip's top level
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set corner      [setting_from_env HANDOFF_CORNER slow]
set spef        [setting_from_env HANDOFF_SPEF ""]
set handoff_dir [file normalize [setting_from_env HANDOFF_DIR $root_dir/build/handoff]]
if {$spef eq "" || ![file exists $spef]} {
    error "no parasitics for the $corner view: '$spef'"
}
file mkdir $handoff_dir

# ============================================================================
# Design at one corner
# ============================================================================
# One corner a session, so that each model carries its own corner's delays.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
source $platform_dir/liberty_suppressions.tcl
set corner_libs [expr {$corner eq "fast" ? $fast_libs : $slow_libs}]
foreach lib [concat $corner_libs $macro_libs] {
    read_liberty $lib
}
read_db $pnr_dir/eco.odb

set ::clock_tree_built 1
set ::views_without_drivers 1
read_sdc $func_sdc
read_spef $spef

# ============================================================================
# Views
# ============================================================================
set suffix [expr {$corner eq "fast" ? "ff" : "ss"}]
write_timing_model -library_name ${design}_$suffix $handoff_dir/${design}_$suffix.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
    write_verilog $handoff_dir/$design.v
}
puts "wrote the $corner views into $handoff_dir"
