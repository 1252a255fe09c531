# Modes, scan, crossings, SRAMs and port budgets of the top, shared by the
# released and the ECO'd configurations of both revisions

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
