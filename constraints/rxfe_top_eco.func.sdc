# Release 1.3 response pins

# Force the SLVERR bits with the handshakes
# bresp[1] and rresp[1] are the response flop gated with bvalid and rvalid as
# they leave the register port, so a reset forces them low at once, within
# the handshakes' bound, and their paths from the raw resets and from
# cfg_hold_n are assertions of the same kind (see the functional constraints
# of release 1.2). The testbench asserts at every edge that neither bit is
# high while its valid is low.
if {![info exists axil_force_bound] || ![info exists cfg_hold]} {
    error "rxfe_top_eco.func.sdc must follow rxfe_top.func.sdc"
}
set forced_responses [get_ports {s_axil_bresp[1] s_axil_rresp[1]}]
set_max_delay [expr {$axil_force_bound + 800}] -from [get_ports {core_rst_n cfg_rst_n}] -to $forced_responses
set_max_delay $cfg_period -ignore_clock_latency -from $cfg_hold -to $forced_responses
set_false_path -hold -from $cfg_hold -to $forced_responses
