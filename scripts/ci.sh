#!/usr/bin/env bash
# the checks of every landing: model, function, flow through global placement, netlist hash, early sign-off, floorplan
set -uo pipefail
cd "$(dirname "$0")/.."

cores=${NUM_CORES:-8}
out=build/ci
placed=build/flow/results/ihp-sg13g2/psync/base/3_3_place_gp.odb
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


# model and vectors
step model python3 model/test_model.py
step cases bash -c "python3 model/gen_cases.py && git diff --exit-code --stat -- tests/cases"

# function checks of the base and of the clip ECO's patched sources run beside the flow
signoff run signoff/psync.toml --only lock,design,bench,coverage,mutants -j 3 \
  --out build/signoff/ci_function > $out/function.log 2>&1 &
function_job=$!
step clip_sources make clip-sources
signoff run signoff/psync_clip.toml --only lock,design,bench,coverage,mutants -j 3 \
  --out build/signoff/ci_clip_function > $out/clip_function.log 2>&1 &
clip_function_job=$!

# flow through global placement, with check_placed
step gpl make gpl NUM_CORES=$((cores > 4 ? cores - 4 : cores))

# synthesized netlist against release 1.2's, and a changed gate rejected
step netlist_hash make netlist-hash
step netlist_hash_bad make netlist-hash-bad

wait $function_job
function_status=$?
if [ $function_status -eq 0 ] && grep -q "^SIGNOFF PARTIAL" $out/function.log && ! grep -q "^FAIL " $out/function.log; then
  passed=$((passed + 1))
  echo "ok    function (signoff lock, design, bench, coverage, mutants)"
else
  failed=$((failed + 1))
  failures+=(function)
  echo "FAIL  function"
  tail -30 $out/function.log
fi

wait $clip_function_job
clip_function_status=$?
if [ $clip_function_status -eq 0 ] && grep -q "^SIGNOFF PARTIAL" $out/clip_function.log && ! grep -q "^FAIL " $out/clip_function.log; then
  passed=$((passed + 1))
  echo "ok    clip_function (signoff lock, design, bench, coverage, mutants on the patched sources)"
else
  failed=$((failed + 1))
  failures+=(clip_function)
  echo "FAIL  clip_function"
  tail -30 $out/clip_function.log
fi

# the clip ECO's taps proved on the synthesized netlist, and a wrong tap rejected
step clip_taps make clip-taps
step clip_taps_bad make clip-taps-bad

# constraints and taps on the placed database
step early bash -c "signoff run signoff/psync.toml --early $placed --out build/signoff/ci_early -j $cores \
  | tee /dev/stderr | grep -q '^SIGNOFF PARTIAL'"

# floorplan and scan targets, and the bad inputs each check must reject
step floorplan make check-floorplan PLACED=$(pwd)/$placed NUM_CORES=$cores
step floorplan_bad make check-floorplan-bad NUM_CORES=$cores
step placed_bad make check-placed-bad NUM_CORES=$cores
step stages bash -c "STAGE_DB=$placed openroad -no_init -exit -threads $cores scripts/stage_report.tcl"
# a limit of 0.1 ns must fail on the spread, not on a crash
step stages_bad bash -c "! STAGE_DB=$placed STAGE_LIMIT_NS=0.1 \
  openroad -no_init -exit -threads $cores scripts/stage_report.tcl > $out/stages_bad.out 2>&1 \
  && grep -q 'FAIL: a stage spread exceeds 0.1 ns' $out/stages_bad.out"
step xcheck make xcheck
step xcheck_bad make xcheck-bad

if [ $failed -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
