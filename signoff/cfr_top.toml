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

# The RTL declares the scan ports with scan_out tied low; the chains are
# stitched on the placed database, so scan_out is rewired there
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"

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

# In functional mode the scan ports are held or unread, and get the whole cycle
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]

# Driver and load of every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
