# Amid-RXFE top: the specification's limits
kind = "block"
kit = "asap7"

# ceiling: twice the 30,000-cell top estimate
cells = 60000

[limits]
# share of the 2.5% static drop per rail; each lane holds 0.75%
ir_drop_pct = 1.75

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# estimated SRAM power
[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_64x64 = 1.5

# uncertainty for every clock and mode
[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.7407

# divided by two from core_clk on the block
[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.4814

[[timing.clock]]
name = "adc_clk*"
modes = ["func"]
period_ns = 2.963

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0

# converter data valid 300 to 1300 ps after adc_clk rises at the pin
[[timing.port]]
name = ["adc_data*", "adc_sync*"]
modes = ["func"]
input_ns = [0.3, 1.3]
against = "pin"

[[timing.port]]
name = "up_*"
modes = ["func"]
output_ns = [0.0, 0.33]

# receive-window strobe
[[timing.port]]
name = "rx_window"
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

# sustained rate of corrected samples over the workload's window
[[goal]]
figure = "bench_samples_per_cycle"
min = 8.0

# outline frozen at RTL freeze: 457.002 x 181.980 um, from 62% starting utilization
[[goal]]
figure = "die_area_um2"
max = 83166.0
