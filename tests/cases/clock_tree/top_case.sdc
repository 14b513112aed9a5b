# Clocks of the top clock tree case

create_clock -name core_clk -period 740.7 [get_ports core_clk]
create_clock -name cfg_clk -period 1481.4 [get_ports cfg_clk]
create_clock -name adc_clk0 -period 2963.0 [get_ports adc_clk0]
