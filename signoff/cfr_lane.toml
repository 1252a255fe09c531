include = ["signoff/cfr_lane.limits.toml", "signoff/cfr_lane.common.toml"]
design = "designs/cfr_lane.json"
patience = 4

[files]
synth = "build/cfr_lane/synth.v"
odb = "build/cfr_lane/final.odb"
gds = "build/cfr_lane/final.gds"
