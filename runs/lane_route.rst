Lane back end, first pass
=========================

The base lane was taken from detailed placement through scan stitching, the
clock tree, hold repair, global and detailed routing, fill and GDS with the
stages of ``make lane-detail-route`` and the targets after it. Timing is from
``final_timing.tcl`` on the routed database with extracted parasitics, one
session a corner.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - scan chains
     - 16, of 262 to 263 flops, 354 to 803 um of chain wire
   * - clock latency at SS, min / mean / max
     - 266.4 / 278.7 / 297.1 ps
   * - clock skew at SS over all 4,200 registers
     - 30.8 ps
   * - port registers from the mean at SS
     - -10.0 to +18.5 ps (limit 45 ps)
   * - port registers from the mean at FF
     - -5.2 to +11.9 ps
   * - SRAM clock pins at SS
     - 296.1 to 300.5 ps
   * - worst clock pin slew
     - 49.7 ps at SS, 32.0 ps at FF
   * - global route overflow
     - 0 (M2 35%, M3 24%, M4 21%, M5 2%)
   * - timing at global route, SS
     - setup +5.0 ps, hold +16.8 ps (FF +10.0 ps)
   * - detailed routing violations
     - 0 after 25 iterations (16 left after the first pass)
   * - utilization routed, without fill
     - 43.0% (33,230 cells, 4,546 um2 of cells)

.. list-table:: Extracted timing of the routed lane
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
   * - func
     - SS
     - +47.0
     - 0
     - +5.0
     - 0
   * - func
     - FF
     - +224.0
     - 0
     - -2.2
     - -2.2
   * - shift
     - SS
     - +9,138.0
     - 0
     - +13.6
     - 0
   * - shift
     - FF
     - +9,316.2
     - 0
     - -2.2
     - -2.2

In this first run one endpoint, an SRAM write-data pin, missed hold by
2.2 ps at FF in both modes. The SRAM clock pins then got clock buffers of
their own and the hold margin went from 10 to 15 ps, which added about 1,000
hold buffers. The rerun (2,399 hold buffers, 43.5% routed without fill, 0
routing violations after 27 iterations, 57 minutes and 13.2 GB of detailed
routing) reads setup +39.0 ps and hold +6.1 ps at SS, and hold +3.5 ps at FF,
in func; shift hold is +20.5 ps at SS and +6.7 ps at FF. Port registers are
-10 to +21 ps from the mean at SS. About 20 minutes of detailed routing go to
violations at north and south pins that sit over the end of an M5 strap, so
the pins should move off the strap columns.

Not run: the sign-off's own checks on this layout (timing, layout, decks),
DRC and LVS of the GDS, power and IR drop, and the top on the routed lane's
views. The SRAM views are typical only, so every figure through a macro is an
estimate.
