# Lane settings of release 1.2, both revisions

# Clock tree
# Leaves of up to 20 sinks and no dummy loads. Release 1.1's leaves held 10
# sinks on a BUFx12 each, and those 357 buffers drew 2.1 mW of their own.
set cts_options {-dont_use_dummy_load -sink_clustering_size 20 -sink_clustering_max_diameter 60}

# Hold
set hold_margin_functional 15
set hold_margin_scan 10

# Wires
set layer_rc_calibrated 0

# Scan chains: along a Hilbert curve (hilbert) or in release 1.1's bands
set chain_order hilbert

# A trial may override any of these from a file of its own
if {[info exists ::env(CFR_TRIAL)]} {
  source $::env(CFR_TRIAL)
}
