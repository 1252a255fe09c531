Top back end, base revision
===========================

The top went from its placed database through scan stitching, clock tree,
hold repair at SS and FF, global and detailed routing, fill and GDS, with the
routed lane's abstract and its timing views (one session a corner). Figures
are at SS with 5% OCV and placement parasitics unless the table says
extracted.

Clock tree
----------

The first tree came from the tree builder for the whole clock, from the west
pin, with the partition and SRAM clock pins taken off it. It could not serve
the strip. The top's registers saw 819 ps of mean latency with 161 ps of
skew, port registers lay -101 to +22 ps from the mean, and hold repair
stopped at its buffer limit (RSZ-0060) after 3,793 buffers. The clock port
itself drove the long wire to the tree's root (1,083 ps of slew at the pin),
and each level of the tree spent 40 to 60 ps on its wire. Three runs of the
tree builder with the clock wires estimated on M7 gave the same picture:

.. list-table::
   :header-rows: 1

   * - tree builder setting
     - mean latency (ps)
     - skew (ps)
     - port registers from the mean (ps)
   * - defaults
     - 733
     - 113
     - -66 / +34
   * - 60 um between buffers, levels balanced
     - 687
     - 120
     - -68 / +52
   * - 80 um between buffers, clusters of 20 within 40 um
     - 840
     - 138
     - -90 / +48

A repeater on M7 every 70 um costs about 43 ps here, so the hub is about
500 ps from the west pin whatever the tree. The top now builds its own
(flow/cfr_top/clock_spine.tcl, described in the plan's Clocks section): a
root buffer at each clock pin, a spine of repeaters along the north channel,
28 clusters of registers with local trees from the tree builder, and a delay
chain on every tap sized until the clusters meet and the partition pins lead
them by the lane's insertion delay (194.9 ps at SS from its view).

.. list-table::
   :header-rows: 1

   * - tree
     - mean latency SS / FF (ps)
     - skew SS (ps)
     - port registers SS (ps)
     - partition pins SS (ps)
     - hold buffers (SS + FF)
   * - builder, whole clock
     - 819 / -
     - 161
     - -101 / +22
     - 424
     - 3,793, stopped
   * - two spines, chains from no chain
     - 670 / 407
     - 41
     - -13 / +21
     - 475 to 487
     - 1,934 + 1,683
   * - one spine, chains from one buffer, scan by cluster
     - 659 / 398
     - 38
     - -12 / +20
     - 460 to 474
     - 2,106 + 1,296

Two spines (one in each long channel) parted the clocks of the north and
south clusters at the root. The chains' first target came from taps with no
buffer, whose long wires loaded the spine, and put it 110 ps too late. Scan
chains stitched in horizontal bands joined flops of different clusters in
786 shift paths that each needed hold buffers. Stitched through the clusters
one after another, 11 are left. The remaining hold buffers sit almost all
(384 of 387 endpoints) at the input staging flops. Their inputs have 0 ps of
minimum delay against the mean arrival, while the capture clock carries 5%
of late derate on 660 ps of latency, so each needs about 100 ps at SS.

Two faults of the first trees were found on the way. The hang of the SRAM
clocks took a leaf buffer behind
a configuration clock gate for the log SRAM, which would have gated its
clock; it now takes ungated branches only. The ring clock's root buffer at
the west pin drove its 440 registers through one cloned buffer with 338 ps of
slew; the ring clock now has a repeated feed along the south channel to one
cluster in the hub.

Routing
-------

Global routing had no overflow (M2 24%, M3 12%, M4 15%, M6 8% used). Setup
after global routing was -1.5 ps at SS, hold +20.7 ps at SS and +14.8 ps at
FF, on global routing parasitics. That run's detailed routing stopped at 22
shorts on the SRAM pins, whose origins lay off the M4 pitch; the SRAMs now
sit on it, and the top routes on eight threads.

Rebuild and the spine's layer
-----------------------------

The build folder was lost with its machine, so the top was built again from
the committed sources on the rebuilt lane's views (``make top-route``). It
routed clean (0 violations, 29 minutes on eight threads), but extraction
moved the clock far from what the tree had been balanced for:

.. list-table::
   :header-rows: 1

   * - figure at SS
     - after the tree (estimate)
     - routed, clocks on M4 to M7
     - routed, clocks on M4 and M5
   * - mean latency (ps)
     - 660.4
     - 741.2
     - 745.8
   * - skew over all registers (ps)
     - 39.7
     - 128.7
     - 72.5
   * - port registers from the mean (ps)
     - -15.2 / +17.6
     - -85.8 / +42.4
     - -40.2 / +20.2
   * - partition pins (ps)
     - 458.2 to 472.2
     - 465.2 to 553.8
     - 546.8 to 563.8
   * - hold at FF, func (ps)
     - +14.6 (global routing)
     - -10.8
     - -8.5

The partition pins lay further from the west pin the later they were, 89 ps
apart at lane 3. The spine's guides were on M4, while every stage had
estimated clock wires on M7, the top clock layer, whose wires are three times
faster. With the clock layers set to M4 and M5 the estimate is that of the
wires that the router builds, and the spine's delay chains are sized for it.
After the tree, this run read a mean latency of 739.8 ps, 30.9 ps of skew
and port registers within -11.4 / +13.5 ps at SS; global routing had no
overflow (M2 25%, M3 12%, M4 16%, M5 3%, M6 7%), setup -0.4 ps, hold
+30.8 ps at SS and +14.9 ps at FF; detailed routing took 36 minutes to 0
violations.

.. list-table:: Routed top, extracted timing (clocks on M4 and M5)
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
   * - func
     - SS
     - +33.2
     - +20.5
     - 0
   * - func
     - FF
     - +247.2
     - -8.5
     - -306.3
   * - shift
     - SS
     - +611.9
     - +20.1
     - 0
   * - shift
     - FF
     - +760.5
     - -12.6
     - -693.5

The skew is still 72.5 ps against 30.9 ps before routing, and it still grows
toward the east (partition pins 546.8 ps at lane 0, 563.8 ps at lane 3), so
the spine's routed wires remain slower than their estimate. Hold at FF
fails at the input staging flops, whose inputs carry no minimum delay:

.. code-block:: text

   Startpoint: in_data[369] (input port clocked by clk)
   Endpoint: u_input_stage/lane_data[369]$_DFF_P_
                         443.8  443.8   clock network delay (propagated)
        1    0.9    5.7   12.1  526.2 v hold3366/Y (BUFx2_ASAP7_75t_R)
                         520.6  520.6   clock network delay (propagated)
                                 -8.5   slack (VIOLATED)

Their capture clocks arrive 77 ps after the mean that the input budget
counts from, where global routing had them about 55 ps after it. The
staging flops of lane 3 sit at the east end of the spine. 3,096 hold
buffers are placed (3,469 with the clocks on M4 to M7), almost all on these
inputs.

The SLVT swap stage cleared no setup miss (there was none) and swapped the
drivers of ten nets over their slew limit; 32 pins stay over 0.32 ns at SS,
worst 409 ps at ``place1901/A``, on long channel wires that the repair
before routing estimated as faster than they were routed.

Not done in this pass: a tree that holds its balance after routing (a
spine on M6, with the layer reserved for it, is the next step), hold repair
of the input staging flops at FF on extracted parasitics, and slew repair
on the long channel nets.

Whole sign-off run
------------------

``signoff run signoff/cfr_top.toml -j 4 --record`` on the layout with clocks
on M4 and M5 took 47 minutes and ended in SIGNOFF FAIL, with 23 checks
passed and ``electrical``, ``slack``, ``clocks``, ``lvs``, ``ir`` and
``levels`` failed. DRC ran on 185 of the die's 923 windows with no marker
outside the 18 rules that stock blocks break.

.. code-block:: text

   fail port_buffers: 33 ports meet logic with no buffer or pad between: ring_out_data[0], ...
   fail slew/func/SS: 32 pins over; worst place1901/A 0.4089 ns (at most 0.32)
   fail hold/func/FF: -0.008541 ns (at least 0), in_data[369] to u_input_stage/lane_data[369]$_DFF_P_/D; 86 of 5982 endpoints miss
   fail port_skew/func/FF/clk: 0.047572 ns (at most 0.04545), u_output_stage/out_data[24]$_SDFF_PN0_/CLK at 0.4259, mean 0.4735
   fail wells: 780 n-wells reach no tap (fill every row): 559.872,63.72 um, 401.76,63.72 um ...
   fail drop/VDD: 6.7879 % (at most 2.4), 47.5 mV at u_lane3 (559.872, 63.267)
   fail drop/VSS: 7.0939 % (at most 2.4), 49.7 mV at u_lane3 (559.872, 62.883)
   fail cfr_lane: build/signoff/cfr_lane/report.json says FAIL

The ports without a buffer are the ring outputs, which leave AND2 gates,
and lane 0's scan pins, which join the top's west scan ports directly. The
top's placement repair calls no ``buffer_ports`` and its setup repair may
unbuffer. The 780 n-wells are those of the four lanes' rows (195 a lane), each
reported at its lane's centre line. The lane cell in the top's GDS holds its
1,678 tap cells and the lane's own run passes ``wells``, so this is listed
as a fault of the check. The drop is reported at lane 3's centre; each lane
draws the 49.82 mW of its own run there, and the feed from the top's straps
into the lanes' M6 pins has not been traced. The earlier run with clocks on
M4 to M7, stopped in its DRC step, had failed the same checks with port
registers at -85.8 ps and hold at -10.8 ps.

Power on the sustained workload is 225.8 mW for the block (an estimate: the
SRAM figures are the specification's). The project's own checks on this
layout: scan shift through all 72 top chains passes (19,407 flops), the
routed floorplan check passes (58 items), SLVT is 0.60% of the top's cells,
the channels are 9.7 to 10.6 um; flat timing, the clock-tree check (top at
FF) and the IR split fail as listed in signoff/pending.
