# Port buffers, electrical repair and setup repair on the placed design
source $::env(CFR_ROOT)/flow/common/setup.tcl
load_stage global_place

# The resizer leaves nets under case analysis alone, so the scan enable is
# released here to get its buffer tree
unset_case_analysis [get_ports scan_en]

# One tie cell for every constant input, next to it
foreach flavour $flavours {
  foreach tie [list TIEHIx1_ASAP7_75t_$flavour/H TIELOx1_ASAP7_75t_$flavour/L] {
    repair_tie_fanout -separation 0 $tie
  }
}

# A buffer at every port keeps the lane's pin loads and drives independent of
# where the logic behind them lands
estimate_parasitics -placement
buffer_ports -inputs -outputs

# Slew is judged at every corner, and on the loads of a wide net FF reads
# worse than SS (a 106-pin pulse generator net of the first routed lane
# reached 338 ps at FF against 317 ps at SS). Wide nets are split here and
# repair keeps a fifth of the limit in hand.
set_max_fanout 32 [current_design]
repair_design -slew_margin 20 -cap_margin 10

# Setup repair before legalization. Synthesis maps to LVT and RVT only, so
# SLVT enters here, on the critical paths alone.
repair_timing -setup -skip_last_gasp
global_connect

save_stage repair
