#!/bin/bash
# usage: scripts/clip_sources.sh [LANES]
# Release 1.2 sources in build/clip/src: copies of rtl/, tb/, model/, tests/
# and eco/cases with the patches of eco/ applied, and build/clip/design.json
# naming them. With LANES 32 the same sources go to build/psync32, whose
# design.json defines PSYNC_LANES for the RTL and the testbench.
set -u

cd "$(dirname "$0")/.."
lanes=${1:-16}
case $lanes in
  16) clip=build/clip ;;
  32) clip=build/psync32 ;;
  *) echo "clip_sources: FAIL: LANES is 16 or 32, not $lanes" >&2; exit 1 ;;
esac
src=$clip/src
work=$clip/src.new

fail() {
  echo "clip_sources: FAIL: $*" >&2
  exit 1
}

command -v patch >/dev/null || fail "patch not found"
command -v python3 >/dev/null || fail "python3 not found"
for part in rtl model tb; do
  [ -f "eco/$part.patch" ] || fail "eco/$part.patch missing"
done
[ -d eco/cases ] || fail "eco/cases missing"

# copies
rm -rf "$work"
mkdir -p "$work/eco" || fail "cannot create $work"
cp -r rtl tb model tests "$work/" || fail "cannot copy the sources"
cp -r eco/cases "$work/eco/cases" || fail "cannot copy eco/cases"

# patches, without fuzz, so that a hunk never lands on lines it was not written for
for part in rtl model tb; do
  log=$clip/$part.patch.log
  if ! patch -p1 -d "$work" --forward --batch --fuzz=0 --no-backup-if-mismatch -r - \
      < "eco/$part.patch" > "$log" 2>&1; then
    cat "$log" >&2
    fail "eco/$part.patch does not apply"
  fi
done

# expected clip flags of the base's cases, and a check of the new cases
for case in "$work"/tests/cases/*/; do
  [ -f "$case/ctrl.hex" ] || continue
  python3 "$work/model/psync_model.py" "$case" --lanes "$lanes" --write-clip --check > "$clip/model.log" 2>&1 \
    || { cat "$clip/model.log" >&2; fail "model run on $case failed"; }
done
for case in "$work"/eco/cases/*/; do
  python3 "$work/model/psync_model.py" "$case" --lanes "$lanes" --check > "$clip/model.log" 2>&1 \
    || { cat "$clip/model.log" >&2; fail "model check of $case failed"; }
done

# Only files whose content changed replace the copies, so that the flow,
# which goes by file dates, does not synthesize an unchanged source again.
command -v rsync >/dev/null || fail "rsync not found"
mkdir -p "$src" || fail "cannot create $src"
rsync -r --checksum --delete "$work/" "$src/" || fail "cannot update $src"
rm -rf "$work"

# design.json of release 1.2
python3 - "$src" "$clip/design.json" "$lanes" <<'EOF' || fail "cannot write $clip/design.json"
import json
import os
import sys

src, out, lanes = sys.argv[1], sys.argv[2], int(sys.argv[3])
with open("design.json") as stream:
    design = json.load(stream)

def moved(paths):
    result = [os.path.join(src, path) for path in paths]
    for path in result:
        if not os.path.exists(path):
            sys.exit("clip_sources: FAIL: %s missing" % path)
    return result

design["files"] = moved(design["files"])
design["inc"] = moved(design["inc"])
design["model"] = moved([design["model"]])[0]
bench = design["bench"]
bench["files"] = moved(bench["files"])
bench["inc"] = moved(bench["inc"])
bench["data"] = moved(bench["data"] + ["eco/cases"])
bench["plusargs"] = bench["plusargs"] + ["+test=clip"]
if lanes != 16:
    design["defines"] = {"PSYNC_LANES": str(lanes)}
    bench["defines"] = {"PSYNC_LANES": str(lanes)}

with open(out, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
EOF
echo "clip_sources: $src and $clip/design.json"
