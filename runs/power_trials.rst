Release 1.2 trials
==================

Each measure of release 1.2 was judged on the lane alone first, at the
clock tree or at global routing, and the lane went to detailed routing only
with a candidate set of measures. The power figures before routing come
from ``scripts/power/estimate_stage.tcl`` (TT, global routing parasitics,
release 1.1's lane activity mapped by name) and are estimates; the routed
ones are the sign-off's (``signoff run signoff/cfr_lane_power.toml --only
power``). Release 1.1's lane is the reference throughout: 1,666 hold buffers
routed, 1,644 after the clock tree, and an estimate of 29.6 mW (total with
the SRAM views) at global routing.

Chain order, leaf size and hold margin
--------------------------------------

The lane's records showed 1,387 of its 1,392 scan hop buffers on hops whose
two flops hang on different clock leaves (2,218 hops within one leaf carried
5). Three trials took release 1.1's placement and changed what follows it:
the chain order (release 1.1's bands, or a Hilbert curve over the placed
flops with gated flops kept together at their gate), the clock leaves (ten
sinks on a BUFx12 with dummy loads, or up to 20 sinks within 60 um and no
dummy loads), and the hold margin (15 ps, or 10 ps on scan inputs and 15 ps
elsewhere). Hold buffers are counted after the tree's SS and FF repairs on
placement parasitics, anywhere in the instance path.

.. list-table::
   :header-rows: 1

   * - trial
     - chains
     - leaves
     - margins (ps)
     - hold buffers
     - on scan hops
   * - release 1.1
     - bands
     - 10 sinks
     - 15
     - 1,644
     - 1,375
   * - 1
     - Hilbert
     - 20 sinks
     - 10 / 15
     - 416
     - 164
   * - 2
     - bands
     - 20 sinks
     - 10 / 15
     - 1,001
     - 740
   * - 3
     - Hilbert
     - 10 sinks
     - 10 / 15
     - 439
     - 168

The chain order decides it: with the same tree and margins, the Hilbert
order leaves 164 hop buffers where the bands leave 740. The larger leaves
save little hold buffering but 168 leaf buffers in place of 319 on the
ungated net. At global routing trial 1 estimated 27.7 mW against release
1.1's 29.6 mW, the clock group going from 4.93 to 3.16 mW.

Trial 1 routed
--------------

Trial 1 went on to GDS (platform RC, margins 10 and 15 ps) to measure the
tree on the sign-off's own power.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - trial 1
   * - non-macro power (mW)
     - 16.637
     - 14.831
   * - clock tree class (mW)
     - 4.678
     - 2.954
   * - hold buffers
     - 1,666
     - 442
   * - cell area (um2)
     - 4,570.5
     - 4,420.1
   * - utilization
     - 50.7%
     - 49.3%
   * - setup at SS (ps, flow extraction)
     - +19.8
     - +25.1
   * - hold at FF, func / shift (ps, flow extraction)
     - +8.3 / +8.3
     - -3.5 / -4.7

The clock tree alone meets the 90% power goal (14.973 mW), with 0.14 mW to
spare. The leaves also cut the lane's insertion delay from about 270 ps to
145 ps. Hold failed on the scan ports. Their paths run from a scan input pin
through its buffer to a chain head that may now sit anywhere in the lane,
and 10 ps of margin was less than the platform RC's error on those nets:

::

    0.0  126.0 v input external delay
    0.8  126.8 v scan_in[14] (in)
   19.5  146.3 v scan_in_buffer_142893/Y (BUFx2_ASAP7_75t_R)
    7.4  153.7 v iteration[0].u_iteration/u_delay/word[362]$_DFF_P_/SI
         157.2   data required time
          -3.5   slack (VIOLATED)

The measured margins per class put the scan ports with the other port
paths. The 150 um2 of cells that went leave the lane in its band, near its
floor.

Calibrated wires and hold margins per class
-------------------------------------------

Trial 4 added the wire values fitted to release 1.1's extraction
(``flow/power/layer_rc.tcl``) before every estimate, and hold repair per
path class: each class to a floor of 9.5 ps (release 1.1's worst hold at FF,
+8.3 ps, and a picosecond) plus its measured estimate error
(``flow/power/hold_margins.tcl``: scan hops 2.5 ps, functional 3.5, ports
8.0, SRAM inputs 8.5). Setup repair kept a margin of 10 ps and the Vt swaps
after routing aimed at 22 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - trial 1
     - trial 4
   * - hold buffers routed (scan hop / port / functional / SRAM)
     - 442 (184 / 144 / 112 / 2)
     - 761 (382 / 259 / 116 / 4)
   * - setup at SS, global routing (ps)
     - +1.0
     - +10.1
   * - setup at SS, routed, before and after Vt swaps (ps)
     - +25.1, +25.1
     - -2.8, +13.6
   * - hold at FF, routed, func / shift (ps)
     - -3.5 / -4.7
     - +9.7 / +9.7
   * - non-macro power (mW, sign-off)
     - 14.831
     - 14.930
   * - repeater class (mW)
     - 1.159
     - 1.177
   * - cell area (um2), utilization
     - 4,420.1, 49.3%
     - 4,446.5, 49.5%

The class margins closed hold with 761 buffers, under the bound of 833.
The calibrated values bought no power: the repeaters are the same, since
they serve fan-out and slew more than long wires, and the extra setup
margin cost as much as they saved. They also read the critical paths
13 ps better than extraction, where the platform's values read them 20 ps
worse, and the Vt swaps stopped at +13.6 ps with every cell of the worst
path already SLVT. Release 1.2 therefore repairs setup on the platform's
values with a margin of 5 ps, and keeps the calibrated ones for the placer
and for repair of slew, capacitance and hold, whose margins were measured
with them. Trial 4 met the power goal by only 0.04 mW, so the tree's
buffers go to RVT as well (about 0.4 mW in the lane by the what-if above).

Setup on the platform's values, RVT tree
----------------------------------------

Trial 5 repaired setup on the platform's wire values (margin 5 ps) and gave
the tree RVT buffers. It was built as the release 1.2 lane of both
revisions, the strip's from its stitched netlist.

.. list-table::
   :header-rows: 1

   * - figure
     - trial 5, base
     - trial 5, strip
   * - setup at SS, routed, before and after Vt swaps (ps)
     - +16.0, +23.0
     - -55.0, -11.5
   * - hold at FF, func / shift (ps)
     - +4.8 / +4.1
     - +8.9 / +8.9
   * - hold buffers (scan hop / port / functional / SRAM)
     - 738
     - 
   * - non-macro power (mW, sign-off)
     - 14.743
     - 
   * - clock tree class (mW)
     - 2.797
     - 
   * - cell area (um2), utilization
     - 4,442.5, 49.5%
     - 4,457.7, 51.6%

The base lane kept setup and came to 14.743 mW, 11.4% under release 1.1;
the RVT tree gave 0.16 mW of it, less than the what-if's 0.4. It missed
hold on the scan ports. A chain's head now sits wherever its run of the
curve starts, so the scan input's buffer at the west pin drives a long
wire, and the estimate read those paths 16 ps better than extraction where
release 1.1's short ones had shown 8:

::

    0.8  142.7 v scan_in[12] (in)
   19.8  162.5 v scan_in_buffer_122823/Y (BUFx2_ASAP7_75t_R)
   14.3  176.8 v iteration[0].u_iteration/u_detector/magnitude[38]$_DFF_P_/SI
         172.0   data required time
           4.8   slack (MET)

The strip lane missed setup on the reset's path into a clock gate enable.
Hold repair at FF had put a delay cell and a buffer on the reset pin
itself, ahead of its repeater tree, where they fixed every late reset
endpoint at once, but repair at FF cannot see setup at SS:

::

    2.8  707.9 v rst_n (in)
   60.0  767.9 v hold4724/Y (HB4xp67_ASAP7_75t_SL)
   30.5  798.4 v hold4539/Y (BUFx4_ASAP7_75t_SL)
   ...
    1.8  945.4 ^ iteration[0].u_iteration/u_pulse/u_kernel_gate/u_icg/ENA
         933.9   data required time
         -11.5   slack (VIOLATED)

Both were met at their cause. The hold error table for the lane was
measured again on trial 5's own routed lane with
``scripts/power/hold_error.tcl`` (release 1.1's short scan port paths no
longer stand for release 1.2's): scan ports 16.0 ps, SRAM inputs 10.5,
functional 4.0, scan hops 2.5 and ports 8.0. Scan ports became a class of
their own, at no less than the ports' margin. Hold repair now leaves the
reset's repeater tree alone, so its delay cells land on the branches that
need them.

The top
-------

The top's trials were judged at global routing on hold buffers and on the
estimated power (the same script, with release 1.1's top activity). Release
1.1's base top reads 2,376 hold buffers there (2,379 routed with the ECO)
and 13.9 mW of estimate with its SRAM views. Trials 2 to 4 read the lane's
views of release 1.1 or of lane trial 4; trial 5 those of lane trial 5,
and it went on to GDS.

.. list-table::
   :header-rows: 1

   * - trial
     - chains
     - cluster trees
     - hold buffers (scan hop / port / functional / SRAM)
     - estimate (mW)
   * - release 1.1
     - through the clusters, rows
     - 10 sinks, LVT, dummy loads
     - 2,376 (1,601 / 589 / 160 / 26)
     - 13.9
   * - 2
     - Hilbert within clusters
     - LVT, no dummy loads
     - 1,362 (410 / 786 / 136 / 30)
     - 13.2
   * - 3
     - Hilbert within clusters
     - 20 sinks, RVT
     - 1,538 (547 / 818 / 145 / 28)
     - 12.8
   * - 4
     - channels along x, hub Hilbert
     - 20 sinks, RVT
     - 1,547 (553 / 819 / 147 / 28)
     - 
   * - 5
     - Hilbert within clusters
     - 20 sinks, RVT
     - 1,535 (468 / 850 / 190 / 27)
     - 

The estimate puts the top's non-macro power about 14% under release 1.1's
with the lane's measures (trial 3: 6.6 against 7.7 mW of estimate), so the
power goal has room. The hold buffer goal (at most 1,189) does not. The
port paths hold most of them: an input port's budget counts from the mean
clock arrival, the staging flops under the pins take theirs up to 18 ps
later, and the ports' measured estimate error is 16.5 ps, so nearly every
one of some 880 port endpoints takes a delay cell or two. The hops come
next. Even in Hilbert order 900 of the top's 2,590 hops, and 1,230 of the
lane's 4,120, join flops of two different leaves (the tree's clustering and
the curve cut the flops differently), and the RVT tree widens the spread
between leaves (lane trial 4 with LVT: 382 hop buffers, trial 5 with RVT:
538). Ordering the channels along their length (trial 4) changed nothing.

Trial 7 and top trial 5 routed
------------------------------

Lane trial 7 took the new hold table, the scan port class and the reset's
protected repeater tree, still with the RVT tree. Top trial 5 was the top
on lane trial 5's views, with RVT cluster trees, to GDS.

.. list-table::
   :header-rows: 1

   * - figure
     - lane trial 7
     - top trial 5
   * - setup at SS, routed, before and after Vt swaps (ps)
     - -51.4, +22.4
     - -44.6, -44.6 (TNS -2,502)
   * - hold at FF, func / shift (ps)
     - +6.5 / +6.5
     - +9.7 / +9.7
   * - hold buffers (scan hop / port / functional / SRAM)
     - 944 (540 / 201 / 189 / 14)
     - 
   * - cell area (um2), utilization
     - 4,446.3, 49.5%
     - 2,572.5, 72.9%

The lane's worst FF hold was a scan hop across two leaves, 26 ps apart,
that no class margin covers once extraction takes 5.5 ps more than the
estimate (the 99th percentile is 2.1 ps):

::

   29.0  164.5 v u_multiplier/out_data[62]$_DFF_P_/QN
    0.1  164.6 v u_multiplier/out_data[63]$_DFF_P_/SI
  161.4          clock network delay at the capture flop (launch 135.5)
  -16.9          clock reconvergence pessimism
    6.5          slack (MET)

With RVT leaves the hops took 540 hold buffers where lane trial 4, with
LVT, took 382, and the lane went over its bound (944 against 833). At the
top, hold repair at FF put three delay cells on each input port's path
(``in_data[0]``: 330 ps at SS through three HB4xp67), and setup at SS failed
on those paths by up to 44.6 ps, beyond what Vt swaps can give. The
spine's chains are LVT and were sized at SS, so RVT cluster trees arrive
relatively earlier at FF and push the staging flops' hold out. Both levels
went back to LVT buffers, which costs the lane about 0.16 mW (trial 5).

Lane trial 8: the release 1.2 lane
----------------------------------

Trial 8 is the lane as release 1.2 builds it at dbe6515: LVT leaves of up
to 20 sinks, Hilbert chains, the class margins of the second measurement,
the reset's tree kept free of hold buffers, setup repair on the platform's
values. Its whole sign-off (``signoff run signoff/cfr_lane_power.toml``,
without ``--record``) passed 29 checks and failed only ``record``, which
has no row for the new level yet. Every goal passed:

.. list-table::
   :header-rows: 1

   * - goal
     - release 1.1
     - trial 8
   * - non-macro power (mW), at most 14.973
     - 16.637
     - 14.906
   * - cell area (um2)
     - 4,570.5
     - 4,388.1
   * - utilization, 49% to 51%
     - 50.7%
     - 49.4%
   * - setup at SS, func / shift (ps)
     - +19.8 / +9,110.8
     - +24.3 / +9,115.3
   * - hold at SS, both modes (ps)
     - +22.0
     - +22.3
   * - hold at FF, both modes (ps)
     - +8.3
     - +10.1
   * - hold buffers, at most 833
     - 1,666
     - 772 (402 / 204 / 157 / 9)

The power goal holds by only 0.07 mW. Trial 9 gives the lane's tree levels
and leaves BUFx6f (``-tree_buf``, ``-sink_clustering_buffer``; the tree
builder had kept BUFx12 everywhere when given only a buffer list, trial 9a).
At global routing it estimated 26.8 mW against trial 8's 27.4, the clock
group going from 3.03 to 2.45 mW, with the worst clock pin slew at 52.8 ps
at SS on placement parasitics.

Strip lane 8 and top trial 9
----------------------------

The strip's lane was built from lane trial 8's stitched netlist
(``make power-strip-lane-route``), and the base top (trial 9) on lane trial
8's views with its cluster trees on BUFx6f without non-default rules. With
those rules the spine's first global route had stopped on an edge usage of
65535 (``GRT-0229``, top trial 6), as the first top trial had in its
repair (``GRT-0228``); trial 7 showed that the top passes without them.

The strip lane's whole sign-off (``signoff run
signoff/cfr_lane_strip_power.toml``, without ``--record``) passed 29 checks
and failed only ``record``, and every goal passed:

.. list-table::
   :header-rows: 1

   * - figure
     - strip lane 8
     - its goal
     - top trial 9
     - its goal
   * - non-macro power (mW)
     - 14.822
     - at most 14.885
     - 6.571
     - at most 6.653
   * - cell area (um2)
     - 4,402.7
     - at most 4,558.5
     - 2,541.6 (flow)
     - at most 2,609.8
   * - utilization
     - 51.4%
     - at most 55%
     - 
     - 
   * - setup at SS, func (ps)
     - +23.3
     - at least +20.6
     - -33.4 (flow extraction, TNS -647)
     - at least +6.7
   * - hold at FF, func (ps)
     - +8.3
     - at least +5.6
     - +11.5
     - at least +7.9
   * - hold buffers
     - 973 (reported)
     - 
     - 1,359 (442 / 800 / 90 / 27)
     - at most 1,189

The top's power goal holds with the BUFx6f cluster trees: 6.571 mW, 11%
under release 1.1, and the block draws 214.1 mW against 221.9. Setup does
not. As in top trial 5, hold repair at FF put three HB4xp67 on each input
port's path into its staging flop, 330 ps at SS:

::

   450.0  983.9 v input external delay
     3.4  987.3 v in_data[0] (in)
   109.1 1096.4 v hold4631/Y (HB4xp67_ASAP7_75t_R)
   112.8 1209.1 v hold4032/Y (HB4xp67_ASAP7_75t_R)
   109.2 1318.3 v hold2871/Y (HB4xp67_ASAP7_75t_R)
    36.7 1355.0 v input1571/Y (BUFx4_ASAP7_75t_L)
         1321.6   data required time
          -33.4   slack (VIOLATED)

Release 1.1's top had one on these paths (``in_data[24]``: 67 ps at SS,
+25.3 ps of hold there). The port budgets count from the register nearest
the mean clock arrival, which the sessions pick afresh, and the ports'
margin (9.0 ps and 16.5 ps of error on the calibrated estimate, against
20 ps in release 1.1) asks for more delay than the paths' setup can give,
since repair at FF cannot see SS. The platform's values read the top's
ports with less error (10.7 ps at the 99th percentile, against 16.4), so the
next step is to repair the port class on them, as setup is, and to keep
input port paths to what SS setup allows. The ports also hold most of the
top's hold buffers (800 of 1,359).

The format line of top trial 9 (``scripts/power/format_line.tcl``) is
603 um over 10 nets: M2 39%, M3 17%, M4 27%, M5 0.4% and M6 17%, with
+142.0 ps of setup at SS at its worst load. Release 1.1's base ECO had it
on M2 to M4 (81%, 15%, 4%) at +166.2 ps.

Released floorplans
-------------------

The release 1.2 levels build their floorplan with release 1.1's floorplan,
tap and grid stages. Their databases were compared with release 1.1's own
(``build/cfr_*/base/pdn.odb`` against ``build/cfr_*/power/pdn.odb``, die and
core boxes, every pin's layer and box, every macro's place and
orientation, dumped in one OpenROAD session each): equal for the lane (307
lines) and the top (817). The tops' bump feed points written by the grid
stage equal those of the committed configurations for both revisions
(``sources_current`` of the release run).

Why the top's port paths fail setup
-----------------------------------

The flow checks setup at SS last in the global routing stage, and the FF
hold stage after it adds delay cells that no SS session sees until the
routed timing. In top trial 9 global routing read +42.5 ps of setup, and
the routed top -33.4 ps on the same port paths, whose three HB4xp67 take
about 40 ps each at FF but 110 ps at SS. These paths do not need that delay at sign-off. On
the routed top ``in_data[0]`` holds at FF by +112.8 ps with its three cells.
They came one a stage, as the stage databases show: ``hold2871`` at the
clock tree stage (SS), ``hold4032`` at the FF stage after it, and
``hold4631`` at the FF stage of global routing, although that stage's
estimate read +59.3 ps of FF hold on the path with the first two. Each
repaired against the port budget as its own session read it. The
budgets count from the register nearest the mean clock arrival, which each
session picks afresh from arrivals that the lanes' views dominate (the
second measurement of the calibration notes found the same for the
estimate against extraction). The remedy is to repair the port class once,
at FF on global routing parasitics, with its measured margin, and not in
the earlier stages; it was not tried in this round.

The strip's top
---------------

The strip's top was built from top trial 9's stitched netlist on the strip
lane's views (``make power-strip-top-route``). It kept the base's logic,
ports and every one of its 72 chains through placement (the frozen netlist
check of the strip's stitching stage, 78 items). It met FF hold (+12.6 ps)
and failed setup at SS on the same port paths (-36.5 ps, TNS -1,450), with
1,585 hold buffers and 74.0% utilization (flow report).

Both tops also leave six pins over the 320 ps slew limit at SS after the Vt
swaps, on long nets that repair sized on the calibrated values (top trial
9, routed):

::

   u_lane1/scan_in[2]    320.00  416.54  -96.54 (VIOLATED)
   output2306/A          320.00  416.21  -96.21 (VIOLATED)
   u_lane3/cfg_data[7]   320.00  360.40  -40.40 (VIOLATED)
   u_lane1/scan_in[6]    320.00  343.95  -23.95 (VIOLATED)

The calibrated values read the top's long nets 7% heavy at the median but
30% light at the 90th percentile (calibration notes), and release 1.1's
40% slew margin at the top was set on the platform's heavier values. The
top should repair slew and capacitance on the platform's values, as it
repairs setup, and keep the calibrated ones for the placer and hold.

Top trial 10: the ports in one stage
------------------------------------

Trial 10 repaired the port classes only in the FF stage of global routing
(the other hold stages set them false). That stage still put three
HB4xp67 on each input port's path, and the routed top read the same:
setup at SS -30.3 ps (TNS -1,003), hold at FF +10.2 ps, 1,367 hold buffers
(810 on ports). A session of that stage on its own input database read
``in_data[42]`` at -23.3 ps of FF hold before any repair (-18.2 ps with the
SDC read again after the estimate), so the stage needs about 50 ps there
with its 25.5 ps margin, and asked for more. The ports' margin is the
trouble: 16.5 ps of it is the calibrated estimate's error, which the
platform's values read a third lower on these paths (10.7 ps at the 99th percentile).

Top trial 11: the ports on the platform's values
------------------------------------------------

Trial 11 repaired the port classes once, in the FF stage of global
routing, on the platform's wire values with their own error at the top's
ports (10.7 ps, so a margin of 19.7 ps in place of 25.5), and everything
else as trial 10.

.. list-table::
   :header-rows: 1

   * - figure
     - top trial 9
     - top trial 10
     - top trial 11
   * - setup at SS, func (ps, flow extraction)
     - -33.4 (TNS -647)
     - -30.3 (TNS -1,003)
     - -23.1 (TNS -125)
   * - hold at SS / FF (ps)
     - +37.0 / +11.5
     - +32.8 / +10.2
     - +36.2 / +11.1
   * - hold buffers, at most 1,189
     - 1,359 (port 800)
     - 1,367 (port 810)
     - 1,143 (port 571)
   * - pins over the slew limit at SS
     - 6
     - 6
     - 6
   * - non-macro power (mW, sign-off ``power``)
     - 6.571
     - 
     - 6.521

The bound on hold buffers now holds, and the port paths meet setup. The
worst path is inside the joint gain's adder, where a delay cell that a
functional hold repair put at a fan-out net's driver costs 115 ps at SS,
and the cluster trees on BUFx6f spread the top's registers wider than
release 1.1's (56.7 ps of skew at SS against 39.3):

::

   62.3  604.1 v u_joint_gain/stage_valid[6]$_SDFF_PN0_/QN
  115.1  719.2 v hold3841/Y (HB4xp67_ASAP7_75t_R)
   ...
    0.0 1377.8 ^ u_joint_gain/sum[30]$_SDFFE_PN0P_/D
  541.8 / 458.5  clock network delay, launch / capture
          -23.1  slack (VIOLATED)

What is left for the top: the BUFx6f on the cluster trees' inner levels
(keeping them for the leaves), hold repair at FF that cannot see setup at
SS on shared fan-out nets, and the six slew misses on long nets.

Top trials 12 to 18: Vt swaps, leaves, slew and the strip
---------------------------------------------------------

Trial 12 is trial 11 again with one change in the Vt swap stage. The
released swap script takes the first path that ``find_timing_paths
-group_path_count 1`` returns as the worst, but that command returns one
path for each path group, in group order. At the top the ring reset's max
delay forms a group of its own ahead of ``clk``, so in trial 11 the setup
swaps looked only at that path (+370.1 ps) and stopped at once. Release
1.2's hooks now sort the paths by slack in that stage. The lane has one
group for each check, so its swaps are unchanged. Release 1.1's tops never
entered the setup loop (+6.7 and +34.1 ps routed, above their swap margins).
Trial 12 routed exactly as trial 11 (-23.1 ps), and one swap, the delay cell
at the fan-out driver to its SLVT twin, gave +26.0 ps:

::

   setup WNS at SS, routed                 -23.1 ps
     setup: hold3841 to HB4xp67_ASAP7_75t_SL
   setup WNS at SS, after swaps             26.0 ps

A sign-off run of trial 11 with ``--only electrical,clocks`` then showed
two more misses. Six pins were over the 0.32 ns slew limit at SS (two also
at TT and FF), worst ``u_lane1/scan_in[2]`` at 0.42 ns, at the end of
nets of 168 and 192 um that the router had kept on M2. And one flop's clock
pin had 74.3 ps of slew at TT against 60, on a cluster in the hub that is
tall and narrow, where a BUFx6f leaf drove 20 flops over 162 um of M2 and
M3, and an inner BUFx12 drove eleven leaves and one flop over 135 um.

- Trial 13 took leaves of at most 40 um in place of 60, and repeaters on
  nets over 100 um in the repair at global routing. The clock pins and the
  six nets passed, but the repeaters doubled the stages of the ring reset's
  path to its synchronizer (+370.1 to +233.7 ps of shift setup).
- Trial 14 dropped the repeaters and ran the slew repair at global routing
  on the platform's wire values, as release 1.1 did (the calibrated M2
  values carry half the platform's RC). One pin stayed over the limit,
  ``u_lane3/cfg_data[7]``, at the end of 200 um of M6 from a BUFx5: 0.15 ns
  estimated, 0.35 ns extracted. The extraction puts nearly all of that
  run's capacitance at its far end (one segment of 2,354 ohm, with 46 fF
  beyond it), so such nets end about twice as slow as their estimate.
- Trial 15 (repeaters over 180 um) and trial 16 (over 150 um) moved the
  input ports' hold cells. Their setup at SS ended at -23.1 and -25.8 ps
  on ``in_data`` paths that carried three HB4 delay cells. Trial 15's swaps
  also took two of a cluster's delay buffers to SLVT, which moved the mean
  clock arrival that the port budgets refer to.
- Trial 17 swapped such buffers for BUFx16f inside the incremental global
  routing of the global routing stage, where setup repair then stopped on
  EST-0104 (inconsistent parasitics state).
- Trial 18 put a BUFx16f on every buffer more than 150 um from the lane
  input that it drives, at the hold stage: the same miss on the input
  ports (-27.7 ps), with the same number of port hold cells (623 against
  621) placed differently.

The flow keeps trial 14 and mends the slew misses that remain after
routing in the finish stage (``flow/cfr_top/power_hooks.tcl``): each buffer
that drives a pin over its limit on the swap stage's extraction takes a
BUFx16f, the other cells are locked while it is legalized, and its nets are
routed again. On trial 14's routed database that changed one cell and two
nets, with no routing violation, in 15 minutes of detailed routing:

::

   u_lane3/cfg_data[7] 351.14 ps, driven by place1188 (BUFx5_ASAP7_75t_L)
   1 buffers take BUFx16f_ASAP7_75t_L
   2 nets routed again
   detailed routing violations 0
   (extracted again: slew 291.9 ps, setup +23.9 ps, hold at SS +35.8 ps)

.. list-table::
   :header-rows: 1

   * - figure (base top)
     - trial 11
     - trial 12
     - trial 13
     - trial 14
     - trial 16
     - trial 18
   * - setup at SS, func, after swaps (ps)
     - -23.1
     - +26.0
     - +20.9
     - +22.5
     - -25.8
     - -27.7
   * - setup at SS, shift (ps)
     - +370.1
     - +370.1
     - +233.7
     - +392.8
     - +377.1
     - +366.3
   * - hold at SS / FF (ps)
     - +36.2 / +11.1
     - +36.2 / +11.1
     - +38.0 / +11.4
     - +35.8 / +11.8
     - +36.3 / +12.0
     - +36.2 / +11.7
   * - worst clock pin slew, routed, SS (ps)
     - 80.5
     - 80.5
     - 44.9
     - 44.7
     - 
     - 
   * - pins over the slew limit at SS
     - 6
     - 6
     - 0
     - 1
     - 0
     - 1
   * - hold buffers anywhere in the path, at most 1,189
     - 1,143
     - 1,143
     - 1,176
     - 1,183
     - 
     - 
   * - non-macro power (mW, sign-off)
     - 6.521
     - 
     - 6.552
     - 6.534
     - 
     - 

The strip's top trials start from the base trial's stitched netlist. Strip
trial 13 was built by a wrong call from release 1.1's stitched netlist and
is left out. Strip trial 14 routed at +6.5 ps of setup, against a goal of
+34.1, and its swaps stopped at +11.8: the strip's swap margin of 36 ps
had never taken effect. ``hold_setting`` adds a write trace each time it is
called, traces run newest first, and so the base's 9 ps, set first,
restored last. A later ``hold_setting`` of a name now replaces the earlier
one; the lane sets each name once. Run again on strip trial 14's routed
database, the swaps reached +38.8 ps with hold at SS +26.7 ps (goal +26.1).
Strip trials 15 to 18 carried the base's changes and are not used.

Hold repair at FF still cannot see setup at SS. At the top it puts delay
cells on drivers that fan out to the joint gain's adder and on the input
ports, and only the swaps after routing close the adder. The input ports'
hold cells shift by whole HB4 cells (about 105 ps at SS) between trials
that differ in unrelated nets, which is where trials 15, 16 and 18 failed.

Pictures
--------

runs/cfr_lane_power_route.png is the routed lane of trial 8 and
runs/cfr_top_power_route.png the routed top of trial 9, drawn from their
DEF files by ``flow/common/route_image.py``.
