#!/bin/bash
# Clock-tree trials of runs/clock_tree.rst on the flow's own databases.
#
#   scripts/trial.sh NAME
#
# NAME is one of
#   base-cts       figures of the flow's tree-built database (4_1_cts.odb)
#   base-grt       figures of the flow's globally routed database (5_1_grt.odb)
#   hand-trunk     the tree step again from 3_place.odb, with the trunk built
#                  by hand (flow/trials/hand_trunk_pre_cts.tcl)
#   small-padding  the tree step again from 3_place.odb, with the latency
#                  padding rebuilt in sg13g2_buf_2 (flow/trials/small_padding_post_cts.tcl)
#   small-padding-inner  as small-padding, the last buffer of each chain kept
#   clock-layers   global route again from 4_cts.odb, with the clock nets on
#                  Metal3 to Metal5 (flow/trials/clock_layers_pre_grt.tcl)
#
# Each trial runs the flow's own step with its one hook into
# build/trials/NAME/flow, then writes the clock report at slow and fast, the
# port registers' arrivals and the power table into build/trials/NAME/.
# Environment: FLOW_HOME, PYTHON_EXE, TRIAL_THREADS (default 3),
# TRIAL_ACTIVITY (sign-off's activity/activity.tcl) and TRIAL_DUTY (the gate
# duty file of make gate-duty).
set -euo pipefail
name=${1:?usage: trial.sh NAME}
repo=$(cd "$(dirname "$0")/.." && pwd)
cd "$repo"
flow=$repo/build/flow
base=$flow/results/ihp-sg13g2/psync/base
work=$repo/build/trials/$name
threads=${TRIAL_THREADS:-3}
activity=${TRIAL_ACTIVITY:?TRIAL_ACTIVITY names sign-off activity/activity.tcl}
duty=${TRIAL_DUTY:?TRIAL_DUTY names the gate duty file}
for f in "$activity" "$duty"; do
  [ -f "$f" ] || { echo "trial: missing $f"; exit 1; }
done

orfs() {
  make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$repo/flow/config.mk" \
    WORK_HOME="$work/flow" NUM_CORES="$threads" "$@"
}
prepare() {
  rm -rf "$work"
  mkdir -p "$work"/flow/{results,logs,objects,reports}/ihp-sg13g2/psync/base
  for f in "$@" clock_period.txt; do
    [ -f "$base/$f" ] || { echo "trial: missing $base/$f"; exit 1; }
    cp "$base/$f" "$work/flow/results/ihp-sg13g2/psync/base/"
  done
  cp -a "$flow/objects/ihp-sg13g2/psync/base/." "$work/flow/objects/ihp-sg13g2/psync/base/"
}

routes=""
case $name in
  base-cts) mkdir -p "$work"; db=$base/4_1_cts.odb ;;
  base-grt) mkdir -p "$work"; db=$base/5_1_grt.odb; routes=global ;;
  hand-trunk)
    prepare 3_place.odb 3_place.sdc
    orfs do-4_1_cts PRE_CTS_TCL="$repo/flow/trials/hand_trunk_pre_cts.tcl" > "$work/step.log" 2>&1
    db=$work/flow/results/ihp-sg13g2/psync/base/4_1_cts.odb ;;
  small-padding)
    prepare 3_place.odb 3_place.sdc
    orfs do-4_1_cts POST_CTS_TCL="$repo/flow/trials/small_padding_post_cts.tcl" > "$work/step.log" 2>&1
    db=$work/flow/results/ihp-sg13g2/psync/base/4_1_cts.odb ;;
  small-padding-inner)
    prepare 3_place.odb 3_place.sdc
    TRIAL_PADDING=inner orfs do-4_1_cts POST_CTS_TCL="$repo/flow/trials/small_padding_post_cts.tcl" > "$work/step.log" 2>&1
    db=$work/flow/results/ihp-sg13g2/psync/base/4_1_cts.odb ;;
  clock-layers)
    prepare 4_cts.odb 4_cts.sdc
    orfs do-5_1_grt PRE_GLOBAL_ROUTE_TCL="$repo/flow/trials/clock_layers_pre_grt.tcl" > "$work/step.log" 2>&1
    db=$work/flow/results/ihp-sg13g2/psync/base/5_1_grt.odb; routes=global ;;
  *) echo "trial: unknown trial $name"; exit 1 ;;
esac
[ -f "$db" ] || { echo "trial: $name wrote no $db"; exit 1; }

run="openroad -no_init -exit -threads 1"
CLOCK_DB=$db CLOCK_ROUTES=$routes CLOCK_CORNER=slow $run scripts/clock_report.tcl > "$work/clock_slow.log" 2>&1
CLOCK_DB=$db CLOCK_ROUTES=$routes CLOCK_CORNER=fast $run scripts/clock_report.tcl > "$work/clock_fast.log" 2>&1
PORT_DB=$db PORT_ROUTES=$routes $run scripts/port_registers.tcl > "$work/port_registers.log" 2>&1
POWER_DB=$db POWER_ROUTES=$routes POWER_ACTIVITY=$activity POWER_DUTY=$duty \
  POWER_OUT=$work/power.tsv $run scripts/power_table.tcl > "$work/power.log" 2>&1
"$PYTHON_EXE" scripts/power_table.py "$work/power.tsv" "trial $name" > "$work/power.rst"

echo "trial $name: $db"
grep -h "insertion min\|skew among" "$work/clock_slow.log" | head -2 | sed 's/^/  slow /'
grep -h "insertion min\|skew among" "$work/clock_fast.log" | head -2 | sed 's/^/  fast /'
grep -h -A3 "^port_registers:" "$work/port_registers.log" | sed 's/^/  /'
sed -n 1,14p "$work/power.rst" | sed 's/^/  /'
if [ -f "$work/step.log" ]; then
  grep -h "psync cts placed\|psync grt final\|RSZ-0032" "$work/step.log" | sed 's/^/  /' || true
fi
