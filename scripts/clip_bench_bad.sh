#!/bin/bash
# usage: scripts/clip_bench_bad.sh
# The release 1.2 bench on the patched RTL alone, which must pass every run,
# and with each eco/bad/*.patch on top, which some run must fail. Builds and
# runs as sign-off's bench check does. CLIP_BAD_LANES sets the lanes (16, the
# sources of build/clip, or 32, those of build/psync32 with PSYNC_LANES
# defined), CLIP_BAD_DIR the work folder and CLIP_BAD_JOBS the builds and runs
# at a time (4).
set -u

cd "$(dirname "$0")/.."
lanes=${CLIP_BAD_LANES:-16}
case $lanes in
  16) clip=build/clip ;;
  32) clip=build/psync32 ;;
  *) echo "clip_bench_bad: FAIL: CLIP_BAD_LANES is 16 or 32, not $lanes"; exit 1 ;;
esac
work=${CLIP_BAD_DIR:-$clip/bad}
jobs=${CLIP_BAD_JOBS:-4}

fail() {
  echo "clip_bench_bad: FAIL: $*"
  exit 1
}

command -v patch >/dev/null || fail "patch not found"

scripts/clip_sources.sh "$lanes" || fail "release 1.2 sources at $lanes lanes not built"
mapfile -t design < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$clip/design.json") \
  || fail "$clip/design.json unreadable"
mapfile -t plusargs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$clip/design.json")
[ "${#plusargs[@]}" -gt 0 ] || fail "$clip/design.json lists no runs"
defined=$(python3 -c 'import json, sys; print((json.load(open(sys.argv[1])).get("defines") or {}).get("PSYNC_LANES", 16))' "$clip/design.json")
[ "$defined" = "$lanes" ] || fail "$clip/design.json builds $defined lanes, not $lanes"

# one RTL copy for each variant, "none" being the patched RTL alone
variants=(none)
for bad in eco/bad/*.patch; do
  [ -f "$bad" ] || fail "no patch in eco/bad"
  head -1 "$bad" | grep -q "^deliberate test bug" || fail "$bad does not start with 'deliberate test bug'"
  variants+=("$(basename "$bad" .patch)")
done
rm -rf "$work"
for variant in "${variants[@]}"; do
  mkdir -p "$work/$variant" || fail "cannot create $work/$variant"
  cp -r "$clip/src/rtl" "$work/$variant/rtl" || fail "cannot copy the RTL"
  if [ "$variant" != none ]; then
    patch -p1 -d "$work/$variant" --forward --batch --fuzz=0 --no-backup-if-mismatch -r - \
      < "eco/bad/$variant.patch" > "$work/$variant/patch.log" 2>&1 \
      || { cat "$work/$variant/patch.log"; fail "eco/bad/$variant.patch does not apply on the patched RTL"; }
  fi
  for file in "${design[@]}"; do
    echo "$work/$variant/rtl/${file#"$clip"/src/rtl/}"
  done > "$work/$variant/files.txt"
done

# builds, with sign-off's options and the defines of the design description
printf '%s\n' "${variants[@]}" | xargs -P "$jobs" -I{} sh -c \
  'scripts/bench_build.sh "$0/{}" "$1" > "$0/{}/bench_build.log" 2>&1 || echo "build failed" > "$0/{}/build.failed"' \
  "$work" "$clip/design.json"
for variant in "${variants[@]}"; do
  [ -f "$work/$variant/build.failed" ] && fail "build of $variant failed, see $work/$variant/build.log"
done

# runs, from the repository root as sign-off runs them; a run passes when its
# last BENCH line is BENCH PASS and it has no BENCH FAIL, error or failed assertion
run() {
  local dir=$1
  shift
  local name
  name=$(echo "$*" | tr -d '+' | tr ' ' ',')
  local log="$dir/run.$name.log"
  timeout 600 "$dir/obj/bench" +verilator+seed+1 "$@" +period_ns=10 > "$log" 2>&1
  local status=$?
  if [ "$status" -eq 0 ] && [ "$(grep '^BENCH ' "$log" | tail -1)" = "BENCH PASS" ] \
      && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
    echo pass > "$dir/verdict.$name"
  else
    echo fail > "$dir/verdict.$name"
  fi
}
export -f run
for variant in "${variants[@]}"; do
  for entry in "${plusargs[@]}"; do
    echo "$work/$variant $entry"
  done
done | xargs -P "$jobs" -L 1 bash -c 'run "$@"' _

# verdicts
caught_all=1
for variant in "${variants[@]}"; do
  failed=()
  for entry in "${plusargs[@]}"; do
    name=$(echo "$entry" | tr -d '+' | tr ' ' ',')
    [ -f "$work/$variant/verdict.$name" ] || fail "no verdict for $variant, run $name"
    [ "$(cat "$work/$variant/verdict.$name")" = pass ] || failed+=("$name")
  done
  if [ "$variant" = none ]; then
    [ "${#failed[@]}" -eq 0 ] || fail "the patched RTL fails ${failed[*]}, see $work/none"
    echo "clip_bench_bad: the patched RTL passes all ${#plusargs[@]} runs at $lanes lanes"
  elif [ "${#failed[@]}" -eq 0 ]; then
    echo "clip_bench_bad: $variant NOT CAUGHT ($(sed -n '1s/^deliberate test bug: //p' "eco/bad/$variant.patch"))"
    caught_all=0
  else
    echo "clip_bench_bad: $variant caught by ${failed[*]}"
  fi
done
[ "$caught_all" -eq 1 ] || fail "a deliberate bug passed every run"
echo "clip_bench_bad: PASS, all $((${#variants[@]} - 1)) deliberate bugs caught at $lanes lanes"
