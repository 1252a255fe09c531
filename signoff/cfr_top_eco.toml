include = ["signoff/cfr_top.limits.toml", "signoff/cfr_top.common.toml", "signoff/cfr_top.base_revision.toml"]
design = "eco/design.json"
patience = 6

# Release 1.1: the output format ECO on the released routed top. files.synth
# is the patched RTL resynthesized with the released settings.
[files]
synth = "build/eco/synth/cfr_top.v"
odb = "build/cfr_top/base/eco/final.odb"
gds = "build/cfr_top/base/eco/final.gds"

[frozen]
start = "build/cfr_top/base/final.def"
keep = ["ports", "pin_order", "outline", "placement"]
reason = "the ECO adds cells in free sites of the released routed top and moves no released cell but the ring reset synchronizer"
except = []
