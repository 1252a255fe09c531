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
FF, on global routing parasitics.
