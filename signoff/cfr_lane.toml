include = "signoff/cfr_lane.limits.toml"
design = "designs/cfr_lane.json"
patience = 4

[files]
synth = "build/cfr_lane/synth.v"
odb = "build/cfr_lane/final.odb"
gds = "build/cfr_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cfr_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfr_lane_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"
