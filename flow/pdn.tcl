# ============================================================================
# pdn.tcl  Power grid of katabatic_qrd from rails to M7 pins
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_stage floorplan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
proc add_strap {grid layer strap} {
    add_pdn_stripe -grid $grid -layer $layer \
        -width   [dict get $strap width] \
        -spacing [dict get $strap spacing] \
        -pitch   [dict get $strap pitch] \
        -offset  [dict get $strap offset]
}

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer

add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_strap core M5 $m5_strap
add_strap core M6 $m6_strap
add_strap core M7 $m7_strap

# The stock via array between M6 and M7 breaks the deck's cut spacing, so
# that connection gets a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------
# The SRAM supply pins are M4 bars across the macro. The core M5 straps run
# over the macros, and each macro grid drops vias from them onto the bars.
foreach master [list $input_macro $bank_macro] {
    define_pdn_grid -name sram_$master -voltage_domains CORE -macro -cells $master \
        -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
    add_pdn_connect -grid sram_$master -layers {M4 M5}
}

pdngen

# pdngen also makes pin shapes where horizontal straps and rails meet the
# die edge. The chip joins the block on its M7 straps alone, so only those
# shapes stay.
set block [ord::get_db_block]
set pin_layer [[$block getTech] findLayer $supply_pin_layer]
set dropped_pins 0
foreach net_name {VDD VSS} {
    foreach bterm [[$block findNet $net_name] getBTerms] {
        foreach bpin [$bterm getBPins] {
            set kept {}
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] eq $pin_layer} {
                    lappend kept [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                } else {
                    incr dropped_pins
                }
            }
            odb::dbBPin_destroy $bpin
            set bpin [odb::dbBPin_create $bterm]
            foreach box $kept {
                odb::dbBox_create $bpin $pin_layer {*}$box
            }
            $bpin setPlacementStatus FIRM
        }
    }
}
puts "Supply pins: $dropped_pins edge shapes off $supply_pin_layer dropped"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Every SRAM supply pin must carry at least one via from the grid.
set unreached {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set transform [odb::dbTransform]
    $transform setOrient [$inst getOrient]
    $transform setOffset [$inst getOrigin]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [[$inst findITerm [$mterm getName]] getNet]
        set via_boxes {}
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} {
                    continue
                }
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                if {[[$via getBottomLayer] getName] eq "M4"} {
                    lappend via_boxes [$sbox getBox]
                }
            }
        }
        set bars 0
        set reached 0
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                set bar [$geometry getBox]
                $transform apply $bar
                incr bars
                foreach via $via_boxes {
                    if {[$via xMin] < [$bar xMax] && [$via xMax] > [$bar xMin] &&
                        [$via yMin] < [$bar yMax] && [$via yMax] > [$bar yMin]} {
                        incr reached
                        break
                    }
                }
            }
        }
        puts [format "  %-40s %-3s %3d of %3d bars reached" [$inst getName] [$mterm getName] $reached $bars]
        if {$reached < $bars} {
            lappend unreached "[$inst getName]/[$mterm getName]"
        }
    }
}
if {[llength $unreached]} {
    error "supply pins not reached by the grid: $unreached"
}

check_power_grid -net VDD
check_power_grid -net VSS

write_stage pdn
