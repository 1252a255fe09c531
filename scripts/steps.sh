# Steps of a release run, sourced by scripts/signoff.sh and
# scripts/signoff_1_2.sh after they set out, the run's folder
mkdir -p $out
results=$out/results.txt
: > $results
rm -f $out/*.done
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

# Steps that run beside each other in background chains tell each other
# that they have ended through marker files
mark() { touch $out/$1.done; }
wait_for() { until [ -e $out/$1.done ]; do sleep 20; done; }

# The bump feed points of a top configuration are those that its grid stage
# wrote
sources_current() {
  diff <(grep '^sources' build/cfr_top/$1/power_sources.toml) <(grep '^sources' signoff/$2.toml)
}

summary() {
  echo
  local passed=$(grep -c '^PASS' $results)
  local failed=$(grep -c '^FAIL' $results)
  if [ $failed -gt 0 ]; then
    echo "failed: $(grep '^FAIL' $results | cut -d' ' -f2 | tr '\n' ' ')"
  fi
  echo "$passed passed, $failed failed, $(( $(date +%s) - start )) s"
  [ $failed -eq 0 ]
}
