Lane hold margin and hold buffers
=================================

The first routed lane carried 5,086 hold buffers, more than a fifth of its
cells, after its hold margin was raised from 15 to 22 ps. The margin had
been raised because flat timing across a hierarchy was said to read hold
inside a hardened block 4 to 6 ps worse than the block alone.

What the hold buffers were for
------------------------------

``flow/common/hold_classes.tcl`` sorts every hold buffer by the path that it
sits on. It follows the buffer's chain back to its driver and forward to its
loads: a chain that ends on a scan input (SI) is a scan hop, one that ends on
a macro pin a macro input, one that starts at a port or its port buffer or
ends at an output buffer a port path, and the rest functional. The finish
stage writes the count beside the routed database (hold_buffers.rpt).

.. code-block:: text

   cfr_lane, first routed pass (hold margin 22 ps, BUFx2 only)
   scan hop       4508
   macro input       0
   port            550
   functional       28
   total          5086

Almost all of them delay the hop from one scan flop's QN to the next one's
SI, which has no logic and needs the whole margin in cells. The SRAM inputs
needed none, since their write data already pass through the writer's
registers and muxes.

Was the margin needed?
----------------------

No. The flat timing run of the first routed pass (``make check-flat-timing``,
both routed netlists and SPEFs) read the lanes' own hold at FF as +11.7 ps,
exactly the figure of the lane alone. The 4 to 6 ps that the margin was
raised for did not show in this design, so it went back to 15 ps.

The lane's clock pin was also to be built with the top tap's transition.
We drove it with the tap's BUFx4 in the lane's constraints, and the
sign-off's ``sdc`` check failed it, since the specification gives every
input of the lane, its clock included, a BUFx2 driver:

.. code-block:: text

   fail driver/func: clk: driven by BUFx4_ASAP7_75t_L, and the specification has BUFx2_ASAP7_75t_R

The clock pin keeps the specification's driver. The tap and the lane's
root buffer are common to every register of the lane, so their transition
moves the insertion delay and not the hold of paths inside the lane.

Fewer cells for the same delay
------------------------------

The kit's hold delay cells (HB1xp67 to HB4xp67) fall under the platform's
bar on ``*xp*`` cells. The hold repair steps now lift that bar for them. An
HB4xp67 takes 0.102 um2 and gives a scan hop two to three times the delay
of a BUFx2 (0.073 um2), so the repair picks it for nearly every hop.

Results
-------

.. list-table::
   :header-rows: 1

   * - hold buffers (routed lane)
     - first pass, 22 ps, BUFx2
     - 50% outline, 15 ps, delay cells
   * - scan hop
     - 4,508
     - 1,385
   * - macro input
     - 0
     - 0
   * - port
     - 550
     - 152
   * - functional
     - 28
     - 1
   * - total
     - 5,086 (371 um2)
     - 1,538 (about 157 um2)
   * - hold WNS at FF, routed and extracted
     - +11.7 ps
     - +6.8 ps

The second column is `make lane-route` at commit af0170f (hold_buffers.rpt
and final_timing.rpt of that run). The scan hops that remain each need one
delay cell, and the port paths are inputs with a 0 ps minimum input delay
whose first register lies next to the pin. The figures of the signed-off
lane come from the `make signoff` run and stand in the README.
