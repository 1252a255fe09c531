Top static drop, base revision
==============================

The top feeds each lane through the lane's own M6 straps, which are its
supply pins: M7 crosses them over the whole die, M8 and M9 carry the bump
current, and 14 pads of each rail in two rows feed the M9 straps under them.
The routed base revision read 6.79% (VDD) and 7.09% (VSS) of drop at the
top against 2.4%, worst at u_lane3. In the drop model every lane draws its
own run's 49.82 mW (71 mA) at the middle of its M6 pins, so the current
must cross the top's grid from the pads to each lane's centre line and then
run along the pins from the nearest M7 via.

Trace
-----

scripts/ir_trace.tcl counts the M6-M7 vias on the lanes' pins, runs
analyze_power_grid with the sign-off's instance power and feed points, and
dumps a drop map of each layer; scripts/ir_map.py gives the drop by layer at
the worst terminal and draws the map. On the routed top with its grid built
again by the old script (the grid's special wires removed from the routed
database and the pdn stage run on it), it reads the sign-off's figures
exactly:

.. code-block:: text

   VDD worst 47.52 mV (6.79%) at u_lane3 (559.8720, 63.2670)
   VSS worst 49.66 mV (7.09%) at u_lane3 (559.8720, 62.8830)
   VDD: 47.52 mV at u_lane3 (559.872, 63.267)
     M9           34.20 mV  + 34.20
     M8           34.47 mV  +  0.26
     M7           36.89 mV  +  2.43
     M6 pins      47.52 mV  + 10.63  (lane terminal)

The M6 blockage that pdn.tcl lays over each lane does not keep the vias off
the lanes' pins. Every one of the 20 VDD and 20 VSS pins of every lane has
its M6-M7 vias (280 a rail and lane, 260 on u_lane2's VSS), one at each
crossing with an M7 strap of its net. The drop is in two places instead:

* The M8 and M9 mesh holds 34 of the 47.5 mV. Both layers have 0.4 ohm a
  square, and with 1.6 um straps every 8 um (M9) and 12 um (M8) each net
  covered a fifth and an eighth of the layer. Each pad fed two points of
  1.6 um, and each point carried 5 to 24 mA. The pads sit over the lanes
  (two and a half to three VDD pads over each lane), but the south row
  carried 206 of the 322 mA of VDD.
* The lanes' M6 pins add 10.6 mV. With M7 every 10.8 um, the middle of a
  pin was up to 5.4 um of 0.288 um M6 from a via.

M7 itself adds 2.4 mV. The map (runs/top_ir_before.png, both rails, 0 to
50 mV) shows the drop peaking along each lane's centre line, highest at
u_lane3 for VDD and VSS.

.. image:: top_ir_before.png

Fix
---

The grid over the whole die was changed in the top's base parameters, and
pdn.tcl now places the pad rows from the database's die instead of the
outline parameters, so that the grid and the feed points follow the smaller
outline of the next revision without edits. Nothing in the lanes' M6 or in
the north channel's M6 changed, and the cut pitches of V6 (0.078) and V8
(0.114) stay.

.. list-table::
   :header-rows: 1

   * - layer
     - before (width, spacing, pitch in um)
     - after
   * - M7
     - 0.544, 0.544, 10.8
     - 0.416, 0.416, 2.7 (half the lanes' pin pitch)
   * - M8
     - 1.6, 1.6, 12.0
     - 2.0, 1.0, 6.0
   * - M9
     - 1.6, 2.4, 8.0
     - 2.0, 1.0, 6.0

M8 and M9 are now at their widest (M8's MAXWIDTH is 2 um, and 1 um wide
metal needs 1 um of spacing), so each net covers a third of both layers and
every pad meets two or three straps (37 VDD and 38 VSS points instead of
28 each). M7 at 2.7 um keeps a via within 1.35 um of any point of a lane
pin, whatever the lanes' position, and puts 1,080 to 1,100 vias on each
lane's pins a rail. The pads did not move. A third row of pads at 0.1, 0.5
and 0.9 of the height lowered the drop by only 0.2% more (tried with
0.288 um M7 straps), so the bump map was left as it is.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - VDD
     - VSS
     - worst at
   * - sign-off ``ir``, routed base revision (before)
     - 6.79% (47.5 mV)
     - 7.09% (49.7 mV)
     - u_lane3
   * - ir_trace, old grid rebuilt on the routed top
     - 6.79% (47.52 mV)
     - 7.09% (49.66 mV)
     - u_lane3
   * - ir_trace, new grid on the routed top
     - 2.25% (15.76 mV)
     - 2.26% (15.85 mV)
     - u_lane2
   * - sign-off ``ir``, new grid on the routed top
     - 2.25% (15.8 mV)
     - 2.26% (15.8 mV)
     - u_lane2

.. list-table:: Drop by layer at the worst terminal (mV)
   :header-rows: 1

   * - layer
     - VDD before
     - VDD after
     - VSS before
     - VSS after
   * - M9 and M8
     - 34.47
     - 12.26
     - 36.77
     - 12.05
   * - M7
     - +2.43
     - +0.73
     - +2.54
     - +1.22
   * - lanes' M6 pins
     - +10.63
     - +2.77
     - +10.35
     - +2.58
   * - total
     - 47.52
     - 15.76
     - 49.66
     - 15.85

.. image:: top_ir_after.png

The sign-off's own figures agree with analyze_power_grid in the trace to
0.01%:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 482 s
   drop/VDD  2.2513 % (at most 2.4), 15.8 mV at u_lane2 (401.76, 63.267)
   drop/VSS  2.2641 % (at most 2.4), 15.8 mV at u_lane2 (401.76, 62.883)

Added to the lane's own 0.30% (VDD) and 0.31% (VSS) by scripts/ir_split.py,
the levels read 2.55% and 2.57% against 3%, with every lane at 49.82 mW
and each SRAM at 9.09 mW.

Every figure after the fix comes from the routed base database with its
top grid removed and the pdn stage run again on it, since a fresh route of
the top was not run. The copy of the sign-off configuration names that
database and the new feed points, and gives the lanes their own run's
49.82 mW as macro_mw, because the sign-off found no power for them from a
configuration outside the repository (its first run there read 2.08% with
the lanes at 0 W and is void). The pdn stage also ran clean from the base revision's
floorplan database and wrote the same 37 and 38 feed points. The runs
behind the table:

.. code-block:: text

   openroad -exit flow/cfr_top/pdn.tcl     (TOP_BUILD holds the routed top without its grid as floorplan.odb)
   QT_QPA_PLATFORM=offscreen openroad -gui scripts/ir_trace.tcl     (IR_DB: that pdn.odb)
   python3 scripts/ir_map.py TRACE_FOLDER --png runs/top_ir_after.png --scale-mv 50
   signoff run /var/cache/umbrette/ir/so_after.toml --only ir --out /var/cache/umbrette/ir/so
   python3 scripts/ir_split.py build/signoff/cfr_lane/report.json /var/cache/umbrette/ir/so/report.json

On the new outline
------------------

`make signoff` at e2e4f8b built the top on the 665.28 x 120.96 um outline
with this grid, routed it with 0 violations and passed DRC. signoff/cfr_top.toml
holds that pdn stage's 35 VDD and 35 VSS feed points (the run checks that they
match). The lanes now pass, and the worst points have moved to the hub's two
SRAMs at the east edge:

.. code-block:: text

   OPEN  ir           1 of 2 items passed, 668 s
   drop/VDD  2.3654 % (at most 2.4), 16.6 mV at u_block_log/u_log/u_macro (655.84, 99.024)
   drop/VSS  2.6459 % (at most 2.4), 18.5 mV at u_joint_gain/u_window/u_macro (655.84, 21.888)

.. image:: top_ir_signoff.png

The map (``make ir-trace`` on that layout) shows both rails' drop over the
die. The pads alternate VDD and VSS from the west end of each row, and the lower
row starts with VDD. With 13 pads a row on the shorter die, the last VSS pad
of the lower row stands at x = 575 um and that of the upper row at 625 um,
75 to 80 um from the window SRAM in the south-east corner, whose 6 mW sit at
the die's edge. The lane's 0.31% added to these gives 2.67% (VDD) and 2.96%
(VSS) against 3%.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - VDD
     - VSS
   * - routed base, old grid (700.92 um die)
     - 
     - 6.79%
     - 7.09%
   * - 1, routed base with the grid rebuilt
     - M7 every 2.7 um, 2 um M8 and M9 every 6 um
     - 2.25%
     - 2.26%
   * - 1, `make signoff` on the new outline
     - the same grid, 665.28 um die
     - 2.37%
     - 2.65%

Bump rows
---------

The drop at the two SRAMs lies almost whole in M9 (``make ir-trace`` on the
layout of `make signoff`): 15.6 of the 18.5 mV on VSS at the window SRAM, and
13.6 of the 16.6 mV on VDD at the log SRAM. So we tried moving the pads.
Neither change touches the layout: the pdn stage wrote a pdn database
byte-identical to the signed-off one, and only the feed points moved. Each
run is ``signoff run --only ir`` on the routed top of `make signoff`, with
the configuration's ``[power]`` sources replaced.

.. list-table::
   :header-rows: 1

   * - attempt
     - pads
     - VDD
     - VSS, worst point
   * - as built
     - from x = 25 um, lower row starting VDD
     - 2.37%
     - 2.65%, window SRAM (south-east)
   * - 2
     - from x = 25 um, rows laid from the east (lower row ends VSS)
     - passes
     - 2.68%, log SRAM (north-east)
   * - 3a
     - east-most pad 20 um from the edge, lower row ends VSS
     - passes
     - 2.77%, u_lane2
   * - 3b
     - east-most pad 20 um from the edge, lower row ends VDD
     - passes
     - 2.78%, u_lane2

With 50 um between pads and strict alternation, every corner has one rail
at 60 to 80 um. Swapping the rails moves the worst point from one SRAM to the
other, and moving the rows east brings the SRAMs in but takes the pads off
the lanes' centres. The as-built order is kept; a bump map laid out against
the lanes and the SRAMs together (a third row, or a pair of each rail at the
east end) is the next step, and needs the chip's bump pitch to allow it.

Feed points over the whole pad
------------------------------

Each pad was fed at one point on each M9 strap of its net under it, all at
the pad's centre line. A bump lands on the straps under its whole area, and
the plan's power section takes the feed that way, so a pad of 16 um that
covers two or three straps for 16 um of their length was modelled as two or
three points. M9 is thin (0.4 ohm a square in the sign-off's model), so a
2 um strap adds about 1.6 ohm over the 8 um from the centre line to the
pad's edge, and the current crowded into those points.

flow/cfr_top/pdn.tcl now writes points 2 um apart along each covered strap,
over the pad's full height: 9 points a strap, 315 a rail. Pads, straps and
layout are unchanged (the pdn database is byte-identical to the signed-off
one). ``signoff run`` with only ``ir``, on a copy of the top's configuration
whose sources were the new points, on the signed-off layout of the closure
run (474 s):

.. code-block:: text

   PASS  ir           2 of 2 items passed, 474 s
   drop/VDD  2.0634 % (at most 2.4), 14.4 mV at u_block_log/u_log/u_macro (655.84, 99.024)
   drop/VSS  1.9884 % (at most 2.4), 13.9 mV at u_joint_gain/u_window/u_macro (655.84, 21.888)

.. list-table::
   :header-rows: 1

   * - feed
     - VDD
     - VSS
     - with the lane (0.31%)
   * - one point a strap, at the pad's centre line
     - 2.37%
     - 2.65%
     - 2.68% / 2.96%
   * - points 2 um apart along each strap under the whole pad
     - 2.06%
     - 1.99%
     - 2.37% / 2.30%

The worst points are still the two SRAMs at the east end, each at one
corner. The figures rest on the SRAMs' typical-only power (6 and 4 mW by
the specification), so they are estimates.

Open
----

* The drop model puts each lane's current at the middle of its pins, which
  is harsher on the pins than the lane's real draw along them.
