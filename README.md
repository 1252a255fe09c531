# Umbrette-CFR

Umbrette-CFR is the transmit crest-factor reduction and DAC scaler of an 800G
coherent DSP, in ASAP7 at 1.1 GHz. It takes four real lanes (X-I, X-Q, Y-I,
Y-Q) of 12-bit samples, eight per lane per cycle, scales them by one gain that
a loop across all four lanes sets from the worst lane, cancels peaks above a
threshold with band-limited pulses, and returns 8-bit DAC codes. It is one
slice of sixteen, built as four hardened lane partitions (`cfr_lane`) and a
top (`cfr_top`) that holds the gain loop, the block log, the staging flops and
the register ring.

![routed top level](runs/cfr_top_route.png)

The picture shows the routed base revision of the top from `make signoff`:
the four lanes in lane order from the west, the hub with its two SRAMs at the
east end, and the staging flops in the north and south channels. The routed
lane is in runs/cfr_lane_route.png.

**The lane is signed off; the top is not.** One `make signoff` from a clean
clone of commit e2e4f8b built both levels and ran the sign-off command on each
(runs/signoff_run.rst). `cfr_lane` ended SIGNOFF PASS. `cfr_top` passed 22
checks and still has two misses open in signoff/pending: the static drop on
VSS at the hub's window SRAM (2.65% against 2.4%) and the `wells` item of LVS,
which is a fault of the sign-off command (see Open items).

## Targets and results

Figures come from `make signoff` at commit e2e4f8b unless another run is
named; runs/ keeps the records. Timing is extracted, with 5% OCV. Figures
through an SRAM rest on its typical-only view and the specification's power
figures, so they are estimates.

| target | specification | measured | run |
|---|---|---|---|
| throughput per lane | 132 GS/s | 132.28 GS/s | sign-off `bench`, both levels |
| gain loop latency | at most 16 cycles | 15 (exact output timing checked on every block) | sign-off `bench`, all runs |
| lane cells | about 24,000 (18,000 to 30,000) | 29,566 synthesized (4,140 registers), 31,938 placed without taps, 1,545 of them hold buffers | lane sign-off |
| top cells of its own | about 12,000 | 12,520 synthesized, 17,260 placed without taps, 2,301 of them hold buffers | top sign-off |
| setup at SS, 1.1 GHz | met | lane +19.8 ps, top +15.6 ps, flat +15.6 ps | both sign-off runs, `make check-flat-timing` |
| hold at SS and FF | met | lane +22.0 / +8.3 ps; top +13.9 / +3.6 ps; flat +24.5 / +3.6 ps | same |
| slew, capacitance | Liberty's limits | met at both levels and every corner | sign-off `electrical` |
| buffer at each switching port | every port | met at both levels | sign-off `electrical` |
| clock at port registers | within 45 ps of the mean | lane within 24.6 ps; top -13.2 / +32.3 ps at SS, -24.2 / +12.7 ps at FF; flat: **lane 0's port registers +46.1 ps at SS** | `make check-clock-tree`, `make check-flat-timing` |
| scan chains | at most 400 flops, one clock domain | lane 16 of 258 to 259; top 72 (64 through the lanes); every chain flushed | `make check-scan-lane`, `check-scan-top` |
| SLVT share | at most 25% of cells | lane 0.59%, top 0.62%, block 0.60% of 145,012 cells | `make check-slvt SLVT_STAGE=final` |
| partition outline | die at most 14,200 um2, 49% to 51% routed | 134.514 x 99.360 um (13,365 um2), 50.75% | lane sign-off `goals`, `make check-floorplan-figures` |
| top outline and channels | die at most 82,500 um2, 5.3 to 5.7:1, channels at most 12 um | 665.28 x 120.96 um (80,472 um2, 5.50:1); channels 9.7 to 10.6 um; hub 82.6 um | top sign-off `goals`, `make check-floorplan-figures` |
| static IR drop | 3% per rail (0.6% lane, 2.4% top) | lane 0.31%; top VDD 2.37%, **VSS 2.65%**; added 2.67% and 2.96% | sign-off `ir` |
| power, sustained workload | (no limit) | lane 49.1 mW, block 221.9 mW (estimates) | sign-off `power` |
| control outputs after reset | never unknown | none unknown over 2,193 clk and 198 ring edges | `make check-four-state` |
| flops without a load | none | none in the lane (60 before the last RTL change) | `make check-dead-flops` |
| DRC, LVS | no class beyond a stock block's | DRC passes at both levels; LVS passes in the lane, top **`wells` open** (a fault of the check) | sign-off `drc`, `lvs` |
| routing | 0 violations | 0 at both levels, no global-routing overflow | `make lane-route`, `make top-route` |

Figures in bold miss their target. In the run itself the top's sign-off
ended SIGNOFF FAIL, because four checks (electrical, slack, clocks, levels)
still had pending rows for misses that this run closed; a row with nothing
left to fail is a failure. With the rows removed, `signoff run
signoff/cfr_top.toml --only electrical,slack,clocks,levels,ir,lvs` on the same
layout leaves only `ir` and `lvs` open.

## RTL freeze

The RTL was frozen at commit f86b5a7 and changed once since, at f011854: the
last cancellation iteration keeps no tag and no sample bits that the
requantizer rounds away, which removed the lane's 60 flops without a load
(runs/dead_logic.rst). A later change to rtl/ needs a reason from a report, a
review finding or a failing test, named in its commit message.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers only behind wrappers |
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
    make signoff         # every level to GDS, the sign-off command and our own checks
    make synth           # ORFS synthesis of both levels
    make lane-route      # lane to GDS, with its LEF and Liberty views for the top
    make top-route       # top to GDS
    make top-signoff-files lane-signoff-files   # link the files that signoff/ names
    make handoff         # views for the chip: GDS, LEF, Liberty, netlist, SPEF, SDC, pin order
    make strip-lane-route strip-top-route VARIANT=strip   # strip revision from the base's stitched netlists

`make test` runs the model's own tests, checks that the case files are current,
runs the four-state reset simulation and its bad input, runs the sign-off's
function checks (lock, design, bench, coverage and mutants) at both levels,
takes the lane through global placement with its constraint and supply
checks, checks the synthesized lane for flops without a load, takes the lane
through scan stitching, runs `signoff run --early` on both levels, and holds
the stitched lane to the floorplan rules. It ends with a line
`N passed, N failed`.

`make signoff` took 2 h 20 min on 15 cores (runs/signoff_run.rst). It builds
the lane, then the top on the lane's views while the lane's sign-off runs,
then runs the top's sign-off beside these checks of our own, each with the
bad input that it must fail on:

| check | make target | what it holds |
|---|---|---|
| scan shift | `check-scan-lane`, `check-scan-top` | a pattern flushed through every chain of both routed netlists in Verilator |
| four-state reset | `check-four-state` | no control output unknown after reset, in Icarus on the RTL |
| dead flops | `check-dead-flops` | every flop of the synthesized lane reaches a port or a macro |
| flat timing | `check-flat-timing` | both routed netlists with their SPEF in one sta session, both modes, SS and FF |
| clock tree | `check-clock-tree` | port registers within 45 ps of the mean at both levels, both corners |
| floorplan | `check-floorplan-lane`, `check-floorplan-top` | pins, macros, chains, layers and utilization of the routed levels |
| floorplan figures | `check-floorplan-figures` | outline, routed utilization (49% to 51%), aspect ratio and channel widths |
| SLVT share | `check-slvt` | SLVT cells per level and over the block |
| IR split | `check-ir-split` | the levels' static drops added, per rail, against 3% |

`make ir-trace` draws the top's drop map and the drop by layer at the worst
point (runs/top_ir.rst). `make lane-eco` runs the post-route repair stage on
the routed lane; it is not part of the flow (runs/eco.rst).

The SDC does not limit clock slew, so the clock-tree check measures no slew;
the sign-off's own `clocks` check holds the clock pins.

## Open items

The lane is signed off. The top's open misses, each with its figure in
signoff/pending:

- Top static drop on VSS: 2.65% against 2.4% at the hub's window SRAM in the
  south-east corner; VDD passes at 2.37%. The grid fix took the lanes from
  6.79% and 7.09% to under the limit (runs/top_ir.rst). The pads alternate
  VDD and VSS from the west end of each row, which leaves that corner 75 to
  80 um from the nearest VSS pad. Swapping the rails of the rows (2.68% at
  the other SRAM) and moving the rows east (2.77% at lane 2) did not help;
  a bump map laid out against the lanes and the SRAMs together is next. `make check-ir-split` does not judge the levels
  while this check is open; its inputs add to 2.67% and 2.96%.
- Top LVS `wells`, a fault of the sign-off command (a `tool:` row): the 732
  n-wells of the lanes reach no tap in the top's check, although the lane
  cell in the top's GDS holds every one of its tap cells under its library
  name (runs/top_lvs.rst). The check counts the top's own tap instances only.
  The lane's own run passes `wells` on the same GDS, and stands in for it.
- Flat timing: at SS, lane 0's 1,180 port registers arrive up to +46.1 ps
  after the mean arrival over all registers, 1.1 ps over 45 ps. Lane 0's
  partition pin is the latest of the four, since the spine's chains are
  sized on global routing parasitics and the routed spine is faster
  (runs/flat_timing.rst).

Known weaknesses and settled limits:

- The top's Liberty views from `make handoff` give `clk` a maximum clock
  tree path below its minimum (321.5 against 446.3 ps at SS); `ring_clk`'s
  arcs are consistent. Not yet traced.
- The lane's timing view reads up to 57 ps better than flat timing on a lane
  input that arrives slowly, because the view does not follow the pin's slew
  into the hold delay cell behind it (runs/flat_timing.rst). Both pass.
- The ring reset synchronizer's three flops are placed along the strip
  between the west pin and the hub, so the ring clock reaches them with
  61 ps of slew at SS. Fencing the synchronizer into the hub brought the
  tree's worst clock pin slew from 164.8 to 42.2 ps in a trial placement;
  that change is not in this layout.
- The post-route repair stage (`make lane-eco`) does its edits, but the
  router then reworks the whole lane and stopped on DRT-1231 (runs/eco.rst).
  The flow repairs after routing only by SLVT swaps.
- The block has 145,012 placed cells (without taps and fill) against about
  108,000 planned. The lane synthesizes to 29,566 cells with one cancellation
  iteration against 24,000.
- The locked planned sizes are 48,000 cells for the lane and 24,000 for the
  top, twice the specification's 24,000 and 12,000, so the sign-off's size
  check allows up to 72,000 and 36,000 where the specification would give
  36,000 and 18,000. Both netlists are below the specification's bound too.
- The locked limits name no power for the lane at the top. The sign-off counts
  each lane at the top with the power of its own run, its default for a
  hardened block.
- The scan ports have a 10 ps budget in functional mode, where the inputs are
  held and the outputs go unread; the lanes' and the hub's chains cross the
  strip between the west pins and their flops.
- Two mutants of the top's draw (a bank write enable stuck at 1 and one
  kernel bit on the load cycle) change nothing that the ports show with one
  iteration, and three of the top's 20 control mutants survive.
- The four-state simulation runs on a copy of the RTL with three index
  expressions rewritten for Icarus (scripts/four_state/icarus_rtl.patch,
  proved equivalent module by module in Yosys).
- OpenROAD's own `check_setup` flags the registers behind clock gates in
  shift mode (scan_en = 1), so the flow's CI guard checks the functional mode
  only; the sign-off's `--early` run covers both modes.
- The strip revision's scripts (start from the base's stitched netlists with
  a frozen-netlist check, frozen sign-off configurations, pin comparison) are
  written and checked on the base's databases, but its back end has not run.
- Every figure through an SRAM rests on its typical-only view, and power and
  IR drop on the specification's SRAM power, so they are estimates.
