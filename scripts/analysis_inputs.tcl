# ============================================================================
# analysis_inputs.tcl  Corner conditions and parasitic coverage
# ============================================================================

# Supply and temperature of a corner, from the register library of its views
proc library_conditions {libraries} {
    foreach lib $libraries {
        if {![string match *_SEQ_* [file tail $lib]] || [file extension $lib] ne ".lib"} {
            continue
        }
        set channel [open $lib]
        set text [read $channel 20000]
        close $channel
        if {[regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> volts] &&
            [regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $text -> degrees]} {
            return "$volts V, $degrees C"
        }
    }
    error "no supply and temperature in the register library of [lindex $libraries 0]"
}

# Returns the drivers of loaded nets that the read parasitics do not cover,
# in full or in part. A driver with no load has no wire to extract, so it
# is left out.
proc unannotated_loaded_drivers {} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set found {}
    set section ""
    foreach line [split $text \n] {
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
            set section $kind
            dict set found $kind count $count
            dict set found $kind names {}
            continue
        }
        set name [string trim $line]
        if {$name eq "" || $section eq ""} {
            continue
        }
        dict with found $section {
            lappend names $name
        }
    }
    foreach kind {unannotated {partially unannotated}} {
        if {![dict exists $found $kind]} {
            error "parasitic annotation: no count of $kind drivers in\n$text"
        }
        set listed [llength [dict get $found $kind names]]
        if {$listed != [dict get $found $kind count]} {
            error "parasitic annotation: [dict get $found $kind count] $kind drivers counted, $listed listed"
        }
    }

    set loaded {}
    foreach name [dict get $found {partially unannotated} names] {
        lappend loaded $name
    }
    foreach name [dict get $found unannotated names] {
        set driver [get_pins -quiet $name]
        if {$driver eq ""} {
            set driver [get_ports -quiet $name]
        }
        if {$driver eq ""} {
            error "parasitic annotation: driver $name not found"
        }
        set net [get_nets -quiet -of_objects $driver]
        if {$net eq ""} {
            continue
        }
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if {$loads > 0} {
            lappend loaded $name
        }
    }
    return $loaded
}
