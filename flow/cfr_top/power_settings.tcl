# Top settings of release 1.2, both revisions
source [file join [file dirname [info script]] .. power settings.tcl]

# Clock tree of each cluster
# Leaves of up to 20 sinks and no dummy loads, as in the lane. A cluster
# tree holds about a hundred flops, and its 134 inner BUFx12 drew 1.4 mW in
# top trial 5, so its levels and leaves take BUFx6f. The tree builder keeps
# its characterization buffer for every level unless told. With the tree's
# own non-default rules on these nets the global router stopped on an edge
# usage of 65535 (GRT-0229) in the spine's first global route, so the
# cluster trees take none; the spine keeps its own.
# Leaves span at most 40 um. The hub's clusters are tall and narrow, and
# with 60 um a BUFx6f leaf there ran 162 um of M2 and M3 to 20 flops, whose
# clock pins had 74 ps of slew at TT (top trial 11), over the 60 ps limit.
set cts_options {-dont_use_dummy_load -sink_clustering_size 20 -sink_clustering_max_diameter 40
                 -tree_buf BUFx6f_ASAP7_75t_L -sink_clustering_buffer BUFx6f_ASAP7_75t_L -apply_ndr none}

# Slew repair at global routing on the platform's wire values. Slew misses
# left after routing are mended in the finish stage
# (flow/cfr_top/power_hooks.tcl).
set design_repair_platform 1

source [file join [file dirname [info script]] power_hooks.tcl]

# The ring reset synchronizer's flops, placed at the ring node
set ring_reset_sync {u_ring_reset_sync/u_sync/meta$_DFF_P_ u_ring_reset_sync/u_sync/data_out$_DFF_P_
                     u_ring_reset_sync/reset_n_out$_DFF_P_}

# Hold
# Each path class is repaired to this floor plus its estimate error from
# flow/power/hold_margins.tcl. The floor is release 1.1's worst hold at
# FF (+7.9 ps) and a picosecond more.
set hold_floor 9.0
set vt_fast_hold_margin $hold_floor

# The port paths are repaired in the FF stage of global routing alone. Each
# earlier hold stage read their budgets afresh and added a delay cell, and
# the three left the routed top with +113 ps of hold and -33 ps of setup on
# them (top trial 9).
set port_repair_stage global_route_hold

# The ports are repaired on the platform's wire values, whose hold error at
# the top's ports is 10.7 ps at the 99th percentile against the calibrated
# values' 16.4 (scripts/power/README.rst), since the port budgets' reference
# register moves with the estimate
set port_hold_error_platform 10.7

# The SRAM inputs take their class margin like every other class, so the
# released 15 ps on top of the SDC's uncertainty at their clock pins goes
hold_setting macro_hold_uncertainty 8

# Setup
# Setup repair runs on the platform's wire values with a small margin, and
# the Vt swaps after routing aim at release 1.1's worst setup of the base's
# ECO'd top (+6.7 ps) and two picoseconds more
set setup_margin 5
hold_setting vt_swap_margin 9

# Wires
set calibration_level cfr_top
set layer_rc_calibrated 1

# Scan chains: through the clusters in their released tour, each cluster
# along a Hilbert curve (hilbert), or as released (bands)
set chain_order hilbert

# A trial may override any of these from a file of its own
if {[info exists ::env(CFR_TRIAL)]} {
  source $::env(CFR_TRIAL)
}
