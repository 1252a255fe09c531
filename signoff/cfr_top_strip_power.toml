include = ["signoff/cfr_top.limits.toml", "signoff/cfr_top.common.toml", "signoff/cfr_top.strip_floorplan.toml", "signoff/cfr_top.strip_power.toml"]
design = "eco/design.json"
patience = 6

# The strip synthesizes nothing, so files.synth is the patched top's
# resynthesis
[files]
synth = "build/cfr_top/strip_power/synth.v"
odb = "build/cfr_top/strip_power/final.odb"
gds = "build/cfr_top/strip_power/final.gds"

# Release 1.2's scan-stitched base top with its pins, taps left out
[frozen]
start = "build/cfr_top/strip_power/start/cfr_top_stitched.def"
keep = ["logic", "ports", "pin_order"]
reason = "the strip revision keeps the base's release 1.2 logic, scan chains and pin order; only the east edge moves"

# Release 1.2 goals, from release 1.1's sign-off of cfr_top_strip_eco on the same
# workload: non-macro power at most 90% of its figure, cell area no larger,
# and worst setup at SS and hold at SS and FF in both modes no worse. Its
# non-macro power was 7.401 mW (221.544 less 214.143).

[[goal]]
figure = "non_macro_power_mw"
value = "power_mw - macro_power_mw"
max = 6.660

[[goal]]
figure = "cell_area_um2"
max = 2553.83

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.034112

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.026079

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005892

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.308358

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.026079

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.005892
