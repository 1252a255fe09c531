# Lane outline and placement settings, base revision
# The core is sized from the routed lane at 50% utilization. The first
# routed lane held 6,881 um2 of cells and SRAMs, of which 371 um2 were 5,086
# hold buffers (BUFx2) for a 22 ps margin. At 15 ps, and with the kit's hold
# delay cells, which are smaller than a BUFx2 and slower, we expect about
# 110 um2 of them, so we plan for 6,620 um2 and a 13,240 um2 core. Its
# height gives the top a die of about 665 x 121 um at 5.5 to 1 with today's
# channels: 366 rows (98.82 um) by 2,481 sites (133.974 um).
set core_width 133.974
set core_height 98.82
set core_margin 0.27

set routing_layers M2-M5
set clock_layers M4-M5
set macro_halo 2.0
set place_density 0.65

# Straps. The drop sits on the M1 and M2 rails between M5 straps, so M5 runs
# at half the platform's pitch, which brought the estimated static drop from
# 0.9% to 0.4% of the supply against the partition's 0.6%. M6 stays at 5.4 um
# to leave the top its tracks over the partition.
# Straps are given as width, spacing, pitch and offset of the pair.
set m5_strap {0.120 0.072 2.700 0.300}
set m6_pitch 5.4
