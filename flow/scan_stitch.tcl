# ============================================================================
# scan_stitch.tcl  First placement and scan chains stitched by location
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_stage guides

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------
# Wire length alone: its only use is to order the chains.
global_placement -density $place_density

# ----------------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------------
# The control flops are those whose clock pin is reached from ctl_clk
# through buffers and clock gates.
set control_clock_nets {}
set queue [list [[$block findBTerm $control_clock_port] getNet]]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $control_clock_nets [$net getName]]} {
        continue
    }
    dict set control_clock_nets [$net getName] $net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$iterm getIoType] ne "INPUT" ||
            ([$master isSequential] && ![regexp $clock_gate_pattern [$master getName]])} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
}

set control_flops {}
set compute_flops {}
foreach inst [$block getInsts] {
    if {![string match [lindex $scan_twins 1]* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net ne "NULL" && [dict exists $control_clock_nets [$clock_net getName]]} {
        lappend control_flops $inst
    } else {
        lappend compute_flops $inst
    }
}
set flop_total [expr {[llength $control_flops] + [llength $compute_flops]}]
puts "Scan flops: $flop_total, [llength $control_flops] on $control_clock_port"

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
# Lengths differ by one at most, and chain 0 starts with the control flops.
# Each chain takes the next column of compute flops from west to east,
# runs up its west half and down its east half, and so starts and ends
# near the south edge, where the scan pins are.
proc by_position {insts axis} {
    set index [expr {$axis eq "x" ? 1 : 2}]
    set items [lmap inst $insts {
        list $inst [[$inst getBBox] xCenter] [[$inst getBBox] yCenter]
    }]
    return [lmap item [lsort -integer -index $index $items] {lindex $item 0}]
}

# A chain must not end on the first stage of a synchronizer, and neither
# must the control segment of chain 0, which the lockup latch follows. The
# last flop of the list that is no first stage moves to the end.
proc end_off_first_stage {members} {
    global sync_first_pattern
    if {![regexp $sync_first_pattern [[lindex $members end] getName]]} {
        return $members
    }
    for {set index [expr {[llength $members] - 2}]} {$index >= 0} {incr index -1} {
        set inst [lindex $members $index]
        if {![regexp $sync_first_pattern [$inst getName]]} {
            return [concat [lreplace $members $index $index] [list $inst]]
        }
    }
    error "every flop of a scan segment is a synchronizer's first stage"
}

set compute_order [by_position $compute_flops x]
set base  [expr {$flop_total / $chain_count}]
set extra [expr {$flop_total % $chain_count}]
set chains {}
set next 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$base + ($chain < $extra ? 1 : 0)}]
    set members {}
    if {$chain == 0} {
        set members [end_off_first_stage [by_position $control_flops y]]
        set length [expr {$length - [llength $control_flops]}]
    }
    set column [lrange $compute_order $next [expr {$next + $length - 1}]]
    set half [expr {[llength $column] / 2}]
    lappend members {*}[by_position [lrange $column 0 [expr {$half - 1}]] y]
    lappend members {*}[lreverse [by_position [lrange $column $half end] y]]
    incr next $length
    lappend chains [end_off_first_stage $members]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc port_net {port_name} {
    set bterm [[ord::get_db_block] findBTerm $port_name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $port_name]
        $bterm connect $net
    }
    return $net
}

# The RTL drives scan_out low through a tie, and maybe buffers. These go,
# and the port moves onto the tail flop's output net.
proc drop_tie_driver {net} {
    global dropped_cells
    while {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        set driver [$net getFirstOutput]
        odb::dbNet_destroy $net
        if {$driver eq "NULL"} {
            return
        }
        set inst [$driver getInst]
        set next "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" &&
                [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                set next [$iterm getNet]
            }
        }
        lappend dropped_cells "[[$inst getMaster] getName]"
        odb::dbInst_destroy $inst
        set net $next
    }
}

proc connect_port_to {port_name net} {
    set bterm [[ord::get_db_block] findBTerm $port_name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        drop_tie_driver $old
    }
    $bterm connect $net
}

set lockup_cell   [$db findMaster $lockup_master]
set expected      {}
set dropped_cells {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set source [port_net "$scan_in_port\[$chain\]"]
    set previous ""
    foreach inst $members {
        set si [$inst findITerm SI]
        # Lockup latch between the control flops and the first compute flop
        if {$previous ne "" && [lsearch -exact $control_flops $previous] >= 0 &&
            [lsearch -exact $control_flops $inst] < 0} {
            set latch [odb::dbInst_create $block $lockup_cell scan_lockup_latch]
            [$latch findITerm D] connect $source
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            set source [output_net $latch Q]
            $latch setLocation {*}[$inst getLocation]
            $latch setPlacementStatus PLACED
        }
        $si disconnect
        $si connect $source
        dict set expected [$inst getName] $source
        set source [output_net $inst QN]
        set previous $inst
    }
    connect_port_to "$scan_out_port\[$chain\]" $source
}
puts "Scan outputs: ties and buffers dropped: [llength $dropped_cells] ([lsort -unique $dropped_cells])"

# ----------------------------------------------------------------------------
# Chain list and check
# ----------------------------------------------------------------------------
set lengths [lmap members $chains {llength $members}]
set mean [expr {double($flop_total) / $chain_count}]
set list_file [open $pnr_dir/scan_chains.tsv w]
puts $list_file "chain\tposition\tclock\tinstance"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set position 0
    foreach inst [lindex $chains $chain] {
        set clock [expr {[lsearch -exact $control_flops $inst] >= 0 ? $control_clock_port : "clk"}]
        puts $list_file "$chain\t$position\t$clock\t[$inst getName]"
        incr position
    }
}
close $list_file

puts "Scan chains"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set head [[lindex $members 0] getBBox]
    set tail [[lindex $members end] getBBox]
    puts [format "  %2d  %5d flops  %+5.1f%%  head (%5.1f %5.1f)  tail (%5.1f %5.1f)" \
              $chain [llength $members] [expr {100 * ([llength $members] - $mean) / $mean}] \
              [um [$head xCenter]] [um [$head yCenter]] [um [$tail xCenter]] [um [$tail yCenter]]]
}
set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest > (1 + $chain_tolerance) * $mean || $shortest < (1 - $chain_tolerance) * $mean} {
    error "chains of $shortest to $longest flops miss the mean of $mean by over $chain_tolerance"
}
set misplaced 0
foreach inst [concat $control_flops $compute_flops] {
    if {[[$inst findITerm SI] getNet] ne [dict get $expected [$inst getName]]} {
        incr misplaced
    }
}
if {$misplaced || [dict size $expected] != $flop_total} {
    error "[dict size $expected] of $flop_total flops stitched, $misplaced on a wrong net"
}

global_connect
write_stage scan_stitch
