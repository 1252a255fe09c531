# Modes, scan, register packing, SRAMs and port budgets of the lane, shared
# by the configurations of both revisions and releases

[[mode]]
name = "func"
sdc = ["constraints/cfr_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfr_lane_shift.sdc"]

# The RTL declares the scan ports with scan_out tied low; the chains are
# stitched on the placed database, so scan_out is rewired there
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"

# Synthesis packs each eight-sample register array of the gain multiplier and
# the pulse generator into two words of four samples (memory_share and
# opt_mem_widen), so netlist word w holds samples 4w to 4w+3 and the RTL's
# names for samples 1 to 7 point at other flops. The registers are regrouped
# and renamed, not moved in time; this entry releases them from pairing by
# name, and the check then proves all of them.
[[retimed]]
registers = ["u_multiplier.partial_sum[*]", "u_multiplier.partial_carry[*]", "u_multiplier.middle_sum[*]",
             "u_multiplier.upper_sum[*]", "u_multiplier.low_carry[*]",
             "iteration[*].u_iteration.u_pulse.partial_sum[*]", "iteration[*].u_iteration.u_pulse.partial_carry[*]"]
reason = "synthesis packs these eight-sample register arrays into two words of four samples, so the netlist's flop names index other samples than the RTL's"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# Lane ports meet top flops on both sides; the top side takes 0.40 ns
[[timing.port]]
name = "*"
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2
