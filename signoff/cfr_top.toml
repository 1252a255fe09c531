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
lef = "build/cfr_lane/views/cfr_lane.lef"
gds = "build/cfr_lane/final.gds"
lib = { slow = "build/cfr_lane/views/cfr_lane_slow.lib", fast = "build/cfr_lane/views/cfr_lane_fast.lib", typical = "build/cfr_lane/views/cfr_lane_typical.lib" }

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
# takes 100 ps of the cycle
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# Driver and load of every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Bumps: VDD and VSS pads alternate every 50 um in two rows, each pad fed as
# two points on the M9 straps under its 16 um width. The lines below are
# written by flow/cfr_top/pdn.tcl into power_sources.toml beside the base
# revision's database, and copied here.
[power]
sources.VDD = [["M9", 22.280, 31.793], ["M9", 30.280, 31.793], ["M9", 118.280, 31.793], ["M9", 126.280, 31.793], ["M9", 222.280, 31.793], ["M9", 230.280, 31.793], ["M9", 318.280, 31.793], ["M9", 326.280, 31.793], ["M9", 422.280, 31.793], ["M9", 430.280, 31.793], ["M9", 518.280, 31.793], ["M9", 526.280, 31.793], ["M9", 622.280, 31.793], ["M9", 630.280, 31.793], ["M9", 70.280, 95.377], ["M9", 78.280, 95.377], ["M9", 174.280, 95.377], ["M9", 182.280, 95.377], ["M9", 270.280, 95.377], ["M9", 278.280, 95.377], ["M9", 374.280, 95.377], ["M9", 382.280, 95.377], ["M9", 470.280, 95.377], ["M9", 478.280, 95.377], ["M9", 574.280, 95.377], ["M9", 582.280, 95.377], ["M9", 670.280, 95.377], ["M9", 678.280, 95.377]]
sources.VSS = [["M9", 74.280, 31.793], ["M9", 82.280, 31.793], ["M9", 170.280, 31.793], ["M9", 178.280, 31.793], ["M9", 274.280, 31.793], ["M9", 282.280, 31.793], ["M9", 370.280, 31.793], ["M9", 378.280, 31.793], ["M9", 474.280, 31.793], ["M9", 482.280, 31.793], ["M9", 570.280, 31.793], ["M9", 578.280, 31.793], ["M9", 674.280, 31.793], ["M9", 682.280, 31.793], ["M9", 18.280, 95.377], ["M9", 26.280, 95.377], ["M9", 122.280, 95.377], ["M9", 130.280, 95.377], ["M9", 218.280, 95.377], ["M9", 226.280, 95.377], ["M9", 322.280, 95.377], ["M9", 330.280, 95.377], ["M9", 418.280, 95.377], ["M9", 426.280, 95.377], ["M9", 522.280, 95.377], ["M9", 530.280, 95.377], ["M9", 618.280, 95.377], ["M9", 626.280, 95.377]]
