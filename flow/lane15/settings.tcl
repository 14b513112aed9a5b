# Lane settings of release 1.5

set build_dir build/r15/lane
set netlist build/r15/synth/rxfe_lane.v

# Outline and pins
# The lane keeps release 1.2's core and takes every pin from its floorplan,
# so that the top's four copies and its wires to their pins stay as they
# are. The larger FIFO raises the utilization instead.
set core_rows 492
set core_sites 1925
set pin_source_def build/lane/1_floorplan.def

# Timing repair
# Flat timing of the top over this lane found the register bus from the
# top's port 29.2 ps late at lane 3's read data, after the 40% budget,
# because the top's wires to the east lane take longer than the budget
# allows. Repair takes the request, write enable and address at 45% of the
# cfg_clk period instead.
set repair_sdc constraints/rxfe_lane_r15.repair.sdc

# Routing
# Release 1.4's top drops vias onto the north edge of its lanes between
# their pins. The routers keep off the top's metal there and hold their own
# spacing from it, as release 1.2's lane happened to.
set route_keepout_file build/r15/lane_keepouts.tcl

# Placement
# The new run's placement pulled some register bus port buffers away from
# their pins, and the top's wires to lanes 1 and 2 then missed the pins'
# slew limits (up to 291.5 ps against 261.1 ps). The input buffers are put
# at their pins after global placement, as release 1.2's lane had them.
set port_buffers_at_pins 1

# Hold repair
# Sign-off of the top over the run with the buffers at their pins missed
# shift hold at FF by 0.4 ps from the top's scan_in[12] into lane 0's
# scan_in[4]. Hold repair takes the scan inputs 30 ps early instead.
set repair_shift_sdc constraints/rxfe_lane_r15.repair_shift.sdc
