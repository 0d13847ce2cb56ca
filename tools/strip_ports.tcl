# ============================================================================
# strip_ports.tcl  Copy of a netlist with top outputs made inner wires
# ============================================================================
# tclsh tools/strip_ports.tcl IN.v OUT.v TOP PORT..
# The equivalence check compares no scan output, which the RTL ties low and
# the stitched netlist drives from its chains, so the copy keeps the nets and
# drops the ports.

lassign $argv source target top
set ports [lrange $argv 3 end]

set channel [open $source]
set text [read $channel]
close $channel

set start [string first "module $top" $text]
if {$start < 0} { error "no module $top in $source" }
set end [string first ";" $text $start]
set header [string range $text $start $end]

foreach port $ports {
    set before $header
    set header [regsub "\\s*,\\s*\\m$port\\M(?=\\s*\[,)\])" $header ""]
    if {$header eq $before} { error "port $port not found in the header of $top" }
    set pattern "(\\n\\s*)output(\\s+(?:wire\\s+)?(?:\\\[\[0-9\]+:\[0-9\]+\\\]\\s*)?)\\m$port\\M\\s*;"
    if {![regsub $pattern $text "\\1wire\\2$port;" text]} { error "no output declaration of $port in $source" }
}
set end [string first ";" $text $start]
set text [string replace $text $start $end $header]

set channel [open $target w]
puts -nonewline $channel $text
close $channel
