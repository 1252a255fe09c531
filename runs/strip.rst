Strip revision
==============

The strip revision gives the east 5% of the block's length to the DAC
calibration block. Both levels start from the base's signed-off,
scan-stitched netlists (``scripts/strip_start.tcl`` writes them from the
base's ``scan_stitch.odb`` without taps), so nothing is synthesized or
stitched again. The lanes keep their height and get narrower, the hub moves
west, and the north, south and west pins stay where the base put them.

Outline
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - strip
   * - top die
     - 665.280 x 120.960 um
     - 632.016 x 120.960 um (95.0% of the base's length)
   * - lane die
     - 134.514 x 99.360 um
     - 129.384 x 99.360 um
   * - lane routed utilization, fill left out
     - 50.75%
     - 52.7% (limit 55%)
   * - channels (west, between lanes, north and south)
     - 10.584, 10.638, 9.720 um
     - 10.584, 10.584, 9.720 um
   * - hub length
     - 82.6 um
     - 59.6 um

The lane's core is sized for 52% of the base's, which leaves room under 55%
for the hold buffers and repair that the narrower lane needs. The four lanes
give up 20.5 um together and the hub 23.0 um.

The lane buses reach partitions that no longer sit under their pins. The
staging flops stay in their exclusive fences under the pins, so the buses
from the pins to the flops are as in the base. Lane 3 sits 15.6 um west of
its base place and is 5.1 um narrower, so its staging fences run 18.8 um past
its east edge, and the wires from those flops to its pins run west in the
channels. They are timed at the same port budgets. In the strip, lane 3's staging fences reach into the hub,
so the hub's fence gives up their rows as far east as they run
(``flow/cfr_top/floorplan.tcl``).

What the first build found
--------------------------

- **Parasitics of a flat database.** The strip's levels are read from flat
  netlists, whose names (``u_writer/_175_``) contain the hierarchy divider
  as a character. ``read_spef`` took it for a path and left 25,802 of the
  lane's drivers without parasitics, so the first routed timing read a false
  -27.5 ps of hold at FF on the SRAM inputs and the lane's views had no wire
  delay. The flow now escapes the dividers while a SPEF is read
  (``read_parasitics`` in ``flow/common/setup.tcl``); only the 332 dummy
  clock loads stay bare. The sign-off's own extraction was not affected (0 of
  31,671 nets without parasitics in its ``parasitics`` check).
- **Bumps at the cut.** With the last pad of each row dropped because it
  overhung the new east edge by 1 um, the top read 2.46% (VDD) and 2.41%
  (VSS) at the hub's SRAMs. The chip's bump grid stays where it is, so a pad
  whose centre still lies on the die now feeds the straps under it: 315 VDD
  and 306 VSS points.

- **Slew on two long top nets.** The strip's top passed every
  check but ``electrical`` and LVS ``wells`` in its trial sign-off: two pins
  were over 0.32 ns at SS. place2433/A read 0.338 ns at the far end of
  144 um of wire from ``u_lane2/scan_out[2]``, and place2325/Y 0.323 ns on
  the ``gain_valid`` broadcast to lanes 2 and 3. Both nets run about 140 um
  on M6 over the lanes, between the lanes' M6 supply pins, and extract at
  about 0.25 fF/um against the platform's 0.176. The top's slew repair now
  takes M6 at 0.26 fF/um, and the tops were rebuilt (runs/top_rebuild.rst).
  That rebuild also showed that the lanes' input pins had no transition
  limit at all, which the top's SDC now sets.

Checks of the strip
-------------------

Besides the sign-off of both levels (configurations ``cfr_lane_strip`` and
``cfr_top_strip``, each with a ``[frozen]`` table that holds the logic, the
ports and, at the top, the pin order to the base's stitched netlist),
``make signoff`` runs these checks on the strip:

.. list-table::
   :header-rows: 1

   * - check
     - what it holds
   * - ``check-netlist-frozen-lane``, ``-top``
     - every logic cell, its function and inputs (through repeaters), the
       ports and every scan chain in order, against the start netlist; the
       bad input (one gate changed, two SI nets swapped) fails as it must
   * - ``check-pins-strip``
     - name, edge, layer and position of every top pin against the base's
       routed top; north, south and west pins fixed, east pins on the new
       edge; the bad input (in_data[100] one track east) fails as it must
   * - scan shift, flat timing, clock tree, floorplan, floorplan figures,
       SLVT, IR split
     - as on the base, through ``make strip-check-NAME``
