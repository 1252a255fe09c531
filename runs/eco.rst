Post-route repair, lane trial
=============================

The routed base lane passes sign-off except for slew at FF. One 106-pin net
of the pulse generator (``iteration[0].u_iteration/u_pulse/net1998``, driven
by ``place1998``, a BUFx10) runs 20 um west of its driver, and its far loads
see up to 338 ps against Liberty's 320 ps. Repair before routing runs at SS on
estimated wires, where the net passed. The only repair after routing was the
SLVT swap, which changes no wire, so we added a post-route repair stage that
works on extracted parasitics at each corner that sign-off judges.

How the stage works
-------------------

The stage sits between detailed routing and the SLVT swaps, so the swaps,
fill, GDS and extraction all follow it. It runs once per corner, FF first
(where slew and hold bind), then TT and SS. Each corner takes two sessions:
the first extracts the database before it and writes a SPEF file, and the
second reads that file with the corner's views and repairs. Extraction never
runs in the session that saves, because it drops the router's patches. The
platform has one set of extraction rules, so one SPEF file serves every
corner.

A repair session runs repair_design with the level's slew and capacitance
margins. On extracted parasitics, repair_design finds the slow net but
estimates new wires from wire load models (EST-0027) and leaves the net as it
is, so the stage then moves every load above half the limit on such a net to
a new buffer at the loads' centre. Hold is repaired with the level's hold
margin, and setup only at SS and only if asked. Every cell that the repair
left alone is locked around detailed_placement, nets whose pins changed or
whose cells moved lose their wires, and detailed_route routes them. The
settings come from the level's back_end.tcl:

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - use
   * - ``eco_repairs``
     - ``design hold``
     - any of ``design``, ``hold``, ``setup`` (setup at SS only)
   * - ``eco_slew_margin``, ``eco_cap_margin``
     - 10, 10
     - repair_design margins (%)
   * - ``eco_hold_margin``
     - ``hold_margin``
     - hold slack aimed for (ps)
   * - ``eco_setup_margin``
     - 0
     - setup slack aimed for (ps)
   * - ``eco_split_buffer``
     - BUFx6f in the first flavour
     - buffer for a split net
   * - ``eco_route_threads``
     - 4
     - detailed routing threads

Lane trial
----------

The trial ran on a copy of the lane's ``detail_route.odb`` in
/var/cache/umbrette/eco/lane, through ``mk/eco.mk``. A small makefile there (``trial.mk``) includes
the Makefile and ``mk/eco.mk`` and evaluates the function for the lane, and
``make -f trial.mk LANE_DIR=/var/cache/umbrette/eco/lane -o
.../detail_route.odb .../eco_FF.odb`` ran the FF pass with 4 threads. The FF repair session reported:

.. code-block:: text

   slew, capacitance, fanout violations before        39
   hold WNS before                                  11.7 ps
   slow nets split                                     1
   cells added, resized or moved                      12
   nets rerouted                                      24

The split moved 91 of the 105 loads to a BUFx6f at (51.8, 39.2) um. The new
net carries 73.7 fF and read 72 ps of slew before it had a wire. Hold repair
added 11 buffers on the SRAM write data inputs and took hold at FF from 11.7
to 15.0 ps (the 22 ps margin was not reached). Legalization moved only the 12
new cells, by at most 1.4 um.

The first routing attempt kept every net's guides, and the router then
treated the whole lane as unrouted. It assigned tracks to all 247,000 wire
pieces, left 258 violations after its first pass (9 min 19 s) and 446 after
the second, and stopped in the third on a pin without access point
(``[ERROR DRT-1231] Pin u_multiplier/_09063_/A does not have access
point``), a cell that the repair did not touch. The session took 2,954 s and
14.1 GB, ended with exit status 1 right after that line, and wrote no
database. Its script already caught the error, and the log does not show why
the retry did not start.

A second attempt, outside the stage script, cleared the guides of the 34,783
nets that kept their wires. Track assignment then saw only 308 wire pieces,
but the first pass still went over the whole lane in 8 min 57 s and ended
with 265 violations, most of them M1 and M2 spacing:

.. code-block:: text

   Viol/Layer          M1     M2     M3     V3     M4
   Metal Spacing       95    129      2      0      0
   Short                0      6      8      0      1

Since the count hardly changed with 24 nets to route instead of 34,900, we
think the markers come from the reloaded wires of unchanged nets rather than
from the new ones. This is the same behaviour that the earlier sizing trial
met (295 violations after the first pass). The second pass left 223, and the
third stopped on the same DRT-1231. Here the session caught the error,
destroyed that net's wire and started the router again, so the retry can
work. Its first pass had 347 violations at 60% when the run was stopped, 38
minutes in, to report in time. On this lane a post-route repair
therefore costs at least one pass of the router over the whole lane (about
9 minutes on four threads), and no trial has reached a clean route yet. If
the session does end on DRT-1231, the make rule takes the pins from the
failed run's log and the next run reroutes their nets as well.

.. list-table:: Slew at the routed lane before the repair (base copy, ``final_timing.tcl`` and ``report_check_types -max_slew -violators`` on ``final.spef``)
   :header-rows: 1

   * - corner
     - pins over 320 ps
     - worst slew
     - setup WNS, func
     - hold WNS, func
   * - SS
     - 0
     - under 320 ps
     - 8.8 ps
     - 34.7 ps
   * - TT
     - 0
     - under 320 ps
     - 104.1 ps
     - 24.9 ps
   * - FF
     - 37
     - 338.3 ps
     - 149.0 ps
     - 11.7 ps

Shift mode gives the same slew figures. The build's own timing report reads
4.8 and 30.7 ps at SS for the same database; the rerun used the checkout's
current constraints.

Second lane trial, release 1.0 lane
-----------------------------------

The FF pass ran again on a copy of the release 1.0 lane's
``detail_route.odb`` (commit c8180ab's flow, scratch folder, ``make
LANE_DIR=... -o .../detail_route.odb .../eco_FF.odb``, 4 threads). That lane
meets slew at every corner, so the pass repaired hold only, with the level's
22 ps hold margin:

.. code-block:: text

   slew, capacitance, fanout violations before         0
   hold WNS before                                   8.3 ps
   setup WNS before                                209.5 ps
   slow nets split                                     0
   cells added, resized or moved                      70
   cells removed                                       0
   nets rerouted                                     141
   detailed routing violations                         0

The 70 cells are BUFx2 hold buffers, most of them on the SRAM write data
(``u_writer``) and delay line inputs.

- First session (1,100 s, 12.9 GB peak): the router's passes left 239 and
  181 markers. In its third pass it stopped on ``[ERROR DRT-1231] Pin
  u_config/tap[18].tap_value[1]$_DFF_P_/SI does not have access point``, a
  flop the repair did not touch. The error ended the session with exit
  status 1: the script's ``catch`` around ``detailed_route`` never saw it,
  as in the first trial's first attempt (its second attempt did catch it).
- The make rule then took that pin from the log. Make was called again, and
  the second session rerouted that pin's net with the other 140. It took
  1,429 s (12.9 GB peak). The router's four passes left 239, 181, 181 and
  0 markers, taking 7.4, 8.0, 2.2 and 2.3 minutes, and the session saved
  ``eco_FF.odb``.

Timed in a scratch session on its own extraction (``eco_TT.spef``, written
by the next pass's extraction step from ``eco_FF.odb``), with the functional
SDC:

.. list-table::
   :header-rows: 1

   * - figure
     - before (release 1.0 lane)
     - after the FF pass
   * - hold WNS at FF
     - +8.3 ps
     - +13.5 ps
   * - setup WNS at SS
     - +19.8 ps
     - +19.8 ps
   * - slew and capacitance violators, FF and SS
     - 0
     - 0

So the FF pass works on this lane, with one failed session that the make
rule recovers from. The hold margin of 22 ps was not reached: repair works
on the parasitics that it read, where the new nets have no wires.

``flow/common/eco.tcl`` now retries the router up to ``eco_route_retries``
times (default 4) when the error reaches the script. Before, it retried
once. No trial has caught the error more than once, so the later retries
have not run.

What is open
------------

The TT and SS passes were not run, nor the Vt stage, the finish stage, the
GDS and the sign-off on a repaired lane. Each rerun costs a whole first pass
of the router over the lane, about 7 minutes on four threads. The stage is
not part of ``make signoff``; the flow repairs after routing only by Vt
swaps, and release 1.0 needed no ECO.
