include = "signoff/rxfe_lane.limits.toml"
design = "designs/rxfe_lane.json"

[files]
synth = "build/synth/rxfe_lane.v"
def = "build/lane/final.def"
gds = "build/lane/final.gds"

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
