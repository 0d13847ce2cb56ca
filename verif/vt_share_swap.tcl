# ============================================================================
# vt_share_swap.tcl  Layout with cells swapped to SLVT, over the cap
# ============================================================================

read_db [file normalize $::env(VT_DATABASE)]
set block [ord::get_db_block]
set db    [ord::get_db]

# Cells that the share counts
set logic {}
set slvt 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base flavour] || [regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
        continue
    }
    if {$flavour eq "SL"} {
        incr slvt
    } else {
        lappend logic $inst ${base}SL
    }
}
set cells [expr {$slvt + [llength $logic] / 2}]

# SLVT twins in memory, up to 30% of the cells
set wanted [expr {int(ceil(0.30 * $cells))}]
set swapped 0
foreach {inst twin} $logic {
    if {$slvt >= $wanted} {
        break
    }
    set master [$db findMaster $twin]
    if {$master eq "NULL" || ![$inst swapMaster $master]} {
        continue
    }
    incr slvt
    incr swapped
}
if {$slvt < $wanted} {
    error "only $slvt of the $wanted SLVT cells wanted could be swapped"
}
puts [format "Swapped %d cells to their SLVT twins: %d SLVT of %d cells (%.1f %%)" \
          $swapped $slvt $cells [expr {100.0 * $slvt / $cells}]]

source [file join [file dirname [info script]] .. flow vt_share.tcl]
