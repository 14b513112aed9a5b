# Amid-RXFE lane partition: the specification's limits
kind = "block"
kit = "asap7"

# ceiling: twice the 73,000-cell lane estimate
cells = 146000

[limits]
# share of the 2.5% static drop per rail; the top holds 1.75%
ir_drop_pct = 0.75

[routing]
top_layer = "M5"

# uncertainty for every clock and mode
[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.7407

# divided by two from core_clk at the top
[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.4814

[[timing.clock]]
name = "adc_clk"
modes = ["func"]
period_ns = 2.963

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0

# outline frozen at RTL freeze: 106.110 x 135.000 um, from 68% starting utilization
[[goal]]
figure = "die_area_um2"
max = 14325.0
