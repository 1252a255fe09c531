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

Whole sign-off run
------------------

``signoff run signoff/cfr_lane.toml --record`` on this layout ended in
SIGNOFF PASS, with 27 checks passed and frozen, antenna, rebuilt, levels,
goals, faults and record not applicable (ASAP7 has no antenna rules, and this
was the first recorded run). Its figures are in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die, core
     - 147.744 x 105.570 um (15,597 um2), 147.204 x 105.030 um (15,461 um2)
   * - utilization without fill
     - 43.5% (32,555 placed cells, 4,570 um2 of cells, 2,107 um2 of SRAM)
   * - setup WNS, func (SS / TT / FF)
     - +39.0 / +161.7 / +227.5 ps
   * - hold WNS, func and shift (SS / TT / FF)
     - +6.1 / +5.5 / +3.5 ps
   * - clock latency and skew at SS
     - 248.6 ps mean, 32.8 ps skew, port registers within 21.2 ps of the mean
   * - power on the sustained workload
     - 49.5 mW, of which 32.5 mW SRAM (an estimate: the SRAM figures are the
       specification's, and their views are typical only)
   * - static IR drop
     - 0.308% (2.2 mV), against 0.6%
   * - coverage, mutants
     - 100% of lines and 99.3% of branches; 96.7% of all mutants, 100% of
       control mutants
   * - DRC
     - no violation beyond the 12 rules that stock blocks break (18,656
       markers); the deck ran on 36 of the die's 165 windows

The first whole run failed ``rtl`` on 226 registers. Synthesis packs each
eight-sample register array of the gain multiplier and the pulse generator
into two words of four samples, so the netlist's word 1 holds samples 4 to 7
and the check paired it with the RTL's sample 1. Once these arrays were
listed as regrouped, the check proved all 4,140 registers. The same probe
found a real fault that the check could not see: the pulse generator's
rotation index was a size cast of a signed difference, which stays signed
and reads out of range for half of the offsets. The index now wraps as
unsigned 3-bit arithmetic. Synthesis had already wrapped it, so the netlist
is equal to the corrected RTL (the ``rtl`` check of the passing run compares
against it) and was kept rather than synthesized again.

What was not redone: this layout was built before the stage scripts were
shared with the top. Up to global routing the refactored scripts give
byte-identical databases. The hold stage at global routing does not (the
cause was not traced; the stage itself repeats exactly), so a clean rebuild
of the lane routes from a slightly different database than the one signed
off here, and was not routed again in this pass.
The same probe found 60 flops that drive nothing in the flat lane: the last
iteration's tag pipeline (12) and bits 0 to 2 of each sample leaving the last
iteration (48), which the requantizer's rounding ignores. Hierarchical
synthesis keeps them at the module boundaries. They are listed in the README.
