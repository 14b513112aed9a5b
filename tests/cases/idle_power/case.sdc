# Clock of the idle power case

create_clock -name clk -period 740.7 [get_ports clk]
