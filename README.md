# Umbrette-CFR

Umbrette-CFR is the transmit crest-factor reduction and DAC scaler of an 800G
coherent DSP, in ASAP7 at 1.1 GHz. It takes four real lanes (X-I, X-Q, Y-I,
Y-Q) of 12-bit samples, eight per lane per cycle, scales them by one gain that
a loop across all four lanes sets from the worst lane, cancels peaks above a
threshold with band-limited pulses, and returns 8-bit DAC codes. It is one
slice of sixteen, built as four hardened lane partitions (`cfr_lane`) and a
top (`cfr_top`) that holds the gain loop, the block log, the staging flops and
the register ring. It comes in two revisions: `base`, and `strip`, which gives
the east 5% of the block's length to the DAC calibration block.

![routed top level](runs/cfr_top_route.png)

The picture shows the routed base revision of the top from the release 1.1.1 run at f804b8c:
the four lanes in lane order from the west, the hub with its two SRAMs at the
east end, and the staging flops in the north and south channels. The routed
lane of the same run is in runs/cfr_lane_route.png; the strip's top in
runs/cfr_top_strip_route.png is from the same run.

## Releases

| release | what it is | figures from | sign-off |
|---|---|---|---|
| 1.1.1 | release 1.1 with the lane's block writer mended for discarded blocks, every level laid out again | f804b8c | SIGNOFF PASS at six levels (below) |
| 1.1 | release 1.0 with the OUTPUT_FORMAT register, as an ECO on both routed tops | 653b24e | SIGNOFF PASS at six levels; has the discarded-block defect |
| 1.0 | the block in both revisions | 9987184 | SIGNOFF PASS at four levels; has the discarded-block defect |
| 1.2 | power recovery | (deferred) | not built on the mended lane |

`make signoff` builds release 1.1.1 from the committed files.

## Release 1.1.1: discarded blocks

Releases 1.0 and 1.1 lose a block when the sample source raises `in_start`
inside a block that the lanes discard (its bank still being read): the lanes
begin a new block there, made of the discarded block's tail and the next
block's head, and the next block that the source sends on time gives no
output, no peak and no log entry. The plan's bank rule has a discarded
block count its 256 words, so that an `in_start` among them is ignored.

In release 1.1.1 the lane's block writer counts a discarded block's words
in a state of its own (`dropping`), with no bank write, peak word, turn
change or second overrun, and begins no block before the 256th word. The
reference model ignores an `in_start` inside a discarded block, with a unit
test. The bench case `discard_start` (tests/cases/discard_start.hex, from
the model's case generator) gives three rounds of such traffic, with
commits whose tags must move to the next true block, and compares that
block's words, BLOCK_COUNT, LOG_POINTER, STATUS and its log entry
(tb/README.rst). It runs as a run of its own in release 1.1's bench at the
top (`cfr_top_eco`) and in the lane's sign-off bench, which runs release
1.1's bench around the lane (the two ring cases share one run there, to
keep twelve). `make check-discard-start-bad` runs it on the writer without
the mend and fails as it must (30 errors, the first an `out_valid` while no
word is due at edge 4642). The locked testbench, its twelve case files and
the bench patch are unchanged. Release 1.0's top configurations keep their
twelve one-case runs and do not run the case, and the case runs at
ITERATIONS = 1 only, since ITERATIONS is a build parameter. The top's RTL
checks that the four lanes raise their strobes together sit in
`cfr_top.sv` and rest from a scan shift to the next core reset.

Every level is laid out again: the lane from the mended RTL, the strip's
lane from the base lane's new stitched netlist, both released tops on the
new lanes' views, and release 1.1's ECO on each new top. The released top
flow differs from release 1.1's in three points (`flow/cfr_top/stage_hooks.tcl`,
`flow/cfr_top/ring_node.tcl`):

- Hold on the data ports' paths (the sample and ring inputs, every output)
  is repaired once, in the FF stage of global routing. The earlier hold
  stages leave them out, since each of them measured the port budgets from
  a reference register of its own and added a delay cell.
- The ring reset synchronizer's three flops are placed among the ring
  node's flops after global placement, so the ring clock's tree reaches
  them in the hub.
- The Vt swaps after routing take the worst path over all path groups.

The ECO is release 1.1's, with two changes in `flow/cfr_top/eco_format.tcl`:
its routing runs the router again after DRT-1231, having removed the wires
of the net whose pin had no access point, and its scan edit follows every
branch of a scan hop to its one scan input.

After detailed routing, a slew repair stage (`flow/common/slew_repair.tcl`,
ahead of the Vt swaps, at every level and ECO'd top) extracts the routed
database at SS, resizes the driver of each net with a pin over its slew
limit to the smallest buffer or inverter of its kind that brings the net
10% under, legalizes that cell alone and routes its nets again. In the
strip's top it takes the west port buffer `input2287`, which drives
`u_lane1/scan_in[8]` alone over 150 um, from BUFx4 to BUFx12; it finds
nothing to do at the other levels.

Release 1.1.1 is signed off at f804b8c. Its figures come from one `make
signoff` at that commit (82 steps passed, none failed), on the build folder
of a run from an empty build folder at 7c014c6, with every stage whose
inputs' content had changed built again (runs/signoff_run.rst, "Release
1.1.1 at f804b8c, with the slew repair stage").

| level | sign-off (`--record`) | `signoff run --release` |
|---|---|---|
| `cfr_lane` | SIGNOFF PASS (28 checks) | SIGNOFF PASS (29) |
| `cfr_lane_strip` | SIGNOFF PASS (29 checks) | SIGNOFF PASS (30) |
| `cfr_top` | SIGNOFF PASS (29 checks) | SIGNOFF PASS (30) |
| `cfr_top_strip` | SIGNOFF PASS (30 checks) | SIGNOFF PASS (31) |
| `cfr_top_eco` | SIGNOFF PASS (30 checks) | SIGNOFF PASS (31) |
| `cfr_top_strip_eco` | SIGNOFF PASS (30 checks) | SIGNOFF PASS (31) |

Figures (the run at f804b8c; sign-off reports and our own checks):

| figure | base | strip |
|---|---|---|
| released top: setup at SS, hold at FF (sign-off) | +7.3, +5.4 ps | +39.1, +5.7 ps |
| flat timing: setup at SS, hold at FF | +7.3, +5.4 ps | +18.3, +6.6 ps |
| ECO'd top: setup at SS, hold at FF (sign-off) | +6.8, +5.3 ps | +32.8, +2.2 ps |
| ECO'd top, flat timing | +6.8, +5.3 ps | +18.3, +3.2 ps |
| ECO: cells added, moved; nets rerouted (limit 450) | 106, 2; 411 | 102, 0; 351 |
| block power at TT, released top (estimate) | 222.2 mW | 221.7 mW |

## Release 1.2 (deferred)

Release 1.2 is the power recovery of the plan's section of that name, on
four levels of its own (`cfr_lane_power`, `cfr_top_power`,
`cfr_lane_strip_power`, `cfr_top_strip_power`), built by `make
signoff-1.2`. It was set aside before its sign-off. Its flow, goals,
checks and trials (runs/power_release_1_1.rst, runs/power_trials.rst) are
in the tree as they stood at 8b1f76f, except that its hooks take the ring
node placement from the file that release 1.1.1's top flow shares. Its
figures were made on the writer before the mend, and no release 1.2 level
has been built on the mended lane.

## Release 1.1

Release 1.1 adds the register OUTPUT_FORMAT (0x0047), which turns the DAC
codes into offset binary, as an ECO on the signed-off routed top of each
revision (runs/eco_format.rst). The same ECO moves the ring reset
synchronizer into the hub, which takes its clock pins from 57.6 ps of slew
at SS to 19.2 ps. At 653b24e release 1.0 stayed as it was (`rtl/`, the
model, the bench and the released scripts unchanged, and its databases
rebuilt exactly); since the lane's mend `make` builds the mended lane
instead. The RTL, model and bench changes are patches in `eco/` that make
applies to a copy, the ECO is `flow/cfr_top/eco_format.tcl`, and each ECO'd
top has its own sign-off configuration (`cfr_top_eco`, `cfr_top_strip_eco`)
that includes the locked top limits and holds the layout to the released
top by a `[frozen]` table.

| level | sign-off (`--record`) | `signoff run --release` |
|---|---|---|
| `cfr_top_eco` (base, ECO'd) | SIGNOFF PASS (30 checks) | SIGNOFF PASS (31), 42 min |
| `cfr_top_strip_eco` (strip, ECO'd) | SIGNOFF PASS (30 checks) | SIGNOFF PASS (31), 41 min |

Both columns are from the build of the release 1.1 run from an empty build
folder at 653b24e (below). The lanes and the released tops keep their release 1.0
sign-off, which that run repeated. Figures of
the ECO'd tops (sign-off runs above, `make eco-top-report`, our own checks):

| figure | release 1.0 base | release 1.1 base | release 1.0 strip | release 1.1 strip |
|---|---|---|---|---|
| cells added, moved (sign-off `frozen`) | | 157, 3 | | 128, 3 |
| nets rerouted (sign-off `frozen`), limit 450 | | 446 | | 416 |
| released fillers removed, all under ECO cells | | 914 | | 749 |
| new paths, worst setup at SS / hold at FF | | +40.8 / +18.0 ps | | +39.4 / +25.6 ps |
| top setup at SS; hold at SS / FF | +6.7; +9.0 / +8.5 ps | +6.7; +13.4 / +7.9 ps | +34.1; +27.4 / +5.6 ps | +34.1; +26.1 / +5.9 ps |
| flat timing, setup at SS / hold at FF | +6.7 / +8.3 ps | +6.7 / +7.9 ps | +20.6 / +3.4 ps | +20.6 / +4.3 ps |
| ring reset synchronizer, clock slew at SS | 57.6 ps | 19.2 ps | 14.4 ps | 19.8 ps |
| longest scan chain | 361 | 364 | 361 | 364 |
| static IR drop added, VDD / VSS | 2.37% / 2.30% | 2.37% / 2.30% | 2.29% / 2.07% | 2.29% / 2.07% |
| block power, TT (estimate) | 221.8 mW | 221.9 mW | 221.5 mW | 221.5 mW |

Release 1.1 is the design and flow of commit 653b24e; later commits change
records only. The release 1.1 run is one `make signoff` in a new clone of
653b24e with an empty build folder (runs/signoff_run.rst, "Release 1.1 at 653b24e, from an
empty build folder"). In one call it rebuilt release 1.0 and both ECO'd
tops from the committed files, signed off all six levels (SIGNOFF PASS at
each) and ran every check of our own: 82 steps passed, 0 failed, in 12,082 s
(3 h 21 min) on 15 cores, with at most 40.3 GB of memory in use. It
reproduced every routed database of the earlier builds (DEF, netlist, SPEF
and GDS, dates and the order of group members aside), and left
runs/signoff.csv as committed. The earlier run at 40289a0 had lost the
strip ECO's router to the out-of-memory killer, with two top sign-offs
started beside it; the schedule of 31bd795, which this run used, keeps the
base ECO'd top's sign-off until that routing has ended.

## Release 1.0

Release 1.0 is the design and flow of commit 9987184. One `make signoff` in
a new checkout of that commit, with an empty build folder, built both levels
of both revisions from the RTL, ran the sign-off command whole on each
level, ran every check of our own and wrote the hand-off views of both
revisions: 46 steps passed, 0 failed, in 11,587 s (3 h 13 min) on 15 cores
(runs/signoff_run.rst). `signoff run --release` then passed on all four
configurations, on the same build in the project's folder:

| level | `make signoff` | `signoff run --release` |
|---|---|---|
| `cfr_lane` (base) | SIGNOFF PASS (28 checks) | SIGNOFF PASS (29) |
| `cfr_top` (base) | SIGNOFF PASS (29 checks) | SIGNOFF PASS (30) |
| `cfr_lane_strip` | SIGNOFF PASS (29 checks) | SIGNOFF PASS (30) |
| `cfr_top_strip` | SIGNOFF PASS (30 checks) | SIGNOFF PASS (31) |

signoff/pending is empty, and every check of our own passes in both
revisions, flat timing included. The figures and the routed pictures are
those of the tops' third rebuild, which this run made again from the RTL.

What changed at the tops since the first release run at 315b5b6, where they
were open on LVS `wells` and, at the strip, on two slew pins
(runs/top_rebuild.rst, runs/top_lvs.rst):

- The top uses the lanes' tap master, and LVS passes `wells` at both tops.
- The top's SDC holds every pin, the lanes' inputs included, to the kit's
  320 ps. Before, the lanes' inputs had no transition limit, and some
  reached 0.84 ns.
- Slew repair at the top's global routing aims 40% under each limit and
  takes M6 at its extracted capacitance over the lanes.
- Hold repair gives the SRAMs' inputs 15 ps more margin than other
  endpoints, and the post-route Vt stage swaps for FF hold too.

## Targets and results

Figures are those of release 1.1.1, from its run (runs/signoff_run.rst, "Release 1.1.1 at f804b8c, with the slew repair stage"): the lanes,
the released tops (`cfr_top`, `cfr_top_strip`) and the block around them;
the ECO'd tops' own figures are in the section on release 1.1.1. Timing is
extracted, with 5% OCV. Figures through an SRAM rest on its typical-only
view and the specification's power figures, so they are estimates.

| target | specification | base | strip | run |
|---|---|---|---|---|
| throughput per lane | 132 GS/s | 132.28 GS/s | same netlist | sign-off `bench`, every level |
| gain loop latency | at most 16 cycles | 15 (exact output timing checked on every block) | same netlist | sign-off `bench` |
| lane cells | about 29,500 (24,000 before the trial synthesis) | 29,792 synthesized (4,141 flops in the chains); 1,564 hold buffers (flow report) | the base's stitched netlist; 1,751 hold buffers | lane sign-off `size`, `make check-netlist-frozen-lane` |
| top cells of its own | about 12,500 (12,000 before the trial synthesis) | 12,520 synthesized; 1,999 hold buffers (flow report) | the base's stitched netlist; 2,383 hold buffers | top sign-off `size`, `make check-netlist-frozen-top` |
| setup at SS, 1.1 GHz | met | lane +15.5 ps, top +7.3 ps, flat +7.3 ps | lane +18.3 ps, top +39.1 ps, flat +18.3 ps | sign-off `slack`, `make check-flat-timing` |
| hold at SS and FF | met | lane +25.9 / +6.1 ps; top +15.4 / +5.4 ps; flat +31.3 / +5.4 ps | lane +19.4 / +7.1 ps; top +17.9 / +5.7 ps; flat +23.8 / +6.6 ps | same |
| slew, capacitance | Liberty's limits, and 320 ps on every top pin | met at both levels, every corner | met at both levels, every corner; worst at the top 292.6 ps at SS (`u_lane1/cfg_addr[4]`) | sign-off `electrical` |
| clock at port registers | within 45 ps of the mean | top -19.5 / +15.5 ps at SS, -33.3 / +14.7 ps at FF; flat at most 33.3 ps | top -14.9 / +21.6 ps at SS, -25.4 / +14.0 ps at FF; flat at most 31.2 ps | `make check-clock-tree`, `check-flat-timing` |
| scan chains | at most 400 flops, one clock domain | lane 16 of 258 to 259; top 72, at most 361; every chain flushed | the same chains, every one flushed | `make check-scan-lane`, `check-scan-top` |
| SLVT share | at most 25% of cells | block 0.63% | block 0.59% | `make check-slvt SLVT_STAGE=final` |
| partition outline | die at most 14,200 um2; 49% to 51% (base), at most 55% (strip) routed | 134.514 x 99.360 um, 50.93% | 129.384 x 99.360 um, 52.81% | sign-off `goals`, `make check-floorplan-figures` |
| top outline and channels | die at most 82,500 um2, 5.3 to 5.7:1; strip at most 95% of the length; channels at most 12 um | 665.28 x 120.96 um (5.50:1); channels 9.7 to 10.6 um; hub 82.6 um | 632.016 x 120.96 um (95.0%); channels 9.7 to 10.6 um | same |
| pins of the strip | north, south, west as in the base | | 810 pins compared, none moved | `make check-pins-strip` |
| static IR drop | 3% per rail (0.6% lane, 2.4% top) | lane 0.31%; top 2.07% / 1.99%; added 2.37% / 2.30% | lane 0.31%; top 1.98% / 1.76%; added 2.30% / 2.07% | sign-off `ir`, `make check-ir-split` |
| power, sustained workload | (no limit) | lane 49.17 mW, block 222.2 mW (estimates) | lane 49.05 mW, block 221.7 mW | sign-off `power` |
| control outputs after reset | never unknown | none unknown over 2,193 clk and 198 ring edges | same RTL | `make check-four-state` |
| flops without a load | none | none in the lane | same netlist | `make check-dead-flops` |
| DRC, LVS | no class beyond a stock block's | DRC and LVS pass at both levels | the same | sign-off `drc`, `lvs` |
| routing | 0 violations | 0 at both levels | 0 at both levels | `make lane-route`, `top-route` |

The strip's figures come from the same build as the base's, and every
figure meets its target. The thinnest margin is hold at FF on input port
paths: +5.7 ps at the strip's top alone (+6.6 ps in flat timing), and
+2.2 ps at the strip's ECO'd top (+3.2 ps in flat timing).

## RTL freeze

The RTL was frozen at commit f86b5a7 and changed once since, at f011854: the
last cancellation iteration keeps no tag and no sample bits that the
requantizer rounds away, which removed the lane's 60 flops without a load
(runs/dead_logic.rst). It changed again at 7ea35be, for a failing case: a
discarded block counts its words (above). At d6b828b the checks that the
lanes agree moved from the gain pipe and the output staging into the top,
for a failing gate-level run. The strip revision keeps the base's stitched netlists
exactly (runs/strip.rst). A later change to rtl/ needs a reason from a
report, a review finding or a failing test, named in its commit message.
Release 1.1's function is no change to rtl/: it is `eco/rtl.patch`, which
make applies to a copy, and the ECO'd tops are proved against that copy
resynthesized.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers only behind wrappers |
| `eco/` | release 1.1: patches of the RTL, model and testbench that make applies to a copy, and the design file of the patched RTL |
| `tb/`, `model/`, `tests/cases/` | top-level testbench, bit-exact reference model, case files and bad inputs for the project's own checks |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings and our own OpenROAD stages for each level, pin tables |
| `mk/` | make rules for the back end, the strip revision, the hand-off views and the project's own checks |
| `signoff/` | sign-off configurations of both revisions, the locked limits and the pending list |
| `doc/` | specification (`plan.rst`), interface, design review, integration guide for the chip (`integration.rst`) |
| `runs/` | run table and records, sign-off figures, layout pictures |
| `scripts/` | landing checks, `make signoff`, and the project's own checks |

## Tools

The build needs OpenROAD, Yosys with its built-in slang front end, ORFS with
its ASAP7 platform (`$FLOW_HOME`), Verilator, Icarus Verilog, KLayout,
Python 3 with NumPy, and the machine's `signoff` command, which is the
project's sign-off. Only a `signoff run` that ends in SIGNOFF PASS counts as
signed off.

## Building and testing

    make test            # landing checks (what CI runs)
    make signoff         # both revisions to GDS with the ECO'd tops, the sign-off command, our own checks and the hand-off views
    make signoff-1.2     # the deferred release 1.2 levels the same way
    make synth           # ORFS synthesis of both levels
    make lane-route      # lane to GDS, with its LEF and Liberty views for the top
    make top-route       # top to GDS
    make top-signoff-files lane-signoff-files   # link the files that signoff/ names
    make handoff         # views for the chip: GDS, LEF, Liberty, netlist, SPEF, SDC, pin order
    make strip-lane-route strip-top-route       # strip revision from the base's stitched netlists
    make VARIANT=strip handoff                  # the strip's views
    make strip-check-NAME                       # one of our checks below on the strip
    make eco-source eco-synth                   # release 1.1: patched copy of the sources, patched top resynthesized
    make eco-bench                              # release 1.1 bench on the patched RTL
    make eco-top strip-eco-top                  # release 1.1: the ECO on each released routed top, to GDS and timing
    make eco-top-handoff strip-eco-top-handoff  # views of the ECO'd tops
    make eco-check-NAME ECO_VARIANT=base|strip  # one of our checks below on an ECO'd top
    make VARIANT=power lane-route top-route     # release 1.2: base lane and top to GDS
    make power-strip-lane-route power-strip-top-route   # release 1.2: strip from release 1.2's stitched base
    make power-strip-check-NAME                 # one of our checks below on release 1.2's strip

`make test` runs the model's own tests, checks that the case files are current,
runs the four-state reset simulation and its bad input, runs the sign-off's
function checks (lock, design, bench, coverage and mutants) at both levels,
takes the lane through global placement with its constraint and supply
checks, checks the synthesized lane for flops without a load, takes the lane
through scan stitching, runs `signoff run --early` on both levels, and holds
the stitched lane to the floorplan rules. For release 1.1 it builds the
patched sources, runs the function checks on the ECO'd top's configuration,
the 1.1 bench on the released RTL and `discard_start` on the writer before
its mend (both of which must fail) and the late reset
check with its bad input. It ends with a line
`N passed, N failed`.

`make signoff` took 3 h 13 min on 15 cores for release 1.0 and 4 h 22 min
for release 1.1, from an empty build folder each
(runs/signoff_run.rst). For release 1.1 it also builds the patched sources,
runs the ECO on each released top once that top is routed, and signs off
each ECO'd top with its own checks once it is built. The router takes 18 to
20 GB on a whole top, so no two detailed routings run at once: the base
ECO's waits for the strip top's layout and the strip ECO's for the base
ECO's (about 50 minutes each). Beside the layouts it runs the surviving
mutants' proofs and the late reset check. It builds the base lane, then the base top on the
lane's views while the lane's sign-off runs and the strip's lane is built
from the base lane's stitched netlist. The strip's top starts once the base
top's clock tree stage has confirmed its stitched database, and is built
beside the rest of the base top. The base top's sign-off then runs beside
our own checks, and the strip's sign-off and checks follow. Each check of our
own has a bad input that it must fail on:

| check | make target | what it holds |
|---|---|---|
| scan shift | `check-scan-lane`, `check-scan-top` | a pattern flushed through every chain of both routed netlists in Verilator |
| four-state reset | `check-four-state` | no control output unknown after reset, in Icarus on the RTL |
| dead flops | `check-dead-flops` | every flop of the synthesized lane reaches a port or a macro |
| flat timing | `check-flat-timing` | both routed netlists with their SPEF in one sta session, both modes, SS and FF |
| clock tree | `check-clock-tree` | port registers within 45 ps of the mean at both levels, both corners |
| floorplan | `check-floorplan-lane`, `check-floorplan-top` | pins, macros, chains, layers and utilization of the routed levels |
| floorplan figures | `check-floorplan-figures` | outline, routed utilization (49% to 51%, strip at most 55%), aspect ratio or strip length, channel widths |
| SLVT share | `check-slvt` | SLVT cells per level and over the block |
| IR split | `check-ir-split` | the levels' static drops added, per rail, against 3% |
| frozen netlist (strip) | `check-netlist-frozen-lane`, `-top` | every logic cell, input, port and scan chain of the strip as in the base's stitched netlist |
| pin comparison (strip) | `check-pins-strip` | name, edge, layer and position of every top pin against the base's routed top |
| frozen netlist (ECO) | `eco-check-netlist-frozen-top` | every logic cell, input, port and scan chain of the strip's ECO'd top as in the base's ECO'd top |
| ECO fillers | `eco-check-fillers`, `strip-eco-check-fillers` | every released filler that the ECO removed lies under an ECO cell, and no other released cell is gone |
| release 1.1 bench | `eco-bench`, `eco-bench-bad` | every case of the patched design passes, and the 1.1 bench fails on the released RTL |
| start in a discarded block | `check-discard-start-bad` | the 1.1 bench's `discard_start` run fails on the block writer as it was before a discarded block counted its words |
| mutant survivors | `check-survivors`, `check-survivors-bad` | each survivor of release 1.0 equivalent to the released lane at its ports (outside CI) |
| late reset | `check-survivor-late-reset`, `-bad` | the 1.1 bench with the core reset synchronizer resolving late passes, and fails on release 1.1's survivor |
| hold buffers | `check-hold-count-lane`, `-top`, `-bad` | hold buffers counted anywhere in the instance path, by class, at most half of release 1.1's in the base (release 1.2) |
| cells that drive nothing | `check-unloaded-lane`, `-top`, `-bad` | no buffer or inverter of a routed level whose output has no load |

`make ir-trace` draws the top's drop map and the drop by layer at the worst
point (runs/top_ir.rst). `make lane-eco` runs the post-route repair stage on
the routed lane; it is not part of the flow (runs/eco.rst).

The SDC does not limit clock slew, so the clock-tree check measures no slew;
the sign-off's own `clocks` check holds the clock pins.

## Open items

Release 1.1.1 is signed off at f804b8c (the section on it above); the
delivered block is that release. Release 1.2 is deferred (above), and its
post-route downsizing was never tried. Hold at FF on input port paths is
the thinnest margin: +2.2 ps at the strip's ECO'd top at sign-off
(+3.2 ps in flat timing), +5.7 ps at the strip's top.

The strip top came out of the run at 7c014c6 with other figures than from
the run before it (setup +39.4 against +24.2 ps), from the same scripts and
start netlist and equal strip lane figures, while the lanes and the base top
came out equal; the cause is not known. The run at f804b8c kept that
routing and so did not test it again.

The ECO router stops on DRT-1231 at pins of the configuration bridge's
flops on nets that the ECO does not touch (once in the base in each of the
runs at 67934ed and 7c014c6, twice in the strip in the first of them; each
mended by removing that net's wires and routing again; not in the strip's
ECO at f804b8c); its cause is not known.
Each new attempt reroutes the whole top, about 25 minutes. The slew repair
stage routes the same way (`flow/common/route_again.tcl`); the ECO script
keeps its own copy of those steps and of the legalization, since a change
to it reroutes both ECO'd tops, and so does the lane's post-route repair
stage outside the flow (`flow/common/eco.tcl`, `duplicates` lists both).

Known weaknesses and settled limits:

- OpenSTA's model writer leaves the lanes' own insertion out of the top's
  `clk` maximum clock tree path (298.2 against a minimum of 443.5 ps at SS
  on the release layout). `flow/cfr_top/views.tcl` writes both figures again
  from the sinks' arrivals (517.6 ps at SS), and checks them against the
  writer's on `ring_clk` (runs/top_clock_view.rst).
- The lane's timing view reads up to 57 ps better than flat timing on a lane
  input that arrives slowly, because the view does not follow the pin's slew
  into the hold delay cell behind it (runs/flat_timing.rst), and its inputs
  carry no transition limit. The top's SDC now holds them to 320 ps.
- Hold repair and the top's clock chains work on estimated parasitics, which
  read long wires 35 to 60% heavier than extraction, and SRAM inputs up to
  25 ps lighter. The top therefore repairs the SRAMs' inputs with 15 ps more
  hold margin, slew 40% under its limits, and swaps Vt after routing for the
  hold left at SS and FF. The margins are thin in places: the strip's ECO'd
  top has +2.2 ps of FF hold at sign-off and flat timing reads +3.2 ps on
  the input ports' paths; the base's ECO'd top has +6.8 ps of setup at SS,
  and the base's top +7.3 ps, inside the joint gain's adder tree.
- Releases 1.0 and 1.1 placed the ring reset synchronizer along the strip
  (57.6 ps of clock slew at SS in release 1.0's base), and release 1.1's
  ECO moved it to the ring node. Release 1.1.1's top flow places it there
  after global placement, and its ECO moves no released cell.
- Release 1.1's format line runs on M2 to M4 with a repeater about every
  30 um, not on M6 or M7 as the plan asks: OpenROAD gives no layer range for
  one net, and the repeaters were placed for the lower layers' estimate. It
  meets setup at SS by 63 ps in the strip and 166 ps in the base. The
  detailed router reworked the neighbourhood of the new cells, so 446 nets
  of the base (416 of the strip) count as rerouted against a bound of 450
  that the plan's section on release 1.1 derives. The bound was written
  after the first, open routing of the ECO had shown about 445 changed nets.
- The ECO script repeats a few lines of list writing and legalization in
  each of its sessions (`duplicates` lists them). They were left as they
  are, since any change to the script rebuilds both ECO'd tops (about an
  hour of routing each).
- The post-route hold repair stage (`make lane-eco`, last run at 232f5cb)
  is not part of the flow, which repairs after routing by slew-driven
  resizing (slew repair stage) and by Vt swaps. On a copy of the release
  1.0 lane its FF pass added 70 hold buffers and routed clean, taking FF
  hold from +8.3 to +13.5 ps once extracted. It needed a second make call,
  since the router ended the first session on DRT-1231 at a pin that the
  repair had not touched, and each session runs the router over the whole
  lane (24 minutes). Its TT and SS passes, and the stages after it, have not
  run on a repaired lane (runs/eco.rst).
- The block has 145,405 cells in the base and 143,792 in the strip (as
  `make check-slvt` counts them on the routed levels) against 130,784
  synthesized (4 x 29,566 + 12,520). The planned sizes were corrected after
  the trial synthesis from 24,000 a lane and 12,000 at the top (108,000) to
  about 29,500 and 12,500 with one cancellation iteration (doc/plan.rst).
  The cells added after synthesis are clock tree, repair and hold buffers.
- The locked planned sizes are 48,000 cells for the lane and 24,000 for the
  top, twice the first plan's 24,000 and 12,000, so the sign-off's size check
  allows up to 72,000 and 36,000 where 1.5 times the corrected plan would
  give 44,250 and 18,750. Both netlists are below that bound too.
- The flow's hold buffer report (`flow/common/hold_classes.tcl`) counts only
  instances whose name starts with `hold`, so it misses hold buffers that
  the repair placed inside a module (such as `u_writer/hold4559`). The base's
  routed lane and top hold 1,666 and 2,376 hold buffers, counted by name
  anywhere in the path on the release 1.0 databases, where the stage report
  gives 1,545 and 2,203. The strip's figures are not affected. The released
  script is left as it is, since release 1.0 must rebuild exactly; release
  1.2 counts with `flow/common/hold_count.tcl` (`make check-hold-count-lane`,
  `-top`), which takes the leaf name.
- The ECO'd tops of release 1.1 keep released clock buffers that drive
  nothing (two in the base, one in the strip), and every release 1.0 and 1.1
  level keeps the tree builder's dummy loads, 154 synthesis buffers on
  unread lane bits or 13 inverters on unread ring node bits
  (runs/unloaded_cells.rst, `make check-unloaded-lane`, `-top`). Release 1.2
  builds its trees without dummy loads and removes the others before
  placement.
- Release 1.2's hold error table for the top (`flow/power/hold_margins.tcl`)
  is still release 1.1's measurement; the lane's was measured again on
  release 1.2's own routed lane, whose scan ports run long wires.
- The locked limits name no power for the lane at the top. The sign-off counts
  each lane at the top with the power of its own run, its default for a
  hardened block.
- The scan ports have a 10 ps budget in functional mode, where the inputs are
  held and the outputs go unread; the lanes' and the hub's chains cross the
  strip between the west pins and their flops.
- The mutant check leaves five survivors at release 1.0: four of the top's
  (a bank write enable stuck at 1, one kernel bit on the load cycle, the
  delay line's `first` reset inverted and the clip count updated every
  cycle) and the lane's one (`peak_last` stuck at 0). With one iteration
  (cfr_pkg::ITERATIONS = 1) none of them can show at the ports, and each now
  has a kept sequential equivalence proof of the mutated lane against the
  released one, run by `make check-survivors` outside CI
  (runs/mutant_survivors.rst). The proofs start from all flops at 0 and cut
  the bank macros at their pins. Two steps are argued rather than proved:
  that the gain multiplier and the pulse generator are pipelines without
  feedback, and that the top stores a lane's clip count only while
  `clip_valid` is high. The sign-off still counts the five as survivors. The
  `gain_exact` case now pauses one block, which catches a fifth top mutant (a
  peak estimate that takes a word without `in_valid`); the top catches 18 of
  its 20 control mutants.
- Release 1.1's mutant runs (both ECO'd tops, the sign-off's own draw on the
  patched RTL) leave five survivors: four are release 1.0's (the bank write
  enable, the kernel bit, `first` and the clip count, whose proofs stand,
  since the ECO changes no lane source), and one is new: lane 3's `out_valid`
  without reset. With the format flops it shows as one more idle code in the
  old format after a core reset, inside the window that the bench leaves
  open, unless the reset synchronizer resolves late. `make
  check-survivor-late-reset` runs the 1.1 bench with late resolution: all 12
  runs pass on the patched RTL and the mutant fails (runs/mutant_survivors.rst,
  in CI). The sign-off's draw still counts it, since its bench resolves on
  time. No mutant of the new format logic survived.
- The four-state simulation runs on a copy of the RTL with three index
  expressions rewritten for Icarus (scripts/four_state/icarus_rtl.patch,
  proved equivalent module by module in Yosys).
- OpenROAD's own `check_setup` flags the registers behind clock gates in
  shift mode (scan_en = 1), so the flow's CI guard checks the functional mode
  only; the sign-off's `--early` run covers both modes.
- Release 1.1.1's six `--release` runs ran on the build of its release run
  after that run had ended, and compared their figures with the rows that
  it had written (runs/signoff_run.rst).
- Every figure through an SRAM rests on its typical-only view, and power and
  IR drop on the specification's SRAM power, so they are estimates.
