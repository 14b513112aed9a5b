# Clocks of the flat timing case

create_clock -name core_clk -period 740.7 [get_ports core_clk]
foreach lane {0 1 2 3} {
    create_clock -name adc_clk$lane -period 2963.0 [get_ports adc_clk$lane]
}
set_input_delay -clock core_clk 0 [get_ports data_in]
set_output_delay -clock core_clk 0 [get_ports data_out*]
