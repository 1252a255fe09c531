# Umbrette-CFR

Umbrette-CFR is the transmit crest-factor reduction and DAC scaler of an 800G
coherent DSP, in ASAP7 at 1.1 GHz. It takes four real lanes (X-I, X-Q, Y-I,
Y-Q) of 12-bit samples, eight per lane per cycle, scales them by one gain that
a loop across all four lanes sets from the worst lane, cancels peaks above a
threshold with band-limited pulses, and returns 8-bit DAC codes. It is one
slice of sixteen, built as four hardened lane partitions (`cfr_lane`) and a
top (`cfr_top`) that holds the gain loop, the block log, the staging flops and
the register ring.

![top level after detailed placement](runs/cfr_top_place.png)

The picture shows the base revision of the top after detailed placement: the
four lanes in lane order from the west, the hub with its two SRAMs at the east
end, and the staging flops in the north and south channels.

## Targets and results

Figures come from the runs named in the last column; runs/ keeps their
records. The design is not signed off.

| target | specification | measured | run |
|---|---|---|---|
| throughput per lane | 132 GS/s | 132.28 GS/s | bench `workload` |
| gain loop latency | at most 16 cycles | 15 (exact output timing checked on every block) | bench, all runs |
| lane cells | about 24,000 (18,000 to 30,000) | 30,053 with ITERATIONS = 1 | runs/trial_synthesis.rst |
| top cells of its own | about 12,000 | 12,508 | runs/trial_synthesis.rst |
| lane after routing, extracted | setup and hold met at SS and FF | setup +39.0 ps (SS), hold +6.1 ps (SS) and +3.5 ps (FF), 0 routing violations | runs/lane_route.rst |
| lane setup at SS, placed | WNS within -45 ps | +76.6 ps, TNS 0 (base); +28.9 ps (strip) | runs/lane_placement.rst |
| top setup at SS, placed | WNS within -45 ps | -0.3 ps, TNS -0.6 ps (base); +27.5 ps (strip) | runs/top_placement.rst |
| SLVT share | at most 25% of cells | lane 0 of 29,299 cells, top 38 of 12,870 (0.30%), block 0.03% | `make check-slvt` on the placed base |
| partition utilization | 50% routed | 41.4% (base) and 45.5% (strip) at placement | runs/lane_placement.rst |
| top channels | at most 12 um | 10.4 um between lanes, 10.8 um north and south, 11.7 um west | runs/top_placement.rst |
| control outputs after reset | never unknown | none unknown over 2,193 clk and 198 ring edges | `make check-four-state` |
| scan chains | at most 400 flops | lane: 16 chains of 262 to 263 flops in the routed lane; top not stitched | runs/lane_route.rst |
| static IR drop | 3% per rail (0.6% lane, 2.4% top) | not run | |
| hold at SS and FF | no violation | lane +3.5 ps at FF, +6.1 ps at SS; top not run | runs/lane_route.rst |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers only behind wrappers |
| `tb/`, `model/`, `tests/cases/` | top-level testbench, bit-exact reference model, generated case files |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings and our own OpenROAD stages for each level, pin tables |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification (`plan.rst`), interface, design review |
| `runs/` | run table and records, layout pictures |
| `scripts/` | landing checks |

## Tools

The build needs OpenROAD, Yosys with its built-in slang front end, ORFS with
its ASAP7 platform (`$FLOW_HOME`), Verilator, KLayout, Python 3 with NumPy,
and the machine's `signoff` command, which is the project's sign-off. Only a
`signoff run` that ends in SIGNOFF PASS counts as signed off.

## Building and testing

    make test            # landing checks (what CI runs)
    make synth           # ORFS synthesis of both levels
    make lane-place      # lane stages through detailed placement
    make top-place       # top stages through detailed placement

`make test` runs the model's own tests, checks that the case files are current,
runs the sign-off's function checks (lock, design, bench and mutants) at both
levels, takes the lane through global placement with its constraint and supply
checks, runs `signoff run --early` on both levels, and holds the placed lane to
the floorplan rules. It ends with a line `N passed, N failed`.

## Open items

The design has been taken through detailed placement at both levels and the
base lane through routing and GDS. It is not signed off. What stands open:

- The top's scan chains are not stitched, nor are the lane's at global
  placement, where CI checks it, so the floorplan check lists the chains as
  its one open item at each level (signoff/pending). The routed lane has its
  16 chains.
- The top has no clock tree or routing yet, and no sign-off run has been made
  on any layout. Placed timing uses ideal clocks and placement parasitics,
  and the SRAM views are typical only, so those figures are estimates.
- The routed lane's hold margin at FF is only +3.5 ps.
- The lane is 30,053 cells with one iteration against the planned 24,000,
  and the block about 132,700 against 108,000 (runs/trial_synthesis.rst).
- The locked planned sizes are 48,000 cells for the lane and 24,000 for the
  top, twice the specification's 24,000 and 12,000, so the sign-off's size
  check allows up to 72,000 and 36,000 where the specification would give
  36,000 and 18,000. Both netlists are below the specification's bound as
  well.
- The top's power table names only the hub SRAMs. At the top the sign-off
  counts each lane with the power of its own run, and the IR split between
  the levels still needs its own script.
- Two mutants of the top's draw (a bank write enable stuck at 1 and one
  kernel bit on the load cycle) change nothing that the ports show with one
  iteration; 28 of 30 are caught.
- The four-state simulation runs on a copy of the RTL with three index
  expressions rewritten for Icarus (scripts/four_state/icarus_rtl.patch,
  proved equivalent module by module in Yosys). The rewrite goes into rtl/
  itself once the back-end runs on the current netlist are done.
- Make rebuilds a stage when an input is newer, not when its content
  changes, so a fresh checkout reruns every stage.
- OpenROAD's own `check_setup` flags the registers behind clock gates in
  shift mode (scan_en = 1), so the flow's CI guard checks the functional mode
  only; the sign-off's `--early` run covers both modes.
