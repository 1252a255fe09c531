# Top floorplan parameters, base revision (um)

# Outline
# Four lanes of 134.514 x 99.360 um with their channels and an 82 um hub,
# at 5.5 to 1
set die_width   665.280
set die_height  120.960
set core_margin 1.080

# Lanes are placed west to east from the west channel, one lane channel
# apart, with their south edges on the south channel. Origins snap up to a
# grid that keeps the lanes' rows and M4/M5 pin tracks on the top's own.
set west_channel  11.664
set lane_channel  10.368
set south_channel 10.800
set lane_grid     {0.432 2.160}
set channel_limit 12.0

# Hub at the east end, from one lane channel past u_lane3 to the core edge
set hub_min_length 55.0
set hub_patterns   {u_joint_gain u_block_log u_ring_node u_config_bridge}

# Pins, and the staging fences under them
set pin_table      flow/pins/cfr_top.pins
set pin_length     0.240
set pin_region_margin 2.0
set staging_rows 8
set broadcast_rows 16

# Rows and the channel grid stop this far from every macro
set macro_halo 1.080

# Placement target density, also used in the sparse channels
set place_density 0.60

# Signal and clock layers
# Clock nets above the leaves route on M6 and M7 only, so the spine takes
# M6 along the north channel, its fastest horizontal layer, and the wires
# across the lanes take M7. With M4-M7 the router put the spine on M4 while
# the tree was sized for M7, and the extracted partition pins spread over
# 89 ps instead of 14.
set routing_layers M2-M7
set clock_layers  M6-M7

# Grid in the channels and the hub
set rail_pitch 0.540
set m5_strap {0.120 0.072 5.400 0.300}
set m6_strap {0.288 0.096 5.400 0.513}

# Grid over the whole die. M7 crosses the lanes' M6 supply pins, M8 and M9
# carry the bump current.
# The drop model draws each lane's current at the middle of its thin M6 pins,
# so M7 runs at half the lanes' 5.4 um pin pitch to keep a via within 1.35 um
# of any point on a pin. M8 and M9 are at their widest (2 um, which needs 1 um
# of spacing), because the bump current spreads through them from a few points.
set m7_strap {0.416 0.416 2.700 2.000}
set m8_strap {2.000 1.000 6.000 2.000}
set m9_strap {2.000 1.000 6.000 1.200}

# Bumps, two rows at a quarter and three quarters of the height
set bump_pitch 50.0
set bump_first 25.0
set bump_width 16.0
set bump_rows  {0.25 0.75}
