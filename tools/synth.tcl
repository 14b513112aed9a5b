# Synthesis with gatesyn

lassign $argv top netlist sdc
set sources [lrange $argv 3 end]
set report_dir [file rootname $netlist]
file mkdir $report_dir
puts "synth: $top from [llength $sources] files, constraints $sdc"

# Libraries at the slow corner
source [file join [file dirname [info script]] .. flow common kit.tcl]
set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]
# SYNTH_USE in the environment names patterns of the kit's dont-use list that
# this synthesis may map to, such as the asynchronous-reset flop of a reset
# chain that the RTL writes.
set dont_use $kit_dont_use
if {[info exists ::env(SYNTH_USE)]} {
    foreach pattern $::env(SYNTH_USE) {
        if {[lsearch -exact $dont_use $pattern] < 0} { error "synth: $pattern is not on the kit's dont-use list" }
        set dont_use [lsearch -all -inline -not -exact $dont_use $pattern]
    }
    puts "synth: may map to $::env(SYNTH_USE)"
}
read_liberty -dont_use $dont_use {*}[kit_liberty slow]
read_lef -tech $kit_tech_lef
read_lef -library {*}$kit_cell_lefs

# Macros and hardened blocks come last, because the first Liberty sets the units
if {[info exists ::env(SYNTH_MACRO_LIBS)]} {
    foreach lib $::env(SYNTH_MACRO_LIBS) {
        read_liberty $lib
    }
}

# Sign-off follows registers by name, so none may be joined, dropped for being
# constant or stored as its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Give each tied output its own cell, so that scan stitching can take over
# the chain outputs one by one.
set_tie_cells -high $kit_tie_high -low $kit_tie_low -per_port

# Read the design
set parameters {}
if {[info exists ::env(SYNTH_PARAMS)]} {
    foreach setting $::env(SYNTH_PARAMS) { lappend parameters -parameter $setting }
}
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOX)]} {
    foreach module $::env(SYNTH_BLACKBOX) { lappend boxes -blackbox $module }
}
read_rtl -top $top {*}$parameters {*}$boxes {*}$sources
link_design $top
read_sdc -read_dir /opt/signoff $sdc

# Build and report
puts "synth: mapping"
synthesize -stages $report_dir/stages
report_results > $report_dir/results.rpt
report_cell_usage > $report_dir/cells.rpt
report_design_area > $report_dir/area.rpt
report_checks -group_path_count 10 > $report_dir/paths.rpt
report_results

write_netlist $netlist
puts "synth: wrote $netlist"
