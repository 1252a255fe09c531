include = "signoff/cfr_top.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/cfr_top/synth.v"
odb = "build/cfr_top/final.odb"
gds = "build/cfr_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cfr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfr_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "cfr_lane"
lef = "build/cfr_lane/views/cfr_lane.lef"
gds = "build/cfr_lane/final.gds"
lib = { slow = "build/cfr_lane/views/cfr_lane_slow.lib", fast = "build/cfr_lane/views/cfr_lane_fast.lib" }
