include = ["signoff/rxfe_top.limits.toml", "signoff/rxfe_top.power.toml"]
design = "designs/rxfe_top_r16.json"

[vars]
layout_def = "build/eco14/top/final.def"

# cfg_clk is divided from core_clk on the block and rises with every other edge
related_clocks = [["cfg_clk", "core_clk"]]

# The top's own logic is release 1.4's, so its layout is release 1.4's routed
# top, with release 1.6's lane in its four places. Sign-off refuses a frozen
# table whose start is the final layout itself, so make check-released-defs
# holds that DEF to release 1.4's digest instead.
[files]
synth = "build/r16/synth/rxfe_top.v"
def = "$layout_def"
gds = "build/r16/top/final.gds"

# The divider's blocking assignment lets cfg_clk rise in simulation before
# the core registers take their new values, as on silicon. Read through
# synthesis for the mutants, it becomes an ordinary flop whose clock rises
# after them, and every cfg_clk register then samples one core edge late.
[[mutants.keep]]
module = "clk_div2"
reason = "its blocking assignment orders cfg_clk ahead of the core registers in simulation, which the synthesized copy loses"

[[mode]]
name = "func"
sdc = ["constraints/rxfe_top.func.sdc", "constraints/rxfe_top_eco.func.sdc", "constraints/rxfe_top_eco14.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxfe_top.shift.sdc"]

[[macro]]
name = "rxfe_lane"
lef = "build/r16/lane/views/rxfe_lane.lef"
gds = "build/r16/lane/final.gds"
lib = { slow = "build/r16/lane/views/rxfe_lane_slow.lib", fast = "build/r16/lane/views/rxfe_lane_fast.lib", typical = "build/r16/lane/views/rxfe_lane_typical.lib" }
report = "build/signoff/rxfe_lane_r16/report.json"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Scan ports in shift mode: the tester drives at 40% of 10 ns and strobes at 60%
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 6.0]

# Receiver's ready, budgeted as the uplink outputs
[[timing.port]]
name = "up_ready"
modes = ["func"]
input_ns = [0.0, 0.33]

[[timing.port]]
name = "cfg_phase"
modes = ["func"]
output_ns = [0.0, 0.33]

# Chain outputs in the functional mode get 10% of their chain clock's period
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.074]

# In shift the lanes' converter domains shift on scan_clk through the lane's
# own mux, and the lane's view refers them to its adc_clk pin
[[timing.clock]]
name = "adc_clk*"
modes = ["shift"]
period_ns = 10.0

# In shift core_clk clocks only the cfg_clk divider, which is off the chains
# and takes core_clk ahead of the root mux, at the scan period
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0

# In shift the lanes' configuration gates carry the divider's output, which
# the shift constraints declare as cfg_clk at twice the scan period
[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 20.0

# Scan chains are stitched by the layout flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched by location after placement"

# Clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_clk_rst.u_core_sync.stage1", "u_clk_rst.u_cfg_sync.stage1", "u_up_rst.stage1", "u_up_force.chain*", "u_clk_rst.u_cfg_force.chain*"]
modes = ["func"]
reason = "asynchronous core reset, taken by the clock unit's core synchronizer, by its cfg synchronizer, which either reset asserts, and by the uplink's own, and clearing at once the force chains of the uplink and of the register port, which let go on their own clocks"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_clk_rst.u_cfg_sync.stage1", "u_clk_rst.u_cfg_force.chain*"]
modes = ["func"]
reason = "asynchronous configuration reset, taken by the clock unit's cfg synchronizer, and clearing at once the register port's force chain, which lets go on cfg_clk"

[[crossing]]
scheme = "other"
from = ["cfg_rst_n", "core_rst_n"]
to = ["u_lane*.core_rst_n", "u_lane*.cfg_rst_n"]
modes = ["func"]
reason = "the lanes take their reset pins through their own synchronizers, proved at the lane's level"

[[crossing]]
scheme = "other"
from = ["cfg_rst_n", "core_rst_n"]
to = ["u_axil_regs.state*", "u_axil_regs.bvalid_q", "u_axil_regs.rvalid_q", "u_axil_regs.rdata_q*", "u_axil_regs.reg_req*", "u_axil_regs.linger*", "u_axil_regs.linger_lane*"]
modes = ["func"]
reason = "the raw resets force the AXI4-Lite handshake outputs low at once, as the interface requires, and these registers of the register port read the forced handshakes. They can take a changing value at the first two cfg_clk edges after the reset falls, but the port's synchronizer holds them in reset from the third, and the handshakes are let go only after it has released, so no value taken from the raw edge outlives the reset"

[[crossing]]
scheme = "other"
from = ["adc_rst_n*"]
to = ["u_lane*.adc_rst_n"]
modes = ["func"]
reason = "each converter reset goes straight to the lane above its pins, whose own synchronizer on adc_clk takes it, proved at the lane's level"

# AXI4-Lite response bits that the register file does not use
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "an access completes with OKAY or SLVERR, never EXOKAY or DECERR, so the low response bit is always 0"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "every register is 32 bits wide and word aligned, so the byte offset within a word is not decoded"
