# ============================================================================
# handoff.tcl  Views of the final layout for the chip's top level
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] handoff_timing.tcl]
source [file normalize [setting_from_env HANDOFF_HOOKS $root_dir/tools/handoff_hooks.tcl]]

set corner      [setting_from_env HANDOFF_CORNER slow]
set view        [setting_from_env HANDOFF_VIEW model]
set mode        [setting_from_env HANDOFF_MODE func]
set spef        [setting_from_env HANDOFF_SPEF ""]
set handoff_dir [file normalize [setting_from_env HANDOFF_DIR $root_dir/build/handoff]]
if {$spef eq "" || ![file exists $spef]} {
    error "no parasitics for the $corner views: '$spef'"
}
if {$corner ni $corner_names || $view ni {model constraints sdc} || $mode ni {func shift}} {
    error "unknown corner, view or mode: '$corner' '$view' '$mode'"
}
set mode_sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
set suffix [dict get {slow ss fast ff} $corner]
file mkdir $handoff_dir

# ============================================================================
# Design at one corner
# ============================================================================
# One corner a session, so that each model carries its own corner's delays
# and each corner's SDC its own reference register. Sign-off times each
# corner in a session of its own, and its constraints pick the register
# nearest that corner's mean arrival. One SDC for both corners picked the
# register nearest both means, which on the metal ECO's layout lay 3.5 ps
# early at SS and 1.7 ps early at FF, and so read setup better than
# sign-off at the top's port paths.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
source $platform_dir/liberty_suppressions.tcl
set corner_libs [expr {$corner eq "fast" ? $fast_libs : $slow_libs}]
foreach lib [concat $corner_libs $macro_libs] {
    read_liberty $lib
}
read_db [setting_from_env HANDOFF_DB $pnr_dir/eco.odb]

# The constraints place the port budgets on the mean clock arrival at the
# registers. Read ahead of the parasitics, that arrival is taken on wires of
# no load (135 ps of clk at SS, against 241 ps in sign-off), so the SPEF comes
# first. It is read again after the constraints, as in sign-off, so that
# their loads reach every reduced net.
read_spef $spef
set ::clock_tree_built 1

# Inputs of a gate tied to one net are timed one at a time, as sign-off and
# the top's flat timing time them. Timed as switching together, the tied
# AO32 on the shortest path from reg_req to request_level read 13.9 ps
# faster at SS, and the model's hold arc at reg_req asked 14.46 ps more
# than flat timing.
time_tied_inputs_alone

# A model counts the driving cell of each input into its arcs, clock pins
# included. The models are therefore written without drivers, and the
# constraints with them, as sign-off times the block.
set ::views_without_drivers [expr {$view eq "model"}]
read_sdc $mode_sdc
read_spef $spef

set uncovered [unannotated_loaded_drivers]
if {[llength $uncovered]} {
    error "[llength $uncovered] loaded drivers have no parasitics in $spef, first [lrange $uncovered 0 4]"
}

# ============================================================================
# Timing model, abstract and netlist
# ============================================================================
if {$view eq "model"} {
    set model_file $handoff_dir/${design}_$suffix.lib
    write_timing_model -library_name ${design}_$suffix $model_file

    # The clock to output arcs come out of the model writer without the
    # constraints' derates, so they read 22 to 32 ps short late and 10 to
    # 29 ps long early at SS against flat timing, which hides setup and hold
    # misses at the top. They are scaled by the 5% derates of cells and wires
    # here. The input checks carry the derates already.
    set output_late_derate  1.05
    set output_early_derate 0.95
    set scaled [derate_output_arcs $model_file $output_late_derate $output_early_derate]
    puts "Clock to output arcs scaled by $output_late_derate late and $output_early_derate early: $scaled"

    if {$corner eq "slow"} {
        write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef

        # Fill and tap cells carry no signal, and sign-off's netlist leaves
        # them out too.
        set block [ord::get_db_block]
        set physical_masters {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master getName] in $physical_masters} {
                continue
            }
            set signals 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    incr signals
                }
            }
            if {!$signals} {
                lappend physical_masters [$master getName]
            }
        }
        puts "Left out of the netlist: [lsort $physical_masters]"
        write_verilog -remove_cells $physical_masters $handoff_dir/$design.v
    }
}

# ============================================================================
# Constraints and clock arrival
# ============================================================================
# The clock arrival of each corner's session, for the latency read-back
if {$view eq "constraints"} {
    set arrivals [register_clock_arrivals [list $input_macro $bank_macro]]
    write_clock_arrivals $arrivals $handoff_dir/clock_arrival_${mode}_$suffix.tsv
    dict for {clock figures} [arrival_summary $arrivals] {
        lassign $figures low mean high count
        puts [format "%-5s %-5s clock %-8s %5d register clock pins, latency %6.1f to %6.1f ps, mean %6.1f ps" \
                  $corner $mode $clock $count $low $high $mean]
    }
}

# The SDC of each mode as the timer holds it, so that it sources no file and
# gives every port budget as a number from the reference register that the
# budgets count from.
if {$view eq "sdc"} {
    set written $handoff_dir/${design}_${mode}_$suffix.sdc.new
    write_sdc -digits 4 $written
    set channel [open $written]
    set body [read $channel]
    close $channel
    file delete $written

    # The driver is named by its cell alone, so that the file reads with
    # any corner's libraries.
    set drivers [regsub -all -- {-library \S+ } $body {} body]
    puts "Driver library names taken out: $drivers"

    # Each port budget counts from the reference register that sign-off
    # chose for that clock at this corner. Many registers lie within a
    # fraction of a ps of the mean arrival, and this session's ranking picked
    # others, whose late arrival differs by up to 1.5 ps, so the SDC read
    # port paths up to 1.47 ps off sign-off. The pins are taken from the
    # constraints as sign-off's timer held them.
    set signed_sdc [file join [file dirname [file dirname $spef]] timing $mode \
                        [string toupper $suffix] effective.sdc]
    if {![file readable $signed_sdc]} {
        error "no constraints of the sign-off run at $signed_sdc"
    }
    set channel [open $signed_sdc]
    set signed_body [read $channel]
    close $channel
    set pattern {-clock \[get_clocks \{(\S+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]}
    set signed_pins [dict create]
    foreach {-> clock pin} [regexp -all -inline -- $pattern $signed_body] {
        dict lappend signed_pins $clock $pin
    }
    set lines {}
    set moved 0
    foreach line [split $body "\n"] {
        if {[regexp -- $pattern $line -> clock pin]} {
            set choices [lsort -unique [dict get $signed_pins $clock]]
            if {[llength $choices] != 1} {
                error "sign-off's constraints name [llength $choices] reference pins for $clock: $choices"
            }
            set signed_pin [lindex $choices 0]
            if {$signed_pin ne $pin} {
                set line [string map [list "\{$pin\}" "\{$signed_pin\}"] $line]
                incr moved
            }
        }
        lappend lines $line
    }
    set body [join $lines "\n"]
    dict for {clock pins} $signed_pins {
        puts "Reference pin of $clock as in sign-off: [lindex $pins 0]"
    }
    puts "Port budgets moved to sign-off's reference pins: $moved"
    set mode_title [dict get {func "Functional mode" shift "Scan shift mode"} $mode]
    set rule [string repeat = 76]
    set corner_title [string toupper $suffix]
    set channel [open $handoff_dir/${design}_${mode}_$suffix.sdc w]
    puts $channel "# $rule"
    puts $channel "# ${design}_${mode}_$suffix.sdc  $mode_title constraints at $corner_title, generated"
    puts $channel "# $rule"
    puts $channel "# Written by flow/handoff.tcl from constraints/[file tail $mode_sdc] on the layout handed"
    puts $channel "# off and the sign-off parasitics at $corner_title. Times are in ps and loads in fF."
    puts $channel "# Port budgets count from the clock arrival at each -reference_pin."
    puts $channel "set_units -time ps -capacitance fF"
    puts -nonewline $channel $body
    close $channel
}
puts "wrote the $corner $view views into $handoff_dir"
