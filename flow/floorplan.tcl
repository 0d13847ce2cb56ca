# ============================================================================
# floorplan.tcl  Outline, macros, pins, rows and taps of katabatic_qrd
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_kit
read_verilog $netlist
link_design $design

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan-inserted cell area
# ----------------------------------------------------------------------------
# Plain flops are counted at the area of their scan twins, and one lockup
# latch is added, because scan goes in after this stage.
set cell_area   0.0
set cell_count  0
set flop_count  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set name [$master getName]
    if {[regexp "^[lindex $scan_twins 0](x\[0-9\]+_.*)\$" $name -> tail]} {
        set master [$db findMaster [lindex $scan_twins 1]$tail]
        incr flop_count
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr cell_count
}
set lockup [$db findMaster $lockup_master]
set cell_area [expr {$cell_area + [um [$lockup getWidth]] * [um [$lockup getHeight]]}]
if {$cell_count == 0} {
    error "the netlist $netlist holds no standard cells"
}

# ----------------------------------------------------------------------------
# Macros by master and hierarchy
# ----------------------------------------------------------------------------
proc macros_of {master_name path_pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    set found [lsort -dictionary $found]
    foreach name $found {
        if {![regexp $path_pattern $name]} {
            puts "WARNING: macro $name is not under $path_pattern"
        }
    }
    return $found
}

set input_names [macros_of $input_macro {input_buffer}]
set bank_names  [macros_of $bank_macro  {output_banks}]
if {[llength $input_names] != 3 || [llength $bank_names] != 6} {
    error "expected 3 $input_macro and 6 $bank_macro, found\
           [llength $input_names] and [llength $bank_names]"
}

# Roles come from the instance paths (u_input_buffer.IB0 and so on). A
# path without its role falls back to path order: beats 0 to 2, then the
# banks of kinds R0 to R3, D0 and D1.
proc assign_roles {roles names} {
    set assigned {}
    foreach role $roles {
        set match [lsearch -all -inline -regexp $names "(^|\[./\])${role}(\[./\]|\$)"]
        if {[llength $match] != 1} {
            puts "WARNING: no single macro path names $role, roles follow path order"
            set assigned {}
            foreach role_in_order $roles name $names {
                dict set assigned $role_in_order $name
            }
            return $assigned
        }
        dict set assigned $role [lindex $match 0]
    }
    return $assigned
}
set role_names [dict merge [assign_roles {IB0 IB1 IB2} $input_names] \
                           [assign_roles {RB0 RB1 RB2 RB3 DB0 DB1} $bank_names]]
puts "Macro roles"
dict for {role name} $role_names {
    puts [format "  %-4s %s" $role $name]
}

set input_master [$db findMaster $input_macro]
set bank_master  [$db findMaster $bank_macro]
set input_width  [um [$input_master getWidth]]
set input_height [um [$input_master getHeight]]
set bank_width   [um [$bank_master getWidth]]
set bank_height  [um [$bank_master getHeight]]
set macro_area   [expr {3 * $input_width * $input_height + 6 * $bank_width * $bank_height}]

# ----------------------------------------------------------------------------
# Macro positions for a given outline
# ----------------------------------------------------------------------------
proc snap_up {value pitch {offset 0.0}} {
    return [expr {$offset + ceil(($value - $offset) / $pitch - 1e-9) * $pitch}]
}

proc snap_down {value pitch {offset 0.0}} {
    return [expr {$offset + floor(($value - $offset) / $pitch + 1e-9) * $pitch}]
}

# The pins sit on the west edge of the master, so the pin edge is x in R0
# and x + width in MY. Its centre goes onto an M5 track, its rows onto M4.
proc pin_track_x {x width orient direction} {
    global m5_pitch m5_offset
    set pin_offset [expr {$orient eq "MY" ? $width - 0.012 : 0.012}]
    set snap [expr {$direction eq "up" ? "snap_up" : "snap_down"}]
    return [expr {[$snap [expr {$x + $pin_offset}] $m5_pitch $m5_offset] - $pin_offset}]
}

proc macro_plan {die_width die_height} {
    global input_width input_height bank_width bank_height
    global input_channel bank_channel bank_gap m4_pitch core_margin_y

    set bottom_y    [snap_up $core_margin_y $m4_pitch]
    set input_top_y [snap_down [expr {$die_height - $core_margin_y - $input_height}] $m4_pitch]
    set ib0_x [pin_track_x 0.0 $input_width MY up]
    set ib2_x [pin_track_x [expr {$ib0_x + $input_width + $input_channel}] $input_width R0 up]

    set outer_x [pin_track_x [expr {$die_width - $bank_width}] $bank_width R0 down]
    set inner_x [pin_track_x [expr {$outer_x - $bank_channel - $bank_width}] $bank_width MY down]
    set row_y [list $bottom_y]
    foreach row {1 2} {
        lappend row_y [snap_up [expr {[lindex $row_y end] + $bank_height + $bank_gap}] $m4_pitch]
    }

    set plan {}
    dict set plan IB0 [list $ib0_x $bottom_y $input_width $input_height MY]
    dict set plan IB1 [list $ib0_x $input_top_y $input_width $input_height MY]
    dict set plan IB2 [list $ib2_x $input_top_y $input_width $input_height R0]
    # Pairs from the south: DB1 with RB0, RB3 with RB1, DB0 with RB2
    foreach row {0 1 2} inner {DB1 RB3 DB0} outer {RB0 RB1 RB2} {
        set y [lindex $row_y $row]
        dict set plan $inner [list $inner_x $y $bank_width $bank_height MY]
        dict set plan $outer [list $outer_x $y $bank_width $bank_height R0]
    }
    return $plan
}

# Area of a union of boxes {x1 y1 x2 y2}, by coordinate compression
proc union_area {boxes} {
    set xs {}
    set ys {}
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        lappend xs $x1 $x2
        lappend ys $y1 $y2
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set xa [lindex $xs $i]
        set xb [lindex $xs [expr {$i + 1}]]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set ya [lindex $ys $j]
            set yb [lindex $ys [expr {$j + 1}]]
            foreach box $boxes {
                lassign $box x1 y1 x2 y2
                if {$xa >= $x1 && $xb <= $x2 && $ya >= $y1 && $yb <= $y2} {
                    set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
                    break
                }
            }
        }
    }
    return $area
}

proc halo_area {plan die_width die_height} {
    global macro_halo
    set boxes {}
    set macro_area 0.0
    dict for {role box} $plan {
        lassign $box x y w h
        set macro_area [expr {$macro_area + $w * $h}]
        lappend boxes [list [expr {max(0.0, $x - $macro_halo)}] \
                            [expr {max(0.0, $y - $macro_halo)}] \
                            [expr {min($die_width,  $x + $w + $macro_halo)}] \
                            [expr {min($die_height, $y + $h + $macro_halo)}]]
    }
    return [expr {[union_area $boxes] - $macro_area}]
}

# ----------------------------------------------------------------------------
# Frozen outline against the netlist
# ----------------------------------------------------------------------------
# Snapping the width to the site grid and the height to the row grid can
# only add area, at most one site column and one row. The utilization may
# fall below the target by that much and no further, nor rise above it.
set plan        [macro_plan $die_width $die_height]
set halo_inside [halo_area $plan $die_width $die_height]
set left_area   [expr {$die_width * $die_height - $macro_area - $halo_inside}]
set utilization [expr {$cell_area / $left_area}]
set snap_area   [expr {$site_width * $die_height + $row_height * $die_width}]
set lowest      [expr {$target_utilization * (1.0 - $snap_area / $left_area)}]
set free_area   [expr {$cell_area / $target_utilization}]
set needed_area [expr {$free_area + $macro_area + $halo_inside}]

puts "Outline against the netlist"
puts [format "  standard cells            %8d" $cell_count]
puts [format "  flops counted as scan     %8d" $flop_count]
puts [format "  scan-inserted cell area   %10.1f um2" $cell_area]
puts [format "  over %.0f%% utilization     %10.1f um2" [expr {100 * $target_utilization}] $free_area]
puts [format "  SRAM area (9 macros)      %10.1f um2" $macro_area]
puts [format "  halos inside the die      %10.1f um2" $halo_inside]
puts [format "  die area needed           %10.1f um2" $needed_area]
puts [format "  frozen outline            %10.3f x %.3f um = %.1f um2" $die_width $die_height \
              [expr {$die_width * $die_height}]]
puts [format "  area left for cells       %10.1f um2" $left_area]
puts [format "  snapping allowance        %10.1f um2" $snap_area]
puts [format "  utilization               %10.2f %% (allowed %.2f to %.2f %%)" \
              [expr {100 * $utilization}] [expr {100 * $lowest}] [expr {100 * $target_utilization}]]
puts [format "  height over width         %10.3f" [expr {$die_height / $die_width}]]

# The outline that this netlist gives, as it is derived at RTL freeze: the
# width from the needed area and the aspect ratio, up to the site grid, and
# the height from the width, up to the row grid. The halos follow the
# outline, so the derivation is repeated from the frozen width. Where it
# alternates between two widths, as the outer banks' halos cross the east
# edge, both are printed.
set derived_width  $die_width
set tried_widths   {}
while {[lsearch -exact $tried_widths [format %.3f $derived_width]] < 0 && [llength $tried_widths] < 8} {
    lappend tried_widths [format %.3f $derived_width]
    set derived_height [snap_up [expr {$aspect_ratio * $derived_width}] $row_height]
    set derived_halos  [halo_area [macro_plan $derived_width $derived_height] $derived_width $derived_height]
    set derived_area   [expr {$free_area + $macro_area + $derived_halos}]
    puts [format "  outline from %.3f um      %10.3f x %.3f um = %.1f um2, needs %.1f um2 with halos of %.1f um2" \
              $derived_width $derived_width $derived_height [expr {$derived_width * $derived_height}] \
              $derived_area $derived_halos]
    set derived_width  [snap_up [expr {sqrt($derived_area / $aspect_ratio)}] $site_width]
}
# A netlist outside the band stops the stage, unless the miss stands in the
# pending file, as after an RTL change behind a frozen outline. A grade that
# only reports the band goes on.
if {$utilization > $target_utilization + 5e-5 || $utilization < $lowest} {
    set message [format "utilization %.2f %% of the frozen outline lies outside %.2f to %.2f %%" \
                     [expr {100 * $utilization}] [expr {100 * $lowest}] [expr {100 * $target_utilization}]]
    if {$utilization_band eq "report"} {
        puts "Reported: $message, a band that does not bind $grade"
    } elseif {[pending_item floorplan.utilization]} {
        puts "Open item: $message, listed in the pending file"
    } else {
        error $message
    }
}

# ----------------------------------------------------------------------------
# Die, rows and tracks
# ----------------------------------------------------------------------------
initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 $core_margin_y $die_width [expr {$die_height - $core_margin_y}]] \
    -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
puts "Macro placement"
dict for {role box} $plan {
    lassign $box x y w h orient
    set name [dict get $role_names $role]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set bbox [$inst getBBox]
    puts [format "  %-4s %-3s x %8.3f to %8.3f  y %8.3f to %8.3f  %s" $role $orient \
              [um [$bbox xMin]] [um [$bbox xMax]] [um [$bbox yMin]] [um [$bbox yMax]] $name]
}

# Halos as hard placement blockages, clipped to the core
set core [$block getCoreArea]
proc add_blockage {x1 y1 x2 y2} {
    global core
    set x1 [expr {max([dbu $x1], [$core xMin])}]
    set y1 [expr {max([dbu $y1], [$core yMin])}]
    set x2 [expr {min([dbu $x2], [$core xMax])}]
    set y2 [expr {min([dbu $y2], [$core yMax])}]
    if {$x2 > $x1 && $y2 > $y1} {
        odb::dbBlockage_create [ord::get_db_block] $x1 $y1 $x2 $y2
    }
}
dict for {role box} $plan {
    lassign $box x y w h
    add_blockage [expr {$x - $macro_halo}] [expr {$y - $macro_halo}] \
                 [expr {$x + $w + $macro_halo}] [expr {$y + $h + $macro_halo}]
}

# The channel between IB1 and IB2 keeps 2 um of rows between the halos,
# which is too narrow for a tap: it carries wires only.
lassign [dict get $plan IB1] ib1_x ib1_y
lassign [dict get $plan IB2] ib2_x
add_blockage [expr {$ib1_x + $input_width}] [expr {$ib1_y - $macro_halo}] $ib2_x $die_height

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
tapcell \
    -distance        $tap_distance \
    -tapcell_master  $tap_master \
    -endcap_master   $tap_master \
    -halo_width_x    $macro_halo \
    -halo_width_y    $macro_halo

# Row pieces too narrow for a tap and a cell, as between IB1 and IB2, are
# dropped with their end taps. Other pieces that tapcell leaves without a
# tap, as in a narrow channel beside a macro, get one at their west end.
set tap        [$db findMaster $tap_master]
set row_taps   {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap} {
        dict lappend row_taps [[$inst getBBox] yMin] $inst
    }
}
set narrow_rows   {}
set narrow_taps   {}
set untapped_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set taps {}
    if {[dict exists $row_taps [$box yMin]]} {
        foreach inst [dict get $row_taps [$box yMin]] {
            set x [[$inst getBBox] xMin]
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                lappend taps $inst
            }
        }
    }
    if {[um [expr {[$box xMax] - [$box xMin]}]] < $min_tapped_row} {
        lappend narrow_rows $row
        lappend narrow_taps {*}$taps
    } elseif {![llength $taps]} {
        lappend untapped_rows $row
    }
}
foreach inst $narrow_taps {
    odb::dbInst_destroy $inst
}
foreach row $narrow_rows {
    odb::dbRow_destroy $row
}
set added_taps 0
foreach row $untapped_rows {
    set box [$row getBBox]
    set tap_inst [odb::dbInst_create $block $tap "channel_tap_$added_taps"]
    $tap_inst setOrient [$row getOrient]
    $tap_inst setLocation [$box xMin] [$box yMin]
    $tap_inst setPlacementStatus LOCKED
    incr added_taps
}
set dropped_rows [llength $narrow_rows]
puts "Narrow rows: $dropped_rows dropped, $added_taps tapped by script"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# ch_ on the west edge between IB0 and IB1, det_ on the east edge above the
# banks, the rest on the south edge in front of the unit array.
lassign [dict get $plan IB0] ib0_x ib0_y
lassign [dict get $plan DB1] inner_x
lassign [dict get $plan DB0] inner_top_x inner_top_y
set west_y1  [expr {$ib0_y + $input_height + $macro_halo}]
set west_y2  [expr {$ib1_y - $macro_halo}]
set east_y1  [expr {$inner_top_y + $bank_height + $macro_halo}]
set east_y2  [expr {$die_height - $pin_corner_keepout}]
set south_x1 [expr {$ib0_x + $input_width + $macro_halo}]
set south_x2 [expr {$inner_x - $macro_halo}]

set west_ports  [get_ports ch_*]
set east_ports  [get_ports det_*]
set south_ports [get_ports {clk rst_n ctl_clk ctl_rst_n reg_* scan_*}]
set pin_total [expr {[llength $west_ports] + [llength $east_ports] + [llength $south_ports]}]
if {$pin_total != [llength [get_ports *]]} {
    error "pin plan covers $pin_total of [llength [get_ports *]] ports"
}

# The pin placer orders the pins by the netlist, so another grade's netlist
# would get other places. A grade that must drop into the 1.0 GHz grade's
# floorplan takes that grade's pin places from a table instead. A
# configuration with an outline of its own places each bus in bit order
# along its side, with the buses in the order and on the layers that the
# 1.0 GHz grade's table gives them.
proc read_pin_table {path} {
    set handle [open [file normalize $path]]
    set table {}
    foreach row [split [read $handle] "\n"] {
        if {$row eq "" || [string match "#*" $row]} {
            continue
        }
        lassign [split $row "\t"] name layer x y width height
        dict set table $name [list $layer $x $y $width $height]
    }
    close $handle
    return $table
}

proc bus_of {name} {
    if {[regexp {^([^\[]+)\[(\d+)\]$} $name -> bus bit]} {
        return [list $bus $bit]
    }
    return [list $name 0]
}

proc place_side_in_bus_order {ports side low high reference} {
    global die_width die_height m4_pitch m5_pitch m5_offset
    set along_index [expr {$side eq "south" ? 1 : 2}]
    set positions {}
    set members {}
    foreach port $ports {
        set name [get_name $port]
        if {![dict exists $reference $name]} {
            error "the reference pin table has no place for $name"
        }
        lassign [bus_of $name] bus bit
        dict lappend positions $bus [lindex [dict get $reference $name] $along_index]
        dict lappend members $bus [list $bit $name]
    }
    set buses [lsort -real -index 1 [lmap bus [dict keys $positions] {
        set values [dict get $positions $bus]
        list $bus [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }]]
    set ordered {}
    foreach entry $buses {
        foreach member [lsort -integer -index 0 [dict get $members [lindex $entry 0]]] {
            lappend ordered [lindex $member 1]
        }
    }

    set pitch  [expr {$side eq "south" ? $m5_pitch : $m4_pitch}]
    set offset [expr {$side eq "south" ? $m5_offset : 0.012}]
    set step   [expr {floor(($high - $low) / [llength $ordered] / $pitch) * $pitch}]
    if {$step < 2 * $pitch} {
        error "the $side side holds [llength $ordered] pins at a step of $step um, under two tracks"
    }
    set first [snap_up [expr {$low + ($high - $low - ([llength $ordered] - 1) * $step) / 2.0}] $pitch $offset]
    set index 0
    foreach name $ordered {
        lassign [dict get $reference $name] layer x y width height
        set along [expr {$first + $index * $step}]
        switch $side {
            west  { set location [list [expr {$width / 2.0}] $along] }
            east  { set location [list [expr {$die_width - $width / 2.0}] $along] }
            south { set location [list $along [expr {$height / 2.0}]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $height] -placed_status
        incr index
    }
    puts [format "  %-5s %3d pins at a step of %.3f um from %.3f to %.3f um" $side [llength $ordered] \
              $step $first [expr {$first + ([llength $ordered] - 1) * $step}]]
}

set pin_places [setting_from_env PIN_PLACES ""]
set pin_order  [setting_from_env PIN_ORDER ""]
if {$pin_order eq "bus"} {
    set reference [read_pin_table $reference_pin_places]
    puts "Pins in bus order, buses ordered as in $reference_pin_places"
    place_side_in_bus_order $west_ports  west  $west_y1  $west_y2  $reference
    place_side_in_bus_order $east_ports  east  $east_y1  $east_y2  $reference
    place_side_in_bus_order $south_ports south $south_x1 $south_x2 $reference
} elseif {$pin_places eq ""} {
    set_io_pin_constraint -pin_names $west_ports  -region [format "left:%.3f-%.3f"   $west_y1 $west_y2]
    set_io_pin_constraint -pin_names $east_ports  -region [format "right:%.3f-%.3f"  $east_y1 $east_y2]
    set_io_pin_constraint -pin_names $south_ports -region [format "bottom:%.3f-%.3f" $south_x1 $south_x2]
    place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers \
        -corner_avoidance $pin_corner_keepout
} else {
    set handle [open [file normalize $pin_places]]
    set placed {}
    foreach row [split [read $handle] "\n"] {
        if {$row eq "" || [string match "#*" $row]} {
            continue
        }
        lassign [split $row "\t"] name layer x y width height
        if {[get_ports -quiet $name] eq ""} {
            error "$pin_places names $name, which is no port"
        }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -placed_status
        lappend placed $name
    }
    close $handle
    if {[llength $placed] != [llength [get_ports *]]} {
        error "$pin_places places [llength $placed] of [llength [get_ports *]] ports"
    }
    puts "Pins placed from $pin_places"
}

puts [format "Pins: %d west (y %.1f to %.1f), %d east (y %.1f to %.1f), %d south (x %.1f to %.1f)" \
          [llength $west_ports] $west_y1 $west_y2 [llength $east_ports] $east_y1 $east_y2 \
          [llength $south_ports] $south_x1 $south_x2]

write_stage floorplan
