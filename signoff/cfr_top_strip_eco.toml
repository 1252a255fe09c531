include = ["signoff/cfr_top.limits.toml", "signoff/cfr_top.common.toml", "signoff/cfr_top.strip_floorplan.toml", "signoff/cfr_top.strip_revision.toml"]
design = "eco/design.json"
patience = 6

# Release 1.1: the output format ECO on the strip's released routed top, by
# the base's script. files.synth is the patched RTL resynthesized with the
# released settings.
[files]
synth = "build/eco/synth/cfr_top.v"
odb = "build/cfr_top/strip/eco/final.odb"
gds = "build/cfr_top/strip/eco/final.gds"

# The released top flow places the ring reset synchronizer at the ring node,
# so the ECO moves no released cell. The sign-off leaves fillers out of this comparison, and make eco-check-fillers
# checks that the ECO removed released fillers only under its own cells.
[frozen]
start = "build/cfr_top/strip/final.def"
keep = ["ports", "pin_order", "outline", "placement"]
reason = "the ECO adds cells in free sites of the released routed top and moves no released cell"

# The ECO's figures against the plan's section on release 1.1: 60 logic
# cells (five flops, 32 XNORs, a valid inverter and a hold mux a lane, and
# 15 gates of decode, write and read-back), about 130 repeaters for some
# 3,800 um of new or longer wire (the format line to the four lanes, the
# ring reset from its west pin to the hub, and the synchronizer's hops out to
# its released inverters and scan neighbours, at one repeater per 30 um),
# and up to 10 hold cells. Only the synchronizer's three flops move. The
# nets are those of the added cells and the released nets that they join.
# Fillers are not counted here; make eco-check-fillers counts them.
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_moved"
max = 3

[[goal]]
figure = "nets_rerouted"
max = 450
