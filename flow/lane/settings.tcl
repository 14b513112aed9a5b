# Lane partition settings

set design rxfe_lane
set build_dir build/lane
set netlist build/synth/rxfe_lane.v
set func_sdc constraints/rxfe_lane.func.sdc
set shift_sdc constraints/rxfe_lane.shift.sdc
# Constraints that repair reads after the functional and the shift ones,
# and views and sign-off never read
set repair_sdc {}
set repair_shift_sdc {}

# Floorplan
# The core is sized from the netlist with its scan flops and taps at the
# starting utilization, in the proportions of the planned 105 x 134 um.
set core_utilization 0.68
set core_aspect [expr {134.0 / 105.0}]
set core_margin 1.08
set tap_distance 25

# Pins
# Shares of the die width that the south and north pins spread over
set south_span 0.90
set north_span 0.60
set pin_layer_vertical M5
set pin_layer_horizontal M4
set route_layers M2-M5

# Power grid
# Straps and landings are placed in die coordinates, so that the top's via
# stacks meet the same spots in every copy of the lane. Each supply has a
# strap every 5.4 um and a landing row every 10.8 um, which keeps the drop
# along a strap and along the rails between straps within 0.75%.
set strap_width 0.12
set strap_pitch 5.4
set strap_x {VDD 2.7 VSS 5.4}
set landing_pitch 10.8
set landing_y {VDD 2.7 VSS 8.1}
set landing_length 1.08

# Scan
# Chains keep to one clock domain, so that no shift path crosses between
# asynchronous clocks. Chain i uses scan_in[i] and scan_out[i].
set scan_chains {core_clk 0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk 5 cfg_clk 6 adc_clk 7}
set sync_first_stage {*stage1*}

# Placement
set place_density 0.72
set place_seed 1
# A later release can put the input port buffers at their pins
set port_buffers_at_pins 0

# Clock tree
# Trunks run on M4 and M5, whose resistance is under half of the platform's
# clock estimate, and LVT buffers drive every level.
set clock_trunk_layers M4-M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_cluster_size 24
set clock_cluster_diameter 40

# Timing repair
# The hold margin in ps covers the few picoseconds that flat timing across
# the levels finds beyond the lane's own.
set repair_corners {slow fast}
set hold_margin 10

# Routing
# A later release can name a file of keep-outs for the routers
set route_threads 8
set route_keepout_file ""

# Release settings
# A later release of the lane sources its own settings after these.
if {[info exists ::env(LANE_RELEASE_SETTINGS)]} {
    source $::env(LANE_RELEASE_SETTINGS)
}
