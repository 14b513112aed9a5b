# Netlist with one gate changed

if {[llength $argv] != 2} {
    puts "usage: tclsh make_case.tcl NETLIST OUTPUT"
    exit 2
}
lassign $argv netlist output

set channel [open $netlist]
set text [read $channel]
close $channel

# Turn the first XOR2 into an XNOR2, which has the same pins
if {![regexp -indices {\mXOR2x2_ASAP7_75t_[RL]\s+(\S+)} $text match instance]} {
    puts "make_case: no XOR2x2 cell in $netlist"
    exit 1
}
set name [string range $text {*}$instance]
set start [lindex $match 0]
set text [string replace $text $start $start XN]

file mkdir [file dirname $output]
set channel [open $output w]
puts -nonewline $channel $text
close $channel
puts "make_case: $name is now an XNOR2 in $output"
