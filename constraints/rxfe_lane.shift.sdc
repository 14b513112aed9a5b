# Lane partition, scan shift mode

set scan_period 10000.0

# Clocks
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# scan_mode puts scan_clk on every root mux, and scan_en holds every chain in shift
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

# Port budgets
# The top shifts with the same clock, so the chains and every other port
# take the functional shares of the shift period.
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
set data_inputs [get_ports {win_open win_start win_stop reg_req reg_we reg_addr[*] reg_wdata[*] adc_data[*] adc_sync}]
set data_outputs [get_ports {win_sync win_busy smp_* reg_ack reg_rdata[*]}]
set_input_delay  {*}$scan_edge -max [expr {$in_share * $scan_period}] $data_inputs
set_input_delay  {*}$scan_edge -min 0 $data_inputs
set_output_delay {*}$scan_edge -max [expr {$out_share * $scan_period}] $data_outputs
set_output_delay {*}$scan_edge -min 0 $data_outputs

# Resets
# Resets are asynchronous in this mode too, so their paths keep only a bound.
set reset_inputs [get_ports {core_rst_n cfg_rst_n adc_rst_n}]
set_max_delay $scan_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
