#!/bin/bash
set -euo pipefail

results=$ECO_WORK/results/ihp-sg13g2/psync
objects=$ECO_WORK/objects/ihp-sg13g2/psync
reports=$ECO_WORK/reports/ihp-sg13g2/psync
logs=$ECO_WORK/logs/ihp-sg13g2/psync
stamp=$results/eco/eco.md5
new_stamp=$results/eco.md5.new

# stamp of the inputs
mkdir -p $results/eco
{
  md5sum $ECO_BASE_ODB ${ECO_BASE_SPEF}slow.spef ${ECO_BASE_SPEF}fast.spef $ECO_BASE_DRC $ECO_INPUTS
  echo "rounds $ECO_ROUNDS settings $ECO_SETTINGS setup margin $ECO_SETUP_MARGIN"
} > $new_stamp
if [ -f $stamp ] && cmp -s $stamp $new_stamp && [ -f $results/eco/6_final.odb ] && [ -f $results/eco/6_final.gds ]; then
  echo "eco: inputs unchanged since the result in $results/eco, skipped"
  rm $new_stamp
  exit 0
fi
rm -f $stamp

odb=$ECO_BASE_ODB
spef=$ECO_BASE_SPEF
drc=$ECO_BASE_DRC
met=0
# ECO_RESUME=N keeps rounds 1 to N of an earlier run of the stage, which
# stopped on ECO_ROUNDS without meeting the stop rule: each must still be
# there, with the decision not met, and the stage goes on from round N + 1.
resume=${ECO_RESUME:-0}
for round in $(seq 1 $ECO_ROUNDS); do
  variant=eco_round$round
  if [ $round -le $resume ]; then
    status=0
    [ -f $results/$variant/6_1_fill.odb ] && [ -f $logs/$variant/6_0_eco.log ] || {
      echo "eco: FAIL: round $round cannot be kept: its results are missing"
      exit 1
    }
    tclsh scripts/eco_decide.tcl $logs/$variant/6_0_eco.log $ECO_SETUP_MARGIN || status=$?
    if [ $status -ne 1 ]; then
      echo "eco: FAIL: round $round cannot be kept: eco_decide gave $status, not 1 (not met)"
      exit 1
    fi
    echo "eco: round $round kept from the earlier run"
    odb=$results/$variant/6_1_fill.odb
    spef=$objects/$variant/eco_
    drc=$reports/$variant/eco_route_drc.rpt
    continue
  fi
  rm -rf $results/$variant $objects/$variant $reports/$variant $logs/$variant
  echo "eco: round $round from $odb"
  $ECO_ORFS FLOW_VARIANT=$variant run RUN_SCRIPT=$(pwd)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
    ECO_ODB=$odb ECO_SPEF_SLOW=${spef}slow.spef ECO_SPEF_FAST=${spef}fast.spef ECO_DRC_REPORT=$drc \
    $ECO_SETTINGS

  status=0
  tclsh scripts/eco_decide.tcl $logs/$variant/6_0_eco.log $ECO_SETUP_MARGIN || status=$?
  if [ $status -eq 0 ]; then
    met=1
    break
  elif [ $status -ne 1 ]; then
    exit 1
  fi
  odb=$results/$variant/6_1_fill.odb
  spef=$objects/$variant/eco_
  drc=$reports/$variant/eco_route_drc.rpt
done
if [ $met -eq 0 ]; then
  echo "eco: FAIL: figures not met after $ECO_ROUNDS rounds"
  exit 1
fi

# the met round becomes variant eco
rm -rf $results/eco $objects/eco $logs/eco $reports/eco
mkdir -p $results/eco $objects/eco $logs/eco $reports/eco
cp $results/$variant/6_1_fill.odb $results/$variant/6_1_fill.sdc $results/eco/
cp $results/eco/6_1_fill.sdc $results/eco/6_final.sdc
cp $objects/$variant/eco.spef $objects/$variant/eco_slow.spef $objects/$variant/eco_fast.spef $objects/eco/
cp $logs/$variant/6_0_eco.log $logs/eco/
cp $reports/$variant/eco_route_drc.rpt $reports/$variant/eco_cells.txt $reports/$variant/eco_antennas.log $reports/eco/
$ECO_ORFS FLOW_VARIANT=eco do-6_report do-gds
mv $new_stamp $stamp
echo "eco: round $round met, result in $results/eco"
