# Lane settings of release 1.2, both revisions
source [file join [file dirname [info script]] .. power settings.tcl]

# Clock tree
# Leaves of up to 20 sinks and no dummy loads. Release 1.1's leaves held 10
# sinks on a BUFx12 each, and those 357 buffers drew 2.1 mW of their own.
# The buffers stay LVT. RVT saved 0.16 mW in the lane (trial 5) but widened
# the spread between leaves, so the scan hops took 540 hold buffers in place
# of 380, and at the top it upset the balance of the spine's LVT chains.
set cts_options {-dont_use_dummy_load -sink_clustering_size 20 -sink_clustering_max_diameter 60}

# Hold
# Each path class is repaired to this floor plus its estimate error from
# flow/power/hold_margins.tcl. The floor is release 1.1's worst hold at
# FF (+8.3 ps) and a picosecond more.
set hold_floor 9.5
set vt_fast_hold_margin $hold_floor
set hold_protected_ports {rst_n}

# Setup
# Setup repair runs on the platform's wire values with a small margin, and
# the Vt swaps after routing aim at release 1.1's worst setup (+19.8 ps) and
# two picoseconds more
set setup_margin 5
hold_setting vt_swap_margin 22

# Wires
set calibration_level cfr_lane
set layer_rc_calibrated 1

# Scan chains: along a Hilbert curve (hilbert) or in release 1.1's bands
set chain_order hilbert

# A trial may override any of these from a file of its own
if {[info exists ::env(CFR_TRIAL)]} {
  source $::env(CFR_TRIAL)
}
