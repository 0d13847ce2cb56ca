# ============================================================================
# spares.tcl  Spare cell groups placed and fixed over the rows
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Free row spans
# ----------------------------------------------------------------------------
# Taps and halo blockages are taken out of each row. The standard cells are
# still at global placement and make room when they are legalized.
set site_step [[[lindex [$block getRows] 0] getSite] getWidth]
set fixed_boxes {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        lappend fixed_boxes [$inst getBBox]
    }
}
foreach blockage [$block getBlockages] {
    lappend fixed_boxes [$blockage getBBox]
}

set row_spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set cuts {}
    foreach other $fixed_boxes {
        if {[$other yMin] < [$box yMax] && [$other yMax] > [$box yMin] &&
            [$other xMin] < [$box xMax] && [$other xMax] > [$box xMin]} {
            lappend cuts [list [$other xMin] [$other xMax]]
        }
    }
    lappend row_spans [dict create row $row y1 [$box yMin] y2 [$box yMax] \
                           x1 [$box xMin] x2 [$box xMax] cuts $cuts]
}

# ----------------------------------------------------------------------------
# Group masters
# ----------------------------------------------------------------------------
set tie_master [$db findMaster $spare_tie]
set spare_masters {}
set group_width [$tie_master getWidth]
foreach {suffix master_name} $spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spare master $master_name is not in the kit"
    }
    lappend spare_masters $suffix $master
    incr group_width [$master getWidth]
}

# Nearest free place in the rows for a span of width DBU centred on x, y.
# Returns the row span and the west edge, or an empty list.
proc free_place {x y width} {
    global row_spans site_step
    set best {}
    set best_distance 1e30
    foreach span $row_spans {
        set row_y [expr {([dict get $span y1] + [dict get $span y2]) / 2}]
        if {abs($row_y - $y) >= $best_distance} {
            continue
        }
        set cuts [lsort -integer -index 0 [dict get $span cuts]]
        set start [dict get $span x1]
        foreach gap [concat $cuts [list [list [dict get $span x2] [dict get $span x2]]]] {
            lassign $gap cut_start cut_end
            if {$cut_start - $start >= $width} {
                set west [expr {max($start, min($cut_start - $width, $x - $width / 2))}]
                set west [expr {$start + (($west - $start + $site_step - 1) / $site_step) * $site_step}]
                if {$west + $width <= $cut_start} {
                    set distance [expr {hypot($west + $width / 2 - $x, $row_y - $y)}]
                    if {$distance < $best_distance} {
                        set best_distance $distance
                        set best [list $span $west]
                    }
                }
            }
            set start [expr {max($start, $cut_end)}]
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
set group_count 0
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}*_tie [$inst getName]]} {
        incr group_count
    }
}
set group_boxes {}

# A lead cell, such as a clock gate, is centred on x, y in place of the
# group, at the end of the group that leaves it nearer that point, and is
# fixed with it.
proc place_group {x y reason {lead ""}} {
    global block spare_masters spare_prefix group_count group_boxes row_spans tie_master group_width
    set lead_width [expr {$lead eq "" ? 0 : [[$lead getMaster] getWidth]}]
    set width [expr {$group_width + $lead_width}]
    set found {}
    set best_distance 1e30
    set sides [list centre [expr {$width / 2}]]
    if {$lead ne ""} {
        set sides [list west [expr {$lead_width / 2}] east [expr {$width - $lead_width / 2}]]
    }
    foreach {side offset} $sides {
        set place [free_place [expr {$x - $offset + $width / 2}] $y $width]
        if {![llength $place]} {
            continue
        }
        lassign $place span west
        set row_y [expr {([dict get $span y1] + [dict get $span y2]) / 2}]
        set distance [expr {hypot($west + $offset - $x, $row_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set found [list $span $west $side]
        }
    }
    if {![llength $found]} {
        error "no free row place for a spare group near [um $x] [um $y] ($reason)"
    }
    lassign $found span west side
    set row [dict get $span row]
    set name [format "%s%02d" $spare_prefix $group_count]
    set group_west [expr {$side eq "west" ? $west + $lead_width : $west}]
    if {$lead ne ""} {
        $lead setOrient [$row getOrient]
        $lead setLocation [expr {$side eq "west" ? $west : $west + $group_width}] [dict get $span y1]
        $lead setPlacementStatus FIRM
    }
    set x_at $group_west
    set tie_net [odb::dbNet_create $block ${name}_low]
    set tie [odb::dbInst_create $block $tie_master ${name}_tie]
    set cells [list $tie]
    foreach {suffix master} $spare_masters {
        lappend cells [odb::dbInst_create $block $master ${name}_$suffix]
    }
    foreach inst $cells {
        $inst setOrient [$row getOrient]
        $inst setLocation $x_at [dict get $span y1]
        $inst setPlacementStatus FIRM
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {POWER GROUND}} {
                if {[$mterm getIoType] eq "INPUT" || $inst eq $tie} {
                    $iterm connect $tie_net
                }
            }
        }
        # The tree builder stops on a flop that may not be touched
        if {![[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
        }
        incr x_at [[$inst getMaster] getWidth]
    }
    $tie_net setDoNotTouch 1

    # The group's place leaves its row span
    set spans {}
    foreach other $row_spans {
        if {[dict get $other row] eq $row} {
            dict lappend other cuts [list $west [expr {$west + $width}]]
        }
        lappend spans $other
    }
    set row_spans $spans
    lappend group_boxes [list $name $group_west [dict get $span y1] $x_at [dict get $span y2] $reason]
    incr group_count
}

# Distance from a point to the nearest group box, in DBU
proc group_distance {x y} {
    global group_boxes
    set nearest 1e30
    foreach box $group_boxes {
        lassign $box name x1 y1 x2 y2
        set dx [expr {max(0, max($x1 - $x, $x - $x2))}]
        set dy [expr {max(0, max($y1 - $y, $y - $y2))}]
        set nearest [expr {min($nearest, hypot($dx, $dy))}]
    }
    return $nearest
}

# At the register port, then a regular grid over the core
set port_x 0
set port_y 0
set port_flops 0
foreach inst [$block getInsts] {
    if {[string match $spare_port_pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
        set box [$inst getBBox]
        incr port_x [$box xCenter]
        incr port_y [$box yCenter]
        incr port_flops
    }
}
if {!$port_flops} {
    error "no register port flops match $spare_port_pattern"
}
place_group [expr {$port_x / $port_flops}] [expr {$port_y / $port_flops}] "register port"

# Regular grid over the core. A point that has no row within half a pitch,
# as over a macro, is left out; the coverage pass below fills what it
# leaves uncovered.
set core    [$block getCoreArea]
set columns [expr {int(ceil([um [$core dx]] / $spare_pitch))}]
set lines   [expr {int(ceil([um [$core dy]] / $spare_pitch))}]
set step_x  [expr {double([$core dx]) / $columns}]
set step_y  [expr {double([$core dy]) / $lines}]
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {round([$core xMin] + ($column + 0.5) * $step_x)}]
        set y [expr {round([$core yMin] + ($line + 0.5) * $step_y)}]
        set found [free_place $x $y $group_width]
        if {![llength $found]} {
            continue
        }
        lassign $found span west
        set row_y [expr {([dict get $span y1] + [dict get $span y2]) / 2}]
        if {hypot($west + $group_width / 2 - $x, $row_y - $y) > min($step_x, $step_y) / 2} {
            continue
        }
        place_group $x $y "grid $column,$line"
    }
}

# ----------------------------------------------------------------------------
# Clock gates of the register groups
# ----------------------------------------------------------------------------
# Each gate goes to the centre of its loads and is fixed there, with its
# group abutted in the same row, ahead of the first repair. Unfixed, the
# gates moved up to 43 um in the clock tree stage and left their groups
# behind.
set gate_count 0
foreach inst [$block getInsts] {
    if {![regexp $spare_gate_pattern [$inst getName]] || [regexp $unit_gate_pattern [$inst getName]]} {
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
        error "clock gate [$inst getName] drives no loads"
    }
    set x [expr {$x / $loads}]
    set y [expr {$y / $loads}]
    set start_x [[$inst getBBox] xCenter]
    set start_y [[$inst getBBox] yCenter]
    place_group $x $y "gate [$inst getName]" $inst
    set box [$inst getBBox]
    puts [format "  %-44s %3d loads, moved %5.2f um from global placement, %5.2f um from the centre of its loads" \
              [$inst getName] $loads [um [expr {hypot([$box xCenter] - $start_x, [$box yCenter] - $start_y)}]] \
              [um [expr {hypot([$box xCenter] - $x, [$box yCenter] - $y)}]]]
    incr gate_count
}
if {$gate_count != $spare_gate_count} {
    error "found $gate_count register group clock gates, expected $spare_gate_count"
}

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------
# Points every micron along every fourth row; the farthest one from every
# group gets a group of its own until none is farther than the aim. The aim
# stays a micron inside the limit for the rows and points not sampled.
set limit [dbu [expr {$spare_max_distance - 1.0}]]
set sample [dbu 1.0]
set row_pitch [[[lindex [$block getRows] 0] getSite] getHeight]
while 1 {
    set farthest 0
    set far_point {}
    foreach span $row_spans {
        if {(([dict get $span y1] - [$core yMin]) / $row_pitch) % 4} {
            continue
        }
        set y [expr {([dict get $span y1] + [dict get $span y2]) / 2}]
        for {set x [dict get $span x1]} {$x <= [dict get $span x2]} {incr x $sample} {
            set distance [group_distance $x $y]
            if {$distance > $farthest} {
                set farthest $distance
                set far_point [list $x $y]
            }
        }
    }
    if {$farthest <= $limit} {
        break
    }
    place_group {*}$far_point "coverage"
}

set spare_cells [expr {$group_count * ([llength $spare_masters] / 2 + 1)}]
puts [format "Spare groups: %d (1 at the register port, %d beside the clock gates, %d on the grid or for coverage), %d cells, farthest row point %.1f um" \
          $group_count $gate_count [expr {$group_count - $gate_count - 1}] $spare_cells [um $farthest]]
foreach box $group_boxes {
    lassign $box name x1 y1 x2 y2 reason
    puts [format "  %-10s x %7.2f y %7.2f  %s" $name [um $x1] [um $y1] $reason]
}
