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
