Outline at the planned utilization
==================================

The first routed lane held 6,881 um2 of cells and SRAMs in a 15,461 um2 core,
44.5% against the planned 50%, because its core had been sized from the
synthesized area times 1.4. The outline limits now hold the die at most
14,200 um2 for the lane and 82,500 um2 for the top, and
``make check-floorplan-figures`` passed that lane as "at most 50%".

Cause and fix
-------------

We sized the lane again from the routed area. Of the 6,881 um2, 371 um2
were 5,086 hold buffers for a 22 ps margin. At 15 ps and with the kit's
hold delay cells (record lane_hold.rst) about 110 um2 of them were expected,
so we planned 6,620 um2 at 50%, a 13,240 um2 core of 366 rows by 2,481
sites (133.974 x 98.82 um). The lower lane brings the top to 120.96 um, and
a die of 665.28 um keeps it at 5.5 to 1 with an 82.6 um hub. The lanes now
stand 145.152 um apart, so the north and south pin slices of each lane moved
with them and closed up to 1.344 and 2.064 um, and the west scan pins to
0.768 um.

The figures check now fails a base lane outside 49% to 51% (the strip keeps
at most 55%) and a top outside 5.3 to 5.7 to 1. On the first routed lane it
fails as it must:

.. code-block:: text

   FAIL cfr_lane utilization 44.51%, 49% to 51%
   PASS cfr_top aspect ratio 5.51 to 1, 5.3 to 5.7
   10 passed, 1 failed

Two further changes came with the smaller lane.

- Lane pins on M5 sat over the ends of the M5 strap pairs, which cost the
  detailed router about 20 minutes of every lane route. The floorplan now
  places M5 pins only on tracks that keep a spacing and a half pin width
  clear of every pair. On the new floorplan none of the 231 M5 pins lies
  within 72 nm of a strap.
- The first floorplan at the new height left the west scan pins beside the
  west SRAM stack, whose obstructions cover M1 to M4, and global routing
  overflowed there (18 gcells on scan_out[11] to [15]). The scan pins now
  take the lowest 12% of the west edge, and the floorplan stops on any M1
  to M4 pin that faces a macro across the margin.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first routed pass
     - this outline, first route (lane only)
   * - lane die
     - 147.744 x 105.570 um, 15,597 um2
     - 134.514 x 99.360 um, 13,365 um2
   * - lane core
     - 147.204 x 105.030 um
     - 133.974 x 98.820 um
   * - cells and SRAMs
     - 6,881 um2
     - 6,717 um2
   * - utilization, no fill
     - 44.5%
     - 50.7%
   * - top die
     - 700.92 x 127.17 um, 89,136 um2, 5.51 to 1
     - 665.28 x 120.96 um, 80,472 um2, 5.50 to 1
   * - lane detailed routing
     - 27 min on 8 threads
     - 30 min on 8 threads, 0 violations

The lane column is the routed lane of `make lane-route` at commit af0170f
(final.rpt of that run). Its detailed route did not get faster, since the
lane is 14% denser, and it took five passes from 8,618 violations to none.
The figures of the signed-off outline come from the `make signoff` run and
stand in the README.
