# ============================================================================
# metal_eco.tcl  Spare cells connected on the signed-off base database
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set base_db     [file normalize $::env(BASE_DB)]
set change_file [file normalize $::env(ECO_CHANGE)]
set eco_dir     [file normalize $::env(ECO_PNR_DIR)]
file mkdir $eco_dir

read_kit
read_db $base_db
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Change list
# ----------------------------------------------------------------------------
# One connection a line: a pin and the net it moves to. "@INST/PIN" names
# the net that pin is on in the base; any other name is a new net.
set handle [open $change_file]
set lines [split [read $handle] \n]
close $handle

proc find_iterm {path} {
    set slash [string last / $path]
    set inst [[ord::get_db_block] findInst [string range $path 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        return NULL
    }
    return [$inst findITerm [string range $path [expr {$slash + 1}] end]]
}

set connections {}
set line_number 0
foreach line $lines {
    incr line_number
    set line [string trim [regsub {#.*$} $line {}]]
    if {$line eq ""} {
        continue
    }
    # Names keep the database's escapes, so the line is split as text
    if {![regexp {^(\S+)\s+(\S+)$} $line -> pin_path net_name]} {
        error "$change_file:$line_number: expected a pin and a net, read '$line'"
    }
    lappend connections [list $line_number $pin_path $net_name]
}

# ----------------------------------------------------------------------------
# Spares and pins
# ----------------------------------------------------------------------------
# A spare is unused when every input is on its own tie net and every output
# is open. A spare that the list names must be unused in the base.
proc spare_state {inst} {
    set tie_net "[regsub {_[^_]+$} [$inst getName] {}]_low"
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "INPUT"} {
            if {$net eq "NULL" || [$net getName] ne $tie_net} {
                return "input [$mterm getName] on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
            }
        } elseif {$net ne "NULL"} {
            return "output [$mterm getName] on [$net getName]"
        }
    }
    return unused
}

# Cells that the layout inserted (tree, repair and port buffers) are named
# differently in each build, so a line must reach their nets through a pin
# of a netlist cell instead.
set handle [open $::env(ECO_NETLIST_CELLS)]
set netlist_cells [dict create]
foreach name [split [read $handle] \n] {
    if {$name ne ""} {
        dict set netlist_cells $name 1
    }
}
close $handle

proc layout_inserted {path} {
    global netlist_cells spare_prefix
    set name [string range $path 0 [expr {[string last / $path] - 1}]]
    if {[[ord::get_db_block] findInst $name] eq "NULL"} {
        return 0
    }
    return [expr {![string match ${spare_prefix}* $name] && ![dict exists $netlist_cells $name]}]
}

set faults {}
set spares {}
set moved_pins {}
set base_nets [dict create]
foreach connection $connections {
    lassign $connection line_number pin_path net_name
    foreach path [list $pin_path [string trimleft $net_name @]] {
        if {($path eq $pin_path || [string index $net_name 0] eq "@") && [layout_inserted $path]} {
            lappend faults "line $line_number: $path is on a cell inserted by the layout, name a netlist pin instead"
        }
    }
    set iterm [find_iterm $pin_path]
    if {$iterm eq "NULL"} {
        lappend faults "line $line_number: no pin $pin_path in the base"
        continue
    }
    set inst [$iterm getInst]
    if {[string match ${spare_prefix}* [$inst getName]]} {
        if {![dict exists $spares [$inst getName]]} {
            set state [spare_state $inst]
            if {$state ne "unused"} {
                lappend faults "line $line_number: spare [$inst getName] is already used ($state)"
            }
            dict set spares [$inst getName] [[$inst getMaster] getName]
        }
    } else {
        lappend moved_pins $pin_path
    }
    if {[string index $net_name 0] eq "@"} {
        set source [find_iterm [string range $net_name 1 end]]
        if {$source eq "NULL" || [$source getNet] eq "NULL"} {
            lappend faults "line $line_number: no net on [string range $net_name 1 end] in the base"
            continue
        }
        dict set base_nets $net_name [$source getNet]
    } elseif {[$block findNet $net_name] ne "NULL"} {
        lappend faults "line $line_number: new net $net_name already exists in the base"
    }
}
if {[llength $faults]} {
    puts [join $faults \n]
    error "[llength $faults] faults in the change list $change_file"
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
# Every net that loses or gains a pin is touched, and loses its wiring.
# Used spares and their tie nets are ordinary cells and nets from now on.
dict for {name master} $spares {
    set inst [$block findInst $name]
    $inst setDoNotTouch 0
    [$block findNet "[regsub {_[^_]+$} $name {}]_low"] setDoNotTouch 0
}
set touched [dict create]
foreach connection $connections {
    lassign $connection line_number pin_path net_name
    set iterm [find_iterm $pin_path]
    set old_net [$iterm getNet]
    if {[string index $net_name 0] eq "@"} {
        set net [dict get $base_nets $net_name]
    } else {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $net_name]
        }
    }
    if {$old_net ne "NULL"} {
        dict set touched [$old_net getName] $old_net
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched [$net getName] $net
}

dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# ----------------------------------------------------------------------------
# Views for the routing session
# ----------------------------------------------------------------------------
write_def $eco_dir/connected.def
set list [open $eco_dir/touched_nets.txt w]
puts $list [join [lsort [dict keys $touched]] \n]
close $list

set report [open $eco_dir/connections.rpt w]
puts $report [format "%-32s %s" "Spare cells used" [dict size $spares]]
dict for {name master} $spares {
    puts $report [format "  %-30s %s" $name $master]
}
puts $report [format "%-32s %s" "Existing pins moved" [llength $moved_pins]]
foreach pin $moved_pins {
    puts $report "  $pin"
}
puts $report [format "%-32s %s" "Nets touched" [dict size $touched]]
foreach name [lsort [dict keys $touched]] {
    puts $report "  $name"
}
close $report
puts "Spares used: [dict size $spares], pins moved: [llength $moved_pins], nets touched: [dict size $touched]"
