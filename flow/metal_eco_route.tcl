# ============================================================================
# metal_eco_route.tcl  Touched nets routed with every other net held
# ============================================================================
# The router rips up and moves neighbours, clock trunks included, and wires
# marked FIXED stall it. In this scratch session every net that the change
# does not touch becomes special wiring, which the router keeps as it is
# and routes around. Only the touched nets' routes leave this session.

source [file join [file dirname [info script]] settings.tcl]

set eco_dir [file normalize $::env(ECO_PNR_DIR)]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $eco_dir/connected.def
set block [ord::get_db_block]

set handle [open $eco_dir/touched_nets.txt]
set touched [dict create]
foreach name [split [string trim [read $handle]] \n] {
    dict set touched $name 1
}
close $handle

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------
set held_nets   0
set held_shapes 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set segments {}
    set vias {}
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lappend vias [list $via {*}[$shape getViaXY]]
        } else {
            lappend segments [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    set special [odb::dbSWire_create $net ROUTED]
    foreach segment $segments {
        lassign $segment layer x1 y1 x2 y2
        odb::dbSBox_create $special $layer $x1 $y1 $x2 $y2 NONE
    }
    foreach via $vias {
        lassign $via master x y
        odb::dbSBox_create $special $master $x $y NONE
    }
    incr held_nets
    incr held_shapes [expr {[llength $segments] + [llength $vias]}]
}
puts "Held nets: $held_nets with $held_shapes shapes; nets to route: [dict size $touched]"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $eco_dir/congestion.rpt
detailed_route -droute_end_iter $droute_end_iter -output_drc $eco_dir/route_drc.rpt

# Touched nets only: the held ones are special in this session alone
set unrouted {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
if {[llength $unrouted]} {
    error "[llength $unrouted] touched nets left unrouted, first [lindex $unrouted 0]"
}
write_def $eco_dir/routed_scratch.def
