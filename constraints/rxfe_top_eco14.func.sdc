# Release 1.4 force chains

# Bound the raw resets' paths into the force chains' clears
# Each chain is cleared at once by its domain's reset and lets go on its own
# clock, and it must be cleared before the shortest reset pulse (1,548 ps)
# ends, so that it holds the force low once the pin rises. The timer does
# not time a flop's clear-to-output arc, so the bound stops at the clear pins
# and leaves some 250 ps of the pulse for that arc, against the one cfg
# period that bounds every other path from the reset inputs. The raw resets
# still force the outputs through the force gates themselves, within the
# bounds of the functional constraints. The configuration chain's clear also
# takes cfg_hold_n, a core_clk register, whose recovery and removal at the
# chain are timed as an ordinary path between the two clocks. The chains'
# last stages launch on their outputs' own clocks and are timed against the
# outputs' delays, as the registers behind them are. The force proof (make
# proof-force) shows that a chain lets go only once the register behind each
# output has been cleared.
if {![info exists axil_force_bound] || ![info exists up_force_bound] || ![info exists cfg_hold]} {
    error "rxfe_top_eco14.func.sdc must follow rxfe_top.func.sdc"
}

# Take release 1.3's response constraints where they were not read before
# this file, as in a flow step that reads one file after the functional
# constraints
if {![info exists forced_responses]} {
    source constraints/rxfe_top_eco.func.sdc
}

set force_clears [get_pins {u_clk_rst.u_cfg_force.chain*/RESETN u_up_force.chain*/RESETN}]
if {[llength $force_clears] != 5} {
    error "rxfe_top_eco14.func.sdc: [llength $force_clears] force-chain flops, 5 expected"
}
# The chains must be cleared within 1,300 ps of the reset pin's fall
set_max_delay 1300 -from [get_ports {core_rst_n cfg_rst_n}] -to $force_clears
