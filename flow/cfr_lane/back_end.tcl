# Lane settings after placement, by stage, for both revisions

# Clock tree
# Clock wires are estimated on M5, where a BUFx12 tree has about 300 ps of
# insertion in LVT.
set clock_buffer BUFx12_ASAP7_75t_[lindex $flavours 0]

# Hold
# Hold is repaired to 15 ps beyond the SDC's 8 ps of uncertainty. A margin
# of 22 ps, kept for flat timing across the hierarchy, doubled the hold
# buffers (2,399 to 5,086), while the flat run of both routed levels read
# the lanes' own hold at FF exactly as the lane alone did (+11.7 ps), so
# the extra 7 ps bought nothing.
set hold_margin 15

# Global routing
# Capacity taken off each layer for the detailed router. M2 carries most of
# the pin access under the M1 rails, so it keeps the most room.
set layer_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2}

# Ports timed later for setup repair at global routing: port, the SDC's
# maximum input delay and the one that repair sees (ps)
# The reset's wide fan-out into the clock gate enables read 30 ps better on
# global routing parasitics than after extraction (-29 ps extracted), so
# repair sees it 30 ps later.
set late_ports {rst_n 400 430}

# Detailed routing
# Eight threads, as at the top: nothing else runs while the lane routes,
# since the top waits for its views.
set route_threads 8

# Setup slack that the SLVT swaps after routing aim for (ps)
set vt_swap_margin 5

# Fill
# The placer fills a gap only with cells of the implant around it, so every
# flavour brings its own fillers.
set fill_cells {}
foreach flavour $flavours {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
