include = "signoff/cfr_top.limits.toml"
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

# Crossings between clk and ring_clk, and the resets at their pins
# Bits that synthesis shares: a pointer's top bit equals its Gray code's, and
# bit 1 of the ring end's state is flush_request itself.
[[crossing]]
scheme = "synchroniser"
from = ["u_config_bridge.u_queue.answer_acknowledge", "u_config_bridge.u_queue.answer_request",
        "u_config_bridge.u_queue.core_reset_flag", "u_config_bridge.u_queue.flush_acknowledge",
        "u_config_bridge.u_queue.read_gray", "u_config_bridge.u_queue.read_pointer[3]",
        "u_config_bridge.u_queue.ring_state[1]", "u_config_bridge.u_queue.write_gray",
        "u_config_bridge.u_queue.write_pointer[3]"]
reason = "Gray-coded queue pointers and the four-phase answer and flush handshakes, each bit through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.u_sync.meta"]
modes = ["func"]
reason = "core reset, asynchronous at its pin, into its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.u_sync.meta"]
modes = ["func"]
reason = "ring reset, asynchronous at its pin, into its own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_bridge.u_queue.storage"]
to = ["u_config_bridge.core_read_addr", "u_config_bridge.entry_kind", "u_config_bridge.hub_cfg_data"]
reason = "queue entries written on ring_clk stay unchanged until read; the core reads one only when the synchronized Gray write pointer shows it written"

[[crossing]]
scheme = "qualified"
from = ["u_config_bridge.u_queue.answer_data"]
to = ["u_ring_node.read_buffer"]
reason = "the READ answer is held steady while answer_request is high, and the ring end loads it once its synchronized copy of the request has risen"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "cfr_lane"
lef = "build/cfr_lane/strip/views/cfr_lane.lef"
gds = "build/cfr_lane/strip/final.gds"
lib = { slow = "build/cfr_lane/strip/views/cfr_lane_slow.lib", fast = "build/cfr_lane/strip/views/cfr_lane_fast.lib", typical = "build/cfr_lane/strip/views/cfr_lane_typical.lib" }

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

# In functional mode the scan ports are held or unread, and the tester side
# takes 10 ps of the cycle
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.01]
output_ns = [0.0, 0.01]

# Driver and load of every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# The strip's die is at most 95% of the base's 665.280 um
[[goal]]
figure = "die_width_um"
max = 632.016

# Bumps: VDD and VSS pads alternate every 50 um in two rows, each pad fed at
# points 2 um apart on the M9 straps of its net under its 16 um square. The
# lines below are written by flow/cfr_top/pdn.tcl into power_sources.toml
# beside the strip's database, and copied here. A pad whose centre lies past
# the shorter die's east edge drops out; the last pad of each row, centred
# 7 um inside it, feeds the straps under the part of it on the die.
[power]
sources.VDD = [["M9", 17.280, 22.240], ["M9", 17.280, 24.240], ["M9", 17.280, 26.240], ["M9", 17.280, 28.240], ["M9", 17.280, 30.240], ["M9", 17.280, 32.240], ["M9", 17.280, 34.240], ["M9", 17.280, 36.240], ["M9", 17.280, 38.240], ["M9", 23.280, 22.240], ["M9", 23.280, 24.240], ["M9", 23.280, 26.240], ["M9", 23.280, 28.240], ["M9", 23.280, 30.240], ["M9", 23.280, 32.240], ["M9", 23.280, 34.240], ["M9", 23.280, 36.240], ["M9", 23.280, 38.240], ["M9", 29.280, 22.240], ["M9", 29.280, 24.240], ["M9", 29.280, 26.240], ["M9", 29.280, 28.240], ["M9", 29.280, 30.240], ["M9", 29.280, 32.240], ["M9", 29.280, 34.240], ["M9", 29.280, 36.240], ["M9", 29.280, 38.240], ["M9", 119.280, 22.240], ["M9", 119.280, 24.240], ["M9", 119.280, 26.240], ["M9", 119.280, 28.240], ["M9", 119.280, 30.240], ["M9", 119.280, 32.240], ["M9", 119.280, 34.240], ["M9", 119.280, 36.240], ["M9", 119.280, 38.240], ["M9", 125.280, 22.240], ["M9", 125.280, 24.240], ["M9", 125.280, 26.240], ["M9", 125.280, 28.240], ["M9", 125.280, 30.240], ["M9", 125.280, 32.240], ["M9", 125.280, 34.240], ["M9", 125.280, 36.240], ["M9", 125.280, 38.240], ["M9", 131.280, 22.240], ["M9", 131.280, 24.240], ["M9", 131.280, 26.240], ["M9", 131.280, 28.240], ["M9", 131.280, 30.240], ["M9", 131.280, 32.240], ["M9", 131.280, 34.240], ["M9", 131.280, 36.240], ["M9", 131.280, 38.240], ["M9", 221.280, 22.240], ["M9", 221.280, 24.240], ["M9", 221.280, 26.240], ["M9", 221.280, 28.240], ["M9", 221.280, 30.240], ["M9", 221.280, 32.240], ["M9", 221.280, 34.240], ["M9", 221.280, 36.240], ["M9", 221.280, 38.240], ["M9", 227.280, 22.240], ["M9", 227.280, 24.240], ["M9", 227.280, 26.240], ["M9", 227.280, 28.240], ["M9", 227.280, 30.240], ["M9", 227.280, 32.240], ["M9", 227.280, 34.240], ["M9", 227.280, 36.240], ["M9", 227.280, 38.240], ["M9", 317.280, 22.240], ["M9", 317.280, 24.240], ["M9", 317.280, 26.240], ["M9", 317.280, 28.240], ["M9", 317.280, 30.240], ["M9", 317.280, 32.240], ["M9", 317.280, 34.240], ["M9", 317.280, 36.240], ["M9", 317.280, 38.240], ["M9", 323.280, 22.240], ["M9", 323.280, 24.240], ["M9", 323.280, 26.240], ["M9", 323.280, 28.240], ["M9", 323.280, 30.240], ["M9", 323.280, 32.240], ["M9", 323.280, 34.240], ["M9", 323.280, 36.240], ["M9", 323.280, 38.240], ["M9", 329.280, 22.240], ["M9", 329.280, 24.240], ["M9", 329.280, 26.240], ["M9", 329.280, 28.240], ["M9", 329.280, 30.240], ["M9", 329.280, 32.240], ["M9", 329.280, 34.240], ["M9", 329.280, 36.240], ["M9", 329.280, 38.240], ["M9", 419.280, 22.240], ["M9", 419.280, 24.240], ["M9", 419.280, 26.240], ["M9", 419.280, 28.240], ["M9", 419.280, 30.240], ["M9", 419.280, 32.240], ["M9", 419.280, 34.240], ["M9", 419.280, 36.240], ["M9", 419.280, 38.240], ["M9", 425.280, 22.240], ["M9", 425.280, 24.240], ["M9", 425.280, 26.240], ["M9", 425.280, 28.240], ["M9", 425.280, 30.240], ["M9", 425.280, 32.240], ["M9", 425.280, 34.240], ["M9", 425.280, 36.240], ["M9", 425.280, 38.240], ["M9", 431.280, 22.240], ["M9", 431.280, 24.240], ["M9", 431.280, 26.240], ["M9", 431.280, 28.240], ["M9", 431.280, 30.240], ["M9", 431.280, 32.240], ["M9", 431.280, 34.240], ["M9", 431.280, 36.240], ["M9", 431.280, 38.240], ["M9", 521.280, 22.240], ["M9", 521.280, 24.240], ["M9", 521.280, 26.240], ["M9", 521.280, 28.240], ["M9", 521.280, 30.240], ["M9", 521.280, 32.240], ["M9", 521.280, 34.240], ["M9", 521.280, 36.240], ["M9", 521.280, 38.240], ["M9", 527.280, 22.240], ["M9", 527.280, 24.240], ["M9", 527.280, 26.240], ["M9", 527.280, 28.240], ["M9", 527.280, 30.240], ["M9", 527.280, 32.240], ["M9", 527.280, 34.240], ["M9", 527.280, 36.240], ["M9", 527.280, 38.240], ["M9", 617.280, 22.240], ["M9", 617.280, 24.240], ["M9", 617.280, 26.240], ["M9", 617.280, 28.240], ["M9", 617.280, 30.240], ["M9", 617.280, 32.240], ["M9", 617.280, 34.240], ["M9", 617.280, 36.240], ["M9", 617.280, 38.240], ["M9", 623.280, 22.240], ["M9", 623.280, 24.240], ["M9", 623.280, 26.240], ["M9", 623.280, 28.240], ["M9", 623.280, 30.240], ["M9", 623.280, 32.240], ["M9", 623.280, 34.240], ["M9", 623.280, 36.240], ["M9", 623.280, 38.240], ["M9", 629.280, 22.240], ["M9", 629.280, 24.240], ["M9", 629.280, 26.240], ["M9", 629.280, 28.240], ["M9", 629.280, 30.240], ["M9", 629.280, 32.240], ["M9", 629.280, 34.240], ["M9", 629.280, 36.240], ["M9", 629.280, 38.240], ["M9", 71.280, 82.720], ["M9", 71.280, 84.720], ["M9", 71.280, 86.720], ["M9", 71.280, 88.720], ["M9", 71.280, 90.720], ["M9", 71.280, 92.720], ["M9", 71.280, 94.720], ["M9", 71.280, 96.720], ["M9", 71.280, 98.720], ["M9", 77.280, 82.720], ["M9", 77.280, 84.720], ["M9", 77.280, 86.720], ["M9", 77.280, 88.720], ["M9", 77.280, 90.720], ["M9", 77.280, 92.720], ["M9", 77.280, 94.720], ["M9", 77.280, 96.720], ["M9", 77.280, 98.720], ["M9", 167.280, 82.720], ["M9", 167.280, 84.720], ["M9", 167.280, 86.720], ["M9", 167.280, 88.720], ["M9", 167.280, 90.720], ["M9", 167.280, 92.720], ["M9", 167.280, 94.720], ["M9", 167.280, 96.720], ["M9", 167.280, 98.720], ["M9", 173.280, 82.720], ["M9", 173.280, 84.720], ["M9", 173.280, 86.720], ["M9", 173.280, 88.720], ["M9", 173.280, 90.720], ["M9", 173.280, 92.720], ["M9", 173.280, 94.720], ["M9", 173.280, 96.720], ["M9", 173.280, 98.720], ["M9", 179.280, 82.720], ["M9", 179.280, 84.720], ["M9", 179.280, 86.720], ["M9", 179.280, 88.720], ["M9", 179.280, 90.720], ["M9", 179.280, 92.720], ["M9", 179.280, 94.720], ["M9", 179.280, 96.720], ["M9", 179.280, 98.720], ["M9", 269.280, 82.720], ["M9", 269.280, 84.720], ["M9", 269.280, 86.720], ["M9", 269.280, 88.720], ["M9", 269.280, 90.720], ["M9", 269.280, 92.720], ["M9", 269.280, 94.720], ["M9", 269.280, 96.720], ["M9", 269.280, 98.720], ["M9", 275.280, 82.720], ["M9", 275.280, 84.720], ["M9", 275.280, 86.720], ["M9", 275.280, 88.720], ["M9", 275.280, 90.720], ["M9", 275.280, 92.720], ["M9", 275.280, 94.720], ["M9", 275.280, 96.720], ["M9", 275.280, 98.720], ["M9", 281.280, 82.720], ["M9", 281.280, 84.720], ["M9", 281.280, 86.720], ["M9", 281.280, 88.720], ["M9", 281.280, 90.720], ["M9", 281.280, 92.720], ["M9", 281.280, 94.720], ["M9", 281.280, 96.720], ["M9", 281.280, 98.720], ["M9", 371.280, 82.720], ["M9", 371.280, 84.720], ["M9", 371.280, 86.720], ["M9", 371.280, 88.720], ["M9", 371.280, 90.720], ["M9", 371.280, 92.720], ["M9", 371.280, 94.720], ["M9", 371.280, 96.720], ["M9", 371.280, 98.720], ["M9", 377.280, 82.720], ["M9", 377.280, 84.720], ["M9", 377.280, 86.720], ["M9", 377.280, 88.720], ["M9", 377.280, 90.720], ["M9", 377.280, 92.720], ["M9", 377.280, 94.720], ["M9", 377.280, 96.720], ["M9", 377.280, 98.720], ["M9", 467.280, 82.720], ["M9", 467.280, 84.720], ["M9", 467.280, 86.720], ["M9", 467.280, 88.720], ["M9", 467.280, 90.720], ["M9", 467.280, 92.720], ["M9", 467.280, 94.720], ["M9", 467.280, 96.720], ["M9", 467.280, 98.720], ["M9", 473.280, 82.720], ["M9", 473.280, 84.720], ["M9", 473.280, 86.720], ["M9", 473.280, 88.720], ["M9", 473.280, 90.720], ["M9", 473.280, 92.720], ["M9", 473.280, 94.720], ["M9", 473.280, 96.720], ["M9", 473.280, 98.720], ["M9", 479.280, 82.720], ["M9", 479.280, 84.720], ["M9", 479.280, 86.720], ["M9", 479.280, 88.720], ["M9", 479.280, 90.720], ["M9", 479.280, 92.720], ["M9", 479.280, 94.720], ["M9", 479.280, 96.720], ["M9", 479.280, 98.720], ["M9", 569.280, 82.720], ["M9", 569.280, 84.720], ["M9", 569.280, 86.720], ["M9", 569.280, 88.720], ["M9", 569.280, 90.720], ["M9", 569.280, 92.720], ["M9", 569.280, 94.720], ["M9", 569.280, 96.720], ["M9", 569.280, 98.720], ["M9", 575.280, 82.720], ["M9", 575.280, 84.720], ["M9", 575.280, 86.720], ["M9", 575.280, 88.720], ["M9", 575.280, 90.720], ["M9", 575.280, 92.720], ["M9", 575.280, 94.720], ["M9", 575.280, 96.720], ["M9", 575.280, 98.720], ["M9", 581.280, 82.720], ["M9", 581.280, 84.720], ["M9", 581.280, 86.720], ["M9", 581.280, 88.720], ["M9", 581.280, 90.720], ["M9", 581.280, 92.720], ["M9", 581.280, 94.720], ["M9", 581.280, 96.720], ["M9", 581.280, 98.720]]
sources.VSS = [["M9", 68.280, 22.240], ["M9", 68.280, 24.240], ["M9", 68.280, 26.240], ["M9", 68.280, 28.240], ["M9", 68.280, 30.240], ["M9", 68.280, 32.240], ["M9", 68.280, 34.240], ["M9", 68.280, 36.240], ["M9", 68.280, 38.240], ["M9", 74.280, 22.240], ["M9", 74.280, 24.240], ["M9", 74.280, 26.240], ["M9", 74.280, 28.240], ["M9", 74.280, 30.240], ["M9", 74.280, 32.240], ["M9", 74.280, 34.240], ["M9", 74.280, 36.240], ["M9", 74.280, 38.240], ["M9", 80.280, 22.240], ["M9", 80.280, 24.240], ["M9", 80.280, 26.240], ["M9", 80.280, 28.240], ["M9", 80.280, 30.240], ["M9", 80.280, 32.240], ["M9", 80.280, 34.240], ["M9", 80.280, 36.240], ["M9", 80.280, 38.240], ["M9", 170.280, 22.240], ["M9", 170.280, 24.240], ["M9", 170.280, 26.240], ["M9", 170.280, 28.240], ["M9", 170.280, 30.240], ["M9", 170.280, 32.240], ["M9", 170.280, 34.240], ["M9", 170.280, 36.240], ["M9", 170.280, 38.240], ["M9", 176.280, 22.240], ["M9", 176.280, 24.240], ["M9", 176.280, 26.240], ["M9", 176.280, 28.240], ["M9", 176.280, 30.240], ["M9", 176.280, 32.240], ["M9", 176.280, 34.240], ["M9", 176.280, 36.240], ["M9", 176.280, 38.240], ["M9", 182.280, 22.240], ["M9", 182.280, 24.240], ["M9", 182.280, 26.240], ["M9", 182.280, 28.240], ["M9", 182.280, 30.240], ["M9", 182.280, 32.240], ["M9", 182.280, 34.240], ["M9", 182.280, 36.240], ["M9", 182.280, 38.240], ["M9", 272.280, 22.240], ["M9", 272.280, 24.240], ["M9", 272.280, 26.240], ["M9", 272.280, 28.240], ["M9", 272.280, 30.240], ["M9", 272.280, 32.240], ["M9", 272.280, 34.240], ["M9", 272.280, 36.240], ["M9", 272.280, 38.240], ["M9", 278.280, 22.240], ["M9", 278.280, 24.240], ["M9", 278.280, 26.240], ["M9", 278.280, 28.240], ["M9", 278.280, 30.240], ["M9", 278.280, 32.240], ["M9", 278.280, 34.240], ["M9", 278.280, 36.240], ["M9", 278.280, 38.240], ["M9", 368.280, 22.240], ["M9", 368.280, 24.240], ["M9", 368.280, 26.240], ["M9", 368.280, 28.240], ["M9", 368.280, 30.240], ["M9", 368.280, 32.240], ["M9", 368.280, 34.240], ["M9", 368.280, 36.240], ["M9", 368.280, 38.240], ["M9", 374.280, 22.240], ["M9", 374.280, 24.240], ["M9", 374.280, 26.240], ["M9", 374.280, 28.240], ["M9", 374.280, 30.240], ["M9", 374.280, 32.240], ["M9", 374.280, 34.240], ["M9", 374.280, 36.240], ["M9", 374.280, 38.240], ["M9", 380.280, 22.240], ["M9", 380.280, 24.240], ["M9", 380.280, 26.240], ["M9", 380.280, 28.240], ["M9", 380.280, 30.240], ["M9", 380.280, 32.240], ["M9", 380.280, 34.240], ["M9", 380.280, 36.240], ["M9", 380.280, 38.240], ["M9", 470.280, 22.240], ["M9", 470.280, 24.240], ["M9", 470.280, 26.240], ["M9", 470.280, 28.240], ["M9", 470.280, 30.240], ["M9", 470.280, 32.240], ["M9", 470.280, 34.240], ["M9", 470.280, 36.240], ["M9", 470.280, 38.240], ["M9", 476.280, 22.240], ["M9", 476.280, 24.240], ["M9", 476.280, 26.240], ["M9", 476.280, 28.240], ["M9", 476.280, 30.240], ["M9", 476.280, 32.240], ["M9", 476.280, 34.240], ["M9", 476.280, 36.240], ["M9", 476.280, 38.240], ["M9", 482.280, 22.240], ["M9", 482.280, 24.240], ["M9", 482.280, 26.240], ["M9", 482.280, 28.240], ["M9", 482.280, 30.240], ["M9", 482.280, 32.240], ["M9", 482.280, 34.240], ["M9", 482.280, 36.240], ["M9", 482.280, 38.240], ["M9", 572.280, 22.240], ["M9", 572.280, 24.240], ["M9", 572.280, 26.240], ["M9", 572.280, 28.240], ["M9", 572.280, 30.240], ["M9", 572.280, 32.240], ["M9", 572.280, 34.240], ["M9", 572.280, 36.240], ["M9", 572.280, 38.240], ["M9", 578.280, 22.240], ["M9", 578.280, 24.240], ["M9", 578.280, 26.240], ["M9", 578.280, 28.240], ["M9", 578.280, 30.240], ["M9", 578.280, 32.240], ["M9", 578.280, 34.240], ["M9", 578.280, 36.240], ["M9", 578.280, 38.240], ["M9", 20.280, 82.720], ["M9", 20.280, 84.720], ["M9", 20.280, 86.720], ["M9", 20.280, 88.720], ["M9", 20.280, 90.720], ["M9", 20.280, 92.720], ["M9", 20.280, 94.720], ["M9", 20.280, 96.720], ["M9", 20.280, 98.720], ["M9", 26.280, 82.720], ["M9", 26.280, 84.720], ["M9", 26.280, 86.720], ["M9", 26.280, 88.720], ["M9", 26.280, 90.720], ["M9", 26.280, 92.720], ["M9", 26.280, 94.720], ["M9", 26.280, 96.720], ["M9", 26.280, 98.720], ["M9", 32.280, 82.720], ["M9", 32.280, 84.720], ["M9", 32.280, 86.720], ["M9", 32.280, 88.720], ["M9", 32.280, 90.720], ["M9", 32.280, 92.720], ["M9", 32.280, 94.720], ["M9", 32.280, 96.720], ["M9", 32.280, 98.720], ["M9", 122.280, 82.720], ["M9", 122.280, 84.720], ["M9", 122.280, 86.720], ["M9", 122.280, 88.720], ["M9", 122.280, 90.720], ["M9", 122.280, 92.720], ["M9", 122.280, 94.720], ["M9", 122.280, 96.720], ["M9", 122.280, 98.720], ["M9", 128.280, 82.720], ["M9", 128.280, 84.720], ["M9", 128.280, 86.720], ["M9", 128.280, 88.720], ["M9", 128.280, 90.720], ["M9", 128.280, 92.720], ["M9", 128.280, 94.720], ["M9", 128.280, 96.720], ["M9", 128.280, 98.720], ["M9", 218.280, 82.720], ["M9", 218.280, 84.720], ["M9", 218.280, 86.720], ["M9", 218.280, 88.720], ["M9", 218.280, 90.720], ["M9", 218.280, 92.720], ["M9", 218.280, 94.720], ["M9", 218.280, 96.720], ["M9", 218.280, 98.720], ["M9", 224.280, 82.720], ["M9", 224.280, 84.720], ["M9", 224.280, 86.720], ["M9", 224.280, 88.720], ["M9", 224.280, 90.720], ["M9", 224.280, 92.720], ["M9", 224.280, 94.720], ["M9", 224.280, 96.720], ["M9", 224.280, 98.720], ["M9", 230.280, 82.720], ["M9", 230.280, 84.720], ["M9", 230.280, 86.720], ["M9", 230.280, 88.720], ["M9", 230.280, 90.720], ["M9", 230.280, 92.720], ["M9", 230.280, 94.720], ["M9", 230.280, 96.720], ["M9", 230.280, 98.720], ["M9", 320.280, 82.720], ["M9", 320.280, 84.720], ["M9", 320.280, 86.720], ["M9", 320.280, 88.720], ["M9", 320.280, 90.720], ["M9", 320.280, 92.720], ["M9", 320.280, 94.720], ["M9", 320.280, 96.720], ["M9", 320.280, 98.720], ["M9", 326.280, 82.720], ["M9", 326.280, 84.720], ["M9", 326.280, 86.720], ["M9", 326.280, 88.720], ["M9", 326.280, 90.720], ["M9", 326.280, 92.720], ["M9", 326.280, 94.720], ["M9", 326.280, 96.720], ["M9", 326.280, 98.720], ["M9", 332.280, 82.720], ["M9", 332.280, 84.720], ["M9", 332.280, 86.720], ["M9", 332.280, 88.720], ["M9", 332.280, 90.720], ["M9", 332.280, 92.720], ["M9", 332.280, 94.720], ["M9", 332.280, 96.720], ["M9", 332.280, 98.720], ["M9", 422.280, 82.720], ["M9", 422.280, 84.720], ["M9", 422.280, 86.720], ["M9", 422.280, 88.720], ["M9", 422.280, 90.720], ["M9", 422.280, 92.720], ["M9", 422.280, 94.720], ["M9", 422.280, 96.720], ["M9", 422.280, 98.720], ["M9", 428.280, 82.720], ["M9", 428.280, 84.720], ["M9", 428.280, 86.720], ["M9", 428.280, 88.720], ["M9", 428.280, 90.720], ["M9", 428.280, 92.720], ["M9", 428.280, 94.720], ["M9", 428.280, 96.720], ["M9", 428.280, 98.720], ["M9", 518.280, 82.720], ["M9", 518.280, 84.720], ["M9", 518.280, 86.720], ["M9", 518.280, 88.720], ["M9", 518.280, 90.720], ["M9", 518.280, 92.720], ["M9", 518.280, 94.720], ["M9", 518.280, 96.720], ["M9", 518.280, 98.720], ["M9", 524.280, 82.720], ["M9", 524.280, 84.720], ["M9", 524.280, 86.720], ["M9", 524.280, 88.720], ["M9", 524.280, 90.720], ["M9", 524.280, 92.720], ["M9", 524.280, 94.720], ["M9", 524.280, 96.720], ["M9", 524.280, 98.720], ["M9", 530.280, 82.720], ["M9", 530.280, 84.720], ["M9", 530.280, 86.720], ["M9", 530.280, 88.720], ["M9", 530.280, 90.720], ["M9", 530.280, 92.720], ["M9", 530.280, 94.720], ["M9", 530.280, 96.720], ["M9", 530.280, 98.720], ["M9", 620.280, 82.720], ["M9", 620.280, 84.720], ["M9", 620.280, 86.720], ["M9", 620.280, 88.720], ["M9", 620.280, 90.720], ["M9", 620.280, 92.720], ["M9", 620.280, 94.720], ["M9", 620.280, 96.720], ["M9", 620.280, 98.720], ["M9", 626.280, 82.720], ["M9", 626.280, 84.720], ["M9", 626.280, 86.720], ["M9", 626.280, 88.720], ["M9", 626.280, 90.720], ["M9", 626.280, 92.720], ["M9", 626.280, 94.720], ["M9", 626.280, 96.720], ["M9", 626.280, 98.720]]
