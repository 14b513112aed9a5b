# Lane partition, register bus budget for repair

# The release 1.5 flow reads this after the functional constraints, so that
# repair leaves margin for the top's wires to the east lanes on the request,
# write enable and address, which reach the read data through the lane's
# register decode. The write data only reach registers and keep the budget,
# so that repair does not enlarge their port buffers and the load that the
# top drives. Views and sign-off keep the 40% budget throughout.
source /opt/signoff/sdc.tcl
set cfg_period 1481.4
set_input_delay {*}[at_mean_arrival cfg_clk] -max [expr {0.45 * $cfg_period}] \
    [get_ports {reg_req reg_we reg_addr[*]}]
