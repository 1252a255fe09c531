include = "signoff/cfr_top.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/cfr_top/synth.v"
odb = "build/cfr_top/final.odb"
gds = "build/cfr_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cfr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfr_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "cfr_lane"
lef = "build/cfr_lane/views/cfr_lane.lef"
gds = "build/cfr_lane/final.gds"
lib = { slow = "build/cfr_lane/views/cfr_lane_slow.lib", fast = "build/cfr_lane/views/cfr_lane_fast.lib" }

# Shift mode keeps the functional port budgets
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "ring_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# Scan ports carry data only while scan_en is high, at the tester's 100 MHz
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.320]

# Driver and load of every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
