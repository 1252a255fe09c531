#!/bin/bash
# Release 1.2 from the committed sources: the lane's synthesis and the patched
# top's resynthesis laid out anew on the released floorplans, both revisions
# to GDS, the sign-off command at the four levels and the project's own
# checks on them. A failed step is reported and the rest still run; the exit
# status is that of the whole. Release 1.1 is built by scripts/signoff.sh.
set -u
cd "$(dirname "$0")/.."

out=build/signoff_run_1_2
source scripts/steps.sh

# The patched sources and the top's resynthesis
step eco_source make eco-source eco-synth

# Checks of the function, which release 1.2 keeps: the surviving mutants'
# proofs and the late reset bench, beside the layouts
{ step survivors make -j3 check-survivors
  step survivors_bad_input make check-survivors-bad
  step late_reset make check-survivor-late-reset
  step late_reset_bad_input make check-survivor-late-reset-bad
  step four_state make eco-check-four-state
  step four_state_bad_input make eco-check-four-state-bad; } &
function_checks=$!

# Base lane, then its sign-off beside the rest. The strip's lane starts from
# the base lane's stitched database.
step lane_layout make VARIANT=power lane-route power-lane-signoff-files
step signoff_lane signoff run signoff/cfr_lane_power.toml -j 4 --record &
lane_signoff=$!
step strip_lane_layout make power-strip-lane-route power-strip-lane-signoff-files &
strip_lane=$!

# Base top on the base lane's views; the strip's top starts from its stitched
# database once the strip's lane views exist. No two detailed routers run at
# once.
step top_tree make VARIANT=power top-cts
wait $strip_lane
step top_layout make VARIANT=power top-route
{ step strip_top_layout make power-strip-top-route power-strip-top-signoff-files
  mark strip_top_layout; } &
strip_top=$!
wait $lane_signoff

step power_sources_current sources_current power cfr_top.base_floorplan
step signoff_lane_strip signoff run signoff/cfr_lane_strip_power.toml -j 4 --record &
lane_strip_signoff=$!
step signoff_top signoff run signoff/cfr_top_power.toml -j 4 --record &
top_signoff=$!

# Own checks on the base
power=(VARIANT=power SCAN_LANE_REPORT=$PWD/build/cfr_lane/power/scan_chains.txt
       SCAN_TOP_REPORT=$PWD/build/cfr_top/power/scan_chains.txt)
step hold_count_lane make "${power[@]}" check-hold-count-lane
step hold_count_top make "${power[@]}" check-hold-count-top
step hold_count_bad_input make "${power[@]}" check-hold-count-bad
step unloaded_lane make "${power[@]}" check-unloaded-lane
step unloaded_top make "${power[@]}" check-unloaded-top
step unloaded_bad_input make "${power[@]}" check-unloaded-bad
step dead_flops make check-dead-flops
step dead_flops_bad_input make check-dead-flops-bad
step scan_lane make "${power[@]}" check-scan-lane
step scan_lane_bad_input make "${power[@]}" check-scan-lane-bad
step scan_top make "${power[@]}" check-scan-top
step flat_timing make "${power[@]}" check-flat-timing
step flat_timing_bad_input make "${power[@]}" check-flat-timing-bad
step clock_tree make "${power[@]}" check-clock-tree
step clock_tree_bad_input make "${power[@]}" check-clock-tree-bad
step floorplan_lane make "${power[@]}" check-floorplan-lane CHECK_STAGE=routed LANE_CHECK_DB=$PWD/build/cfr_lane/power/final.odb
step floorplan_top make "${power[@]}" check-floorplan-top CHECK_STAGE=routed TOP_CHECK_DB=$PWD/build/cfr_top/power/final.odb
step floorplan_bad_input make "${power[@]}" check-floorplan-lane-bad CHECK_STAGE=routed LANE_CHECK_DB=$PWD/build/cfr_lane/power/final.odb
step floorplan_figures make "${power[@]}" check-floorplan-figures
step floorplan_figures_bad_input make "${power[@]}" check-floorplan-figures-bad
step slvt make "${power[@]}" check-slvt SLVT_STAGE=final
step slvt_bad_input make "${power[@]}" check-slvt-bad SLVT_STAGE=final
wait $top_signoff
step ir_split make "${power[@]}" check-ir-split \
  IR_LANE_REPORT=$PWD/build/signoff/cfr_lane_power/report.json IR_TOP_REPORT=$PWD/build/signoff/cfr_top_power/report.json
step ir_split_bad_input make "${power[@]}" check-ir-split-bad
step handoff make VARIANT=power handoff

# Strip revision: its sign-off and the same own checks, through the strip's
# make call so that nothing is rebuilt from the synthesized netlists
wait $strip_top
step strip_power_sources_current sources_current strip_power cfr_top.strip_floorplan
wait $lane_strip_signoff
step signoff_top_strip signoff run signoff/cfr_top_strip_power.toml -j 4 --record &
top_strip_signoff=$!
strip=(SCAN_LANE_REPORT=$PWD/build/cfr_lane/power/scan_chains.txt
       SCAN_TOP_REPORT=$PWD/build/cfr_top/power/scan_chains.txt)
step strip_netlist_frozen_lane make power-strip-check-netlist-frozen-lane
step strip_netlist_frozen_top make power-strip-check-netlist-frozen-top
step strip_netlist_frozen_bad_input make power-strip-check-netlist-frozen-bad
step strip_pins make check-pins-strip PINS_BASE_DB=$PWD/build/cfr_top/power/final.odb \
  PINS_STRIP_DB=$PWD/build/cfr_top/strip_power/final.odb PINS_DIR=$PWD/build/cfr_top/strip_power/pins
step strip_pins_bad_input make check-pins-strip-bad PINS_BASE_DB=$PWD/build/cfr_top/power/final.odb \
  PINS_STRIP_DB=$PWD/build/cfr_top/strip_power/final.odb PINS_DIR=$PWD/build/cfr_top/strip_power/pins
step strip_hold_count_lane make power-strip-check-hold-count-lane
step strip_hold_count_top make power-strip-check-hold-count-top
step strip_unloaded_lane make power-strip-check-unloaded-lane
step strip_unloaded_top make power-strip-check-unloaded-top
step strip_scan_lane make "${strip[@]}" power-strip-check-scan-lane
step strip_scan_top make "${strip[@]}" power-strip-check-scan-top
step strip_flat_timing make power-strip-check-flat-timing
step strip_clock_tree make power-strip-check-clock-tree
step strip_floorplan_lane make power-strip-check-floorplan-lane CHECK_STAGE=routed \
  LANE_CHECK_DB=$PWD/build/cfr_lane/strip_power/final.odb
step strip_floorplan_top make power-strip-check-floorplan-top CHECK_STAGE=routed \
  TOP_CHECK_DB=$PWD/build/cfr_top/strip_power/final.odb TOP_BASE_DIR=$PWD/build/cfr_top/power
step strip_floorplan_figures make power-strip-check-floorplan-figures
step strip_slvt make power-strip-check-slvt SLVT_STAGE=final
wait $top_strip_signoff
step strip_ir_split make power-strip-check-ir-split \
  IR_LANE_REPORT=$PWD/build/signoff/cfr_lane_strip_power/report.json \
  IR_TOP_REPORT=$PWD/build/signoff/cfr_top_strip_power/report.json
step strip_handoff make power-strip-make-handoff
wait $function_checks

summary
