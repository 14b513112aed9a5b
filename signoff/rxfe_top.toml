include = "signoff/rxfe_top.limits.toml"
design = "designs/rxfe_top.json"

[files]
synth = "build/synth/rxfe_top.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxfe_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxfe_top.shift.sdc"]

[[macro]]
name = "rxfe_lane"
lef = "build/lane/views/rxfe_lane.lef"
gds = "build/lane/final.gds"
lib = { slow = "build/lane/views/rxfe_lane_slow.lib", fast = "build/lane/views/rxfe_lane_fast.lib", typical = "build/lane/views/rxfe_lane_typical.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]
