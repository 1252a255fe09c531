# Lane settings after placement, by stage, for both revisions

# Clock tree
# Clock wires are estimated on M5, where a BUFx12 tree has about 300 ps of
# insertion in LVT.
set clock_buffer BUFx12_ASAP7_75t_[lindex $flavours 0]

# Hold
# Hold is repaired to 22 ps beyond the SDC's 8 ps of uncertainty. With
# 10 ps, an SRAM write data input lost 12 ps at FF between global routing
# and extraction and missed by 2 ps. With 15 ps the routed lane kept only
# +3.5 ps at FF, and flat timing across the hierarchy reads hold inside a
# hardened block 4 to 6 ps worse than the block alone (the sign-off
# command's closing notes), so 7 ps more are kept for it.
set hold_margin 22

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
