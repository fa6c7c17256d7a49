#!/usr/bin/env bash
# the checks of every landing: model, psync32's function and flow through global placement with
# its checks and early sign-off, psync's netlist hash, testbench, clip taps and four-state checks
set -uo pipefail
cd "$(dirname "$0")/.."

cores=${NUM_CORES:-8}
out=build/ci
placed=build/psync32/flow/results/ihp-sg13g2/psync/psync32/3_3_place_gp.odb
mkdir -p $out
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > $out/$name.log 2>&1; then
    passed=$((passed + 1))
    echo "ok    $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), log in $out/$name.log"
    tail -20 $out/$name.log
  fi
}

# a sign-off run in the background, judged when it ends
partial() {
  local name=$1
  local job=$2
  local start=$3
  wait $job
  local status=$?
  if [ $status -eq 0 ] && grep -q "^SIGNOFF PARTIAL" $out/$name.log && ! grep -q "^FAIL " $out/$name.log; then
    passed=$((passed + 1))
    echo "ok    $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name"
    tail -30 $out/$name.log
  fi
}

# model and vectors
step model python3 model/test_model.py
step cases bash -c "python3 model/gen_cases.py && git diff --exit-code --stat -- tests/cases"

# psync32's function checks run beside its flow
step psync32_sources make psync32-sources
function_start=$SECONDS
signoff run signoff/psync32.toml --only lock,design,bench,coverage,mutants -j $((cores > 6 ? cores - 4 : 2)) \
  --out build/signoff/ci_psync32_function > $out/psync32_function.log 2>&1 &
function_job=$!

# psync32 through global placement, with check_placed
# Global placement uses under two cores whatever it is given, so the
# function checks beside it get the rest.
step psync32_gpl make gpl DESIGN=psync32 NUM_CORES=$((cores > 4 ? 4 : cores))

# psync: the synthesized netlist against release 1.2's, its testbench, the clip ECO's taps
step synth make synth NUM_CORES=2
step netlist_hash make netlist-hash
step netlist_hash_bad make netlist-hash-bad
psync_start=$SECONDS
signoff run signoff/psync.toml --only lock,design,bench -j 2 \
  --out build/signoff/ci_bench > $out/bench.log 2>&1 &
bench_job=$!
step clip_taps make clip-taps
step clip_taps_bad make clip-taps-bad

# psync32's constraints and taps on its placed database
step early bash -c "signoff run signoff/psync32.toml --early $placed --out build/signoff/ci_early -j $cores \
  | tee /dev/stderr | grep -q '^SIGNOFF PARTIAL'"

# floorplan and scan targets, and the bad inputs each check must reject
step floorplan make check-floorplan DESIGN=psync32 PLACED=$(pwd)/$placed NUM_CORES=$cores
step floorplan_bad make check-floorplan-bad NUM_CORES=$cores
step placed_bad make check-placed-bad DESIGN=psync32 NUM_CORES=$cores
step stages bash -c "STAGE_DB=$placed openroad -no_init -exit -threads $cores scripts/stage_report.tcl"
# a limit of 0.1 ns must fail on the spread, not on a crash
step stages_bad bash -c "! STAGE_DB=$placed STAGE_LIMIT_NS=0.1 \
  openroad -no_init -exit -threads $cores scripts/stage_report.tcl > $out/stages_bad.out 2>&1 \
  && grep -q 'FAIL: a stage spread exceeds 0.1 ns' $out/stages_bad.out"
step xcheck make xcheck
step xcheck_bad make xcheck-bad
step xcheck_tied make xcheck-tied

partial bench $bench_job $psync_start
partial psync32_function $function_job $function_start

if [ $failed -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
