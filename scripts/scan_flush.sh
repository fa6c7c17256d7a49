#!/bin/bash
# usage: SCAN_DB=DATABASE [SCAN_REPORT=scan_chains.rpt] [SCAN_DIR=DIR] [SCAN_CUT=CHAIN] scripts/scan_flush.sh
set -u

cd "$(dirname "$0")/.."
work=${SCAN_DIR:-build/checks/scan}
threads=${SCAN_THREADS:-3}
start=$SECONDS

fail() {
  echo "scan_flush: FAIL: $*"
  exit 1
}

for tool in openroad yosys verilator; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -n "${SCAN_DB:-}" ] || fail "SCAN_DB is not set"
[ -f "$SCAN_DB" ] || fail "$SCAN_DB does not exist"
mkdir -p "$work" || fail "cannot create $work"
work=$(cd "$work" && pwd)
rm -rf "$work/obj"
rm -f "$work"/{chains.txt,masters.txt,psync.v,cells.v,macros.v,netlist.log,models.log,build.log,sim.log}
libs=$PDK_ROOT/ihp-sg13g2/libs.ref

# netlist and chains from the database
SCAN_DIR=$work openroad -no_init -exit -threads "$threads" scripts/scan_flush.tcl > "$work/netlist.log" 2>&1
grep -q "^scan_flush: " "$work/netlist.log" || { grep "SCAN FAIL\|ERROR" "$work/netlist.log"; fail "no netlist written, see $work/netlist.log"; }
grep "^cut: " "$work/netlist.log"
netlist_time=$((SECONDS - start))

# traced chains
problems=()
declare -a traced inverted
lockups=0
while read -r -a field; do
  case ${field[0]} in
    chain)
      [ "${field[2]}" = length ] && [ "${field[4]}" = inverted ] && [ "${field[8]}" = lockups ] \
        || fail "unparsed line in chains.txt: ${field[*]}"
      traced[${field[1]}]=${field[3]}
      inverted[${field[1]}]=${field[5]}
      lockups=$((lockups + field[9]))
      ;;
    scan_flops)
      total=${field[1]}
      [ "${field[3]}" = "$total" ] || problems+=("${field[3]} of $total scan flops are on the chains")
      ;;
    problem)
      problems+=("${field[*]:1}")
      ;;
    *)
      fail "unparsed line in chains.txt: ${field[*]}"
      ;;
  esac
done < "$work/chains.txt"
[ "${#traced[@]}" -eq 8 ] || fail "traced ${#traced[@]} chains, the design has 8"

# lengths expected from the stitcher's report, where one is given
declare -a expected
if [ -n "${SCAN_REPORT:-}" ]; then
  [ -f "$SCAN_REPORT" ] || fail "chain report $SCAN_REPORT does not exist"
  while read -r chain length rest; do
    expected[$chain]=$length
  done < <(grep -E '^[0-9]+ +[0-9]+ ' "$SCAN_REPORT")
  [ "${#expected[@]}" -eq 8 ] || fail "$SCAN_REPORT lists ${#expected[@]} chains, not 8"
  reported=$(sed -n 's/^[0-9]* flops in [0-9]* chains, \([0-9]*\) lockup latch.*/\1/p' "$SCAN_REPORT")
  [ -n "$reported" ] || fail "$SCAN_REPORT gives no count of lockup latches"
  [ "$reported" -eq "$lockups" ] || problems+=("the chains pass $lockups lockup latches, the chain report has $reported")
  origin="the chain report"
else
  expected=("${traced[@]}")
  origin="tracing"
fi
for chain in 0 1 2 3 4 5 6 7; do
  if [ "${traced[$chain]}" != "${expected[$chain]}" ]; then
    problems+=("chain $chain traces to ${traced[$chain]} flops, the chain report has ${expected[$chain]}")
  fi
done
echo "scan_flush: $total scan flops, chains of ${expected[*]} flops from $origin"

# cell models
# Cell functions come from the kit's Liberty, the clock gate from tb/models,
# and the macros are empty modules, so their outputs stay at zero.
stdlib=$libs/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
[ -f "$stdlib" ] || fail "$stdlib missing"
macro_libs=()
while read -r name kind; do
  if [ "$kind" = macro ]; then
    view=$libs/sg13g2_sram/lib/${name}_slow_1p08V_125C.lib
    [ -f "$view" ] || fail "no Liberty view for macro $name"
    macro_libs+=("$view")
  fi
done < "$work/masters.txt"
yosys -q -l "$work/models.log" -p "read_liberty -ignore_miss_func $stdlib; write_verilog -noattr $work/cells.v; design -reset; \
  read_liberty -lib ${macro_libs[*]}; write_verilog -noattr -blackboxes $work/macros.v" > /dev/null 2>&1 \
  || fail "yosys could not write the cell models, see $work/models.log"
hand_models=(tb/models/*.v)
while read -r name kind; do
  grep -q "^module $name(" "$work/cells.v" "$work/macros.v" && continue
  grep -q "^module $name " "${hand_models[@]}" && continue
  fail "no model for $name"
done < "$work/masters.txt"

# build
build_start=$SECONDS
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --x-assign unique --x-initial unique --top-module scan_flush_tb -Mdir "$work/obj" \
  tb/scan_flush_tb.sv "$work/psync.v" "$work/cells.v" "$work/macros.v" "${hand_models[@]}" \
  > "$work/build.log" 2>&1 || { grep -m 10 "%Error" "$work/build.log"; fail "verilator failed, see $work/build.log"; }
build_time=$((SECONDS - build_start))

# shift, flops starting from random states
arguments=(+verilator+rand+reset+2 +verilator+seed+${SCAN_SEED:-1})
for chain in 0 1 2 3 4 5 6 7; do
  arguments+=(+length$chain=${expected[$chain]} +inverted$chain=${inverted[$chain]})
done
run_start=$SECONDS
"$work/obj/Vscan_flush_tb" "${arguments[@]}" > "$work/sim.log" 2>&1
status=$?
run_time=$((SECONDS - run_start))
grep "^SCAN" "$work/sim.log"
verdict=$(grep "^SCAN \(PASS\|FAIL\)" "$work/sim.log" | tail -1)

echo "scan_flush: netlist and trace $netlist_time s, verilator build $build_time s, simulation $run_time s, total $((SECONDS - start)) s"
for problem in "${problems[@]}"; do
  echo "scan_flush: $problem"
done
[ "$status" -eq 0 ] || fail "simulation exited with $status, see $work/sim.log"
[ "$verdict" = "SCAN PASS" ] || fail "the pattern does not come out of every chain after its length ($SCAN_DB)"
[ "${#problems[@]}" -eq 0 ] || fail "${#problems[@]} chain faults in the netlist of $SCAN_DB"
latches=$([ "$lockups" -eq 1 ] && echo "1 lockup latch" || echo "$lockups lockup latches")
echo "scan_flush: PASS: 8 chains, $total flops and $latches shifted in shift mode ($SCAN_DB)"
