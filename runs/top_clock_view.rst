Top timing view, clock insertion
================================

The top's Liberty views gave ``clk`` a maximum clock tree path below its
minimum (298.2 against 443.5 ps at SS for a rising edge). A chip that
balances its tree on these two figures would have placed the block's
insertion about 220 ps early.

Cause
-----

``write_timing_model`` measures the clock tree path with the SDC's derates
removed and takes every register clock pin as a sink: the top's 2,164
``clk`` flops, the two SRAMs' clock pins and the four lanes' ``clk`` pins.
For a lane it adds the lane view's own clock tree path to the arrival at the
lane's pin when it picks the earliest and the latest sink, but it then writes
only the top's share of that sink's latency. The latest ``clk`` sinks are the
lanes' registers, so the maximum lost the lane's internal 219.4 ps at SS and
was left with the spine's delay to a lane pin. The minimum happened to be a
top flop, and ``ring_clk`` reaches no lane, so those figures were right.

We confirmed this in two ways. With the derates unset,
``report_clock_latency -include_internal_latency`` gives every written figure
of both clocks at all three corners to 0.1 ps, and it splits the SS maximum
into 298.2 ps of network latency at ``u_lane3/clk`` and 219.4 ps inside the
lane. A lane view with its clock tree path groups taken out made the writer
pick the lanes' pins (272.7 ps) as the earliest sinks and a top SRAM
(497.7 ps) as the latest, with no other arc of the top's view changed.

The writer has no option for this, and moving the lane's internal delay onto
its pin in the SDC would count it twice in every lane arc.

Fix
---

``flow/cfr_top/views.tcl`` now writes both clock tree path groups of each
clock pin again after ``write_timing_model``. It takes the earliest and
latest arrival of each edge over all register clock pins, without derates as
the writer measures, and adds the lane view's clock tree path at each lane
pin. The ``ring_clk`` figures must come out within 0.5 ps of the writer's,
and the stage stops otherwise. Each corner's figures are listed in
``views/cfr_top_CORNER_insertion.rpt``. A lane view without its clock tree
path stops the stage (FLW-0083, run below).

Figures
-------

Rising edge / falling edge at the block's ``clk`` pin, ps. SRAM clock pins
rest on the typical-only SRAM view, so the figures are estimates.

.. list-table::
   :header-rows: 1

   * - corner
     - min, before and after
     - max before
     - max after
   * - SS
     - 443.5 / 487.0
     - 298.2 / 342.9
     - 517.6 / 586.5
   * - TT
     - 337.4 / 365.1
     - 243.5 / 263.5
     - 406.6 / 436.8
   * - FF
     - 273.4 / 286.2
     - 210.4 / 226.3
     - 341.6 / 361.2

``ring_clk`` is unchanged: 406.2 to 428.5 ps at SS, 324.3 to 340.9 at TT and
272.7 to 292.8 at FF (rising edge).

Runs
----

All on copies of the first release run's top (315b5b6) (``final.odb`` and ``final.spef`` of
the base revision) with the lane views of the same build, one session a
corner (``openroad -threads 4 flow/cfr_top/views.tcl``):

- the previous script at each corner: libraries byte-identical to the
  release views;
- ``report_clock_latency -include_internal_latency`` and the sinks' arrivals
  by class, with and without derates, at each corner;
- the previous script with the lane's SS view stripped of its clock tree
  path groups;
- the new script at each corner: the figures above, every other line of the
  three libraries unchanged, the abstract LEF unchanged;
- the new script with the stripped lane view: FLW-0083, as it must.

Not done: the views of the rebuilt tops are written by ``make handoff`` and
are recorded in the release run. Shift mode has no view of its own and was
not measured.
