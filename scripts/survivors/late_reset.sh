#!/bin/bash
# Release 1.1's bench with the core reset synchronizer resolving late
# (late_reset_tb.sv), on the patched RTL and on one mutant of it.
#
#   late_reset.sh OUT_DIR MODELS_DIR PERIOD_NS [--on-time]
#
# Every run of eco/design.json must pass on the patched RTL, and the
# format_resets run must fail on the mutant of
# tests/cases/survivor_output_valid_reset.patch (lane 3's out_valid without
# reset). With --on-time the synchronizer resolves at the first edge, where
# the mutant passes, so the check must fail. Exit 0 when all holds, 1 when
# something does not, 2 when a build or a run could not be made.
set -u
cd "$(dirname "$0")/../.."

out=$1
models=$2
period=$3
defines=
[ "${4:-}" = --on-time ] && defines=-DON_TIME
design=eco/design.json
patch=tests/cases/survivor_output_valid_reset.patch

rm -rf $out
mkdir -p $out/mutant $out/patched
files=$(python3 -c 'import json; d = json.load(open("'$design'")); print(" ".join(d["files"] + d["bench"]["files"]))') || exit 2
mapfile -t runs < <(python3 -c 'import json; [print(r) for r in json.load(open("'$design'"))["bench"]["plusargs"]]')
[ ${#runs[@]} -gt 0 ] || { echo "late_reset: no runs in $design"; exit 2; }

# The mutant's copy of the patched RTL: the released sources and the ECO's
# patched ones beside them, as the design's file list names them
mkdir -p $out/mutant/build/eco/src
cp -r rtl $out/mutant/rtl
cp -r build/eco/src/rtl $out/mutant/build/eco/src/rtl || { echo "late_reset: no patched sources (make eco-source)"; exit 2; }
(cd $out/mutant && patch -p1 -s --no-backup-if-mismatch) < $patch || { echo "late_reset: $patch does not apply"; exit 2; }
mutant_files=
for file in $files; do
  if [ -e $out/mutant/$file ] && ! cmp -s $file $out/mutant/$file; then
    mutant_files="$mutant_files $out/mutant/$file"
  else
    mutant_files="$mutant_files $file"
  fi
done
[ "$mutant_files" != " $files" ] || { echo "late_reset: $patch changes no file of the design"; exit 2; }

build() {
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique $defines \
    -Mdir $out/$1/obj -j 4 --top-module late_reset_tb $models/icg.sv $models/fakeram_256x64.v \
    $models/fakeram7_256x32.v $2 scripts/survivors/late_reset_tb.sv > $out/$1.build.log 2>&1
}
build patched "$files" & patched_build=$!
build mutant "$mutant_files" & mutant_build=$!
wait $patched_build || { tail -n 20 $out/patched.build.log; exit 2; }
wait $mutant_build || { tail -n 20 $out/mutant.build.log; exit 2; }

# Every run on the patched RTL, and format_resets on the mutant, side by side
number=0
for run in "${runs[@]}"; do
  number=$((number + 1))
  timeout 600 $out/patched/obj/Vlate_reset_tb $run +period_ns=$period > $out/patched_$number.log 2>&1 &
done
timeout 600 $out/mutant/obj/Vlate_reset_tb +case=format_resets +case_dir=build/eco/src/tests/cases \
  +period_ns=$period > $out/mutant.log 2>&1 &
wait

failed=0
number=0
for run in "${runs[@]}"; do
  number=$((number + 1))
  log=$out/patched_$number.log
  verdict=$(grep -E '^BENCH (PASS|FAIL)$' $log | tail -n 1)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL$' $log; then
    echo "PASS  patched RTL, $run"
  else
    echo "FAIL  patched RTL, $run (${verdict:-no verdict}), $log"
    grep -E '^ERROR' $log | head -n 3
    failed=1
  fi
done
verdict=$(grep -E '^BENCH (PASS|FAIL)$' $out/mutant.log | tail -n 1)
if [ "$verdict" = "BENCH FAIL" ]; then
  echo "PASS  mutant failed the bench: $(grep -E '^ERROR' $out/mutant.log | head -n 1)"
elif [ "$verdict" = "BENCH PASS" ]; then
  echo "FAIL  mutant passed the bench, $out/mutant.log"
  failed=1
else
  echo "FAIL  mutant run gave no verdict, $out/mutant.log"
  exit 2
fi
exit $failed
