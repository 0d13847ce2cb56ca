# ============================================================================
# scan_swap.tcl  Plain flops swapped for their scan twins
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_stage pdn

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
set enable_port [$block findBTerm $scan_enable_port]
set enable_net  [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable_port]
    $enable_port connect $enable_net
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# Each DFFHQNxN takes SDFHxN of the same Vt. Until the chains are stitched,
# SI reads the flop's own D, so the netlist keeps its function whatever
# scan_en does.
lassign $scan_twins plain_prefix scan_prefix
set swapped [dict create]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp "^${plain_prefix}(x\[0-9\]+_ASAP7_75t_\[A-Z\]+)\$" $name -> tail]} {
        continue
    }
    set twin [$db findMaster $scan_prefix$tail]
    if {$twin eq "NULL"} {
        error "no scan twin $scan_prefix$tail for [$inst getName]"
    }
    # The twin has two more pins, so the flop is made anew under its name.
    set inst_name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SE] connect $enable_net
    [$inst findITerm SI] connect [dict get $nets D]
    dict incr swapped "$name -> [$twin getName]"
}

puts "Scan swap"
dict for {pair count} $swapped {
    puts [format "  %-48s %6d" $pair $count]
}

# ----------------------------------------------------------------------------
# Clock gate test enables
# ----------------------------------------------------------------------------
# Synthesis ties the test enable of the gates that it infers low. Every
# gate opens on scan_en, so that shift reaches the flops behind it.
set gates_tied  0
set gates_ready 0
foreach inst [$block getInsts] {
    if {![regexp $clock_gate_pattern [[$inst getMaster] getName]]} {
        continue
    }
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] eq $enable_net} {
        incr gates_ready
        continue
    }
    set old [$test_enable getNet]
    $test_enable disconnect
    $test_enable connect $enable_net
    incr gates_tied
    if {$old ne "NULL" && [llength [$old getITerms]] + [llength [$old getBTerms]] <= 1} {
        set driver [$old getFirstOutput]
        odb::dbNet_destroy $old
        if {$driver ne "NULL"} {
            odb::dbInst_destroy [$driver getInst]
        }
    }
}
puts "Clock gates: $gates_ready on $scan_enable_port already, $gates_tied moved onto it"

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
# Any other edge-triggered cell of the kit is a flop left without scan.
set plain {}
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|SDFL)} [[$inst getMaster] getName]]} {
        lappend plain "[$inst getName] ([[$inst getMaster] getName])"
    }
}
if {[llength $plain]} {
    error "[llength $plain] flops left without scan, first [lindex $plain 0]"
}
set scan_count 0
foreach inst [$block getInsts] {
    if {[string match ${scan_prefix}* [[$inst getMaster] getName]]} {
        incr scan_count
    }
}
puts "Scan flops: $scan_count, none left unswapped"

write_stage scan_swap
