# ============================================================================
# handoff_timing.tcl  Clock arrival and parasitic coverage of a session
# ============================================================================

# Rising-edge latency at the clock pin of every edge-triggered register, as
# {clock {pin ps}}, midway between the early and the late arrival. SRAMs and
# clock gates are no sinks of the tree and are left out. The lockup latch is
# level-sensitive and is left out too.
proc register_clock_arrivals {macro_cells} {
    set found {}
    set clock_names [lmap clock [all_clocks] {get_name $clock}]
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] in $macro_cells} {
            continue
        }
        set drives_clock 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $output]} {
                set drives_clock 1
            }
        }
        if {$drives_clock} {
            continue
        }
        with_output_to_variable text [list report_arrival -digits 6 $pin]
        foreach clock $clock_names {
            set head "($clock ^) r "
            set at [string first $head $text]
            if {$at < 0} {
                continue
            }
            if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
                error "unparsed arrival at [get_full_name $pin]: $text"
            }
            dict set found $clock [string map {\\ {}} [get_full_name $pin]] [expr {($early + $late) / 2.0}]
        }
    }
    if {![dict size $found]} {
        error "no register clock pin with a clock arrival"
    }
    return $found
}

# Minimum, mean and maximum of each clock's arrivals, and the pin count
proc arrival_summary {arrivals} {
    set summary {}
    dict for {clock pins} $arrivals {
        set times [dict values $pins]
        dict set summary $clock [list [tcl::mathfunc::min {*}$times] \
                                     [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
                                     [tcl::mathfunc::max {*}$times] [llength $times]]
    }
    return $summary
}

# One line a pin: clock, pin and latency in ps
proc write_clock_arrivals {arrivals file_name} {
    set channel [open $file_name w]
    puts $channel "clock\tpin\tlatency_ps"
    dict for {clock pins} $arrivals {
        dict for {pin time} $pins {
            puts $channel [format "%s\t%s\t%.3f" $clock $pin $time]
        }
    }
    close $channel
}

# Drivers of loaded nets that the parasitics leave out. A driver without a
# load, such as an unread port or a spare adder output, has no wire.
proc unannotated_loaded_drivers {} {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
        error "parasitic annotation not reported:\n$text"
    }
    set loaded {}
    set listing 0
    foreach line [split $text \n] {
        set name [string trim $line]
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $name -> number kind]} {
            set listing 1
            if {$kind ne "unannotated" && $number > 0} {
                lappend loaded "$number partially annotated"
            }
            continue
        }
        if {!$listing || $name eq ""} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            set net [get_nets -quiet -of_objects $pin]
        } elseif {[get_ports -quiet $name] ne ""} {
            set net [get_nets -quiet $name]
        } else {
            error "unannotated driver $name not found"
        }
        if {$net in {"" NULL}} {
            continue
        }
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
        if {[llength $loads] || [llength $outputs]} {
            lappend loaded $name
        }
    }
    return $loaded
}

# Scales the delay tables of the clock to output arcs of a written model:
# late by the late derate and early (the groups with an sdf_cond) by the
# early one. Transition tables and every check stay as written.
proc derate_output_arcs {lib_file late early} {
    set channel [open $lib_file]
    set lines [split [read $channel] \n]
    close $channel

    set written {}
    set group {}
    set group_depth -1
    set depth 0
    set direction ""
    set scaled 0
    foreach line $lines {
        if {[regexp {^\s*(pin|bus)\(} $line]} {
            set direction ""
        }
        if {[regexp {^\s*direction\s*:\s*(\w+)} $line -> found]} {
            set direction $found
        }
        if {$group_depth < 0 && $direction eq "output" && [regexp {^\s*timing\(\)\s*\{} $line]} {
            set group_depth $depth
        }
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$group_depth < 0} {
            lappend written $line
            continue
        }
        lappend group $line
        if {$depth > $group_depth} {
            continue
        }

        # One whole timing group of an output pin
        set text [join $group \n]
        set group {}
        set group_depth -1
        if {![regexp {timing_type\s*:\s*(rising|falling)_edge\s*;} $text]} {
            lappend written $text
            continue
        }
        set factor [expr {[regexp {sdf_cond\s*:} $text] ? $early : $late}]
        set in_delay 0
        set in_values 0
        set kept {}
        foreach part [split $text \n] {
            if {[regexp {^\s*(cell_rise|cell_fall)\(} $part]} {
                set in_delay 1
            } elseif {[regexp {^\s*(rise_transition|fall_transition)\(} $part]} {
                set in_delay 0
            }
            if {$in_delay && [regexp {values\(} $part]} {
                set in_values 1
            }
            if {$in_delay && $in_values} {
                set rebuilt ""
                set from 0
                foreach range [regexp -all -inline -indices -- {-?[0-9]+(?:\.[0-9]+)?} $part] {
                    lassign $range first last
                    append rebuilt [string range $part $from [expr {$first - 1}]]
                    append rebuilt [format %.2f [expr {[string range $part $first $last] * $factor}]]
                    set from [expr {$last + 1}]
                }
                append rebuilt [string range $part $from end]
                set part $rebuilt
                if {[string first ")" $part] >= 0} {
                    set in_values 0
                }
            }
            lappend kept $part
        }
        lappend written [join $kept \n]
        incr scaled
    }
    if {$group_depth >= 0 || $depth != 0} {
        error "unbalanced groups in $lib_file"
    }
    set channel [open $lib_file w]
    puts -nonewline $channel [join $written \n]
    close $channel
    return $scaled
}
