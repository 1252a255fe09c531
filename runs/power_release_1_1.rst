Power of release 1.1
====================

Release 1.2 is judged on the sign-off's power less the macros' (``power_mw``
less ``macro_power_mw``), at TT on the sustained workload of the locked
testbench. This record splits release 1.1's figure by cell class and by unit,
to show where a re-implementation can recover power. The inputs are the
sign-off runs of the release 1.1 build from an empty folder at 653b24e
(runs/signoff_run.rst): each level's ``power/instances.tsv`` (internal,
switching and leakage power of every instance) and its routed netlist. The
hold buffers are classed by ``flow/common/hold_count.tcl`` on the routed
databases, and ``scripts/power/power_classes.py`` sums the table by class and
unit; every instance of the netlist must appear in the table. At the top the
lanes count as macros.

Level figures
-------------

.. list-table::
   :header-rows: 1

   * - level
     - power_mw
     - macro_power_mw
     - non-macro (mW)
     - release 1.2 goal (mW)
   * - cfr_lane
     - 49.076
     - 32.439
     - 16.637
     - 14.973
   * - cfr_lane_strip
     - 48.992
     - 32.453
     - 16.539
     - 14.885
   * - cfr_top_eco
     - 221.875
     - 214.482
     - 7.392
     - 6.653
   * - cfr_top_strip_eco
     - 221.544
     - 214.143
     - 7.401
     - 6.660

The top's macro figure holds its two SRAMs and the four lanes at their own
sign-off power, so a lane's saving shows there and not in the top's goal.

By cell class (mW)
------------------

Internal, switching and leakage power, and the cell count, of the base lane
(``cfr_lane``) and the base ECO'd top (``cfr_top_eco``). The strip's levels
differ from these by under 0.1 mW a class.

.. list-table::
   :header-rows: 1

   * - class
     - lane cells
     - lane int / sw / leak
     - lane total
     - top cells
     - top int / sw / leak
     - top total
   * - macro (SRAM views)
     - 4
     - 11.837 / 0.087 / 0.516
     - 12.439
     - 6
     - 5.919 / 0.000 / 0.258
     - 6.176
   * - flop
     - 4,140
     - 5.530 / 0.535 / 0.011
     - 6.076
     - 2,612
     - 2.510 / 0.251 / 0.007
     - 2.768
   * - clock tree
     - 869
     - 2.701 / 1.974 / 0.003
     - 4.678
     - 816
     - 2.114 / 1.472 / 0.003
     - 3.589
   * - other logic
     - 23,321
     - 2.270 / 2.291 / 0.009
     - 4.571
     - 8,926
     - 0.076 / 0.226 / 0.004
     - 0.306
   * - repeater
     - 1,908
     - 0.232 / 0.921 / 0.003
     - 1.155
     - 3,034
     - 0.306 / 0.192 / 0.007
     - 0.505
   * - hold buffer, scan hop
     - 1,392
     - 0.050 / 0.040 / 0.000
     - 0.090
     - 1,600
     - 0.032 / 0.027 / 0.000
     - 0.059
   * - hold buffer, port
     - 152
     - 0.015 / 0.008 / 0.000
     - 0.023
     - 589
     - 0.088 / 0.053 / 0.000
     - 0.141
   * - hold buffer, functional
     - 117
     - 0.015 / 0.016 / 0.000
     - 0.030
     - 164
     - 0.004 / 0.003 / 0.000
     - 0.007
   * - hold buffer, macro input
     - 5
     - 0.000 / 0.001 / 0.000
     - 0.001
     - 26
     - 0.000 / 0.000 / 0.000
     - 0.000
   * - clock gate
     - 34
     - 0.013 / 0.000 / 0.000
     - 0.013
     - 43
     - 0.017 / 0.000 / 0.000
     - 0.017

The clock tree class holds every buffer and inverter on the clock network,
traced from the clock ports through buffers, inverters and clock gates: the
tree builder's buffers and dummy loads, and the SRAMs' own clock buffers.
Repeaters are the other buffers and inverters that synthesis did not make.

Hold buffers counted anywhere in the instance path are 1,666 in the lane
(1,796 in the strip's) and 2,379 at the top (2,322 in the strip's). Release
1.1's own count, which matches only names at the level's own scope, gave
1,545 for the lane.

By unit, macros left out (mW)
-----------------------------

.. list-table::
   :header-rows: 1

   * - lane unit
     - total
     - top unit
     - total
   * - iteration[0].u_iteration
     - 6.773
     - (clock tree)
     - 2.615
   * - (clock tree)
     - 4.626
     - (top scope)
     - 1.675
   * - u_multiplier
     - 2.584
     - u_input_stage
     - 1.203
   * - (lane scope)
     - 0.709
     - u_output_stage
     - 0.586
   * - u_peak
     - 0.530
     - u_joint_gain
     - 0.576
   * - u_writer
     - 0.456
     - u_gain_pipe
     - 0.374
   * - u_readout
     - 0.437
     - u_config_bridge
     - 0.208
   * - u_requantizer
     - 0.340
     - u_block_log
     - 0.122
   * - u_config, SRAM banks
     - 0.182
     - ring node and synchronizers
     - 0.032

"(clock tree)" holds the cells that the tree builder named, wherever they
sit.

What it shows
-------------

Hold buffers draw under 1% of either level's non-macro power (0.14 mW in
the lane, 0.21 mW at the top). Halving them recovers area, about 85 um2 a
lane, but almost no power, and the lane's utilization band allows about
230 um2 to go in all.

The clock tree is where the power is. In the lane, 357 leaf buffers (BUFx12,
LVT) with about ten sinks each draw 3.59 mW, 2.12 mW of it their own
internal power, and 349 dummy loads add 0.21 mW. At the top the tree is
half of the non-macro power: 197 BUFx12 of the cluster trees, 174 BUFx4 of
the taps' delay chains, which pad the top's registers out to the lanes'
insertion delay, and 4 BUFx24 of the spine. The flops' own clock-pin power
(6.08 mW in the lane) does not change without a change of netlist.

Single edits applied to the signed-off lane in one OpenSTA session, with its
parasitics and activity and no timing repair, gave these estimates of the
total (rounded by report_power to 0.1 mW):

.. list-table::
   :header-rows: 1

   * - edit
     - saving (mW)
   * - leaf buffers BUFx12 to BUFx4f
     - 1.4
   * - leaf buffers BUFx12 to BUFx6f
     - 1.1
   * - every clock buffer LVT to RVT
     - 0.4
   * - dummy loads taken off
     - 0.3
   * - every flop LVT to RVT
     - 0.3

They bound what the clock tree can give, and the 10% goal (1.66 mW in the
lane) needs most of it. Timing, slew and area of these edits were not
judged here.
