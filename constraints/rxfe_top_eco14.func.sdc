# Release 1.4 force chains

# Bound the paths through the force chains' clears
# Each chain is cleared at once by its domain's reset and lets go on its own
# clock, so a path into a clear pin and on to a forced output is an assertion
# of the same kind as the raw resets' own paths through the force gates: it
# falls asynchronously to the receiver's clock, within the force bound and
# the output budget from the pin. The raw resets' paths into the clears are
# already bounded to one cfg period with no hold check. The configuration
# chain's clear also takes cfg_hold_n, a core_clk register, whose paths on to
# the register port's outputs are bounded as its paths through the force
# gates are (the cfg_hold proof shows that its rise meets every forced output
# already low). Its recovery and removal at the chain's flops stay timed as
# an ordinary core_clk to cfg_clk path, and the chains' last stages launch
# on their outputs' own clocks, timed against the outputs' delays as the
# registers behind them are. The force proof (make proof-force) shows that a
# chain lets go only once the register behind each output has been cleared.
if {![info exists axil_force_bound] || ![info exists up_force_bound] || ![info exists cfg_hold]} {
    error "rxfe_top_eco14.func.sdc must follow rxfe_top.func.sdc"
}

# Take release 1.3's response constraints where they were not read before
# this file, as in a flow step that reads one file after the functional
# constraints
if {![info exists forced_responses]} {
    source constraints/rxfe_top_eco.func.sdc
}

set cfg_force_clears [get_pins u_clk_rst.u_cfg_force.chain*/RESETN]
set up_force_clears [get_pins u_up_force.chain*/RESETN]
if {[llength $cfg_force_clears] != 3 || [llength $up_force_clears] != 2} {
    error "rxfe_top_eco14.func.sdc: [llength $cfg_force_clears] cfg and [llength $up_force_clears] uplink chain flops, 3 and 2 expected"
}
set axil_forced [get_ports {s_axil_awready s_axil_wready s_axil_arready s_axil_bvalid s_axil_rvalid s_axil_bresp[1] s_axil_rresp[1]}]
set_max_delay [expr {$axil_force_bound + 800}] -from [get_ports {core_rst_n cfg_rst_n}] -through $cfg_force_clears -to $axil_forced
set_max_delay $cfg_period -ignore_clock_latency -from $cfg_hold -through $cfg_force_clears -to $axil_forced
set_false_path -hold -from $cfg_hold -through $cfg_force_clears -to $axil_forced
set_max_delay [expr {$up_force_bound + 330}] -from [get_ports core_rst_n] -through $up_force_clears -to [get_ports up_valid]
