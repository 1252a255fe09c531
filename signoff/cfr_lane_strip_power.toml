include = ["signoff/cfr_lane.limits.toml", "signoff/cfr_lane.common.toml"]
design = "designs/cfr_lane.json"
patience = 4

# The strip synthesizes nothing, so files.synth is the lane's synthesized
# netlist
[files]
synth = "build/cfr_lane/strip_power/synth.v"
odb = "build/cfr_lane/strip_power/final.odb"
gds = "build/cfr_lane/strip_power/final.gds"

# Release 1.2's scan-stitched base lane, taps left out
[frozen]
start = "build/cfr_lane/strip_power/start/cfr_lane_stitched.v"
keep = ["logic", "ports"]
reason = "the strip revision keeps the base's release 1.2 logic and scan chains, so base patterns load the same flops"

[[goal]]
figure = "utilisation_pct"
max = 55.0

# Release 1.2 goals, from release 1.1's sign-off of cfr_lane_strip on the same
# workload: non-macro power at most 90% of its figure, cell area no larger,
# and worst setup at SS and hold at SS and FF in both modes no worse. Its
# non-macro power was 16.539 mW (48.992 less 32.453).

[[goal]]
figure = "non_macro_power_mw"
value = "power_mw - macro_power_mw"
max = 14.885

[[goal]]
figure = "cell_area_um2"
max = 4558.54

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.020643

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.014872

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005597

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 9.111644

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.014872

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.005597
