Integration of the transmit CFR block
=====================================

``cfr_top`` is one slice of the transmit crest-factor reduction and DAC
scaler, a hard macro for the transmit strip between the DSP core (north) and
the DAC interface (south). It holds four hardened lane partitions
(``cfr_lane``, instances ``u_lane0`` to ``u_lane3``) and the top logic: the
gain loop, the block log, the staging flops under the pins and the register
ring. The chip places ``cfr_top`` and nothing inside it. The lane's own views
come with it for timing the macro in context and for ECOs.

Both revisions are delivered, ``base`` (665.28 x 120.96 um) and ``strip``
(632.016 x 120.96 um, the base less the east 5% of its length). Their differences are listed at
the end. The process is ASAP7 with its SS (0.63 V, 100 C), TT (0.70 V, 25 C)
and FF (0.77 V, 0 C) corners. The SDC is in ps and fF.

Figures below come from the run of release 1.0 at 9987184, one ``make
signoff`` from an empty build folder that built both levels of both
revisions from the RTL, ran the sign-off of each level and our own checks,
and wrote these views (run record "Release runs"). Every level passed its
sign-off, and ``--release`` too. Figures that rest on the SRAMs' typical-only
model are estimates (see Views).

Compared with the first release run at 315b5b6, the tops' taps now use the
lanes' tap master, so LVS passes ``wells`` at the top; their SDC holds every
pin of the top, the lanes' inputs included, to the kit's 320 ps transition
limit; and the flow gives the SRAMs' inputs more hold margin and swaps Vt
for FF hold after routing (run record "Top rebuilds after the first release run"). The
lanes are unchanged. The clock insertion of each view is also in its
``cfr_top_CORNER_insertion.rpt``. The tops' main figures:

.. list-table:: Tops of release 1.0 (sign-off, ps)
   :header-rows: 1

   * - figure
     - base
     - strip
   * - setup at SS
     - +6.7
     - +34.1
   * - hold at SS / FF
     - +9.0 / +8.5
     - +27.4 / +5.6
   * - worst pin slew at SS (limit 320)
     - 287.8
     - 294.6
   * - ``clk`` at port registers from the mean, SS / FF (limit 45.45)
     - 21.8 / 33.3
     - 25.6 / 32.1
   * - ``clk`` insertion over the top's registers, SS: min / mean / max
     - 466.4 / 488.2 / 505.2
     - 489.8 / 515.5 / 540.5
   * - IR drop at the top, VDD / VSS (%)
     - 2.06 / 1.99
     - 1.98 / 1.76

Deliverables
------------

``make handoff`` writes every file of one revision, ``make lane-handoff`` and
``make top-handoff`` those of one level, and ``VARIANT=strip`` selects the
strip. The files land in ``build/<level>/<revision>/handoff/`` with a
``SHA1SUMS`` list. GDS and SPEF there are links into the level's build
folder, so a folder is packed with ``tar -h``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``<level>.gds``
     - routed layout. The top's GDS contains the lane cell and the kit's
       standard cells. The SRAMs are the kit's ``fakeram`` models, which have
       no layout, so their cells are empty and the chip must merge real SRAM
       layouts.
   * - ``<level>.lef``
     - abstract with pins and obstructions
   * - ``<level>_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models at SS, TT and FF
   * - ``<level>.v``
     - routed netlist with the scan chains. The top instantiates
       ``cfr_lane``, whose netlist is the lane's own file.
   * - ``<level>_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics of the level's own nets (one extraction, see Views)
   * - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - constraints of each mode with propagated clocks
   * - ``<level>.pins``
     - pin order: pin, edge, layer and centre along the edge in um from the
       die origin, one line a pin

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - ``func``
     - ``shift``
     - reaches
   * - ``clk``
     - west, M6, y = 63.568 um
     - 1.1 GHz (909 ps)
     - 100 MHz
     - lanes, gain loop, log, configuration, staging flops
   * - ``ring_clk``
     - west, M6, y = 58.448 um
     - 100 MHz
     - 100 MHz
     - ring node and the ring end of the bridge, in the hub

The clocks are asynchronous to each other, and every path between them is
bounded inside the block (909 ps, clock latency ignored). The lane's ``clk``
pin is at the middle of its north edge (M5, x = 67.260 um).

``clk`` enters at a root buffer beside its pin and runs east on a spine of
repeaters in the north channel. Every cluster of top registers and every lane
clock pin taps the spine through a chain of delay buffers. The chains are
sized so that the clusters' mean arrivals meet, and each lane pin is tapped
earlier by the lane's own insertion delay. The lanes' port registers and the
top's staging flops therefore see the same edge. ``ring_clk`` gets a chain of
repeaters along the south channel to one cluster in the hub.

The chip must drive each clock pin at least as strongly as the flow assumed
(a ``BUFx2_ASAP7_75t_R`` on every input). The top's mean insertion delay at
SS (488.2 ps) is more than half a ``clk`` period, so the chip balances its own
flops that talk to ``cfr_top`` against the latency given in the top's Liberty
views (``max_clock_tree_path`` and ``min_clock_tree_path`` on ``clk``).

.. list-table:: ``clk`` tree at the top, ``func`` (ps)
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - latency min / mean / max
     - 466.4 / 488.2 / 505.2
     - 287.3 / 322.2 / 341.2
   * - skew over all registers
     - 38.8
     - 53.8
   * - port registers from the mean
     - -21.8 / +16.4
     - -34.4 / +17.2
   * - lane clock pins
     - 291.4 to 313.4
     - 186.6 to 217.9
   * - worst clock pin slew, either clock
     - 57.6
     - 47.1

These are the extracted clock reports of the base top in release 1.0's run
(``timing_func_SS_clock.rpt`` and ``timing_func_FF_clock.rpt`` of
``cfr_top``). Mode ``shift`` gives the same tree within 3 ps
(``timing_shift_*_clock.rpt``). The port registers must stay within 45 ps of
the mean, and the sign-off's ``clocks`` check of the same run confirms the
figures above. That check holds every clock pin to 60 ps of slew at TT, where
the worst is 50.5 ps. The worst pin is a flop of the ring reset
synchronizer (``u_ring_reset_sync``), which reads 57.6 ps at SS, a corner the
check does not judge for slew.

Timed flat, with both routed netlists and their SPEFs in one session, the
block meets setup and hold in both modes at SS and FF, and every group of
port registers lies within 45 ps of the mean arrival over all registers: at
most 35.1 ps late (the lanes at SS) and 34.5 ps early (the top's staging
flops at SS), ``make check-flat-timing`` in the same run.

For ``ring_clk`` the sign-off's ``clocks`` check gives a mean arrival of
460.4 ps at SS and 301.1 ps at FF at the ring port registers (same run).

The top's Liberty views give each clock pin its insertion delay as
``min_clock_tree_path`` and ``max_clock_tree_path``: the earliest and latest
arrival over every register clock pin, without derates, with the lanes'
own insertion added at their pins. OpenSTA's model writer left the lanes'
part out of the maximum, so ``flow/cfr_top/views.tcl`` writes both figures
again (runs/top_clock_view.rst). On the base's top the rising edge
of ``clk`` reads 445.5 to 523.1 ps at SS, 341.7 to 411.3 ps at TT and 278.5
to 345.8 ps at FF, and ``ring_clk`` 419.1 to 460.7 ps at SS and 290.2 to
308.3 ps at FF; on the strip's, ``clk`` reads 469.5 to 539.6 ps at SS and
293.3 to 357.6 ps at FF (release 1.0). Each view folder holds
``cfr_top_CORNER_insertion.rpt`` with the figures of its build.

.. list-table:: ``clk`` tree in the lane, from its pin (ps)
   :header-rows: 1

   * - corner
     - latency min / mean / max
     - skew
     - port registers (1,180) from the mean
     - view arcs min / max, rising
   * - SS
     - 175.4 / 189.8 / 214.6
     - 39.2
     - -12.0 / +24.7
     - 171.5 / 219.4
   * - TT
     - 133.4 / 143.8 / 159.6
     - 26.3
     - -8.4 / +15.8
     - 130.6 / 163.1
   * - FF
     - 109.2 / 117.5 / 128.8
     - 19.6
     - -6.5 / +11.3
     - 107.1 / 131.2

These come from the lane's view sessions in the release 1.0 run
(``cfr_lane_slow_clock.rpt``, ``_typical_clock.rpt`` and ``_fast_clock.rpt``
in ``cfr_lane/views``), which leave out the driving cell on the clock pin.
The lane's routed DEF there is the same as in the closure run at e2e4f8b. The
arcs are ``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk`` in
the views of the same run (``cfr_lane_slow.lib``, ``_typical.lib`` and
``_fast.lib``).

Resets
------

Both resets are active low. They may be asserted at any time, since each
goes through a synchronizer into its own domain, and both clocks must run
while a reset is low. The SDC gives each reset pin 909 ps to the first stage
of its synchronizer and no hold check.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - after release
   * - ``rst_n``
     - 4 ring cycles (40 ns)
     - ``in_start`` is ignored at fewer than 8 ``clk`` edges after the first
       edge with ``rst_n`` high and accepted from 10 edges on
   * - ``ring_rst_n``
     - 4 ring cycles (40 ns)
     - the ring node acts once it has seen ``ring_in_frame`` low on a ring
       cycle at least 3 ring cycles after release
   * - both
     - 4 ring cycles (40 ns)
     - ring commands are taken within 12 ring cycles in ``func`` and 16 in
       ``shift``

A reset of one domain changes no register of the other. The interface
document (Resets) gives what each reset clears and what the ports show.

Port timing
-----------

Budgets count from the mean clock arrival at the top's port registers, so
they hold whatever the insertion delay. An input delay is the time that the
chip takes after that edge, and an output delay the time that it needs
before the next one. Every sample port meets a staging flop at its pin.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - ``func`` max / min
     - ``shift`` max / min
   * - samples in
     - ``in_valid``, ``in_start``, ``in_data[383:0]``
     - ``clk``
     - 450 / 0 input
     - 450 / 0 input
   * - codes out
     - ``out_valid``, ``out_data[255:0]``
     - ``clk``
     - 320 / 0 output
     - 320 / 0 output
   * - ring in
     - ``ring_in_data[7:0]``, ``ring_in_frame``
     - ``ring_clk``
     - 4000 / 0 input
     - 4000 / 0 input
   * - ring out
     - ``ring_out_data[7:0]``, ``ring_out_frame``
     - ``ring_clk``
     - 4000 / 0 output
     - 4000 / 0 output
   * - scan
     - ``scan_in[69:0]``, ``scan_out[69:0]``
     - ``clk``
     - 10 / 0 both ways
     - 4000 / 0 both ways
   * - scan, ring domain
     - ``scan_in[71:70]``, ``scan_out[71:70]``
     - ``ring_clk``
     - 10 / 0 both ways
     - 4000 / 0 both ways
   * - resets
     - ``rst_n``, ``ring_rst_n``
     - none
     - 909 max to the synchronizer
     - same
   * - scan enable
     - ``scan_en``
     - none
     - held at 0
     - held at 1

Both modes carry 30 ps of setup and 8 ps of hold uncertainty and 5% on-chip
variation. Inputs are driven by a ``BUFx2_ASAP7_75t_R`` and outputs see 4 fF.
The scan ports are held in ``func``, so their 10 ps budget only keeps the
chip's side out of the functional check.

In the hand-off SDC each budget names one register as its reference
(``-reference_pin``), the one nearest the mean clock arrival at SS. The
Liberty views state the same budgets at the clock pin. For example, the SS
view written from the old-outline top gives ``in_valid`` a setup of -538 ps
and a hold of 592 ps against the rising edge of ``clk``, because its staging
flop sees that edge several hundred ps after the pin.

Pin map
-------

The pins of the base revision are given by the top's pin table
(``flow/pins/cfr_top.pins``). Bit k of a slice sits at first + k x pitch
along its edge, x on north and south, y on west and east. Every pin is
0.240 um deep on its layer's track.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - first (um)
     - pitch (um)
   * - ``in_data[95:0]``, ``[191:96]``, ``[287:192]``, ``[383:288]``
     - north
     - M5
     - 14.700, 159.852, 305.004, 450.156
     - 1.344
   * - ``in_valid``, ``in_start``
     - north
     - M5
     - 295.932, 297.372
     - 
   * - ``out_data[63:0]``, ``[127:64]``, ``[191:128]``, ``[255:192]``
     - south
     - M5
     - 14.700, 159.852, 305.004, 450.156
     - 2.064
   * - ``out_valid``
     - south
     - M5
     - 296.652
     - 
   * - ``ring_in_data[7:0]``
     - west
     - M6
     - 44.368
     - 1.280
   * - ``ring_in_frame``, ``ring_rst_n``, ``ring_clk``, ``clk``, ``rst_n``,
       ``scan_en``
     - west
     - M6
     - 54.608, 55.888, 58.448, 63.568, 66.128, 68.688
     - 
   * - ``scan_in[71:0]``
     - west
     - M4
     - 5.244
     - 0.768
   * - ``scan_out[71:0]``
     - west
     - M4
     - 60.540
     - 0.768
   * - ``ring_out_data[7:0]``
     - east
     - M4
     - 59.724
     - 0.960
   * - ``ring_out_frame``
     - east
     - M4
     - 67.404
     - 

Lane L's samples sit above and below partition ``u_laneL``, in lane order
from the west (X-I, X-Q, Y-I, Y-Q). The ``.pins`` file of each revision lists
every pin as routed, and is the reference for the chip's own pin plan.

Power
-----

The block has one supply, ``VDD`` and ``VSS`` at 0.70 V nominal. The top's
abstract has them as pins on its M9 straps, which the chip's bumps feed. The
grid runs M1 and M2 rails, M5 and M6 straps in the channels and the hub, M7
over the whole die (it picks up the lanes' M6 supply pins) and M8 and M9
straps of 2 um at a 6 um pitch for the bump current. A lane's supply pins are
its M6 straps.

The bumps stand in two rows, at a quarter and three quarters of the die
height (y = 30.24 and 90.72 um). Each row has 13 pads of 16 um every 50 um,
centred from x = 25 to 625 um, and VDD and VSS alternate along it. The lower
row starts with VDD and the upper row with VSS, so every pad has the other
rail beside it in both directions and the base has 13 VDD and 13 VSS pads.
Each pad feeds the M9 straps of its net under its whole 16 um square, at
points 2 um apart along each strap, which gives 315 VDD and 315 VSS feed
points in the sign-off configuration of the top (``[power]`` sources). A
pad modelled as a single point reads about twice the drop. The chip's bumps
must land at these places, or the drop must be analysed again.

The static drop limit is 3% of the supply per rail, shared as 0.6% inside a
lane and 2.4% at the top, because the two drops add.

.. list-table:: Static drop (% of the supply, estimates)
   :header-rows: 1

   * - level
     - VDD
     - VSS
     - run
   * - lane
     - 0.31
     - 0.31
     - release 1.0, lane sign-off ``ir``
   * - top
     - 2.06
     - 1.99
     - release 1.0, top sign-off ``ir``
   * - both levels added
     - 2.37
     - 2.30
     - ``make check-ir-split`` in the same run

The worst points of the top are at the hub's SRAMs on the east edge, 14.4 mV
on VDD at the log SRAM (``u_block_log/u_log/u_macro``) and 13.9 mV on VSS at
the window SRAM (``u_joint_gain/u_window/u_macro``). Fed at one point a strap
on each pad's centre line, the same layout read 2.37% and 2.65%; other bump
orders read worse (run record "Top static drop, base revision").

The drop was computed with every lane at its own run's 49.1 mW and the whole
block at 221.8 mW (sign-off ``power`` of both levels in release 1.0's run,
sustained workload, TT). The SRAMs draw the specification's 6 mW per
256x64 and 4 mW per 256x32 macro, so all power and drop figures are
estimates.

Scan
----

Scan uses mux-D flops in 72 chains, each in one clock domain and at most 400
flops long, with ``scan_en`` high to shift. Clock gates take their test
enable from ``scan_en``. ``SDFHx1`` has only an inverted output, so a bit
shifted through k flops leaves the chain inverted k times, and the pattern
generator must count the flops of each chain.

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - flops a chain
     - source
   * - 0 to 63 (16L to 16L+15 for lane L)
     - ``clk``
     - 258 to 259
     - the lane's chains, joined to the top's ports through buffers only
   * - 64 to 69
     - ``clk``
     - 360 to 361
     - the top's staging flops, hub and gain pipe
   * - 70, 71
     - ``ring_clk``
     - 222, 221
     - ring node and the ring end of the bridge

The lengths are those of ``scan_chains.txt`` of both levels in release
1.0's run, 4,140 flops a lane and 19,167 in all. The strip keeps every chain.
``make check-scan-lane`` and ``check-scan-top`` flush a pattern through every
chain of the routed netlists, and in the same run all 16 chains of the lane
and all 72 of the top passed.

Shift runs at 100 MHz on both clocks, with 4 ns of the cycle for the tester on
each side. In release 1.0's run the base top meets setup in shift by 605.0 ps
at SS and hold by 15.3 ps at SS and 8.5 ps at FF, and the lane holds by
35.1 ps at SS and 8.3 ps at FF (``final_timing.rpt`` of each level).
OpenSTA does not time the registers behind clock gates in shift, so these
figures leave them out (604 endpoints at the top, 781 in the lane). The
sign-off's ``slack`` check times them too (same run).

Views
-----

Every timing view is written from the routed database and its extracted
parasitics, one session a corner, so that no corner takes another's
clock-to-output. The session reads the functional SDC without
``set_driving_cell``, because ``write_timing_model`` would fold the driver's
delay (about 25 ps) into every arc and flatter hold at the chip. The top's
views are written over the lanes' views of the same corner.

The lane's abstract blocks M1 to M5 whole and leaves M6 open between its
supply straps, where the top routes. The top's abstract blocks every layer,
M1 to M9, outside its pins, and its supply pins are reduced to the M9 straps.

The platform has one set of extraction rules, so each level has one SPEF,
and the three corner files are that one extraction. Corners differ in their
cells only, and nets carry the 5% on-chip variation of the SDC.

The hand-off SDC is the SDC of the routed level as OpenSTA reads it, written
back with every clock propagated and every budget resolved to its reference
register. The chip needs no script of ours to read it. That register is
picked at SS, and at FF the mean moves. On the old-outline top, hold at FF
in ``func`` came out -3.9 ps with the hand-off SDC and -8.5 ps with the
sign-off's own per-corner reference. The sign-off figures stand. On the
base top of release 1.0 the sign-off gives +8.5 ps there (``slack``).

The SRAMs (``fakeram_256x64`` and ``fakeram7_256x32``) have a typical view
only, which serves every corner with 10% of on-chip variation in place of
5%. Every port of both levels is registered, so no arc of the delivered
views passes through an SRAM. The block's internal timing through its SRAMs
(the lanes' banks and the top's window and log memories) does, and so do
power and drop, which take the specification's SRAM power. These are
estimates until the SRAMs have corner views and layouts.

Revisions
---------

After sign-off of the base, the east 5% of the strip goes to the DAC
calibration block. The strip revision keeps the base's signed-off
scan-stitched netlists of both levels and rebuilds only the layout, so base
test patterns load the same flops in the same order.

.. list-table::
   :header-rows: 1

   * - item
     - base
     - strip
   * - die
     - 665.28 x 120.96 um
     - 632.016 x 120.96 um (95.0% of the length)
   * - netlist, scan chains
     - synthesized and stitched
     - the base's stitched netlists, unchanged (``check-netlist-frozen-*``)
   * - north, south and west pins
     - as in the pin map
     - same name, layer and position (``check-pins-strip``)
   * - east pins (ring out)
     - on the east edge
     - same y, on the new east edge
   * - lane die, routed utilization
     - 134.514 x 99.360 um, 50.75%
     - 129.384 x 99.360 um, 52.7%
   * - hub
     - 82.6 um long at the east end
     - 59.6 um long, moved west
   * - lane buses
     - partitions under their pins
     - the same staging flops under the pins; lane 3's fences run 18.8 um
       past its east edge
   * - bumps
     - 13 VDD and 13 VSS pads
     - the same grid; the last pad of each row is centred 7 um inside the
       new edge and feeds the straps under the part of it on the die
   * - ``clk`` mean latency, skew at SS
     - 488.2 ps, 38.8 ps
     - 515.5 ps, 50.6 ps
   * - setup / hold at SS, hold at FF (top)
     - +6.7 / +9.0 / +8.5 ps
     - +34.1 / +27.4 / +5.6 ps
   * - static drop at the top, VDD / VSS
     - 2.06% / 1.99%
     - 1.98% / 1.76%

The north and south pins already end 50 um short of the east 5%, so the
strip's cut leaves them in place. The strip's layout, clock tree and timing
differ from the base's, so each revision has its own views and figures;
``make VARIANT=strip handoff`` writes the strip's.

In the first release run (315b5b6) the strip's top kept two pins over the 0.32 ns slew
limit at SS (``place2433/A`` at 0.338 ns on the net from
``u_lane2/scan_out[2]``, and ``place2325/Y`` at 0.323 ns on the
``gain_valid`` broadcast to lanes 2 and 3), and its setup slack at SS was
+0.4 ps, in the hub's configuration read path (run record "Strip
revision"). The strip top of release 1.0 has no pin over the limit (worst
0.295 ns at SS), meets setup at SS by 34.1 ps, and passes the sign-off.

Release 1.1
-----------

Release 1.1 adds the register OUTPUT_FORMAT, made as an ECO on the routed top
of each revision. Nothing else changes for the chip: the ports, pins, pin
order, outline, bumps and the lanes are those of release 1.0 (the ECO'd
tops' sign-off keeps ``ports``, ``pin_order``, ``outline`` and ``placement``
against the released tops). The views of the ECO'd tops come from ``make
eco-top-handoff`` and ``make strip-eco-top-handoff``, in
``build/cfr_top/<revision>/eco/handoff/``, with the same files as release
1.0's.

.. list-table:: OUTPUT_FORMAT
   :header-rows: 1

   * - address
     - bits
     - access
     - reset
     - function
   * - 0x0047
     - 0
     - read and write
     - 0, by the core reset
     - 0: two's complement codes, as in release 1.0; 1: offset binary, the
       MSB of every 8-bit code of ``out_data`` inverted

It is no shadow register and needs no COMMIT, and a write is taken while a
commit is pending. A block's codes are never mixed: each lane takes the
register only while its ``out_valid`` is low, so a write during a block's
output applies from the next block. While ``out_valid`` is low every byte of
``out_data`` is mid-scale in the format applied in that cycle, 0x00 or 0x80.
The interface document gives the cycle at which the applied format follows a
write. With the register left at 0 the block behaves exactly as release 1.0.

What else the chip sees:

- Scan: the five new flops are scan flops in the top's chains. Chain 67
  takes the OUTPUT_FORMAT flop (362 flops) and chain 69 the four format
  flops (364), so release 1.0's test patterns must be generated again. The top has 19,172 flops in its chains.
- The ring reset synchronizer's three flops now sit in the hub among the
  ring node's flops. Their ``ring_clk`` pins see 18 to 20 ps of slew at SS,
  where the base's had up to 57.6 ps. The first stage is now about 620 um
  from the ``ring_rst_n`` pin, and the SDC's 909 ps to it is met with
  112 ps to spare at SS.
- Timing at the ports is unchanged: the ECO repaired only its own paths.
  The tops' sign-off figures of release 1.1 are in the README.

Discarded blocks
----------------

Releases 1.0 and 1.1 mishandle one error of the sample source. When a block
is discarded because its bank is not free, and the source raises
``in_start`` again among that block's 256 words, the lanes begin a new block
there, and the next block that the source sends on time is lost: it gives
no output, no peak and no log entry, and its ``in_start`` is ignored. A
source that never sends a block early, or never raises ``in_start`` inside
a block, does not see it. The mended lane counts a discarded block's words
and ignores an ``in_start`` among them, as the plan's bank rule states.

The mend changes the lane's logic only, so ports, pins, registers, outline
and bumps stay as they are. It needs every level laid out again: the lanes
for their logic, and the tops, which are timed on the lanes' views. All
views, the lanes' scan chains and their test patterns therefore change.
The mended design is release 1.1.1, signed off in both revisions with
release 1.1's output format ECO (see the README); its hand-off views replace
release 1.1's.

Release 1.2
-----------

Release 1.2 is deferred. It was planned as a new implementation of release
1.1's design for lower power:
the same function, registers and ports, with every level laid out again
after synthesis on the released floorplan. For the chip it changes only
views and power.

- Ports, pins (name, layer and position), pin order, outline, bumps and
  macro placement are release 1.1's. The base levels' sign-off holds the
  ports, pins, pin order and outline to the released floorplan stages' own
  database by a ``[frozen]`` table, and the strip's top pins are compared
  with the base's as in the earlier releases.
- Every view is new: GDS, LEF, Liberty, netlist, SPEF and SDC of both
  levels. The lane's clock insertion delay changes, since its tree now has
  leaves of up to 20 sinks, and so do the lane's timing arcs
  and the top's own tree, which is balanced to the new lane.
- The scan chains are stitched anew, along a Hilbert curve over the placed
  flops, so the chain order and the flops of each chain differ from release
  1.1's. Test patterns must be generated again. Every chain still holds at
  most 400 flops of one clock domain, from the same scan pins.
- Power at TT on the sustained workload falls. The release 1.2 figures of
  each level come with its sign-off run, recorded in the README once it is
  made.
