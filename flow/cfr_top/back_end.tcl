# Top settings after placement, by stage, for both revisions

source [file join [file dirname [info script]] stage_hooks.tcl]

# Clock tree
set clock_buffer BUFx12_ASAP7_75t_[lindex $flavours 0]
set spine_delay_buffer BUFx4_ASAP7_75t_[lindex $flavours 0]

# Hold
# Hold is repaired to 20 ps beyond the SDC's 8 ps of uncertainty. With 15 ps
# the log SRAM's data inputs lost 21 ps between global routing and
# extraction and missed by 5.8 ps at FF.
set hold_margin 20

# The SRAMs' inputs are repaired to 15 ps more. Their data inputs lost 22 to
# 25 ps of hold between global routing and extraction at FF (the log SRAM's
# wd_in[58] and [59] missed by 1.8 and 4.8 ps at 416cc4e), where other
# endpoints lose a few. A margin of 30 ps for every endpoint closed them, but
# put a third hold cell on the input ports' paths and cost 60 ps of setup
# there. This is the hold uncertainty that the flow sets on the SRAMs' clock
# pins for hold repair: the SDC's 8 ps and 15 more. Sign-off reads the SDC
# alone.
set macro_hold_uncertainty 23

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

# Slew repair at global routing aims 40% under each limit. With 20%, the
# routed tops at 416cc4e kept 8 and 5 pins over the 320 ps that the SDC holds
# the lanes' inputs to (up to 369 ps), on single-load nets of about 150 um
# whose own resistance sets the edge, and at FF a scan enable with 126 loads
# whose pin capacitance is 15% higher there than at SS, where repair runs. A
# trial with 40% left none.
set repair_slew_margin 40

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
