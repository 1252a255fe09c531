#!/bin/bash
# Landing checks: function at both levels and of release 1.1's top, the lane
# of releases 1.1 and 1.2 through scan stitching, early constraint checks at
# every level and the floorplan rules.
set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p $out
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > $out/$name.log 2>&1; then
    passed=$((passed + 1))
    tail -n 3 $out/$name.log
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -n 30 $out/$name.log
  fi
}

# Model and its case files
step model ${PYTHON:-python3} -m unittest model/test_model.py
# The generator writes the *.hex files; the other cases are written by hand
step cases_current bash -c "${PYTHON:-python3} model/gen_cases.py --out $out/cases && diff <(cd $out/cases && ls) <(cd tests/cases && ls *.hex) && for f in $out/cases/*; do cmp \$f tests/cases/\${f##*/} || exit 1; done"

# Four-state reset simulation, and its failure on a valid bit without reset
step four_state make check-four-state
step four_state_bad_input make check-four-state-bad

# Function at both levels; the lane's bench is release 1.1's, from the patched copy
step eco_source make eco-source eco-synth
step function_lane signoff run signoff/cfr_lane.toml --only lock,design,bench,coverage,mutants --out $out/function_lane
step function_top signoff run signoff/cfr_top.toml --only lock,design,bench,coverage,mutants --out $out/function_top

# Release 1.1: its function at the top, the 1.1 bench failing on the released
# RTL, and its discard_start run failing on the block writer before a
# discarded block counted its words
step function_top_eco signoff run signoff/cfr_top_eco.toml --only lock,design,bench,coverage,mutants --out $out/function_top_eco
step eco_bench_bad_input make eco-bench-bad
step discard_start_bad_input make check-discard-start-bad

# The 1.1 bench with the core reset synchronizer resolving late: every run
# passes on the patched RTL, and it kills the out_valid reset mutant that the
# sign-off's draw leaves; on time, the mutant passes
step late_reset make check-survivor-late-reset
step late_reset_bad_input make check-survivor-late-reset-bad

# Lane through global placement, then its constraints; through scan
# stitching, then the floorplan rules
step place_lane make ci-place
step dead_flops make check-dead-flops
step dead_flops_bad_input make check-dead-flops-bad
step early_lane signoff run signoff/cfr_lane.toml --early build/cfr_lane/base/global_place.odb --out $out/early_lane
step synth_top make synth-top
step early_top signoff run signoff/cfr_top.toml --early build/synth/cfr_top.v --out $out/early_top
step stitch_lane make lane-scan-stitch
step floorplan_lane make check-floorplan-lane LANE_CHECK_DB=$PWD/build/cfr_lane/base/scan_stitch.odb
step floorplan_bad_input make check-floorplan-lane-bad LANE_CHECK_DB=$PWD/build/cfr_lane/base/scan_stitch.odb

# Release 1.2: the lane through scan stitching, held to the floorplan and scan
# targets there, and the early checks of the four release 1.2 levels. The
# strip's lane and both tops are not placed here.
step stitch_lane_power make VARIANT=power lane-scan-stitch
step floorplan_lane_power make check-floorplan-lane VARIANT=power LANE_CHECK_DB=$PWD/build/cfr_lane/power/scan_stitch.odb
step early_lane_power signoff run signoff/cfr_lane_power.toml --early build/cfr_lane/power/scan_stitch.odb --out $out/early_lane_power
step early_lane_strip_power signoff run signoff/cfr_lane_strip_power.toml --early build/synth/cfr_lane.v --out $out/early_lane_strip_power
step early_top_power signoff run signoff/cfr_top_power.toml --early build/eco/synth/cfr_top.v --out $out/early_top_power
step early_top_strip_power signoff run signoff/cfr_top_strip_power.toml --early build/eco/synth/cfr_top.v --out $out/early_top_strip_power

echo
if [ $failed -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
