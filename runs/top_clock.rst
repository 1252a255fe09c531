Top clock spine on M6
=====================

The top's clock runs east from the west pin along a spine of repeaters in
the north channel, with a tap for every cluster of registers and for every
partition pin (flow/cfr_top/clock_spine.tcl). The routed base run balanced
the taps on placement parasitics with clock wires estimated on M4 and M5,
and routing left it with 72.5 ps of skew and the port registers at -48.5 ps
at FF. This pass moves the spine to M6 and balances it on global routing.

Cause
-----

The spine was sized for one layer and its chains for an estimate that the
router did not build. In the routed base database (``final.def``) the spine
nets lie almost whole on M4 and the delay chains mostly on M7 and M5, while
every clock wire had been estimated as M5:

.. code-block:: text

   clkroot_clk_net: 1 nets; um by layer: M3 0.2 M4 68.0 M5 54.2
   clkspine_*_net: 10 nets; um by layer: M2 8.4 M3 7.2 M4 843.6 M5 8.4
   clkdelay_*: 360 nets; um by layer: M2 88.5 M3 32.9 M4 216.2 M5 621.4 M6 21.1 M7 872.4

After the tree the estimate read 739.8 ps of mean latency with 30.9 ps of
skew, and the extracted layout 745.8 ps with 72.5 ps, the partition pins
drifting later toward the east (546.8 ps at lane 0, 563.8 ps at lane 3).

Fix
---

OpenROAD here has no layer range for a single net. The database keeps one
clock range for the block (``set_routing_layers -clock``), and global
routing applies it to every clock net that reaches no register clock pin.
The top's clock layers are now M6 and M7, so the spine and the other upper
clock nets take M6 in the channels and M7 across the lanes. The detailed
router follows the guides, so the spine needs no pre-routed wires. We did
not try pre-routing here. The sign-off tool's notes on closing (ECOs) report
that the router moves clock trunks whatever their wire type, and a spine
made special to hold it would leave the router's and the extractor's view.

The spine nets carry a non-default rule of double spacing on M6 at the
layer's minimum width. M6 allows only widths of 0.032, 0.160, 0.288 um and
up, and the platform's extraction rules hold one width a layer: 70 um of M6
extracted to 832 ohm at 0.032 um and 833 ohm at 0.160 um. A wider spine would
be faster in silicon than in any figure that the flow reads.

The clock tree stage now routes the whole top globally once the tree is
built, and sizes the delay chains on global routing parasitics, routing the
changed chains incrementally after each round. Every clock wire is then
timed on the layer that the router gives it, the leaves included.

A BUFx12 on 70 um of M6 spent 40 of its 50 ps in the buffer, so the spine
takes BUFx24 repeaters at most 140 um apart, each tap hangs on the spine net
that passes over it, and a cluster root whose chain would be empty hangs on
the spine directly. A partition pin keeps one buffer, because a lane pin on
the spine net itself made the east taps read about 1,000 ps. The chain
target stays fixed over the rounds and no chain goes back to a length that
it has left, since a target taken afresh each round made two taps oscillate.

Results
-------

Figures are at SS unless marked FF, with 5% OCV. The base run is the routed
run of the top's back-end record (clocks on M4 and M5). The other runs start
from that run's scan-stitched database and go through the present stage
scripts, with their slew repair, channel repeaters and hold delay cells. The
reference run keeps the old spine script and clocks on M4 and M5, so that it
differs from the M6 spine in the clock alone. Only the M6 spine was routed
in detail (4 threads, 0 violations) and extracted.

.. list-table::
   :header-rows: 1

   * - figure
     - base run, routed
     - reference, global route
     - M6 spine, after the tree
     - M6 spine, global route
     - M6 spine, routed
   * - mean latency (ps)
     - 745.8
     - 771.3
     - 594.0
     - 590.3
     - 542.2
   * - skew over all registers (ps)
     - 72.5
     - 55.5
     - 35.1
     - 37.2
     - 58.4
   * - port registers from the mean (ps)
     - -40.2 / +20.2
     - -30.2 / +10.8
     - -19.6 / +12.0
     - -21.1 / +15.2
     - -24.7 / +32.7
   * - partition pins (ps)
     - 546.8 to 563.8
     - 562.3 to 568.1
     - 381.0 to 392.0
     - 377.1 to 388.3
     - 347.0 to 368.6
   * - FF mean latency (ps)
     - 473.5
     - 480.9
     - 360.1 (placement)
     - 392.7
     - 359.1
   * - FF skew (ps)
     - 71.7
     - 54.9
     - 30.7 (placement)
     - 65.9
     - 49.5
   * - FF port registers from the mean (ps)
     - -48.5 / +20.0
     - -34.4 / +19.5
     - -17.9 / +11.8 (placement)
     - -40.8 / +23.8
     - -29.8 / +18.4
   * - FF partition pins (ps)
     - 326.6 to 364.9
     - 334.0 to 359.8
     - 229.4 to 245.1 (placement)
     - 239.8 to 275.7
     - 225.5 to 247.6
   * - setup WNS, func (ps)
     - +33.2
     - -60.1
     - not read
     - -83.4
     - -71.7
   * - hold WNS at FF, func (ps)
     - -8.5
     - +15.0
     - not read
     - +15.0
     - -5.8

Hold buffers by class:

.. list-table::
   :header-rows: 1

   * - class
     - base run, routed
     - M6 spine, routed
   * - scan hop
     - 659
     - 615
   * - macro input
     - 11
     - 12
   * - port
     - 2,401
     - 830
   * - functional
     - 25
     - 3
   * - total
     - 3,096
     - 1,460

The reference run inserted 1,681 hold buffers up to global routing and the
M6 spine 1,612, so the drop from 3,096 comes mostly with the present flow's
hold delay cells and little with the clock.

The spine routed where it was guided. From the routed DEF:

.. code-block:: text

   clkroot_clk_net: 1 nets, 1 with a non-default rule; um by layer: M2 0.1 M3 0.3 M4 0.8 M5 0.8 M6 131.9 M7 54.5
   clkspine_*_net: 4 nets, 4 with a non-default rule; um by layer: M2 1.7 M3 1.6 M4 2.5 M5 4.6 M6 534.7 M7 22.3
   clkdelay_*: 273 nets, 0 with a non-default rule; um by layer: M2 70.0 M3 23.7 M4 30.0 M5 14.8 M6 163.9 M7 1487.1

The clock-tree check (``scripts/clock_tree_check.py`` on the four routed
clock reports of the top) passes, where the base run failed at FF. The
staging flops no longer miss hold. Hold at FF now misses by 5.8 ps (9.3 ps in
all) at the log SRAM's data inputs, whose clock pin is 25 ps after the mean
at FF.

Open
----

The extracted spine is faster than its global routing estimate, so the
skew grew from 37.2 to 58.4 ps and the partition pins now come later toward
the west. Arrivals at the spine repeaters' outputs (ps):

.. code-block:: text

   global routing: clkroot_clk 41.6 clkspine_1 139.3 clkspine_2 209.5 clkspine_3 280.6 clkspine_4 352.7
   extracted:      clkroot_clk 39.9 clkspine_1 122.1 clkspine_2 185.6 clkspine_3 251.3 clkspine_4 318.7

The estimate takes the platform's M6 capacitance, which assumes neighbours at
minimum spacing, while the double-spaced spine extracted with 20% less wire
capacitance (19.7 against 24.8 fF on ``clkspine_1_net``). The chains should
be sized with the spine's capacitance taken from an extraction, or on a
spine that is routed in detail and extracted before the chains are sized.

At FF the skew (49.5 ps) is set by the chains, which are cells, against the
spine, whose wires do not speed up with the corner. The chains are sized at
SS only.

Setup at SS fails by 71.7 ps on a scan input that crosses the strip through
six channel repeaters to ``u_joint_gain/worst[16]`` (the reference run read
-60.1 ps at global routing on the same kind of path). This comes with the
channel repeaters, not with the clock, and is left to their owner. Sign-off
was not run on this layout.

Chains on placement parasitics
------------------------------

The closure run at e2e4f8b left lane 0's port registers +46.1 ps from the
mean in flat timing at SS, against 45 ps. On that routed top we read the
same clock three ways: global routing parasitics on the final database,
placement parasitics (clock wires at M7's RC), and the extracted SPEF.

.. list-table::
   :header-rows: 1

   * - at SS (ps)
     - global routing
     - placement
     - extracted
   * - mean register latency
     - 534.6
     - 505.1
     - 488.2
   * - u_lane0 / u_lane1 / u_lane2 / u_lane3 pins
     - 354.4 / 341.8 / 329.7 / 342.6
     - 342.9 / 327.0 / 311.7 / 319.5
     - 332.9 / 314.2 / 300.4 / 308.1

From global routing to extraction the pins got faster by 21.5 to 34.5 ps,
the least at lane 0, whose chain holds ten delay cells against two at lane
3, since a delay cell does not get faster when the wires do. The placement
estimate read all four pins 10.0 to 12.8 ps slow, within 3 ps of each
other. The chains are now sized on placement parasitics
(flow/cfr_top/clock_spine.tcl), and the global routing report is still
written after sizing.

The top was built again from the signed-off stitched database with only
this change (the grid database came out byte-identical):

.. list-table::
   :header-rows: 1

   * - routed, extracted, SS
     - closure run (e2e4f8b)
     - chains on placement parasitics
   * - mean latency (ps)
     - 488.2
     - 482.3
   * - skew over all registers (ps)
     - 47.6
     - 34.7
   * - port registers from the mean (ps)
     - -13.2 / +32.3
     - -19.1 / +15.6
   * - partition pins (ps)
     - 300.4 to 332.9
     - 290.2 to 309.6
   * - flat timing, lane port registers from the mean (ps)
     - -22.7 / +46.1
     - -20.8 / +34.6
   * - setup WNS, func (ps)
     - +15.6
     - +13.9
   * - hold WNS at SS / FF, func (ps)
     - +13.9 / +3.6
     - +9.6 / +2.0, after the hold swaps below

The chain step is still 24.4 ps of BUFx4, so a tap lands within half a step
of its target (taps from -11.8 to +15.5 ps after sizing).

One scan hop (scan_in[64] to u_input_stage/lane_data[49]) read -13.0 ps of
hold at SS once extracted, and -5.0 ps in shift mode, where global routing
had read +35 ps. Its data is two buffers driving long wires, 16.8 fF
extracted against 25.8 fF on global routing, and its capture clock runs
through a 14-cell delay chain, which does not speed up with the wires. The
Vt swap stage after routing now also takes the worst hold path at SS and
moves its data cells to their regular-Vt twins while setup keeps its slack
(flow/common/vt_swap.tcl). A swap changes no wire. Here two swaps
(scan_in_buffer_644019 and wire6553) gave +9.6 ps in func mode and +17.5 ps
in shift mode.
