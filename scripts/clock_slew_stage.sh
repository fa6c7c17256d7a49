#!/bin/bash
# psync32's clock slew stage (flow/clock_slew.tcl) on the timing ECO's
# result, into the flow variant clock, then the flow's own final report and
# GDS of that variant; redone when the md5 of its inputs changes
set -euo pipefail

results=$CLOCK_SLEW_WORK/results/ihp-sg13g2/psync/clock
stamp=$results/clock_slew.md5
new_stamp=$results/clock_slew.md5.new

mkdir -p $results
{
  md5sum $CLOCK_SLEW_ODB $CLOCK_SLEW_SPEF $CLOCK_SLEW_INPUTS
  echo "target $CLOCK_SLEW_TARGET ps, buffer $CLOCK_SLEW_CELL, tie split: ${CLOCK_SLEW_TIE_SPLIT:-}"
} > $new_stamp
if [ -f $stamp ] && cmp -s $stamp $new_stamp && [ -f $results/6_final.odb ] && [ -f $results/6_final.gds ]; then
  echo "clock_slew: inputs unchanged since the result in $results, skipped"
  rm $new_stamp
  exit 0
fi
rm -f $stamp $results/6_1_fill.odb $results/6_final.odb $results/6_final.gds
$CLOCK_SLEW_ORFS FLOW_VARIANT=clock run RUN_SCRIPT=$(pwd)/flow/clock_slew.tcl RUN_LOG_NAME_STEM=6_0_clock_slew \
  CLOCK_SLEW_ODB=$CLOCK_SLEW_ODB CLOCK_SLEW_SPEF=$CLOCK_SLEW_SPEF \
  CLOCK_SLEW_TARGET=$CLOCK_SLEW_TARGET CLOCK_SLEW_CELL=$CLOCK_SLEW_CELL CLOCK_SLEW_TIE_SPLIT="${CLOCK_SLEW_TIE_SPLIT:-}"
cp $results/6_1_fill.sdc $results/6_final.sdc
$CLOCK_SLEW_ORFS FLOW_VARIANT=clock do-6_report do-gds
mv $new_stamp $stamp
echo "clock_slew: result in $results"
