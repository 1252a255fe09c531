Top placement
=============

The top was placed with the lanes as hard macros, from a LEF and slow and
fast Liberty views that ``make top-lane-views`` writes from the placed lane
(one OpenROAD session a corner, from the lane SDC without its driving cell).
The base die is 700.92 x 127.17 um (5.5 to 1) and the strip die exactly 95%
of that, 665.87 um long.

.. list-table::
   :header-rows: 1

   * - 
     - base
     - strip
   * - lane x origins (um)
     - 11.66, 169.78, 327.89, 486.00
     - 11.66, 156.38, 301.10, 445.82
   * - west, between-lane, north, south channels
     - 11.66, 10.37, 10.80, 10.80 um
     - the same
   * - hub
     - from x 644.11, 55.7 um long
     - from x 590.54, 74.3 um long
   * - top cells, area
     - 12,870, 1,970 um2
     - 12,774, 1,944 um2
   * - setup WNS, TNS
     - -0.3 ps, -0.6 ps (two endpoints)
     - +27.5 ps, 0
   * - into the lanes, from ``in_*``, to ``out_*``
     - +14.7, +332.9, +403.2 ps
     - +118.4, +316.5, +328.1 ps

Staging flops sit in exclusive fences in the outer eight rows of the north
and south channels, right under their pins. The 38 flops that drive three or
more lanes (reset repeater, last stages of the gain and configuration buses)
are placed at the north end of the channel between ``u_lane1`` and
``u_lane2``. A fence holds the hub logic during global placement and is
released before legalization.

The first pass had no setup repair after global placement and read about
-315 ps before legalization, on the long wires between the hub and the far
lanes. With ``repair_timing -setup`` in the repair stage the base ends at
-0.3 ps. Its worst path starts at the single core reset repeater and ends at
an output staging flop, through an inverter and eight buffers, the last a
BUFx2 driving 32 loads at a 198 ps slew::

    -0.3   unit_reset_n  ->  u_output_stage/out_data[219]  (base)
    +5.2   u_config_bridge/core_read_addr  ->  u_joint_gain/read_data

Both revisions are inside the target of -45 ps. The reset and the shared last
stage of the gain and configuration buses each drive all four lanes from one
flop. When the lane was briefly 234 um wide those nets missed by -100 to
-300 ps, so replicating that stage for each lane is the next RTL change if
the strip grows.

Not run: the lane views come from the placed lane, not the routed one, so the
top's figures at the lane pins are estimates. Scan ports carry no timed path
until the chains are stitched. IR drop, routing and hold after a tree are not
run.
