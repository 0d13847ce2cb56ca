# ============================================================================
# guides.tcl  Region guides that keep each Givens unit together
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_stage scan_swap

set db    [ord::get_db]
set block [ord::get_db_block]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Units and their area
# ----------------------------------------------------------------------------
# Flat synthesis names registers by path (gen_unit[0].u_unit.entry_re...)
# but numbers the gates. Registers go by the path part that starts with
# u_unit. A gate joins a unit when the registers that it feeds, traced
# back through gates, all belong to that unit alone, and joins nothing
# when it feeds other logic, a macro or a port too.
proc dict_add {dict_name key value} {
    upvar $dict_name sums
    if {![dict exists $sums $key]} {
        dict set sums $key 0.0
    }
    dict set sums $key [expr {[dict get $sums $key] + $value}]
}

proc is_stop {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"}]
}

# The sequencer's slice for unit k (u_sequencer.g_unit[k]) drives only that
# unit, so it joins the unit's guide.
proc owner_of {name} {
    global unit_pattern companion_pattern unit_by_index
    if {[regexp $unit_pattern $name -> unit]} {
        return $unit
    }
    if {[regexp $companion_pattern $name -> index] && [dict exists $unit_by_index $index]} {
        return [dict get $unit_by_index $index]
    }
    return other
}

set unit_by_index {}
foreach inst [$block getInsts] {
    if {[regexp $unit_pattern [$inst getName] -> unit] && [regexp {\[(\d+)\\?\]} $unit -> index]} {
        dict set unit_by_index $index $unit
    }
}

# Each register, macro and output port traces back from its data inputs
set reach [dict create]
set queue {}
foreach inst [$block getInsts] {
    if {![is_stop $inst]} {
        continue
    }
    set owner [owner_of [$inst getName]]
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm isClocked] ||
            [[$iterm getMTerm] getName] in {SI SE} || [$iterm getNet] eq "NULL"} {
            continue
        }
        lappend queue [list [$iterm getNet] $owner]
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
        lappend queue [list [$bterm getNet] other]
    }
}
while {[llength $queue]} {
    set next {}
    foreach item $queue {
        lassign $item net owner
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        if {[is_stop $inst]} {
            continue
        }
        set name [$inst getName]
        if {[dict exists $reach $name] && $owner in [dict get $reach $name]} {
            continue
        }
        dict lappend reach $name $owner
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
                lappend next [list [$iterm getNet] $owner]
            }
        }
    }
    set queue $next
}

# A configuration may also give each unit the gates that only its own
# registers drive, such as the select of its result word, which otherwise
# joins nothing and is placed beside the result bus with every working
# register of the unit wired to it. Constants count for no owner.
set forward [dict create]
if {$unit_result_logic} {
    proc forward_owner {inst} {
        global forward
        set owners {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
                continue
            }
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver eq "NULL"} {
                return other
            }
            set source [$driver getInst]
            set name [$source getName]
            if {[string match TIE* [[$source getMaster] getName]]} {
                continue
            } elseif {[is_stop $source]} {
                lappend owners [owner_of $name]
            } elseif {[dict exists $forward $name]} {
                lappend owners [dict get $forward $name]
            } else {
                return ""
            }
        }
        set owners [lsort -unique $owners]
        if {[llength $owners] != 1 || $owners eq "other"} {
            return other
        }
        return [lindex $owners 0]
    }

    proc output_loads {inst} {
        set loads {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                if {[$load getIoType] eq "INPUT" && ![is_stop [$load getInst]]} {
                    lappend loads [$load getInst]
                }
            }
        }
        return $loads
    }

    set decided [dict create]
    set queue {}
    foreach inst [$block getInsts] {
        if {[is_stop $inst] && [owner_of [$inst getName]] ne "other"} {
            lappend queue {*}[output_loads $inst]
        }
    }
    while {[llength $queue]} {
        set next {}
        foreach inst $queue {
            set name [$inst getName]
            if {[dict exists $decided $name]} {
                continue
            }
            set owner [forward_owner $inst]
            if {$owner eq ""} {
                continue
            }
            dict set decided $name 1
            if {$owner ne "other"} {
                dict set forward $name $owner
                lappend next {*}[output_loads $inst]
            }
        }
        set queue $next
    }
    puts "Gates driven by one unit's registers alone: [dict size $forward]"
}

set unit_cells {}
set unit_area  {}
set other_area {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set name [$inst getName]
    set owner [owner_of $name]
    if {$owner eq "other" && [dict exists $reach $name] && [llength [dict get $reach $name]] == 1} {
        set owner [lindex [dict get $reach $name] 0]
    }
    if {$owner eq "other" && [dict exists $forward $name]} {
        set owner [dict get $forward $name]
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {$owner ne "other"} {
        dict lappend unit_cells $owner $inst
        dict_add unit_area $owner $area
    } else {
        if {![regexp {^(u_[^.]*)\.} $name -> top_instance]} {
            set top_instance "gates of several owners"
        }
        dict_add other_area $top_instance $area
    }
}
puts "Cell area outside the units"
dict for {top_instance area} $other_area {
    puts [format "  %-24s %7.1f um2" $top_instance $area]
}
set units [lsort -dictionary [dict keys $unit_cells]]
if {[llength $units] < 5 || [llength $units] > 8} {
    error "found [llength $units] units under $unit_pattern"
}

# Cells that must sit beside the register port and the sequencer at the
# south edge, ahead of the first unit
set control_area 0.0
dict for {top_instance area} $other_area {
    if {[regexp $control_pattern $top_instance]} {
        set control_area [expr {$control_area + $area}]
    }
}

# ----------------------------------------------------------------------------
# Unit array
# ----------------------------------------------------------------------------
# The array is walked as one strip: the south part between IB0 and the
# banks upward, the column between IB2 and the banks upward, then the
# north-east region eastward. Each unit takes the next stretch of it.
set input_boxes {}
set bank_boxes  {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name eq $input_macro} {
        lappend input_boxes [$inst getBBox]
    } elseif {$name eq $bank_macro} {
        lappend bank_boxes [$inst getBBox]
    }
}
set halo [dbu $macro_halo]
set west_x   [expr {[lindex [lsort -integer [lmap box $input_boxes {$box xMax}]] 0] + $halo}]
set column_x [expr {[lindex [lsort -integer [lmap box $input_boxes {$box xMax}]] end] + $halo}]
set top_y    [expr {[lindex [lsort -integer [lmap box $input_boxes {$box yMin}]] end] - $halo}]
set bank_x   [expr {[lindex [lsort -integer [lmap box $bank_boxes {$box xMin}]] 0] - $halo}]
set bank_y   [expr {[lindex [lsort -integer [lmap box $bank_boxes {$box yMax}]] end] + $halo}]

set row_dbu  [[[lindex [$block getRows] 0] getSite] getHeight]
set site_dbu [[[lindex [$block getRows] 0] getSite] getWidth]
set unit_x   [expr {$bank_x - [dbu $bank_side_reserve]}]
set strips [list \
    [list up   $west_x   [$core yMin] $unit_x      $top_y] \
    [list up   $column_x $top_y       $unit_x      [$core yMax]] \
    [list east $unit_x   [expr {$bank_y + [dbu $bank_top_reserve]}] [$core xMax] [$core yMax]]]

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
proc strip_length {strip} {
    lassign $strip direction x1 y1 x2 y2
    return [expr {$direction eq "up" ? $y2 - $y1 : $x2 - $x1}]
}

proc strip_width {strip} {
    lassign $strip direction x1 y1 x2 y2
    return [expr {$direction eq "up" ? $x2 - $x1 : $y2 - $y1}]
}

proc strip_box {strip from to} {
    lassign $strip direction x1 y1 x2 y2
    if {$direction eq "up"} {
        return [list $x1 [expr {$y1 + $from}] $x2 [expr {$y1 + $to}]]
    }
    return [list [expr {$x1 + $from}] $y1 [expr {$x1 + $to}] $y2]
}

# Walks the strips from (strip, position) over an area in um2 and gives the
# boxes covered and where the walk ends, on whole rows and sites. A last
# piece under a small share of the area is left off rather than cut as a
# sliver into the next strip.
proc walk_strips {strips start_strip start_position area} {
    global row_dbu site_dbu min_guide_share
    set boxes {}
    set strip_index $start_strip
    set position $start_position
    set left [expr {$area * 1e6}]
    set least [expr {$left * $min_guide_share}]
    while {$left > $least && $strip_index < [llength $strips]} {
        set strip [lindex $strips $strip_index]
        set step [expr {[lindex $strip 0] eq "up" ? $row_dbu : $site_dbu}]
        set room [expr {[strip_length $strip] - $position}]
        set need [expr {int(ceil($left / [strip_width $strip] / $step)) * $step}]
        set take [expr {min($room, $need)}]
        if {$take > 0} {
            lappend boxes [strip_box $strip $position [expr {$position + $take}]]
        }
        set left [expr {$left - double($take) * [strip_width $strip]}]
        set position [expr {$position + $take}]
        if {$position >= [strip_length $strip]} {
            incr strip_index
            set position 0
        }
    }
    return [list $boxes $strip_index $position]
}

# The guides share out all of the array beyond the control logic, each in
# proportion to its unit's area, so they follow the number of units.
set free_area 0.0
foreach strip $strips {
    set free_area [expr {$free_area + double([strip_length $strip]) * [strip_width $strip] / 1e6}]
}
set unit_total 0.0
foreach unit $units {
    set unit_total [expr {$unit_total + [dict get $unit_area $unit]}]
}
set control_room  [expr {$control_area / $place_density}]
set guide_density [expr {$unit_total / ($free_area - $control_room)}]
puts [format "Unit array: %.0f um2, control logic %.0f um2, %d units %.0f um2, guides at %.1f%%" \
          $free_area $control_area [llength $units] $unit_total [expr {100 * $guide_density}]]
if {$guide_density > $max_guide_density} {
    error "the units fill their guides to [format %.2f $guide_density], over $max_guide_density"
}

lassign [walk_strips $strips 0 0 $control_room] boxes strip_index position
if {!$unit_guides} {
    puts "Unit guides left out: the units are placed without regions"
    set units {}
}
foreach unit $units {
    lassign [walk_strips $strips $strip_index $position \
                 [expr {[dict get $unit_area $unit] / $guide_density}]] boxes strip_index position
    set region [odb::dbRegion_create $block "guide_$unit"]
    $region setRegionType $unit_guide_type
    foreach box $boxes {
        odb::dbBox_create $region {*}$box
    }
    set group [odb::dbGroup_create $region "guide_$unit"]
    foreach inst [dict get $unit_cells $unit] {
        $group addInst $inst
    }
    puts [format "  %-24s %6d cells %7.1f um2 in %s" $unit [llength [dict get $unit_cells $unit]] \
              [dict get $unit_area $unit] \
              [join [lmap box $boxes {format "(%.1f %.1f %.1f %.1f)" {*}[lmap v $box {um $v}]}] " "]]
}

write_stage guides
