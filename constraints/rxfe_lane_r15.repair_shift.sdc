# Lane partition, scan input hold for repair

# The release 1.5 flow reads this after the shift constraints, so that hold
# repair leaves margin at the scan inputs, which the top drives from its own
# scan ports over a short path. Views and sign-off keep the minimum input
# delay of 0 of the shift constraints.
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival scan_clk] -min -30 [get_ports {scan_in[*]}]
