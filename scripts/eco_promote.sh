#!/bin/bash
# The timing ECO's round ECO_ROUND becomes variant eco although the stop
# rule (scripts/eco_decide.tcl) has not passed it, so that a first pass goes
# on to its views, checks and sign-off run with the misses it has. The
# round's decision is written to eco/NOT_MET beside the database. The ECO
# stage's stamp is not written, so the next 'make eco' runs the stage again.
set -euo pipefail

results=$ECO_WORK/results/ihp-sg13g2/psync
objects=$ECO_WORK/objects/ihp-sg13g2/psync
reports=$ECO_WORK/reports/ihp-sg13g2/psync
logs=$ECO_WORK/logs/ihp-sg13g2/psync
variant=eco_round${ECO_ROUND:?ECO_ROUND must name the round}

for file in $results/$variant/6_1_fill.odb $results/$variant/6_1_fill.sdc \
            $objects/$variant/eco.spef $objects/$variant/eco_slow.spef $objects/$variant/eco_fast.spef \
            $logs/$variant/6_0_eco.log $reports/$variant/eco_route_drc.rpt $reports/$variant/eco_cells.txt \
            $reports/$variant/eco_antennas.log; do
  if [ ! -f $file ]; then
    echo "eco_promote: FAIL: round $ECO_ROUND did not end: $file is missing"
    exit 1
  fi
done

status=0
decision=$(tclsh scripts/eco_decide.tcl $logs/$variant/6_0_eco.log $ECO_SETUP_MARGIN) || status=$?
if [ $status -eq 0 ]; then
  echo "eco_promote: FAIL: round $ECO_ROUND met the stop rule; make eco takes it without this step"
  exit 1
elif [ $status -ne 1 ]; then
  echo "$decision"
  exit 1
fi

rm -rf $results/eco $objects/eco $logs/eco $reports/eco
mkdir -p $results/eco $objects/eco $logs/eco $reports/eco
cp $results/$variant/6_1_fill.odb $results/$variant/6_1_fill.sdc $results/eco/
cp $results/eco/6_1_fill.sdc $results/eco/6_final.sdc
cp $objects/$variant/eco.spef $objects/$variant/eco_slow.spef $objects/$variant/eco_fast.spef $objects/eco/
cp $logs/$variant/6_0_eco.log $logs/eco/
cp $reports/$variant/eco_route_drc.rpt $reports/$variant/eco_cells.txt $reports/$variant/eco_antennas.log $reports/eco/
echo "round $ECO_ROUND of the timing ECO, promoted without meeting the stop rule: $decision" > $results/eco/NOT_MET
$ECO_ORFS FLOW_VARIANT=eco do-6_report do-gds
echo "eco_promote: round $ECO_ROUND is variant eco, not met: $decision"
