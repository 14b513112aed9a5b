# Lane partition, functional mode

set core_period 740.7
set cfg_period  1481.4
set adc_period  2963.0

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]

# cfg_clk is core_clk divided by two at the top and rises with every other
# core_clk edge, so the two clocks are timed together.
create_clock -name cfg_clk -period $cfg_period -waveform [list 0 $core_period] [get_ports cfg_clk]

# adc_clk shares the core reference at an unknown phase. It is left related to
# the other clocks so that any crossing not named below shows as a failing path.
create_clock -name adc_clk -period $adc_period [get_ports adc_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# scan_mode selects the functional clock at every root mux
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets
# Every synchronous port faces a register of the top through a short wire.
# Inputs arrive at 40% of their clock's period and outputs are due by 40%,
# counted from the mean clock arrival at the lane's registers.
source /opt/signoff/sdc.tcl
set in_share  0.40
set out_share 0.60

# core_clk: window control and samples
set core_edge [at_mean_arrival core_clk]
set core_inputs  [get_ports {win_open win_start win_stop}]
set core_outputs [get_ports {win_sync win_busy smp_*}]
set_input_delay  {*}$core_edge -max [expr {$in_share * $core_period}] $core_inputs
set_input_delay  {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max [expr {$out_share * $core_period}] $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# cfg_clk: register bus
set cfg_edge [at_mean_arrival cfg_clk]
set cfg_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set cfg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$cfg_edge -max [expr {$in_share * $cfg_period}] $cfg_inputs
set_input_delay  {*}$cfg_edge -min 0 $cfg_inputs
set_output_delay {*}$cfg_edge -max [expr {$out_share * $cfg_period}] $cfg_outputs
set_output_delay {*}$cfg_edge -min 0 $cfg_outputs

# adc_clk: converter data
# The converter data is valid 300 to 1300 ps after adc_clk rises at the pin,
# so it counts from the clock port, not from the registers.
set adc_inputs [get_ports {adc_data[*] adc_sync}]
set_input_delay -clock adc_clk -max 1300 $adc_inputs
set_input_delay -clock adc_clk -min 300 $adc_inputs

# Scan chains
# Each chain keeps to one clock domain, so its ports are timed on that clock.
# Chains 0 to 5 shift core_clk registers, chain 6 cfg_clk and chain 7 adc_clk.
set chain_clocks {core_clk 0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk 5 cfg_clk 6 adc_clk 7}
set clock_periods [dict create core_clk $core_period cfg_clk $cfg_period adc_clk $adc_period]
foreach {clock index} $chain_clocks {
    set edge [at_mean_arrival $clock]
    set period [dict get $clock_periods $clock]
    set_input_delay  {*}$edge -max [expr {$in_share * $period}] [get_ports "scan_in\[$index\]"]
    set_input_delay  {*}$edge -min 0 [get_ports "scan_in\[$index\]"]
    set_output_delay {*}$edge -max [expr {$out_share * $period}] [get_ports "scan_out\[$index\]"]
    set_output_delay {*}$edge -min 0 [get_ports "scan_out\[$index\]"]
}

# Resets and scan enable
# Every reset is asserted asynchronously and released through a synchronizer
# of its own domain, and scan_en is held static in this mode while it reaches
# registers of all three clocks. Their paths are therefore bounded to one core
# period and have no hold check.
set async_inputs [get_ports {core_rst_n cfg_rst_n adc_rst_n scan_en}]
set_max_delay $core_period -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# cfg_rst_n also forces reg_ack low through gates, as the register bus asks.
# The output delay counts against a path bound, so it is added back here and
# the lane's own part of that path keeps the one core period above.
set_max_delay [expr {$core_period + $out_share * $cfg_period}] -ignore_clock_latency \
    -from [get_ports cfg_rst_n] -to [get_ports reg_ack]

# Converter crossings
# The write pointer and the converter's live flag reach the core domain only
# through the first stages of two-flop synchronizers. Bound them to one core
# period, which keeps the Gray pointer's bits within one converter cycle of
# each other, and drop their hold checks.
set sync_inputs [get_pins {u_fifo.u_pointer_sync.stage1*/D u_fifo.u_live_sync.stage1*/D}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks adc_clk] -to $sync_inputs
set_false_path -hold -from [get_clocks adc_clk] -to $sync_inputs

# The read side stays at least two entries behind the write pointer, so an
# entry is stable for a full converter cycle before it is read. Entry reads
# are bounded to one core period and have no hold check.
set fifo_entries [get_cells {u_fifo.entry*}]
set_max_delay $core_period -ignore_clock_latency -from $fifo_entries -to [get_clocks core_clk]
set_false_path -hold -from $fifo_entries -to [get_clocks core_clk]

