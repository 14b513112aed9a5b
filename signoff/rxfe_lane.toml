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
