Buffers and inverters that drive nothing
========================================

Release 1.2 must show that no buffer or inverter of its four routed levels
drives nothing. ``scripts/unloaded_cells.tcl`` reads one routed database and
lists every BUF, INV, CKINV and HB cell of the kit whose output has no net,
or a net with neither an input pin nor a port on it. It fails (exit 1) on
any such cell. Other core cells with an unloaded output are listed and
counted for information only. Tie cells, fillers, decaps, taps, the SRAMs
and the hardened lanes are left out by their LEF class. A database that
cannot be read, an edit that stops, or a design without standard cells or
without a single buffer gives ``NO RESULT`` and exit 2.

Release 1.1 and the release 1.2 trial lane
------------------------------------------

All seven databases were read on 2026-12-28 with the make targets of
``mk/unloaded.mk``, the reports going to ``build/unloaded`` instead of beside
the databases. The release 1.2 trial lane is the ``final.odb`` written at
00:21 UTC. For example:

.. code-block:: text

   make VARIANT=power UNLOADED_LANE_STEM=build/unloaded/lane_power check-unloaded-lane
   make VARIANT=strip UNLOADED_TOP_STEM=build/unloaded/top_strip check-unloaded-top
   make VARIANT=base UNLOADED_TOP_DB=build/cfr_top/base/eco/final.odb \
        UNLOADED_TOP_STEM=build/unloaded/top_base_eco check-unloaded-top

Every one of them fails:

.. list-table::
   :header-rows: 1

   * - database
     - buffers and inverters
     - driving nothing
     - of which dummy loads (clkload)
     - other cells with an unloaded output
   * - cfr_lane power (release 1.2 trial)
     - 6,233
     - 154
     - 0
     - 0
   * - cfr_lane base
     - 7,964
     - 503
     - 349
     - 0
   * - cfr_lane strip
     - 7,732
     - 332
     - 332
     - 0
   * - cfr_top base
     - 8,248
     - 216
     - 203
     - 0
   * - cfr_top strip
     - 7,763
     - 206
     - 193
     - 0
   * - cfr_top base, ECO
     - 8,352
     - 218
     - 203
     - 0
   * - cfr_top strip, ECO
     - 7,838
     - 207
     - 193
     - 0

Three groups of cells make up these counts:

- The clock tree's dummy loads (``clkload*``, BUFx12 and inverters) have
  their input on a clock net and no output net. Release 1.2 builds its trees
  with ``-dont_use_dummy_load``, so the trial lane has none.
- Synthesis left cells whose outputs no cell reads. In the base lane (and the
  trial lane, which shares its netlist) 154 BUFx2_ASAP7_75t_L cells in
  ``iteration[0].u_iteration`` (25) and ``iteration[0].u_iteration/u_delay``
  (129) drive ``stage_data`` bits. Both tops carry 13 INVx1_ASAP7_75t_R in
  ``u_ring_node`` driving ``cmd_data[19]`` to ``cmd_data[31]``. The strip
  lane has no such cells.
- The ECO'd tops keep the released clock buffers of the ring cluster whose
  loads the ECO moved away, with their outputs unconnected. The base has two
  (``clone_1_clkring_cluster`` and ``clone_2_clkring_cluster``, BUFx12 on
  ``net4122`` and ``net4121``), the strip one (``clone_1_clkring_cluster``
  on ``net3780``). The strip top has no ``clone_2``.

The written netlists agree for the two synthesis groups. In
``build/cfr_lane/base/final.v`` the net ``stage_data[112]`` appears in its
wire declaration and on the Y pin of ``iteration[0].u_iteration/_186_``
only, and in ``build/cfr_top/base/final.v`` the net ``cmd_data[23]`` in its
declaration and on the Y pin of ``u_ring_node/_0634_`` only.

The bad input
-------------

``make VARIANT=power check-unloaded-bad`` adds a BUFx2_ASAP7_75t_R and an
INVx2_ASAP7_75t_R to the trial lane (``tests/cases/unloaded_buffer.tcl``),
both on the first driven signal net, each with an output net of its own and
no load. The check failed with 156 cells driving nothing, the lane's 154 and
both added cells by name, which is what the target requires. The trial lane
fails anyway, so the target checks the two names in the report and not only
the exit status.

Further edits were run once by hand and are not kept. A missing file, a
file that is not a database, an edit that removes every instance and an edit
with a Tcl error each gave ``NO RESULT`` and exit 2. An edit that removed the
trial lane's 154 buffers gave ``PASS``, and a NAND2 and a full adder added
with unloaded outputs were counted as two other cells.

Open points
-----------

Release 1.2 can pass only after the 154 lane buffers and the 13 ring node
inverters are removed (or their outputs used), and the top's ECO must not
leave released buffers without loads. The other three release 1.2 databases
did not exist at the time of these runs. The targets test that the database
exists but not that it is current. A buffer whose only loads are cells that
drive nothing themselves is not reported.
