#!/bin/bash
# usage: scripts/bench_build.sh DIR DESIGN
# Builds the testbench of the design description DESIGN into DIR/obj/bench
# with sign-off's options and the description's defines. DIR/files.txt, when
# present, lists the RTL files to take instead of the description's.
set -u

cd "$(dirname "$0")/.."
dir=$1
design=$2
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "bench_build: FAIL: $*"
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

# sources and defines of the description
mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
  || fail "$design unreadable"
[ -f "$dir/files.txt" ] && mapfile -t files < "$dir/files.txt"
mapfile -t bench < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
mapfile -t defines < <(python3 - "$design" <<'EOF'
import json
import sys

design = json.load(open(sys.argv[1]))
defines = dict(design.get("defines") or {})
defines.update(design["bench"].get("defines") or {})
for name, value in sorted(defines.items()):
    print("-D%s=%s" % (name, value))
EOF
)
[ "${#files[@]}" -gt 0 ] && [ "${#bench[@]}" -gt 0 ] || fail "$design names no RTL or bench files"

mkdir -p "$dir" || fail "cannot create $dir"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= "${defines[@]}" --Mdir "$dir/obj" --cc --main --exe \
  --prefix Vbench --top-module psync_tb -o bench --x-initial unique --x-assign unique --output-groups 4 \
  --output-split-cfuncs 1000 -I"$(dirname "${bench[0]}")" -I"$(dirname "${files[0]}")" "${models[@]}" "${files[@]}" \
  "${bench[@]}" > "$dir/build.log" 2>&1 \
  && make -s -C "$dir/obj" -f Vbench.mk -j 1 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= >> "$dir/build.log" 2>&1 \
  || fail "build in $dir failed, see $dir/build.log"
echo "bench_build: $dir/obj/bench (${defines[*]:-no defines})"
