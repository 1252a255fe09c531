# Top settings after placement, by stage, for both revisions

# Clock tree
set clock_buffer BUFx12_ASAP7_75t_[lindex $flavours 0]
set spine_delay_buffer BUFx4_ASAP7_75t_[lindex $flavours 0]

# Hold
# Hold is repaired to 20 ps beyond the SDC's 8 ps of uncertainty. With 15 ps
# the log SRAM's data inputs lost 21 ps between global routing and
# extraction and missed by 5.8 ps at FF.
set hold_margin 20

# Global routing
set layer_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2}

# Ports timed later for setup repair at global routing: port, the SDC's
# maximum input delay and the one that repair sees (ps)
set late_ports {}

# Detailed routing
# The top's router spent 25 minutes on its first round on four threads, so
# it gets eight. A run repeats only at the same count.
set route_threads 8

# Setup slack that the SLVT swaps after routing aim for (ps)
set vt_swap_margin 5

# Fill
set fill_cells {}
foreach flavour $flavours {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
