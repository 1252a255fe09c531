# Lane outline and placement settings, base revision
# The core is sized from the synthesized cell area, times 1.4 for scan, tree
# and repair, plus the four SRAMs, at 50% utilization and 105 um high:
# (4,015 um2 x 1.4 + 2,107 um2) / 0.5 / 105.03 um = 147.2 um (2,726 sites).
set core_width 147.204
set core_height 105.03
set core_margin 0.27

set routing_layers M2-M5
set clock_layers M4-M5
set macro_halo 2.0
set place_density 0.65

# Straps. The drop sits on the M1 and M2 rails between M5 straps, so M5 runs
# at half the platform's pitch, which brought the estimated static drop from
# 0.9% to 0.4% of the supply against the partition's 0.6%. M6 stays at 5.4 um
# to leave the top its tracks over the partition.
set m5_pitch 2.7
set m6_pitch 5.4
