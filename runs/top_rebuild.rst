Top rebuilds after the first release run
========================================

The first release run (315b5b6) left the tops of both revisions open on LVS ``wells`` and the
strip's top on two slew pins (runs/signoff_run.rst). Both tops were rebuilt
three times since, in the release build folder with ``make signoff`` or its
make targets, which rerun only the stages whose inputs' content had changed.
The third rebuild signed both tops off (see Third rebuild). The second time
``make signoff`` was stopped once the layouts were done (the base top's
finish stage had failed, see below), and the base top's remaining stages,
both tops' sign-off runs and our own checks were run one by one. The lanes were not
rebuilt (see Lanes kept).

First rebuild (965828b)
-----------------------

Three changes went in together:

- The top's taps and end caps are ``TAPCELL_ASAP7_75t_L``, the lanes' own
  master, so that the n-well check counts the lanes' taps
  (runs/top_lvs.rst).
- Slew repair on global routing parasitics takes M6 at 0.26 fF/um at the top
  (``repair_layer_caps`` in ``flow/cfr_top/back_end.tcl``), and timing repair
  after it the platform's 0.176. Long, mostly-M6 nets of both routed tops
  extract at a median of 0.10 fF/um in the channels and up to 0.28 fF/um
  over the lanes, between the lanes' M6 supply pins (SPEF capacitance over
  DEF length). On the strip top's global routing database, that estimate let
  ``repair_design`` find 32 more slew misses and bring ``place2433/A`` from
  210 to 63 ps.
- ``make signoff`` starts the strip's top once the base top's clock tree
  stage has confirmed its stitched database, instead of after the base top's
  routing.

The base top then passed its whole sign-off run: ``SIGNOFF PASS cfr_top: 28
passed`` (setup +18.3 ps, hold +5.7 ps at SS and +2.2 ps at FF in its routed
timing). Flat timing of the base passed with 0 misses.

Flat timing of the strip failed by 3.9 ps at SS, inside lane 3:

.. code-block:: text

     2   56.3  315.3   89.9  800.9 ^ place2325/Y (BUFx3_ASAP7_75t_R)
     1    0.6   45.9  356.1 1157.0 ^ u_lane3/hold4167/Y (HB4xp67_ASAP7_75t_R)
   ...
                              -3.9   slack (VIOLATED)

The ``gain_valid`` broadcast reaches lane 3 with a 315 ps edge, and the hold
delay cell behind the lane's pin takes 356 ps with it. The lane's view does
not follow the input slew into that cell, so the top's own timing read the
path as met. With the driver on its SLVT twin, the same flat session gave
+61.4 ps on that endpoint.

The cause is wider than one net. The lanes' views carry no transition limit
on their inputs, so neither the flow's repair nor the sign-off held the
lanes' pins to one. With the kit's 320 ps held on every pin of the top, the
strip's routed top showed 75 lane input pins over it, up to 838.8 ps
(``u_lane2/scan_in[2]``), and the base's up to 827.2 ps
(``u_lane2/scan_in[4]``). The top's SDC of both modes now sets
``set_max_transition 320 [current_design]``, which the flow repairs against
and the sign-off's ``electrical`` check judges.

Second rebuild (416cc4e)
------------------------

With the transition limit, both tops were built again from their floorplans.
The base top's finish stage first stopped in the hold buffer report, on a
register whose name begins with ``input`` (fixed at 2dd15fd, and the stage
run again).

.. list-table:: Routed timing (``final_timing.rpt``, extracted, ps)
   :header-rows: 1

   * - figure
     - base
     - strip
   * - setup at SS, global routing
     - +15.5
     - +0.9
   * - setup at SS, routed
     - +44.4
     - +39.0
   * - hold at SS, func / shift
     - +9.8 / +10.1
     - +24.6 / +19.6
   * - hold at FF
     - **-4.8** (2 endpoints)
     - **-1.8** (1 endpoint)
   * - pins over 320 ps at SS, after the Vt swaps
     - **8**, worst 368.7 (``u_lane3/scan_in[6]``)
     - **5**, worst 353.4 (``place2588/A``)
   * - hold buffers
     - 2,192
     - 2,300
   * - cells with taps, fill left out
     - 22,421
     - 21,829

Against the 75 lane pins over the limit before, 8 and 5 pins remain, at most
49 ps over. Repair on global routing parasitics aims at 256 ps (a 20% margin)
and these nets still extract heavier. Their drivers are inside the lanes or
already on SLVT, so the Vt stage cannot help further.

Both FF hold misses are on the log SRAM's data inputs
(``u_block_log/u_log/u_macro/wd_in[59]`` and ``[58]``), from
``u_gain_pipe/log_clip_count``. Hold is repaired at FF on global routing
parasitics with a 20 ps margin, and these inputs lost 22 to 25 ps to
extraction. The Vt stage swaps hold paths at SS only.

Sign-off of this build
----------------------

Both tops' whole sign-off runs were made in the project's folder on this
build, with ``--record``, before the pending rows below were written:

.. code-block:: text

   SIGNOFF FAIL cfr_top (not signed off): 27 passed; failed: slack, electrical;
     not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL cfr_top_strip (not signed off): 28 passed; failed: slack, electrical;
     not applicable: antenna, rebuilt, faults, record

   fail slew/func/SS: 8 pins over; worst u_lane3/scan_in[6] 0.3687 ns (at most 0.32)
   fail hold/func/FF: -0.004756 ns, u_gain_pipe/log_clip_count[43]$_DFF_P_/QN
        to u_block_log/u_log/u_macro/wd_in[59]; 2 of 5982 endpoints miss
   (cfr_top; the strip: 5 pins at SS, worst place2588/A 0.3534 ns, 16 at FF
    on u_config_bridge's scan enable at 0.3251 ns; hold -0.001755 ns, 1 endpoint)

LVS passes at both tops (``0 n-wells reach no tap``), and so do DRC, IR drop
(2.06% / 1.99% at the base, 1.98% / 1.76% at the strip), clocks and the
function checks (18 of 20 control mutants caught). The failed items stand in
signoff/pending; ``signoff run ... --only electrical,slack`` on each top then
gave ``SIGNOFF PARTIAL ... open: slack, electrical``.

The lanes' ``--release`` runs at 416cc4e, in the project's folder:

.. code-block:: text

   SIGNOFF PASS cfr_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cfr_lane_strip: 30 passed; not applicable: antenna, rebuilt, levels, faults

Our own checks on this build, in the release build folder:

.. list-table::
   :header-rows: 1

   * - check
     - base
     - strip
   * - flat timing
     - **fails**: hold -4.8 ps at FF (the SRAM path above); setup +19.8 ps,
       hold +23.9 ps at SS; port registers -33.9 to +34.3 ps from the mean
     - **fails**: hold -1.8 ps at FF; setup +20.6 ps (the -3.9 ps of the
       first rebuild is gone), hold +19.3 ps at SS
   * - clock tree, floorplan, floorplan figures, SLVT (0.60%), scan shift
     - pass
     - pass
   * - frozen netlist (top), pin comparison
     -
     - pass
   * - IR split, VDD / VSS
     - 2.37% / 2.30%, pass
     - 2.29% / 2.07%, pass

Lanes kept
----------

The lanes' stages read ``flow/common/setup.tcl``, ``global_route.tcl``,
``global_route_hold.tcl`` and ``hold_classes.tcl``, which changed only by a
procedure that does what the old call did where a level names no layer
capacitances, and by the hold report's name test. ``make KEEP_BUILT=1`` took
the built lanes as current instead of rebuilding them. To show that this
changes nothing, the base lane's global routing and global routing hold
stages were run again with the new scripts from its ``hold.odb``: the logs
match line for line and the DEF written from the new
``global_route_hold.odb`` is byte-identical to the kept one's. The lanes'
``--release`` runs on this build pass (below).

Not done
--------

- No ``make signoff`` from a clean clone was made at this commit; release
  1.0's clean run stands for that (runs/signoff_run.rst).
- The ``--release`` runs of the tops were not made, since both have open
  items, which the release bars refuse.

Trial for the next build
------------------------

Both tops were run again from their clock tree databases in a scratch
folder with a 30 ps hold margin and a 40% slew margin at global routing
(``hold_margin`` and a slew margin in the top's back-end settings; not
committed). The strip's detailed routing was ended by the system (killed)
while the machine's memory was shared with two sign-off runs. The base top
reached routed timing:

.. list-table:: Base top, routed timing (ps)
   :header-rows: 1

   * - figure
     - this build
     - trial
   * - setup at SS
     - +44.4
     - **-16.2** (TNS -484.2), at ``in_data`` to ``u_input_stage/lane_data``
   * - hold at SS / FF
     - +9.8 / -4.8
     - +10.7 / +9.7
   * - pins over 320 ps at SS
     - 8
     - 0
   * - hold buffers
     - 2,192
     - 2,948

Both open items close in the trial, but the 30 ps margin added 756 hold
buffers (632 on scan hops, 96 on port paths), and the input port paths then
miss setup. The next
build should keep the wider margin for the SRAM inputs only, where the
extraction loss was seen. The trial was not signed off.

Third rebuild (737ecbb, a5c80de)
--------------------------------

Two changes from the trial above went into the flow, and one more came from
what the rebuilt strip showed:

- Slew repair at global routing aims 40% under each limit
  (``repair_slew_margin`` in ``flow/cfr_top/back_end.tcl``), as in the
  trial. The pins left over at 416cc4e sat on single-load nets of about
  150 um whose own resistance set the edge (``u_lane3/scan_in[6]``: a
  BUFx3 driving 40.7 fF over 150 um, 369 ps at the lane's pin), and at FF
  on a scan enable with 126 loads whose pin capacitance is 15% higher at FF
  than at SS, where repair runs.
- Only the SRAMs' inputs get the wider hold margin. Hold repair after the
  tree sees a hold uncertainty of 23 ps on the SRAMs' clock pins (the SDC's
  8 ps and 15 more) through ``macro_hold_settings`` in
  ``flow/common/setup.tcl``; sign-off reads the SDC alone. On the
  416cc4e layout, that setting moved the log SRAM's ``wd_in[59]`` from -4.8
  to -19.8 ps at FF in a scratch session, as it should. Moving the path's
  buffer to its regular-Vt twin instead gave 1 ps, so a swap could not
  close it.
- The Vt stage now also swaps for FF hold (``flow/common/vt_swap.tcl``). The
  slow pass lists the cells with less than 50 ps of setup slack at SS; a
  fast pass for each mode, in a session of its own at FF, takes the swaps
  so far and moves data cells on the worst FF hold path, outside that list,
  to their regular-Vt twins until hold has 5 ps. The strip's top first read
  -0.1 ps of hold at FF in shift mode on ``in_data[204]``, through one
  hold cell and the port's buffer. Six buffers of the input stage moved to
  RVT, which gave +5.6 ps (func) and +1.4 ps (shift) in the flow's own timing.

The tops were built again from their clock tree databases. Those stages
read none of the changed settings, and ``make KEEP_BUILT=1`` took them
as current. The lanes were kept as before. Their Vt stage ran again with
the new script: it chose no swap (FF hold +8.3 and +5.6 ps, above the
5 ps margin), so the finish stage found its inputs unchanged. The release
run at 9987184 (runs/signoff_run.rst) later rebuilt every level of both
revisions from the RTL, on a machine with an empty build cache, and gave the
same figures and the same routed pictures as this build.

.. list-table:: Routed timing (``final_timing.rpt``, extracted, ps)
   :header-rows: 1

   * - figure
     - base
     - strip
   * - setup at SS, global routing
     - +15.8
     - +1.0
   * - setup at SS, routed
     - +6.7 (``u_joint_gain/input_peak[1]`` to ``sum[18]``)
     - +34.1
   * - hold at SS, func / shift
     - +9.0 / +15.3
     - +27.4 / +23.7
   * - hold at FF, func / shift
     - +8.5 / +8.5
     - +5.6 / +1.4
   * - pins over their slew limit at SS
     - 0
     - 0
   * - FF hold swaps
     - none
     - 6 (``input2789`` to ``input2794``, BUFx4 to RVT)
   * - hold buffers (scan hop, port, SRAM input, functional)
     - 2,203 (1,601, 589, 0, 13)
     - 2,321 (1,625, 483, 25, 188)
   * - cells with taps, fill left out
     - 22,830
     - 22,250

Setup at the base's top fell from +44.4 to +6.7 ps. The worst path now
lies inside the joint gain's adder tree, which the 40% slew margin
buffered more; it is met and was left as it is.

Sign-off of this build
~~~~~~~~~~~~~~~~~~~~~~

The first whole runs passed every check but ``slack`` and ``electrical``,
which failed only because their pending rows had nothing left under them
(``nothing fails under the pending row ... remove the row``). They were
stopped, the four rows removed from signoff/pending, and both runs made
again whole, in the project's folder, with ``--record``:

.. code-block:: text

   SIGNOFF PASS cfr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cfr_top_strip: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table:: Sign-off figures (ns, %)
   :header-rows: 1

   * - item
     - base
     - strip
   * - setup, func, SS
     - 0.006651
     - 0.034111
   * - hold, func, SS / FF
     - 0.008993 / 0.00852
     - 0.027385 / 0.005579
   * - hold, shift, FF
     - 0.00852
     - 0.005579
   * - slew, worst pin at SS / FF
     - 0.2878 / 0.2688 (``u_lane0/gain[6]``)
     - 0.2946 / 0.2432 (``place2448/A``)
   * - clock at port registers, SS / FF (from the mean, at most 0.04545)
     - 0.021761 / 0.033345
     - 0.025614 / 0.032149
   * - clock pin slew at TT (at most 60 ps)
     - 50.5 ps
     - 45.5 ps
   * - IR drop VDD / VSS (at most 2.4%)
     - 2.0631 / 1.9904
     - 1.9809 / 1.7563
   * - power (sustained workload, estimate)
     - 221.8 mW
     - 221.5 mW

DRC (175 of the die's 871 windows, the check's sample), LVS, clocks,
mutants and every other check pass at both tops.

Our own checks on this build, in the project's folder:

.. list-table::
   :header-rows: 1

   * - check
     - base
     - strip
   * - flat timing
     - pass: setup +6.7 ps at SS; hold +25.2 ps at SS and +8.3 ps at FF;
       0 misses in 4 sessions
     - pass: setup +20.6 ps at SS (inside lane 0); hold +19.3 ps at SS and
       +3.4 ps at FF; 0 misses
   * - clock tree, floorplan (routed), floorplan figures, scan shift (72
       chains and the lanes'), SLVT (block 0.61% / 0.60%)
     - pass
     - pass
   * - frozen netlist (top), pin comparison
     -
     - pass
   * - IR split, VDD / VSS
     - 2.371% / 2.302%, pass
     - 2.294% / 2.070%, pass

Flat timing reads 2.2 ps less FF hold at the strip than the top's own
timing, on the input ports' paths: the top's margin there is thin, but met.
