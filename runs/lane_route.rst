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

This layout was built before the stage scripts were shared with the top, and
is replaced by the rebuild below.

The same probe found 60 flops that drive nothing in the flat lane: the last
iteration's tag pipeline (12) and bits 0 to 2 of each sample leaving the last
iteration (48), which the requantizer's rounding ignores. Hierarchical
synthesis keeps them at the module boundaries. They are listed in the README.

Rebuild from a clean checkout
-----------------------------

The build folder was lost with its machine, so the lane was built again
from the committed sources with ``make lane-route``, on the current netlist
and the shared stage scripts. Two settings changed ahead of it: the hold
margin went from 15 to 22 ps, because flat timing across the hierarchy reads
hold inside a hardened block 4 to 6 ps worse than the block alone, and
detailed routing got eight threads.

The first rebuild routed clean (0 violations, 25 minutes) but missed setup:

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_config/tap[17].u_gate/u_icg
             (rising clock gating-check end-point clocked by clk)
        1    0.6   10.8   28.2  695.5 v hold7741/Y (BUFx2_ASAP7_75t_R)
        1    2.5   14.9   21.9  717.4 v hold4106/Y (BUFx2_ASAP7_75t_SL)
       11   22.3   20.2   20.9  738.4 v wire282/Y (BUFx12f_ASAP7_75t_SL)
       48   44.1   81.0   54.4  792.8 v place2097/Y (BUFx5_ASAP7_75t_SL)
       43   38.8   93.1  130.2  923.1 v place2093/Y (BUFx4f_ASAP7_75t_SL)
                                 -29.0   slack (VIOLATED)

The reset enters with 400 ps of the cycle gone, passes the two hold buffers
that the larger margin put at its pin (the reset also reaches write-address
flops directly, which need them), and fans out to every clock gate enable of
the configuration, whose clocks arrive 90 ps before the mean. At global
routing the same path read +0.9 ps, so the wide fan-out reads 30 ps better
there than after extraction. Three repairs were tried:

.. list-table::
   :header-rows: 1

   * - repair
     - result
   * - resizer on the routed database, extracted parasitics in the session
     - saw no violation: the timer does not use the parasitics that
       ``extract_parasitics`` leaves in the session (clock latency 183 ps
       instead of 265 ps), and the detailed router then crashed (signal 11)
       in its incremental pass; dropped
   * - gate sizing into clock gate enables during incremental global routing
     - judged each trial on stale parasitics (+57 ps in the loop, -11.8 ps
       after a fresh global route); dropped
   * - reset timed 30 ps late during setup repair at global routing
     - the resizer took these paths from -67.2 to +6.1 ps under the later
       reset, and the stage ended at +25.9 ps; routed, -6.1 ps extracted
   * - then one SLVT swap on extracted parasitics in the finish stage
     - hold7742 from BUFx2 RVT to SLVT: +4.8 ps

The hold repair after the setup repair put a second buffer back at the reset
pin, which is why the extracted figure fell short of the global-routing one.
The SLVT swap needs no routing, since the flavours share their layouts. The
swaps are chosen in a stage of their own (``vt_swap``), which reads the
extraction through a SPEF file, and the finish stage applies them to the
routed database. A first version extracted in the finish stage itself, and
the sign-off's routing check then found 16,698 M2 minimum-area markers and
1,861 M3 corner-spacing markers, with two wires missing from the GDS: the
extraction drops the router's patches from the database it runs on.

One miss is left. The sign-off's electrical check finds 39 pins over the
0.32 ns slew limit at FF (15 at SS before the swap), all loads of one
106-pin net in the pulse generator (``place1998``, a BUFx10 from placement
repair). The swap stage took its driver to SLVT, which clears SS (325.6 ps
to under 320 ps) but leaves 338.3 ps at FF. Repair before routing runs at
SS only, where the net passed. Sizing the driver up to BUFx16f on the routed
database was tried as an ECO (10 nets lost their wires), but the router then
went through the whole lane again (295 violations after its first pass on
four threads), so it costs a full detailed route, and the trial was stopped
there. It was not carried out in this pass, since a changed lane view
rebuilds the top; the fix that follows is slew repair at FF in the hold
stage at global routing.

.. list-table:: Rebuilt lane, extracted timing (run ``make lane-route``)
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
   * - func
     - SS
     - +4.8
     - 0
     - +30.7
   * - func
     - FF
     - +147.3
     - 0
     - +11.7
   * - shift
     - SS
     - +9,099.5
     - 0
     - +27.8
   * - shift
     - FF
     - +9,243.8
     - 0
     - +11.7

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - scan chains
     - 16, of 262 to 263 flops, each flushed by ``make check-scan-lane``
   * - clock latency at SS, min / mean / max
     - 232.3 / 247.1 / 267.5 ps (FF 131.9 / 140.9 / 149.2 ps)
   * - port registers from the mean
     - -14.8 to +20.4 ps at SS, -8.8 to +8.3 ps at FF (limit 45 ps)
   * - worst clock pin slew
     - 30.4 ps at SS (an SRAM clock pin)
   * - global route
     - 0 overflow (M2 35%, M3 24%, M4 21%, M5 2%)
   * - detailed routing
     - 0 violations, 27 minutes on eight threads; 16 violations at pins over
       M5 strap ends stayed from the 6th to the 25th iteration
   * - hold buffers
     - 5,086
   * - utilization routed, without fill
     - 44.5% (36,590 cells with taps, 4,775 um2 of cells, 2,107 um2 of SRAM)

The worst hold at FF (+11.7 ps) is an SRAM write-data pin, against +3.5 ps
in the first pass.

Whole sign-off run of the rebuilt lane
--------------------------------------

``signoff run signoff/cfr_lane.toml -j 4 --record`` on the rebuilt layout
ended in SIGNOFF FAIL, with 26 checks passed and only ``electrical`` failed,
on the slew at FF above (37 pins in each mode). Its figures replaced the
first pass's in runs/signoff.csv: setup +4.8 ps, hold +11.7 ps, 49.8 mW,
29,409 synthesized cells (the netlist was synthesized again from the
corrected RTL), 4,725.7 um2 of cells. DRC ran on 36 of the 165 windows with
no marker outside the 14 rules that stock blocks break; LVS and IR drop
(0.31%) passed. The slew miss stands in signoff/pending.
