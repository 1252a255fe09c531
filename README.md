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

The picture shows the routed base revision of the top: the four lanes in lane
order from the west, the hub with its two SRAMs at the east end, and the
staging flops in the north and south channels.

**The design is not signed off.** Both levels of the base revision are routed
to GDS and have a whole `signoff run` on record (runs/signoff.csv), and each
level still fails checks. Every miss is listed in signoff/pending and under
Open items below.

## Targets and results

Figures come from the runs named in the last column; runs/ keeps their
records. Timing is extracted, with 5% OCV. Figures through an SRAM rest on
its typical-only view and the specification's power figures, so they are
estimates.

| target | specification | measured | run |
|---|---|---|---|
| throughput per lane | 132 GS/s | 132.28 GS/s | sign-off `bench`, both levels |
| gain loop latency | at most 16 cycles | 15 (exact output timing checked on every block) | sign-off `bench`, all runs |
| lane cells | about 24,000 (18,000 to 30,000) | 29,409 synthesized, 36,590 routed with taps and 5,086 hold buffers | lane sign-off run |
| top cells of its own | about 12,000 | 12,520 synthesized, 23,165 routed with taps and 3,096 hold buffers | top sign-off run |
| setup at SS, 1.1 GHz | met | lane +4.8 ps, top +33.2 ps | `make lane-route`, `make top-route`; both sign-off runs |
| hold at SS and FF | met | lane +30.7 / +11.7 ps; top +20.5 / **-8.5 ps** (86 input staging flops at FF) | same |
| slew | Liberty's 0.32 ns | **lane 37 pins at FF (338 ps), top 32 pins at SS (409 ps)** | sign-off `electrical` |
| buffer at each switching port | every port | lane passes; **top 33 ports without** | sign-off `electrical` |
| clock at port registers | within 45 ps of the mean | lane -14.8 / +20.4 ps; top -40.2 / +20.2 ps at SS, **-48.5 ps at FF** | `make check-clock-tree` |
| scan chains | at most 400 flops, one clock domain | lane 16 of 262 to 263; top 72 (64 through the lanes) of 221 to 361; every chain flushed | `make check-scan-lane`, `check-scan-top` |
| SLVT share | at most 25% of cells | lane 0.38%, top 0.60%, block 0.41% of 157,504 cells | `make check-slvt SLVT_STAGE=final` |
| partition utilization | 50% routed | 44.5% (core 147.204 x 105.030 um) | `make check-floorplan-figures` |
| top outline and channels | about 5.5:1, channels at most 12 um | 700.92 x 127.17 um (5.51:1); channels 9.7 to 10.6 um | `make check-floorplan-figures` |
| static IR drop | 3% per rail (0.6% lane, 2.4% top) | lane 0.30% VDD, 0.31% VSS; **top 6.79% VDD, 7.09% VSS; 7.09% and 7.40% added** | sign-off `ir`, `make check-ir-split` |
| power, sustained workload | (no limit) | lane 49.8 mW, block 225.8 mW (estimates: SRAM power from the specification) | sign-off `power` |
| control outputs after reset | never unknown | none unknown over 2,193 clk and 198 ring edges | `make check-four-state` |
| DRC, LVS | no class beyond a stock block's | DRC passes at both levels (lane 36 of 165 windows, top 185 of 923); LVS passes in the lane, top **fails wells** (a fault of the check, see Open items) | sign-off `drc`, `lvs` |
| routing | 0 violations | 0 at both levels, no global-routing overflow | `make lane-route`, `make top-route` |

Figures in bold miss their target. The lane's whole run ended SIGNOFF FAIL
on `electrical` alone (26 checks passed); the top's (23 passed) on
`electrical`, `slack`, `clocks`, `lvs`, `ir` and `levels`, the last because
the lane's run fails. Flat timing across the hierarchy (`make
check-flat-timing`) finds **-17.8 ps of setup at SS** on the gain path into
lane 0, which the top reads as +33.2 ps with the lane's view.

## RTL freeze

The RTL is frozen as of commit f86b5a7 (rtl/ has not changed since). A later
change to rtl/ needs a reason from a report, a review finding or a failing
test, named in its commit message.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers only behind wrappers |
| `tb/`, `model/`, `tests/cases/` | top-level testbench, bit-exact reference model, case files and bad inputs for the project's own checks |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings and our own OpenROAD stages for each level, pin tables |
| `mk/` | make rules for the back end and the project's own checks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification (`plan.rst`), interface, design review |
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

`make test` runs the model's own tests, checks that the case files are current,
runs the four-state reset simulation and its bad input, runs the sign-off's
function checks (lock, design, bench, coverage and mutants) at both levels,
takes the lane through global placement with its constraint and supply
checks and through scan stitching, runs `signoff run --early` on both levels,
and holds the stitched lane to the floorplan rules. It ends with a line
`N passed, N failed` (13 passed in about 11 minutes from a clean clone).

`make signoff` takes about three hours on 15 cores. It builds the lane, then
the top on the lane's views, runs `signoff run` whole on both levels, and
then these checks of our own, each with the bad input that it must fail on:

| check | make target | what it holds |
|---|---|---|
| scan shift | `check-scan-lane`, `check-scan-top` | a pattern flushed through every chain of both routed netlists in Verilator |
| four-state reset | `check-four-state` | no control output unknown after reset, in Icarus on the RTL |
| flat timing | `check-flat-timing` | both routed netlists with their SPEF in one sta session, both modes, SS and FF |
| clock tree | `check-clock-tree` | port registers within 45 ps of the mean at both levels, both corners |
| floorplan | `check-floorplan-lane`, `check-floorplan-top` | pins, macros, chains and layers of the routed levels |
| floorplan figures | `check-floorplan-figures` | routed utilization and channel widths |
| SLVT share | `check-slvt` | SLVT cells per level and over the block |
| IR split | `check-ir-split` | the levels' static drops added, per rail, against 3% |

The SDC does not limit clock slew, so the clock-tree check measures no slew;
the sign-off's own `clocks` check holds clock pins to 60 ps.

## Open items

Both levels are routed and have a whole sign-off run on record; neither is
signed off. The misses, each with its figure in signoff/pending:

- Lane slew at FF: 37 pins over 0.32 ns (worst 338 ps), all on one 106-pin
  net of the pulse generator. Repair before routing runs at SS only, where the
  net passes. Slew repair at FF in the hold stage is the next step. Sizing
  the driver as an ECO on the routed lane was tried and stopped, since the
  router went through the whole lane again.
- Top clock balance after routing: skew 72.5 ps routed against 30.9 ps after
  the tree, port registers -48.5 ps at FF. The spine now routes on M4 and M5
  and is estimated there (skew was 128.7 ps with clocks on M4 to M7), but its
  routed wires are still slower than the estimate.
- Top hold at FF: -8.5 ps at 86 input staging flops, whose capture clocks
  arrive late at the east end of the spine. 3,096 hold buffers sit on the
  inputs, because their minimum delay is 0 against the mean arrival while
  the capture clocks carry 5% OCV on about 740 ps of latency.
- Top slew: 32 pins over 0.32 ns at SS, on long channel nets.
- Top port buffers: 33 ports meet logic with no buffer between (the ring
  outputs leave AND2 gates, and lane 0's scan pins join the top's scan ports
  directly). The top's placement repair calls no `buffer_ports`.
- Top IR drop: 6.79% (VDD) and 7.09% (VSS) against 2.4%, worst at lane 3,
  with each lane counted at its own run's 49.8 mW. The feed from the top's
  straps into the lanes' M6 pins is the first suspect; it has not been traced.
- `make check-ir-split` fails with it (7.09% and 7.40% added), and `make
  check-clock-tree` with the top at FF.
- Flat timing: -17.8 ps of setup at SS into lane 0's gain register, where
  the top with the lane's timing view reads +33.2 ps. Lane 0's clock pin is
  the spine's earliest. Hold at FF fails at the same input staging flops as
  at the top. Hold inside the lanes reads +11.7 ps at FF, as in the lane
  alone.
- Top LVS `wells`, a fault of the sign-off command (a `tool:` row): all 780
  n-wells of the lanes reach no tap in the top's check, although the lane cell
  in the top's GDS holds its 1,678 tap cells. The check counts only the top's
  own tap instances. The lane's own run passes `wells` on the same GDS, and
  stands in for it.

Known weaknesses and settled limits:

- The block has 157,504 placed cells (without taps and fill) against about
  108,000 planned. The lane synthesizes to 29,409 cells with one cancellation
  iteration against 24,000, and hold buffers add 5,086 more a lane.
- The locked planned sizes are 48,000 cells for the lane and 24,000 for the
  top, twice the specification's 24,000 and 12,000, so the sign-off's size
  check allows up to 72,000 and 36,000 where the specification would give
  36,000 and 18,000. Both netlists are below the specification's bound too.
- The locked limits name no power for the lane at the top. The sign-off counts
  each lane at the top with the power of its own run, its default for a
  hardened block.
- 60 flops in the lane drive nothing: the last iteration's tag pipeline (12)
  and bits 0 to 2 of each sample leaving the last iteration (48), which the
  requantizer's rounding ignores. Hierarchical synthesis keeps them.
- Two mutants of the top's draw (a bank write enable stuck at 1 and one
  kernel bit on the load cycle) change nothing that the ports show with one
  iteration.
- The four-state simulation runs on a copy of the RTL with three index
  expressions rewritten for Icarus (scripts/four_state/icarus_rtl.patch,
  proved equivalent module by module in Yosys). The RTL is frozen, so the
  rewrite stays a patch.
- OpenROAD's own `check_setup` flags the registers behind clock gates in
  shift mode (scan_en = 1), so the flow's CI guard checks the functional mode
  only; the sign-off's `--early` run covers both modes.
- The strip revision's back end does not yet start from the base revision's
  signed-off netlist (review case S4), and was not built in this pass.
- Every figure through an SRAM rests on its typical-only view, and power and
  IR drop on the specification's SRAM power, so they are estimates.
