include = ["signoff/cfr_top.limits.toml", "signoff/cfr_top.common.toml", "signoff/cfr_top.strip_floorplan.toml", "signoff/cfr_top.strip_revision.toml"]
design = "design.json"
patience = 6

# The strip synthesizes nothing, so files.synth is the base's synthesized
# netlist, which make strip-top-signoff-files links beside the strip's layout
[files]
synth = "build/cfr_top/strip/synth.v"
odb = "build/cfr_top/strip/final.odb"
gds = "build/cfr_top/strip/final.gds"

# The base's scan-stitched netlist with its pins, taps left out (review case
# S4). The DEF form is needed for the pin order.
[frozen]
start = "build/cfr_top/strip/start/cfr_top_stitched.def"
keep = ["logic", "ports", "pin_order"]
reason = "the strip revision keeps the base's signed-off logic, scan chains and pin order; only the east edge moves"
