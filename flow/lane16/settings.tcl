# Lane settings of release 1.6

# Release 1.5's settings, on the patched RTL in a folder of its own
source flow/lane15/settings.tcl

set build_dir build/r16/lane
set netlist build/r16/synth/rxfe_lane.v
set route_keepout_file build/r16/lane_keepouts.tcl
