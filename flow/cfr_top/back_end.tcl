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

# Slew repair at global routing takes M6 at 0.26 fF/um. Long M6 wires over
# the lanes run between the lanes' M6 supply pins and extract at up to
# 0.28 fF/um with their loads, against the platform's 0.176; in the channels
# they extract at about 0.10 (long mostly-M6 nets of both routed tops,
# SPEF capacitance over DEF length). Two such nets of the strip's top
# reached 0.338 and 0.323 ns of slew at SS after 0.210 and 0.271 on the
# platform's estimate. Timing repair keeps the platform's value.
set repair_layer_caps {M6 0.26}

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
