# Lane partition, register bus budget for repair

# The release 1.5 flow reads this after the functional constraints, so that
# repair leaves margin for the top's wires to the east lanes. Views and
# sign-off keep the 40% budget of the functional constraints.
source /opt/signoff/sdc.tcl
set cfg_period 1481.4
set_input_delay {*}[at_mean_arrival cfg_clk] -max [expr {0.45 * $cfg_period}] \
    [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
