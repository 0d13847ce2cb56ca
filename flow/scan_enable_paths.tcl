# ============================================================================
# scan_enable_paths.tcl  Paths from scan_en in shift mode, one corner
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set corner      [setting_from_env SCAN_ENABLE_CORNER slow]
set signoff_dir [setting_from_env FINAL_SIGNOFF_DIR ""]
set report      [setting_from_env SCAN_ENABLE_REPORT ""]
set suffix      [dict get {slow SS fast FF} $corner]

# The layout and parasitics that sign-off read, with the committed shift
# constraints, one corner a session as sign-off times them
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [expr {$corner eq "fast" ? $fast_libs : $slow_libs}] $macro_libs] {
    read_liberty $lib
}
read_db $signoff_dir/layout/final.odb
read_spef $signoff_dir/parasitics/$suffix.spef
set ::clock_tree_built 1
read_sdc $shift_sdc
read_spef $signoff_dir/parasitics/$suffix.spef

# Worst setup and hold path to each endpoint behind scan_en
set handle [open $report.new w]
foreach side {max min} {
    set paths [find_timing_paths -from [get_ports $scan_enable_port] -path_delay $side \
                   -group_path_count 1000000 -endpoint_path_count 1]
    set count 0
    set gates 0
    set worst ""
    foreach path $paths {
        set pin [get_property $path endpoint]
        set endpoint [get_full_name $pin]
        set slack [get_property $path slack]
        incr count
        if {[regexp $clock_gate_pattern [get_property [$pin instance] ref_name]]} {
            incr gates
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $endpoint]
        }
    }
    if {!$count} {
        error "no timed path from $scan_enable_port at $suffix"
    }
    puts $handle [format "%s %-5s %5d endpoints, %3d clock gate enables, worst slack %8.1f ps at %s" \
                      $suffix [dict get {max setup min hold} $side] $count $gates {*}$worst]
}
close $handle
file rename -force $report.new $report
puts [exec cat $report]
