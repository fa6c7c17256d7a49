#!/bin/bash
# usage: scripts/gate_duty.sh OUT
# Share of the workload's clk_core cycles in which each clock gate is open,
# from the RTL and the main testbench, as "gate duty" lines for
# scripts/power_table.tcl. GATE_DUTY_DIR sets the work folder.
set -u

cd "$(dirname "$0")/.."
out=${1:?usage: scripts/gate_duty.sh OUT}
work=${GATE_DUTY_DIR:-build/gate_duty}
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "gate_duty: FAIL: $*"
  exit 1
}

command -v verilator >/dev/null || fail "verilator not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
models=(tb/models/sg13g2_slgcp_1.v)
for name in 256x48 1024x64 1024x32; do
  models+=("$sram/RM_IHPSG13_1P_${name}_c2_bm_bist.v")
done
models+=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "model $model missing"
done
mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
  || fail "design.json unreadable"

mkdir -p "$work" || fail "cannot create $work"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --top-module psync_tb -j 4 \
  --Mdir "$work/obj" -o duty -Itb -Irtl "${models[@]}" "${design[@]}" tb/psync_tb.sv tb/psync_gate_duty.sv \
  > "$work/build.log" 2>&1 || fail "verilator failed, see $work/build.log"

"$work/obj/duty" +test=workload +period_ns=10 > "$work/run.log" 2>&1 || fail "workload run failed, see $work/run.log"
grep -q "^BENCH PASS" "$work/run.log" && ! grep -q "BENCH FAIL" "$work/run.log" \
  || fail "the workload run did not pass, see $work/run.log"

# psync_tb.dut.u_table.g_bank_gate[0].u_gate.u_duty 7600 166567 -> u_table.g_bank_gate[0].u_gate 0.045627
awk '/^GATE_DUTY / {
  name = $2; sub(/^psync_tb\.dut\./, "", name); sub(/\.u_duty$/, "", name)
  if ($4 == 0) { print "gate_duty: FAIL: no cycles at " name > "/dev/stderr"; exit 1 }
  printf "%s %.6f\n", name, $3 / $4; count++
} END { if (count == 0) { print "gate_duty: FAIL: no gate reported" > "/dev/stderr"; exit 1 } }' \
  "$work/run.log" > "$out" || fail "no duty read from $work/run.log"
echo "gate_duty: $(wc -l < "$out") gates, $out"
