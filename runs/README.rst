Runs
====

One row a run that decided something. Timing is at SS with 5% OCV and 30 ps
of setup uncertainty. Up to detailed placement it uses placement parasitics
and ideal clocks, so hold is only indicative there. After the clock tree the
parasitics are those of global routing, and of extraction once routed. The
overflow and DRC columns stay empty until a run reaches global and detailed
routing. runs/signoff.csv holds the figures of each level's last whole
sign-off run.

.. list-table::
   :header-rows: 1

   * - run
     - level, revision
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - trial synthesis, ITERATIONS = 2
     - lane
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 6,775
     - trial_synthesis.rst
   * - trial synthesis, ITERATIONS = 1
     - lane
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 3,979
     - trial_synthesis.rst
   * - first placement, ITERATIONS = 2
     - lane, base
     - detailed placement
     - -49.9
     - -937.6
     - 
     - 
     - 
     - 7,350
     - lane_placement.rst
   * - placement, ITERATIONS = 1
     - lane, base
     - detailed placement
     - +76.6
     - 0
     - +12
     - 
     - 
     - 4,293
     - lane_placement.rst
   * - placement, ITERATIONS = 1
     - lane, strip
     - detailed placement
     - +28.9
     - 0
     - 
     - 
     - 
     - 4,293
     - lane_placement.rst
   * - placement without setup repair
     - top, base
     - global placement
     - about -315
     - 
     - 
     - 
     - 
     - 
     - top_placement.rst
   * - placement
     - top, base
     - detailed placement
     - -0.3
     - -0.6
     - -6.6
     - 
     - 
     - 1,970
     - top_placement.rst
   * - placement
     - top, strip
     - detailed placement
     - +27.5
     - 0
     - -6.8
     - 
     - 
     - 1,944
     - top_placement.rst
   * - first back-end pass
     - lane, base
     - detailed routing, fill, GDS
     - +47.0
     - 0
     - -2.2 (FF)
     - 0
     - 0
     - 4,546
     - lane_route.rst
   * - back end with SRAM clock buffers
     - lane, base
     - detailed routing, fill, GDS
     - +39.0
     - 0
     - +3.5 (FF)
     - 0
     - 0
     - 4,619
     - lane_route.rst
   * - whole sign-off run
     - lane, base
     - sign-off, SIGNOFF PASS
     - +39.0
     - 0
     - +3.5 (FF)
     - 0
     - 0
     - 4,570
     - lane_route.rst
   * - tree from the tree builder
     - top, base
     - clock tree (stopped in hold repair)
     - 
     - 
     - 
     - 
     - 
     - 
     - top_route.rst
   * - spine, SRAMs off the M4 pitch
     - top, base
     - detailed routing (stopped at 22 shorts)
     - -1.5 (global route)
     - -1.5
     - +14.8 (FF)
     - 0
     - 22
     - 
     - top_route.rst
   * - rebuild, hold margin 22 ps
     - lane, base
     - routed, extracted
     - -29.0
     - -167.0
     - +11.4 (FF)
     - 0
     - 0
     - 4,775
     - lane_route.rst
   * - reset timed 30 ps late in repair, one SLVT swap
     - lane, base
     - sign-off (SIGNOFF FAIL: electrical)
     - +4.8
     - 0
     - +11.7 (FF)
     - 0
     - 0
     - 4,726
     - lane_route.rst
   * - rebuild, clocks on M4 to M7
     - top, base
     - sign-off, partial (stopped in drc)
     - +28.9
     - 0
     - -10.8 (FF)
     - 0
     - 0
     - 2,700
     - top_route.rst
   * - clocks on M4 and M5
     - top, base
     - sign-off
     - +33.2
     - 0
     - -8.5 (FF)
     - 0
     - 0
     - 2,665
     - top_route.rst
   * - 50% outline, hold margin 15 ps with delay cells, slew margins
     - lane, base
     - routed, extracted
     - +7.9
     - 0
     - +6.8 (FF)
     - 0
     - 0
     - 4,610
     - outline.rst, lane_hold.rst
   * - new outline, old spine, wire-length repeaters (stopped in detailed routing)
     - top, base
     - global route
     - -146.9
     - -319.4
     - +15.0 (FF)
     - 0
     - 
     - 
     - slew_and_ports.rst
   * - M6 spine, old outline (trial from the earlier stitched top)
     - top, base
     - routed, extracted
     - -71.7
     - 
     - -5.8 (FF)
     - 
     - 0
     - 
     - top_clock.rst
   * - grid with M7 at 2.7 um, 2 um M8 and M9, old outline (grid rebuilt on the routed top)
     - top, base
     - sign-off ir only
     - 
     - 
     - 
     - 
     - 
     - 
     - top_ir.rst
   * - post-route repair trial (stopped in detailed routing)
     - lane, base
     - detailed route
     - 
     - 
     - 
     - 
     - 
     - 
     - eco.rst
   * - make signoff at e2e4f8b
     - lane, base
     - sign-off (SIGNOFF PASS)
     - +19.8
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 4,571
     - closure_run.rst
   * - make signoff at e2e4f8b
     - top, base
     - sign-off (open: VSS drop, LVS wells)
     - +15.6
     - 0
     - +3.6 (FF)
     - 0
     - 0
     - 2,502
     - closure_run.rst
   * - top rebuilt from the stitched database, clock chains on placement parasitics, hold swaps
     - top, base
     - sign-off (open: LVS wells)
     - +13.9
     - 0
     - +2.0 (FF)
     - 0
     - 0
     - 2,488
     - top_clock.rst
   * - strip trial from the base's stitched netlists
     - lane, strip
     - sign-off (failed only its first record)
     - +20.6
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 4,559
     - strip.rst
   * - strip trial from the base's stitched netlists
     - top, strip
     - sign-off (failed: electrical, ir on the old feed points, and levels and record, which wait for the lane's recorded run; open: LVS wells)
     - +0.4
     - 0
     - +4.5 (FF)
     - 0
     - 0
     - 2,442
     - strip.rst
   * - release run, make signoff with the files of 315b5b6
     - lane, base
     - sign-off (SIGNOFF PASS; --release PASS)
     - +19.8
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 4,571
     - signoff_run.rst
   * - release run, make signoff with the files of 315b5b6
     - top, base
     - sign-off (SIGNOFF OPEN: LVS wells; --release FAIL on it)
     - +13.9
     - 0
     - +2.0 (FF)
     - 0
     - 0
     - 2,488
     - signoff_run.rst
   * - release run, make signoff with the files of 315b5b6
     - lane, strip
     - sign-off (SIGNOFF PASS; --release PASS)
     - +20.6
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 4,559
     - signoff_run.rst
   * - release run, make signoff with the files of 315b5b6
     - top, strip
     - sign-off (SIGNOFF OPEN: LVS wells, 2 slew pins; --release FAIL on them)
     - +0.4
     - 0
     - +4.5 (FF)
     - 0
     - 0
     - 2,442
     - signoff_run.rst
   * - first top rebuild at 965828b, lanes kept
     - top, base
     - sign-off (SIGNOFF PASS, 28 checks)
     - +18.3
     - 0
     - +2.2 (FF)
     - 0
     - 0
     -
     - top_rebuild.rst
   * - first top rebuild at 965828b
     - top, strip
     - own checks (flat timing -3.9 ps in lane 3; sign-off stopped for the next rebuild)
     - +1.2
     - 0
     - +4.3 (FF)
     - 0
     - 0
     -
     - top_rebuild.rst
   * - second top rebuild at 416cc4e, transition limit on every top pin
     - top, base
     - sign-off (SIGNOFF FAIL: slew 8 pins, hold -4.8 ps at FF; both pending)
     - +44.4
     - 0
     - -4.8 (FF)
     - 0
     - 0
     - 2,513
     - top_rebuild.rst
   * - second top rebuild at 416cc4e, transition limit on every top pin
     - top, strip
     - sign-off (SIGNOFF FAIL: slew 5 pins at SS, hold -1.8 ps at FF; both pending)
     - +39.0
     - 0
     - -1.8 (FF)
     - 0
     - 0
     - 2,449
     - top_rebuild.rst
   * - third top rebuild at a5c80de, SRAM hold margin, 40% slew margin, FF hold swaps
     - top, base
     - sign-off (SIGNOFF PASS, 29 checks)
     - +6.7
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 2,586
     - top_rebuild.rst
   * - third top rebuild at a5c80de, SRAM hold margin, 40% slew margin, FF hold swaps
     - top, strip
     - sign-off (SIGNOFF PASS, 30 checks)
     - +34.1
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 2,534
     - top_rebuild.rst
   * - release 1.0, make signoff at 9987184 from an empty build folder
     - lane, base
     - sign-off (SIGNOFF PASS, 28 checks; --release PASS, 29)
     - +19.8
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 4,571
     - signoff_run.rst
   * - release 1.0, make signoff at 9987184 from an empty build folder
     - top, base
     - sign-off (SIGNOFF PASS, 29 checks; --release PASS, 30)
     - +6.7
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 2,586
     - signoff_run.rst
   * - release 1.0, make signoff at 9987184 from an empty build folder
     - lane, strip
     - sign-off (SIGNOFF PASS, 29 checks; --release PASS, 30)
     - +20.6
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 4,559
     - signoff_run.rst
   * - release 1.0, make signoff at 9987184 from an empty build folder
     - top, strip
     - sign-off (SIGNOFF PASS, 30 checks; --release PASS, 31)
     - +34.1
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 2,534
     - signoff_run.rst
   * - ECO trial, FF pass of the post-route repair stage on a copy of the release 1.0 lane
     - lane, base
     - post-route repair at FF, routed (second make call, after DRT-1231)
     - +19.8
     - 0
     - +13.5 (FF)
     - 
     - 0 (router)
     - 
     - eco.rst

   * - release 1.1 ECO, first routing session (incremental global route)
     - top, base and strip
     - routed with 0 violations, 157 and 128 new nets left open (sign-off
       ``parasitics``, ``lvs``)
     - +6.7, +34.1
     - 0
     - +7.9, +5.7 (FF)
     - 0
     - 0
     - 
     - eco_format.rst
   * - release 1.1 ECO, output format and synchronizer, at 39afaac
     - top, base
     - routed, extracted
     - +6.7
     - 0
     - +7.9 (FF)
     - 0
     - 0
     - 2,761
     - eco_format.rst
   * - release 1.1 ECO, output format and synchronizer, at 39afaac
     - top, strip
     - routed, extracted
     - +34.1
     - 0
     - +5.9 (FF)
     - 0
     - 0
     - 2,702
     - eco_format.rst
   * - release 1.1, make signoff at 40289a0 from an empty build folder
     - lane, base
     - sign-off (SIGNOFF PASS, 28 checks)
     - +19.8
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 4,571
     - signoff_run.rst
   * - release 1.1, make signoff at 40289a0 from an empty build folder
     - top, base
     - sign-off (SIGNOFF PASS, 29 checks)
     - +6.7
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 2,586
     - signoff_run.rst
   * - release 1.1, make signoff at 40289a0 from an empty build folder
     - lane, strip
     - sign-off (SIGNOFF PASS, 29 checks)
     - +20.6
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 4,559
     - signoff_run.rst
   * - release 1.1, make signoff at 40289a0 from an empty build folder
     - top, strip
     - sign-off (SIGNOFF PASS, 30 checks)
     - +34.1
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 2,534
     - signoff_run.rst
   * - release 1.1, make signoff at 40289a0 from an empty build folder
     - top, base, ECO'd
     - sign-off (SIGNOFF PASS, 30 checks; --release PASS, 31)
     - +6.7
     - 0
     - +7.9 (FF)
     - 0
     - 0
     - 2,610
     - signoff_run.rst
   * - release 1.1, make signoff at 40289a0 from an empty build folder
     - top, strip, ECO'd
     - sign-off (SIGNOFF PASS, 30 checks, second call after the out-of-memory kill; --release PASS, 31)
     - +34.1
     - 0
     - +5.9 (FF)
     - 0
     - 0
     - 2,554
     - signoff_run.rst
   * - release 1.1, make signoff at 653b24e from an empty build folder, in one call
     - lane, base
     - sign-off (SIGNOFF PASS, 28 checks)
     - +19.8
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 4,571
     - signoff_run.rst
   * - release 1.1, make signoff at 653b24e from an empty build folder, in one call
     - top, base
     - sign-off (SIGNOFF PASS, 29 checks)
     - +6.7
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 2,586
     - signoff_run.rst
   * - release 1.1, make signoff at 653b24e from an empty build folder, in one call
     - lane, strip
     - sign-off (SIGNOFF PASS, 29 checks)
     - +20.6
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 4,559
     - signoff_run.rst
   * - release 1.1, make signoff at 653b24e from an empty build folder, in one call
     - top, strip
     - sign-off (SIGNOFF PASS, 30 checks)
     - +34.1
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 2,534
     - signoff_run.rst
   * - release 1.1, make signoff at 653b24e from an empty build folder, in one call
     - top, base, ECO'd
     - sign-off (SIGNOFF PASS, 30 checks; --release PASS, 31)
     - +6.7
     - 0
     - +7.9 (FF)
     - 0
     - 0
     - 2,610
     - signoff_run.rst
   * - release 1.1, make signoff at 653b24e from an empty build folder, in one call
     - top, strip, ECO'd
     - sign-off (SIGNOFF PASS, 30 checks; --release PASS, 31)
     - +34.1
     - 0
     - +5.9 (FF)
     - 0
     - 0
     - 2,554
     - signoff_run.rst

Lane picture
------------

runs/cfr_lane_route.png is the routed base lane of the release 1.0 build,
drawn by ``make lane-route-image`` from its final DEF. Besides the wiring
(M2 to M5) it shows the die outline (134.5 x 99.4 um), the four SRAM macros
with instance and master names, and a red mark outside the outline for every
signal pin. The pins are 153 on the north edge and 78 on the south edge on
M5, 33 on the west edge on M4, and none on the east edge. The picture was
redrawn in this form after the release run, from the same DEF, so it is no
longer the file that the Release runs record compares byte for byte. The two
top pictures are unchanged.
