#!/bin/bash
# Every level from the committed sources to GDS, then the sign-off command at
# each level and the project's own checks. A failed step is reported and the
# rest still run; the exit status is that of the whole.
set -u
cd "$(dirname "$0")/.."

out=build/signoff_run
source scripts/steps.sh

# Release 1.1's patched sources, and the patched top resynthesized for the
# ECO'd tops' equivalence check
step eco_source make eco-source eco-synth

# The surviving mutants' checks read only the sources and run beside the
# layouts: the equivalence proofs of release 1.0's survivors, and release
# 1.1's bench with the core reset synchronizer resolving late
{ step survivors make -j3 check-survivors
  step survivors_bad_input make check-survivors-bad
  step late_reset make check-survivor-late-reset
  step late_reset_bad_input make check-survivor-late-reset-bad; } &
survivors=$!

# Layouts, lane first, since the top reads its views
step lane_layout make lane-route lane-signoff-files

# The lane's sign-off runs beside the top's layout, which reads only the
# lane's views, and ends before the top's sign-off, which takes the lane's
# power from it. The strip's lane starts from the base lane's stitched
# database and is built beside them.
step signoff_lane signoff run signoff/cfr_lane.toml -j 4 --record &
lane_signoff=$!
step strip_lane_layout make strip-lane-route strip-lane-signoff-files &
strip_lane=$!

# The strip's top starts from the base top's stitched database, which its
# clock tree stage confirms; it is built beside the rest of the base top once
# the strip's lane views exist
step top_tree make top-cts
wait $strip_lane
{ step strip_top_layout make strip-top-route strip-top-signoff-files
  mark strip_top_layout; } &
strip_top=$!
step top_layout make top-route top-signoff-files

# Release 1.1: the output format ECO on each revision's released routed top,
# started as soon as that top is routed, and the ECO'd top's sign-off as soon
# as it is built. The detailed router takes 18 to 20 GB on a whole top and a
# top's sign-off up to 9 GB, so no two routers run at once (the base ECO's
# routing waits for the strip top's layout, and the strip ECO's for the base
# ECO's), and the base ECO'd top's sign-off waits for the strip ECO's
# routing, beside which the strip top's sign-off already runs.
{ step eco_top_place make eco-top-place
  wait_for strip_top_layout
  step eco_top_route make eco-top-route
  mark eco_top_route
  step eco_top make eco-top eco-top-report eco-top-handoff
  mark eco_top
  wait_for strip_eco_top_route
  step signoff_top_eco signoff run signoff/cfr_top_eco.toml -j 4 --record; } &
eco_top_chain=$!
{ wait_for strip_top_layout
  step strip_eco_top_place make strip-eco-top-place
  wait_for eco_top_route
  step strip_eco_top_route make strip-eco-top-route
  mark strip_eco_top_route
  step strip_eco_top make strip-eco-top strip-eco-top-report strip-eco-top-handoff
  mark strip_eco_top
  step signoff_top_strip_eco signoff run signoff/cfr_top_strip_eco.toml -j 4 --record; } &
strip_eco_chain=$!
wait $lane_signoff

step power_sources_current sources_current base cfr_top.base_floorplan

step signoff_lane_strip signoff run signoff/cfr_lane_strip.toml -j 4 --record &
lane_strip_signoff=$!

# The sign-off command at the top, and beside it the own checks that read
# only the layouts
step signoff_top signoff run signoff/cfr_top.toml -j 4 --record &
top_signoff=$!
step dead_flops make check-dead-flops
step dead_flops_bad_input make check-dead-flops-bad
step four_state make check-four-state
step four_state_bad_input make check-four-state-bad
step scan_lane make check-scan-lane
step scan_lane_bad_input make check-scan-lane-bad
step scan_top make check-scan-top
step flat_timing make check-flat-timing
step flat_timing_bad_input make check-flat-timing-bad
step clock_tree make check-clock-tree
step clock_tree_bad_input make check-clock-tree-bad
step floorplan_lane make check-floorplan-lane CHECK_STAGE=routed LANE_CHECK_DB=$PWD/build/cfr_lane/base/final.odb
step floorplan_top make check-floorplan-top CHECK_STAGE=routed TOP_CHECK_DB=$PWD/build/cfr_top/base/final.odb
step floorplan_figures make check-floorplan-figures
step floorplan_figures_bad_input make check-floorplan-figures-bad
step slvt make check-slvt SLVT_STAGE=final
step slvt_bad_input make check-slvt-bad SLVT_STAGE=final
wait $top_signoff

# The drop split reads both sign-off reports
step ir_split make check-ir-split
step ir_split_bad_input make check-ir-split-bad
step handoff make handoff

# Strip revision: its sign-off and the same own checks, each through the
# strip's make call so that nothing is rebuilt from the synthesized netlists
wait $strip_top

step strip_power_sources_current sources_current strip cfr_top.strip_floorplan
wait $lane_strip_signoff
step signoff_top_strip signoff run signoff/cfr_top_strip.toml -j 4 --record &
top_strip_signoff=$!
step strip_netlist_frozen_lane make strip-check-netlist-frozen-lane
step strip_netlist_frozen_top make strip-check-netlist-frozen-top
step strip_netlist_frozen_bad_input make strip-check-netlist-frozen-bad
step strip_pins make check-pins-strip
step strip_pins_bad_input make check-pins-strip-bad
step strip_scan_lane make strip-check-scan-lane
step strip_scan_top make strip-check-scan-top
step strip_flat_timing make strip-check-flat-timing
step strip_clock_tree make strip-check-clock-tree
step strip_floorplan_lane make strip-check-floorplan-lane CHECK_STAGE=routed LANE_CHECK_DB=$PWD/build/cfr_lane/strip/final.odb
step strip_floorplan_top make strip-check-floorplan-top CHECK_STAGE=routed TOP_CHECK_DB=$PWD/build/cfr_top/strip/final.odb
step strip_floorplan_figures make strip-check-floorplan-figures
step strip_slvt make strip-check-slvt SLVT_STAGE=final
wait $top_strip_signoff
step strip_ir_split make strip-check-ir-split \
  IR_LANE_REPORT=$PWD/build/signoff/cfr_lane_strip/report.json IR_TOP_REPORT=$PWD/build/signoff/cfr_top_strip/report.json
step strip_handoff make VARIANT=strip handoff

# Release 1.1: our own checks on each ECO'd top once it is built, beside
# its sign-off
wait_for eco_top
step eco_fillers make eco-check-fillers
step eco_fillers_bad_input make eco-check-fillers-bad
step eco_four_state make eco-check-four-state
step eco_four_state_bad_input make eco-check-four-state-bad
step eco_bench_bad_input make eco-bench-bad
for variant in base strip; do
  prefix=$([ $variant = strip ] && echo strip_ || true)
  if [ $variant = strip ]; then
    wait_for strip_eco_top
    step strip_eco_fillers make strip-eco-check-fillers
  fi
  step ${prefix}eco_scan_top make eco-check-scan-top ECO_VARIANT=$variant
  step ${prefix}eco_flat_timing make eco-check-flat-timing ECO_VARIANT=$variant
  step ${prefix}eco_clock_tree make eco-check-clock-tree ECO_VARIANT=$variant
  step ${prefix}eco_floorplan_top make eco-check-floorplan-top ECO_VARIANT=$variant
  step ${prefix}eco_floorplan_figures make eco-check-floorplan-figures ECO_VARIANT=$variant
  step ${prefix}eco_slvt make eco-check-slvt ECO_VARIANT=$variant
done
step eco_scan_bad_input make eco-check-scan-chains-bad ECO_VARIANT=base
step eco_netlist_frozen make eco-check-netlist-frozen-top
step eco_netlist_frozen_bad_input make eco-check-netlist-frozen-bad
wait $survivors
wait $eco_top_chain
step eco_ir_split make eco-check-ir-split ECO_VARIANT=base
wait $strip_eco_chain
step strip_eco_ir_split make eco-check-ir-split ECO_VARIANT=strip

summary
