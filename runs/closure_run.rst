Closure run of the base revision
================================

One `make signoff` from a clean clone of commit e2e4f8b, with an empty build
folder, built both levels from the RTL, ran `signoff run` whole on each (with
`--record`) and then every check of our own. It took 8,377 s (2 h 20 min) on
15 cores. The lane's sign-off ran beside the top's layout, and our own checks
beside the top's sign-off.

.. code-block:: text

   PASS lane_layout 2351 s
   PASS signoff_lane 996 s
   PASS top_layout 3405 s
   FAIL flat_timing 429 s
   FAIL floorplan_lane 8 s
   FAIL signoff_top 2620 s
   FAIL ir_split 0 s
   20 passed, 4 failed, 8377 s

   SIGNOFF PASS cfr_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL cfr_top (not signed off): 22 passed; failed: slack, clocks, electrical, levels; open: ir, lvs

The lane is signed off. The clone holds no lock folder, so ``lock`` did not
apply there. The top's four failed checks failed only on their pending rows:
the misses behind them (slew, port buffers, hold at FF, port skew, and the
lane's own verdict) were closed, and a row with nothing left to fail is a
failure. With those rows removed, ``signoff run signoff/cfr_top.toml --only
electrical,slack,clocks,levels,ir,lvs`` on the same layout gives the result
below. Two misses stay open: the top's static drop on VSS at the hub's window
SRAM, and the ``wells`` item of LVS, a fault of the check. The floorplan check
failed the lane's 50.7% against a bare 50%, a rule that the figures check had
already widened to 49% to 51%; with the same window it passes (33 items).

Figures
-------

Timing is extracted, with 5% OCV, func mode unless marked. Power and drop
rest on the typical-only SRAM views and the specification's SRAM power, so
they are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - cfr_lane
     - cfr_top
   * - die
     - 134.514 x 99.360 um, 13,365 um2 (goal 14,200)
     - 665.280 x 120.960 um, 80,472 um2 (goal 82,500), 5.50 to 1
   * - core, utilization without fill
     - 133.974 x 98.820 um, 50.75%
     - 663.120 x 118.800 um, 73.0% with the lanes, 16.0% outside them
   * - channels
     - 
     - west 10.584, between lanes 10.638, north and south 9.720 um; hub 82.566 um
   * - cells
     - 29,566 synthesized, 4,140 registers; 31,938 placed without taps
     - 12,520 synthesized; 17,260 placed without taps
   * - hold buffers (scan hop, port, macro input, functional)
     - 1,545 (1,392, 152, 0, 1)
     - 2,301 (1,540, 744, 0, 17)
   * - setup WNS at SS
     - +19.8 ps
     - +15.6 ps (shift +598.4 ps)
   * - hold WNS at SS / FF
     - +22.0 / +8.3 ps (shift the same at FF)
     - +13.9 / +3.6 ps (shift +24.7 / +3.6 ps)
   * - clock latency, skew, port registers at SS
     - 238 ps, 39.1 ps, within 24.6 ps
     - 488 ps, 47.6 ps, -13.2 / +32.3 ps of the mean
   * - slew, capacitance, port buffers
     - pass
     - pass
   * - power, sustained workload
     - 49.1 mW
     - 221.9 mW for the block
   * - static drop
     - 0.31%
     - VDD 2.37% (pass), VSS 2.65% (limit 2.4%)
   * - DRC, LVS
     - pass, pass
     - pass (0 violations), ``wells`` open
   * - SLVT share
     - 0.59%
     - 0.62% (block 0.60% of 145,012 cells)
   * - detailed routing
     - 0 violations, 1,359 s on 8 threads
     - 0 violations, 2,415 s on 8 threads
   * - mutants caught (control)
     - 96.7% (100%)
     - 93.3% (85%)

Own checks
----------

Scan shift passed through all 16 lane chains and all 72 top chains (75
items, 450 s), the four-state reset simulation and the dead-flop check
passed, the clock-tree check passed at both levels and corners (top port
registers -13.2 / +32.3 ps at SS, -24.2 / +12.7 ps at FF, limit 45), the
floorplan figures passed, and the SLVT share passed. Every bad input failed as
it must.

Flat timing (both routed netlists with their SPEFs in sta) passed setup and
hold in both modes and missed once. At SS the 1,180 port registers of u_lane0
arrive +9.5 to +46.1 ps after the mean arrival over all registers, 1.1 ps
over the 45 ps limit (record flat_timing.rst).

.. code-block:: text

   mode   corner  setup WNS   setup TNS  hold WNS    hold TNS  lane hold       top ports      lane ports
   func   SS           15.6         0.0      24.5         0.0       28.6     -34.3 +11.2     -22.7 +46.1
   func   FF          244.3         0.0       3.6         0.0        8.3     -25.9 +11.0     -10.5 +21.0
   shift  SS          598.4         0.0      35.1         0.0       35.1     -31.6 +13.9     -20.1 +26.5
   shift  FF          755.6         0.0       3.6         0.0        8.3     -24.6 +12.3      -9.2 +14.1
   FAIL func SS: 1180 port registers of u_lane0 at +9.5 to +46.1 ps from the mean arrival, limit 45

The IR split does not judge the levels while the top's drop check is open,
so it exits 2. Its two inputs add to 2.67% on VDD and 2.96% on VSS.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - last routed pass (commit 3fc1328)
     - this run
   * - lane utilization
     - 44.5%
     - 50.75%
   * - top die
     - 700.92 x 127.17 um
     - 665.28 x 120.96 um
   * - lane hold buffers
     - 5,086
     - 1,545
   * - top hold buffers
     - 3,096
     - 2,301
   * - top mean clock latency at SS
     - 745.8 ps
     - 488 ps
   * - top port registers at FF
     - -48.5 ps
     - -24.2 ps
   * - top hold at FF
     - -8.5 ps (86 endpoints)
     - +3.6 ps
   * - slew misses
     - lane 37 pins at FF, top 32 at SS
     - none
   * - top ports without a buffer
     - 33
     - 0
   * - top static drop VDD / VSS
     - 6.79% / 7.09%
     - 2.37% / 2.65%
   * - flat setup at SS
     - -17.8 ps
     - +15.6 ps
   * - lane flops without a load
     - 60
     - 0
   * - sign-off verdicts
     - lane FAIL (electrical), top FAIL (six checks)
     - lane PASS, top open on VSS drop and the LVS fault

Hand-off views
--------------

After the run, ``make KEEP_BUILT=1 THREADS=2 handoff`` in the same clone (at
commit 3f4d345, whose base flow files equal e2e4f8b's) wrote every view of
both levels in about three minutes without touching the layouts: GDS, LEF,
Liberty at SS, TT and FF, netlist, SPEF, SDC for both modes and the pin
order, with a SHA1SUMS list, under build/<level>/base/handoff/. `make
signoff` itself does not build them yet.
