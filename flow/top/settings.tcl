# Top settings

set design rxfe_top
set build_dir build/top
set netlist build/synth/rxfe_top.v
set func_sdc constraints/rxfe_top.func.sdc
set shift_sdc constraints/rxfe_top.shift.sdc
set lane_views build/lane/views

# Floorplan
# The SRAM channels are sized from the netlist with its scan flops and taps
# at the starting utilization. Halos keep rows off every macro edge.
set core_utilization 0.62
set core_margin 1.08
set macro_halo_x 1.08
set macro_halo_y 0.54
set tap_distance 25

# Pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set uplink_span 120.0

# Power grid
# The lanes' supply pins sit at this landing grid in lane coordinates: rows of
# each supply 10.8 um apart, VSS 5.4 um above VDD. The top's M6 and M8 straps
# run on those rows.
set landing_pitch 10.8
set landing_y {VDD 2.7 VSS 8.1}

# Scan
# Seven chains on the core clock and one on the configuration clock, so that
# no chain mixes the two root branches. Chain i uses scan_in[i] and
# scan_out[i]; bits 8 to 39 belong to the lanes.
set scan_chains {core_clk 0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk 5 core_clk 6 cfg_clk 7}
set sync_first_stage {*stage1*}

# The cfg_clk divider takes core_clk ahead of the root mux, so it cannot
# shift on scan_clk and stays a plain flop, off the chains.
set scan_keep_out {u_clk_rst.u_div.toggle*}

# Placement
set place_density 0.70
set place_seed 1

# Routing
set route_layers M2-M7

# Clock tree
# Trunks run on M5 to M7, which pass over the lanes and the SRAMs, and LVT
# buffers drive every level, as in the lanes.
set clock_trunk_layers M5-M7
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_cluster_size 24
set clock_cluster_diameter 40
set sram_clock_buffer BUFx6f_ASAP7_75t_L
set adc_clock_buffer BUFx6f_ASAP7_75t_L

# Divider offset
# Delay buffers of about 15 ps each at the slow corner bring the divider's
# clock to its scheduled offset, at most six of them.
set divider_delay_cell BUFx2_ASAP7_75t_L
set divider_step 15.0
set divider_delay_limit 6

# Lanes' cfg_clk pins
# Each lane's pin is delayed to the latest lane's arrival plus one buffer.
set lane_cfg_delay_cell BUFx2_ASAP7_75t_L
set lane_cfg_step 15.0
set lane_cfg_lag 15.0
set lane_cfg_delay_limit 10

# Lanes' scan clocks
# The same buffers delay each lane's scan_clk pin to its core_clk pin's
# arrival in shift mode, some 400 ps.
set scan_delay_cell BUFx2_ASAP7_75t_R
set scan_delay_step 20.0
set scan_delay_limit 30

# Timing repair
# Slew and load keep a tenth of their limits in hand, because sign-off's
# extraction read a few pins just over the lanes' 320 ps input limit.
set repair_corners {slow fast}
set hold_margin 10
set limit_margins {-slew_margin 10 -cap_margin 10}

# Routing
set route_threads 8

# ECO margins
# Ends and pins within these of sign-off's bars are repaired on the routed
# database: hold and setup slack in ps, and the share of a slew or load
# limit that must stay free. The flat check counts the up_ready budget from
# the mean arrival over the lanes' registers too, which read its worst path
# 4 ps below this stage's figure, so setup keeps 8 ps.
set eco_hold_margin 3.0
set eco_setup_margin 8.0
set eco_limit_room 0.02
# Shift hold that the ECO keeps at each lane chain input, judged flat: it
# covers the few ps by which the flat check's timer and this flow's differ
# (13.5 against 14.3 ps on one path) and the wires that the pads move.
set head_hold_margin 15.0
set head_pad_cell BUFx2_ASAP7_75t_R
set head_pad_limit 12
