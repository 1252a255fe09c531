include = ["signoff/cfr_top.limits.toml", "signoff/cfr_top.common.toml", "signoff/cfr_top.base_floorplan.toml", "signoff/cfr_top.base_revision.toml"]
design = "design.json"
patience = 6

[files]
synth = "build/cfr_top/synth.v"
odb = "build/cfr_top/final.odb"
gds = "build/cfr_top/final.gds"
