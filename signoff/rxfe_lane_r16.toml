include = "signoff/rxfe_lane.limits.toml"
design = "designs/rxfe_lane_r16.json"

# cfg_clk is core_clk divided by two at the top, rising with every other edge
related_clocks = [["cfg_clk", "core_clk"]]

[files]
synth = "build/r16/synth/rxfe_lane.v"
def = "build/r16/lane/final.def"
gds = "build/r16/lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxfe_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxfe_lane.shift.sdc"]

# Port budgets of the partition, as the top drives and samples it
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["adc_data*", "adc_sync"]
modes = ["func"]
input_ns = [0.3, 1.3]
against = "pin"

[[timing.port]]
name = ["win_open", "win_start", "win_stop"]
modes = ["func"]
input_ns = [0.0, 0.296]

[[timing.port]]
name = ["win_sync", "win_busy", "smp_*"]
modes = ["func"]
output_ns = [0.0, 0.444]

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*"]
modes = ["func"]
input_ns = [0.0, 0.593]

[[timing.port]]
name = ["reg_ack", "reg_rdata*"]
modes = ["func"]
output_ns = [0.0, 0.889]

# Scan ports in the functional mode, timed on their chain's clock
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.296]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.444]

# Every port in shift mode: the tester drives at 40% of 10 ns and strobes at 60%
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 6.0]

# Scan chains are stitched by the layout flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched by location after placement"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.write_live"]
reason = "the converter's Gray write pointer and its running flag cross to the core domain through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.entry"]
reason = "FIFO words are read only at least two entries behind the synchronized write pointer, so each is stable for a converter cycle before it is read"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst.stage1"]
modes = ["func"]
reason = "asynchronous core reset, asserted and released through the lane's core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_rst.stage1"]
modes = ["func"]
reason = "asynchronous configuration reset, through the lane's cfg reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["adc_rst_n"]
to = ["u_adc_rst.stage1"]
modes = ["func"]
reason = "asynchronous converter reset, through the write side's reset synchronizer"

# Register bus data is 32 bits wide, and the lane's registers use bits 19:0
[[allow]]
what = "unread_input"
names = ["reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register bus is 32 bits wide as every register of the map is, and no lane register holds a bit above 19"
