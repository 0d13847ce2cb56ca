# ============================================================================
# cts.tcl  Clock trees, post-tree repair at both corners
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_stage placed 1

read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder puts macros on a tree of their own, which lands them far
# from their flops' arrival. Their pins rejoin the register tree below.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm $sram_clock_pin]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        error "SRAM [$inst getName] has no clock net"
    }
    lappend sram_pins $pin
    $pin disconnect
}
puts "SRAM clock pins taken off the tree: [llength $sram_pins]"

# ----------------------------------------------------------------------------
# Clock gates to their registers
# ----------------------------------------------------------------------------
# The gates that synthesis infers join no unit guide, so legalization left
# most of them outside it, up to 100 um from the registers that they drive,
# where their outputs broke the clock pin slew. Each goes to the centre of
# its loads and joins the guide that it then lies in. The register group
# gates were fixed there at placement, beside their spare groups.
set gates_moved 0
foreach inst [$block getInsts] {
    if {![regexp $clock_gate_pattern [[$inst getMaster] getName]] || [$inst getGroup] ne "NULL" ||
        [$inst isFixed]} {
        continue
    }
    set x 0
    set y 0
    set loads 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        incr x [[[$iterm getInst] getBBox] xCenter]
        incr y [[[$iterm getInst] getBBox] yCenter]
        incr loads
    }
    if {!$loads} {
        continue
    }
    $inst setLocation [expr {$x / $loads - [[$inst getMaster] getWidth] / 2}] \
                      [expr {$y / $loads - [[$inst getMaster] getHeight] / 2}]
    incr gates_moved
}
puts "Clock gates moved to their loads: $gates_moved"
legalize_in_guides


# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# The tree's legalizer pushes its buffers out of the unit guides, up to
# 40 um from the registers that they drive. The guides are lifted while the
# tree is built and laid again after it, with the buffers that lie in them.
set lifted_guides {}
foreach group [$block getGroups] {
    set region [$group getRegion]
    set boxes [lmap box [$region getBoundaries] {
        list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    set members [$group getInsts]
    lappend lifted_guides [list [$group getName] [$region getRegionType] $boxes $members]
    foreach inst $members {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

build_clock_trees

foreach guide $lifted_guides {
    lassign $guide name type boxes members
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    foreach box $boxes {
        odb::dbBox_create $region {*}$box
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
}

# A clock of a few registers can be left without a buffer. Each clock port
# then gets one at the centre of its loads.
foreach clock [all_clocks] {
    set port [$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]]
    set net [$port getNet]
    set buffered 0
    set x 0
    set y 0
    set loads [lmap iterm [$net getITerms] {
        expr {[$iterm getIoType] eq "INPUT" ? [$iterm getInst] : [continue]}
    }]
    foreach inst $loads {
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
            set buffered 1
        }
        incr x [[$inst getBBox] xCenter]
        incr y [[$inst getBBox] yCenter]
    }
    if {$buffered || ![llength $loads]} {
        continue
    }
    set name [get_name $clock]_root
    set location [list [um [expr {$x / [llength $loads]}]] [um [expr {$y / [llength $loads]}]]]
    insert_buffer -net [$net getName] -buffer_cell $clock_buffer -buffer_name $name \
        -net_name $name -location $location
    puts "Clock [get_name $clock]: [llength $loads] loads had no buffer, root buffer added at $location"
}

# ----------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ----------------------------------------------------------------------------
# Each SRAM clock pin loads 25 fF, so each gets a buffer of its own beside
# the pin. The buffer is fed from a net that feeds leaf buffers, so the
# SRAM is clocked about as early as a leaf buffer's output and ahead of its
# flops, which earns the SRAM inputs hold margin. Their write paths have
# time to spare. Leaves right below the root buffer are passed over, since
# one level down they clock an SRAM 125 ps early.
#
# The feed net is the one whose driver lies nearest the pin, and a second
# buffer beside that driver carries the long branch, so the net itself only
# gains a pin at its source. Tapped beside the nearest leaf instead, seven
# SRAMs hung on the far end of the net that also reaches the sequencer lane
# gates of units 3 and 4, and their wires made both those lanes and the
# northern SRAMs late by 30 to 65 ps.
proc leaf_buffers {root_net} {
    set leaves {}
    set queue [list $root_net]
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm getIoType] ne "INPUT" || ![regexp {^BUF} [[$inst getMaster] getName]]} {
                continue
            }
            set out_net [[$inst findITerm Y] getNet]
            if {$out_net eq "NULL"} {
                continue
            }
            foreach load [$out_net getITerms] {
                if {[$load getIoType] eq "INPUT" && [[[$load getInst] getMaster] isSequential]} {
                    lappend leaves [list $inst $net]
                    break
                }
            }
            lappend queue $out_net
        }
    }
    return $leaves
}

set clock_port [get_full_name [lindex [get_property [get_clocks clk] sources] 0]]
set clock_net [[$block findBTerm $clock_port] getNet]
set leaves [leaf_buffers $clock_net]
if {![llength $leaves]} {
    error "the clk tree has no leaf buffers to hang the SRAMs on"
}
foreach pin $sram_pins {
    set macro [$pin getInst]
    lassign [$pin getAvgXY] found px py
    if {!$found} {
        error "no place for the clock pin of [$macro getName]"
    }
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf inst feed_net
        set feeder [$feed_net getFirstOutput]
        if {$feeder eq "NULL" || [[[[$feeder getInst] findITerm A] getNet] getName] eq [$clock_net getName]} {
            continue
        }
        set driver [$feeder getInst]
        set distance [expr {abs([[$driver getBBox] xCenter] - $px) + abs([[$driver getBBox] yCenter] - $py)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [list $feed_net $driver]
            set best_distance $distance
        }
    }
    lassign $best feed_net driver
    $pin connect $feed_net

    # Branch buffer beside the driver
    set name [string map {. _} [$macro getName]]_clock
    insert_buffer -buffer_cell $clock_buffer -load_pins [list "[$macro getName]/$sram_clock_pin"] \
        -location [list [um [[$driver getBBox] xCenter]] [um [[$driver getBBox] yCenter]]] \
        -buffer_name ${name}_branch -net_name ${name}_branch

    # The pins of IB1 and IB2 face a channel without rows, so the buffer goes
    # to the nearest point of a row wide enough to hold it.
    set spot ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box dx] < [dbu $sram_buffer_row]} {
            continue
        }
        set x [expr {min(max($px, [$box xMin]), [$box xMax])}]
        set y [expr {min(max($py, [$box yMin]), [$box yMax])}]
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$spot eq "" || $distance < [lindex $spot 0]} {
            set spot [list $distance $x $y]
        }
    }
    lassign $spot -> bx by
    insert_buffer -buffer_cell $clock_buffer -load_pins [list "[$macro getName]/$sram_clock_pin"] \
        -location [list [um $bx] [um $by]] -buffer_name $name -net_name $name
    puts [format "  %-28s fed from %-24s driven by %s %6.1f um away, buffer %5.1f um from the pin" \
              [$macro getName] [$feed_net getName] [$driver getName] [um $best_distance] \
              [um [lindex $spot 0]]]
}
legalize_in_guides

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------
# Port budgets follow the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement

write_db $pnr_dir/cts_tree.odb
report_clock_latency > $pnr_dir/reports/cts_latency_before_repair.rpt

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every port that switches gets a buffer of its own. Clocks and the scan
# enable, which case analysis holds, are left out.
buffer_ports -inputs -outputs
legalize_in_guides

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_drivers
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin

# The scan enable is left free for hold, so that the shift paths into SI
# are padded as well, since hold checks do not depend on the period. Hold
# between the two clocks, which only shift times, is left to the ECO stage.
# Repairing it here as well, in both modes at once, doubled the global
# route overflow west of the inner banks and took setup on global routes
# from -82 to -231 ps.
unset_case_analysis [get_ports $scan_enable_port]
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports $scan_enable_port]

legalize_in_guides
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
legalize_in_guides
check_placement
global_connect

write_stage cts
write_verilog $pnr_dir/cts.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Both modes are read for the reports only, after the database is written.
read_modes
estimate_parasitics -placement
stage_reports cts
