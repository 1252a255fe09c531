include = ["signoff/cfr_top.limits.toml", "signoff/cfr_top.common.toml", "signoff/cfr_top.base_floorplan.toml", "signoff/cfr_top.base_power.toml"]
design = "eco/design.json"
patience = 6

# Release 1.2: the patched top's resynthesis laid out anew on the released
# floorplan
[files]
synth = "build/eco/synth/cfr_top.v"
odb = "build/cfr_top/power/final.odb"
gds = "build/cfr_top/power/final.gds"

[frozen]
start = "build/cfr_top/power/pdn.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 keeps the released top's outline, pins and pin order, and lays out everything after synthesis anew"

# Release 1.2 goals, from release 1.1's sign-off of cfr_top_eco on the same
# workload: non-macro power at most 90% of its figure, cell area no larger,
# and worst setup at SS and hold at SS and FF in both modes no worse. Its
# non-macro power was 7.392 mW (221.875 less 214.482).

[[goal]]
figure = "non_macro_power_mw"
value = "power_mw - macro_power_mw"
max = 6.653

[[goal]]
figure = "cell_area_um2"
max = 2609.85

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.006699

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.013370

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.007883

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.112244

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.013370

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.007883
