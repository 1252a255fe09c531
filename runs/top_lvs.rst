Top LVS, n-well taps
====================

The top's whole sign-off run failed ``lvs`` on one item, ``wells``, with
780 n-wells that reach no tap. Every other item of the check passed:

.. code-block:: text

   fail wells: 780 n-wells reach no tap (fill every row): 559.872,63.72 um,
        401.76,63.72 um, 559.872,70.74 um, 559.872,65.88 um, 559.872,80.46 um and 775 more
   note: traced to their pins, and not checked inside: cfr_lane

The reported points lie on the centre lines of lane 2 (x = 401.76 um) and
lane 3 (x = 559.872 um). We checked the top's GDS
(build/cfr_top/base/final.gds, the file of that run by its SHA-256) with
KLayout's Python module to see whether the lanes' taps are missing, renamed
or only not counted.

Cell names and counts
---------------------

The top's GDS is streamed from its DEF with the kit's three GDS files and the
lane's final.gds, and a cell that two of them define could in principle come
out renamed. None did. No cell name in either GDS carries a ``$`` suffix,
and the lane cell in the top's GDS is the lane's own, instance for instance.

.. list-table::
   :header-rows: 1

   * - cell
     - tap cells
     - cell instances
   * - ``cfr_lane`` in the lane's GDS
     - 1,678 ``TAPCELL_ASAP7_75t_L``
     - 702,504
   * - ``cfr_lane`` in the top's GDS
     - 1,678 ``TAPCELL_ASAP7_75t_L``, at the same transforms
     - 702,504, the same cells and counts
   * - ``cfr_top``, its own instances
     - 5,309 ``TAPCELL_ASAP7_75t_R``
     - 878,505, of them 4 of ``cfr_lane``

The merge does leave one artefact. KLayout adds the lane's copy of each kit
cell to the kit cell of the same name, so all 146 kit cells that the lane
uses carry every shape twice in the top's GDS (the 21 that only the top uses
are single). Restoring them to the kit's layout (a post-merge KLayout step on
a copy) changed nothing in the check: ``signoff run`` on a copy of the top's
configuration with that GDS, ``--only lvs``, again reported exactly 780
n-wells at the same points, with the other six items passing (286 s).

N-wells and taps
----------------

We merged the n-well layer (1/0) over the flattened hierarchy and matched
each n-well with the tap cells that touch it:

.. list-table::
   :header-rows: 1

   * - n-wells
     - count
     - touching a lane tap
     - touching a tap of the top
   * - in one lane (lane cell alone)
     - 195
     - 195
     - (none placed)
   * - inside the four lane outlines
     - 780
     - 780
     - 0
   * - outside the lanes
     - 1,028
     - (none placed)
     - 1,028

Every n-well of the GDS touches a tap cell. The 780 that the check reports
are exactly the lanes' n-wells, and each holds lane taps only, so the check
counts the top's own tap instances and not those inside the lane cell. The
lane's own run passes ``wells`` on the same lane GDS (SHA-256 ed22e705...,
the file that the top's run also read).

Cause and fix
-------------

The lane places ``TAPCELL_ASAP7_75t_L`` and the top placed
``TAPCELL_ASAP7_75t_R``. The check counts a cell as a tap only if its master
is one that the top's own database places, so the lanes' taps did not count.
We swapped every tap and end cap of the signed-off base top (5,177 cells) to
``TAPCELL_ASAP7_75t_L`` on a copy of its database, streamed the GDS again
with the same merge, and ran ``signoff run signoff/cfr_top.toml --only lvs``
on it. All seven items passed, ``wells`` included (340 s). The unchanged
layout, run again beside it, still gave 732 (343 s).

In the kit's GDS the two masters draw the same shapes on every layer but
one, the low-Vt marker (98/0), which only ``TAPCELL_ASAP7_75t_L`` draws
(compared with KLayout's Python module). Neither holds a transistor, so the top now places the lanes' master
(``flow/cfr_top/taps.tcl``), as the lane does from the first flavour of the
kit's list. Both tops were rebuilt with it, and the ``tool:`` rows of both
were removed.

Runs
----

.. list-table::
   :header-rows: 1

   * - figures
     - run
   * - failing item and notes
     - the top's whole sign-off run on record (build/signoff/cfr_top)
   * - cell names, counts, n-wells
     - KLayout Python on build/cfr_top/base/final.gds and
       build/cfr_lane/base/final.gds
   * - the same 780 with kit cells restored
     - ``signoff run <copy of the top's configuration> --only lvs`` on the
       restored copy of the top's GDS

   * - 732 n-wells on the closure run's layout with signoff 1.6d
     - ``signoff run signoff/cfr_top.toml --only lvs`` (362 s), six of seven
       items passing and ``wells`` failing at the lanes' centre lines as
       before

   * - 732 n-wells on the first release run's layout (315b5b6), run again
     - ``signoff run signoff/cfr_top.toml --only lvs`` (343 s)
   * - ``wells`` passes with the top's taps on the lane's master
     - the same run on a copy of the first release run's top with its taps swapped
       and its GDS streamed again (340 s, seven of seven items)

The duplicated kit shapes of the merge are left as they are, since they do
not cause the failure.
