# Top level, functional mode

set core_period 740.7
set cfg_period  1481.4
set adc_period  2963.0

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]

# cfg_clk is defined on the divider's output buffer, not on its flop, because
# a generated clock on a divider flop's own output stops the tree builder.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 \
    [get_pins u_clk_rst.u_div.u_buf/Y]

# Each converter clock has the core reference at an unknown phase. At the top
# it only runs from its pin into the lane above, so no top register sees it,
# and it is left related to the other clocks so that a stray crossing fails.
foreach lane {0 1 2 3} {
    create_clock -name adc_clk$lane -period $adc_period [get_ports adc_clk$lane]
}

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# scan_mode selects the functional clock at every root mux. The tester holds
# scan_en and the chain inputs low outside test, which also keeps the lanes'
# chain inputs out of this mode.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports {scan_in[*]}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their delays take 10% both ways,
# and their setup and hold requirements both grow by 10%.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# Port budgets
source /opt/signoff/sdc.tcl

# core_clk: receive window
set core_edge [at_mean_arrival core_clk]
set_input_delay {*}$core_edge -max 300 [get_ports rx_window]
set_input_delay {*}$core_edge -min 0 [get_ports rx_window]

# core_clk: uplink and configuration phase
# The receiver of the uplink and the register master that reads cfg_phase
# keep 330 ps of the cycle for themselves, so up_ready arrives no later than
# 330 ps after the edge.
set core_outputs [get_ports {up_data[*] up_half[*] up_valid up_last cfg_phase}]
set_output_delay {*}$core_edge -max 330 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs
set_input_delay {*}$core_edge -max 330 [get_ports up_ready]
set_input_delay {*}$core_edge -min 0 [get_ports up_ready]

# cfg_clk: register port
set cfg_edge [at_mean_arrival cfg_clk]
set axil_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wvalid s_axil_bready
                            s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid
                             s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$cfg_edge -max 800 $axil_inputs
set_input_delay {*}$cfg_edge -min 0 $axil_inputs
set_output_delay {*}$cfg_edge -max 800 $axil_outputs
set_output_delay {*}$cfg_edge -min 0 $axil_outputs

# Chain outputs
# They carry register values in this mode and are read only in shift, so
# they keep all but a tenth of their chain's clock period. The top's chains 0
# to 6 and each lane's chains 0 to 5 are on core_clk, the top's chain 7 and
# each lane's chain 6 on cfg_clk, and each lane's chain 7 on its converter
# clock.
set chain_share 0.10
set core_chains [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set cfg_chains [get_ports {scan_out[7]}]
foreach lane {0 1 2 3} {
    set base [expr {8 * $lane + 8}]
    for {set chain 0} {$chain < 6} {incr chain} {
        lappend core_chains [get_ports "scan_out\[[expr {$base + $chain}]\]"]
    }
    lappend cfg_chains [get_ports "scan_out\[[expr {$base + 6}]\]"]
    set adc_chain [get_ports "scan_out\[[expr {$base + 7}]\]"]
    set_output_delay -clock adc_clk$lane -max [expr {$chain_share * $adc_period}] $adc_chain
    set_output_delay -clock adc_clk$lane -min 0 $adc_chain
}
set_output_delay {*}$core_edge -max [expr {$chain_share * $core_period}] $core_chains
set_output_delay {*}$core_edge -min 0 $core_chains
set_output_delay {*}$cfg_edge -max [expr {$chain_share * $cfg_period}] $cfg_chains
set_output_delay {*}$cfg_edge -min 0 $cfg_chains

# adc_clk: converter data
# The converter data is valid 300 to 1300 ps after adc_clk rises at the pin,
# so it counts from the clock port, not from the registers.
foreach lane {0 1 2 3} {
    set adc_inputs [get_ports [list adc_data$lane\[*\] adc_sync$lane]]
    set_input_delay -clock adc_clk$lane -max 1300 $adc_inputs
    set_input_delay -clock adc_clk$lane -min 300 $adc_inputs
}

# Resets
# Every reset is asserted asynchronously and released through a synchronizer
# of its own domain, here or in the lane. An assertion reaches registers of
# both synchronous clocks, and through gates the register port's handshake
# outputs and each lane's register response, so its paths are bounded to one
# cfg period and have no hold check.
set reset_inputs [get_ports {core_rst_n cfg_rst_n adc_rst_n*}]
set_max_delay $cfg_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# The outputs that a reset forces low at once fall asynchronously to the
# receiver's clock, within the time that the interface gives from the reset
# pin: 500 ps for up_valid and 600 ps for the AXI4-Lite handshakes. The timer
# counts each output's external delay into a max delay, so it is added here.
set up_force_bound 500
set axil_force_bound 600
set_max_delay [expr {$up_force_bound + 330}] -from [get_ports core_rst_n] -to [get_ports up_valid]
set forced_handshakes [get_ports {s_axil_awready s_axil_wready s_axil_arready s_axil_bvalid s_axil_rvalid}]
set_max_delay [expr {$axil_force_bound + 800}] -from [get_ports {core_rst_n cfg_rst_n}] -to $forced_handshakes

# The core reset's hold of the configuration domain (cfg_hold_n) joins the
# reset inputs before the same gates. Its paths through them are assertions
# too: into each lane's configuration reset, where the lane forces reg_ack
# low, and into the register port's handshake outputs.
# The cfg_hold proof (make proof-cfg-hold) shows that its rise meets every
# forced output already low and held (rose_handshakes_low,
# rose_cfg_reset_held, rose_lane_acks_low), and that it falls only in a core
# reset (fell_in_core_reset).
set cfg_hold [get_cells u_clk_rst.cfg_hold_n*]
set lane_cfg_resets [get_pins {u_lane0/cfg_rst_n u_lane1/cfg_rst_n u_lane2/cfg_rst_n u_lane3/cfg_rst_n}]
set forced_outputs [get_ports {s_axil_awready s_axil_wready s_axil_arready s_axil_bvalid s_axil_rvalid}]
set_max_delay $cfg_period -ignore_clock_latency -from $cfg_hold -through $lane_cfg_resets
set_false_path -hold -from $cfg_hold -through $lane_cfg_resets
set_max_delay $cfg_period -ignore_clock_latency -from $cfg_hold -to $forced_outputs
set_false_path -hold -from $cfg_hold -to $forced_outputs
