include = ["signoff/cfr_top.limits.toml", "signoff/cfr_top.common.toml", "signoff/cfr_top.base_floorplan.toml", "signoff/cfr_top.base_revision.toml"]
design = "eco/design.json"
patience = 6

# Release 1.1: the output format ECO on the released routed top. files.synth
# is the patched RTL resynthesized with the released settings.
[files]
synth = "build/eco/synth/cfr_top.v"
odb = "build/cfr_top/base/eco/final.odb"
gds = "build/cfr_top/base/eco/final.gds"

# The released top flow places the ring reset synchronizer at the ring node.
# Where the ECO's legalization nudges two of its flops (by one 0.054 um site
# in the base at 731c289), those are the only released cells that move. The
# sign-off leaves fillers out of this comparison, and make eco-check-fillers
# checks that the ECO removed released fillers only under its own cells.
[frozen]
start = "build/cfr_top/base/final.def"
keep = ["ports", "pin_order", "outline", "placement"]
reason = "the ECO adds cells in free sites of the released routed top; its legalization moves two ring reset synchronizer flops by one site and no other released cell"
except = ["u_ring_reset_sync.u_sync.meta$_DFF_P_", "u_ring_reset_sync.u_sync.data_out$_DFF_P_"]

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
