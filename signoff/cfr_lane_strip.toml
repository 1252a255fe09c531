include = ["signoff/cfr_lane.limits.toml", "signoff/cfr_lane.common.toml"]
design = "designs/cfr_lane.json"
patience = 4

# The strip synthesizes nothing, so files.synth is the base's synthesized
# netlist, which make strip-lane-signoff-files links beside the strip's layout
[files]
synth = "build/cfr_lane/strip/synth.v"
odb = "build/cfr_lane/strip/final.odb"
gds = "build/cfr_lane/strip/final.gds"

# The base's scan-stitched netlist, taps left out (review case S4)
[frozen]
start = "build/cfr_lane/strip/start/cfr_lane_stitched.v"
keep = ["logic", "ports"]
reason = "the strip revision keeps the base's signed-off logic and scan chains, so base patterns load the same flops"

# The strip's lane is reshaped to at most 55% routed utilization
[[goal]]
figure = "utilisation_pct"
max = 55.0
