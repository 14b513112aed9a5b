# Netlist of a placed DEF

set check_name write_netlist
source flow/common/kit.tcl
source scripts/checks/read_layout.tcl
read_level_layout
if {![info exists ::env(CHECK_NETLIST)]} { check_stop "CHECK_NETLIST is not set" }
file mkdir [file dirname $::env(CHECK_NETLIST)]
write_verilog $::env(CHECK_NETLIST)
check_say "wrote $::env(CHECK_NETLIST)"
