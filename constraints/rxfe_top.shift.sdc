# Top level, scan shift mode

set scan_period 10000.0

# Clocks
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

# Inside each lane scan_clk also shifts the converter domain, through the
# lane's own root mux. The lane's timing view refers those registers to its
# adc_clk pin, so each converter clock port carries scan_clk's waveform here.
foreach lane {0 1 2 3} {
    create_clock -name adc_clk$lane -period $scan_period [get_ports adc_clk$lane]
}

# The cfg_clk divider takes core_clk ahead of the root mux and is off the
# chains, so core_clk clocks that one flop here, timed at the scan period
# against the scan registers that feed its reset.
create_clock -name core_clk -period $scan_period [get_ports core_clk]

# The lanes' configuration gates take the divider's output ahead of the
# configuration root mux, which selects scan_clk in this mode. Each lane
# shifts on scan_clk through its own mux, but its views time the register
# port and the gates' enables against the divided clock, so that clock is
# declared here as in the functional mode.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 \
    [get_pins u_clk_rst.u_div.u_buf/Y]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# scan_mode puts scan_clk on every root mux, and scan_en holds every chain in
# shift and every root clock gate open.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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
# The tester gets 40% of the shift period to drive an input and strobes an
# output 60% of the period after the edge, the same shares as in the lanes,
# so a chain through a lane has the same budget as one of the top's own.
source /opt/signoff/sdc.tcl
set in_share  0.40
set out_share 0.60
set scan_edge [at_mean_arrival scan_clk]

# Chains
set_input_delay  {*}$scan_edge -max [expr {$in_share * $scan_period}] [get_ports {scan_in[*]}]
set_input_delay  {*}$scan_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_edge -max [expr {$out_share * $scan_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$scan_edge -min 0 [get_ports {scan_out[*]}]

# Functional ports
# Their registers shift too, so their paths are timed on scan_clk.
set data_inputs [get_ports {rx_window up_ready adc_data* adc_sync*
                            s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wvalid s_axil_bready
                            s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set data_outputs [get_ports {up_data[*] up_half[*] up_valid up_last cfg_phase
                             s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid
                             s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay  {*}$scan_edge -max [expr {$in_share * $scan_period}] $data_inputs
set_input_delay  {*}$scan_edge -min 0 $data_inputs
set_output_delay {*}$scan_edge -max [expr {$out_share * $scan_period}] $data_outputs
set_output_delay {*}$scan_edge -min 0 $data_outputs

# Resets
# Resets are asynchronous in this mode too, so their paths keep only a bound.
set reset_inputs [get_ports {core_rst_n cfg_rst_n adc_rst_n*}]
set_max_delay $scan_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
