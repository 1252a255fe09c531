#!/bin/bash
# Every level from the committed sources to GDS, then the sign-off command at
# each level and the project's own checks. A failed step is reported and the
# rest still run; the exit status is that of the whole.
set -u
cd "$(dirname "$0")/.."

out=build/signoff_run
mkdir -p $out
results=$out/results.txt
: > $results
start=$(date +%s)

step() {
  local name=$1
  shift
  local begin=$(date +%s)
  if "$@" > $out/$name.log 2>&1; then
    echo "PASS $name $(( $(date +%s) - begin )) s" | tee -a $results
    tail -n 2 $out/$name.log
  else
    echo "FAIL $name $(( $(date +%s) - begin )) s" | tee -a $results
    tail -n 20 $out/$name.log
  fi
}

# Layouts, lane first, since the top reads its views
step lane_layout make lane-route lane-signoff-files

# The lane's sign-off runs beside the top's layout, which reads only the
# lane's views, and ends before the top's sign-off, which takes the lane's
# power from it
step signoff_lane signoff run signoff/cfr_lane.toml -j 4 --record &
lane_signoff=$!
step top_layout make top-route top-signoff-files
wait $lane_signoff

# The bump feed points in the top's configuration are those that the grid
# stage wrote
step power_sources_current bash -c "grep '^sources' build/cfr_top/base/power_sources.toml | diff - <(grep '^sources' signoff/cfr_top.toml)"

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

echo
passed=$(grep -c '^PASS' $results)
failed=$(grep -c '^FAIL' $results)
if [ $failed -gt 0 ]; then
  echo "failed: $(grep '^FAIL' $results | cut -d' ' -f2 | tr '\n' ' ')"
fi
echo "$passed passed, $failed failed, $(( $(date +%s) - start )) s"
[ $failed -eq 0 ]
