include = ["signoff/cfr_lane.limits.toml", "signoff/cfr_lane.common.toml"]
design = "designs/cfr_lane.json"
patience = 4

# Release 1.2: the lane's synthesis laid out anew on the released floorplan
[files]
synth = "build/cfr_lane/power/synth.v"
odb = "build/cfr_lane/power/final.odb"
gds = "build/cfr_lane/power/final.gds"

# The floorplan stages of release 1.1 build the start from the same netlist
[frozen]
start = "build/cfr_lane/power/pdn.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 keeps the released lane's outline, pins and pin order, and lays out everything after synthesis anew"

# The outline is fixed, so recovery may remove only what keeps the lane in
# its band
[[goal]]
figure = "utilisation_pct"
min = 49.0
max = 51.0

# Release 1.2 goals, from release 1.1's sign-off of cfr_lane on the same
# workload: non-macro power at most 90% of its figure, cell area no larger,
# and worst setup at SS and hold at SS and FF in both modes no worse. Its
# non-macro power was 16.637 mW (49.076 less 32.439).

[[goal]]
figure = "non_macro_power_mw"
value = "power_mw - macro_power_mw"
max = 14.973

[[goal]]
figure = "cell_area_um2"
max = 4570.52

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.019835

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.021976

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.008337

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 9.110834

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.021976

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.008337
