#!/bin/bash
# Landing checks: function at both levels, the lane through global placement,
# early constraint checks at both levels and the floorplan rules.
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
step cases_current sh -c "${PYTHON:-python3} model/gen_cases.py --out $out/cases && diff -r -x README -x '*.pins' -x '*.tcl' -x '*.patch' $out/cases tests/cases"

# Four-state reset simulation, and its failure on a valid bit without reset
step four_state make check-four-state
step four_state_bad_input make check-four-state-bad

# Function at both levels
step function_lane signoff run signoff/cfr_lane.toml --only lock,design,bench,coverage,mutants --out $out/function_lane
step function_top signoff run signoff/cfr_top.toml --only lock,design,bench,coverage,mutants --out $out/function_top

# Lane through global placement, then its constraints and the floorplan rules
step place_lane make ci-place
step early_lane signoff run signoff/cfr_lane.toml --early build/cfr_lane/base/global_place.odb --out $out/early_lane
step synth_top make synth-top
step early_top signoff run signoff/cfr_top.toml --early build/synth/cfr_top.v --out $out/early_top
step floorplan_lane make check-floorplan-lane LANE_CHECK_DB=$PWD/build/cfr_lane/base/global_place.odb
step floorplan_bad_input make check-floorplan-lane-bad LANE_CHECK_DB=$PWD/build/cfr_lane/base/global_place.odb

echo
if [ $failed -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
