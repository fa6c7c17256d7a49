#!/bin/bash
# usage: scripts/psync32_expect_bad.sh
# The 32-lane testbench's cases run on a copy of the cases in which
# tie_halves expects its 16-lane beats. The run must fail on the tie, and its
# log is left in PSYNC32_EXPECT_DIR/run.log for the make target to read.
set -u

cd "$(dirname "$0")/.."
work=${PSYNC32_EXPECT_DIR:-build/psync32/expect_bad}

fail() {
  echo "psync32_expect_bad: FAIL: $*"
  exit 1
}

scripts/clip_sources.sh 32 || fail "psync32 sources not built"
rm -rf "$work"
mkdir -p "$work" || fail "cannot create $work"
cp -r build/psync32/src/tests/cases "$work/cases" || fail "cannot copy the cases"

# the 16-lane beats in place of the 32-lane ones
tie=$work/cases/tie_halves
[ -f "$tie/results.hex" ] && [ -f "$tie/results_32.hex" ] || fail "tie_halves lacks results.hex or results_32.hex"
cmp -s "$tie/results.hex" "$tie/results_32.hex" && fail "tie_halves has the same beats at 16 and 32 lanes"
cp "$tie/results.hex" "$tie/results_32.hex" || fail "cannot replace $tie/results_32.hex"

scripts/bench_build.sh "$work" build/psync32/design.json || fail "bench not built"
timeout 600 "$work/obj/bench" +verilator+seed+1 +test=cases +cases="$work/cases" +period_ns=10 > "$work/run.log" 2>&1
status=$?
grep "^BENCH FAIL" "$work/run.log" | head -8
if [ "$status" -eq 0 ] && [ "$(grep '^BENCH ' "$work/run.log" | tail -1)" = "BENCH PASS" ] \
    && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$work/run.log"; then
  echo "psync32_expect_bad: the cases run passes"
  exit 0
fi
echo "psync32_expect_bad: the cases run fails, exit $status"
exit 1
