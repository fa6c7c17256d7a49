#!/bin/bash
# metal-only ECO of the clip flags on the base's final database, into the
# flow variant clip, its timing report, then the flow's own final report and
# GDS of that variant; each part is redone when the md5 of its inputs changes
set -euo pipefail

results=$CLIP_WORK/results/ihp-sg13g2/psync/clip
stamp=$results/clip.md5
new_stamp=$results/clip.md5.new
eco_stamp=$results/clip_eco.md5
new_eco_stamp=$results/clip_eco.md5.new

mkdir -p $results
{
  md5sum $CLIP_BASE_ODB $CLIP_PATCH $CLIP_TAPS flow/clip_eco.tcl flow/clip_antenna.tcl flow/clip_extract.tcl
  echo "repeater reach $CLIP_REPEATER_UM um, hold margin $CLIP_HOLD_MARGIN ns"
} > $new_eco_stamp
{
  cat $new_eco_stamp
  md5sum $CLIP_INPUTS
} > $new_stamp
if [ -f $stamp ] && cmp -s $stamp $new_stamp && [ -f $results/6_final.odb ] && [ -f $results/6_final.gds ]; then
  echo "clip: inputs unchanged since the result in $results, skipped"
  rm $new_stamp $new_eco_stamp
  exit 0
fi
rm -f $stamp $results/6_final.odb $results/6_final.gds

if [ -f $eco_stamp ] && cmp -s $eco_stamp $new_eco_stamp && [ -f $results/6_1_fill.odb ]; then
  echo "clip: the ECO's inputs are unchanged since $results/6_1_fill.odb, only the report and views follow"
  rm $new_eco_stamp
else
  rm -f $eco_stamp $results/6_1_fill.odb $results/clip_antenna_left.txt
  $CLIP_ORFS FLOW_VARIANT=clip run RUN_SCRIPT=$(pwd)/flow/clip_eco.tcl RUN_LOG_NAME_STEM=6_0_clip \
    CLIP_BASE_ODB=$CLIP_BASE_ODB CLIP_PATCH=$CLIP_PATCH CLIP_TAPS=$CLIP_TAPS \
    CLIP_REPEATER_UM=$CLIP_REPEATER_UM CLIP_HOLD_MARGIN=$CLIP_HOLD_MARGIN
  # antenna rounds, each a session of its own (flow/clip_antenna.tcl)
  for round in 1 2 3; do
    left=$(cat $results/clip_antenna_left.txt)
    case $left in
      0) break ;;
      ''|*[!0-9]*) echo "clip: no antenna count in $results/clip_antenna_left.txt"; exit 1 ;;
    esac
    echo "clip: $left nets over the antenna rule, antenna round $round"
    $CLIP_ORFS FLOW_VARIANT=clip run RUN_SCRIPT=$(pwd)/flow/clip_antenna.tcl RUN_LOG_NAME_STEM=6_0_clip_antenna$round \
      CLIP_ANTENNA_ROUND=$round
  done
  echo "clip: $(cat $results/clip_antenna_left.txt) nets over the antenna rule after the antenna rounds"
  mv $new_eco_stamp $eco_stamp
fi

$CLIP_ORFS FLOW_VARIANT=clip run RUN_SCRIPT=$(pwd)/flow/clip_report.tcl RUN_LOG_NAME_STEM=6_0_clip_report \
  CLIP_TAPS=$CLIP_TAPS
cp $results/6_1_fill.sdc $results/6_final.sdc
$CLIP_ORFS FLOW_VARIANT=clip do-6_report do-gds
mv $new_stamp $stamp
