#!/bin/bash
# usage: scripts/xcheck.sh [NETLIST]
# XCHECK_DIR sets the work folder, XCHECK_DEFINES adds iverilog defines (-DXCHECK_BAD)
set -u

cd "$(dirname "$0")/.."
work=${XCHECK_DIR:-build/xcheck}
netlist=${1:-}
libs=${PDK_ROOT:-}/ihp-sg13g2/libs.ref

fail() {
  echo "XCHECK FAIL: $*"
  exit 1
}

for tool in iverilog vvp python3; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

models=(
  "$libs/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$libs/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$libs/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$libs/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  "$libs/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v"
  "$libs/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "cell model $model missing"
done

if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || fail "netlist $netlist missing"
  design=("$netlist")
  label="netlist $netlist"
else
  mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
    || fail "design.json unreadable"
  [ "${#design[@]}" -gt 0 ] || fail "design.json lists no files"
  label="RTL"
fi

mkdir -p "$work" || fail "cannot create $work"
log=$work/xcheck.log

echo "xcheck: four-state simulation of the $label after both resets at 80 ns"
echo "note: HREADY is held high outside data phases, as a default slave drives it. The slave's"
echo "note: data phase flop has no reset and records an address phase taken during its reset,"
echo "note: so with HREADY tied to HREADYOUT through the reset that flop would stay unknown."

# specify blocks are left out, so cells and macros switch with zero delay
iverilog -g2012 -gsupported-assertions ${XCHECK_DEFINES:-} -s psync_xcheck_tb -o "$work/xcheck.vvp" \
  tb/psync_xcheck_tb.sv "${design[@]}" "${models[@]}" > "$work/compile.log" 2>&1 \
  || { grep -v "ifnone with an edge-sensitive path" "$work/compile.log" | head -20; fail "iverilog failed, see $work/compile.log"; }

vvp -n "$work/xcheck.vvp" > "$log" 2>&1
status=$?
grep "^XCHECK" "$log"
[ "$status" -eq 0 ] || fail "vvp exited with $status, see $log"
verdict=$(grep "^XCHECK \(PASS\|FAIL\)" "$log" | tail -1)
[ "$verdict" = "XCHECK PASS" ] || fail "control outputs unknown after reset ($label), see $log"
echo "xcheck: PASS on the $label"
