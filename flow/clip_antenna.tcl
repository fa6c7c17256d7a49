# One antenna round of the clip ECO on its routed database (6_1_fill.odb of
# the flow variant clip), which it writes back with its parasitics.
#
# A metal-only change adds no diode, and the jumper repair acts on global
# routes only: after the detailed route it inserted no jumper (release 1.3).
# A net breaks the rule where the router joins a gate's wire to the driver
# only on a layer above it: on release 1.3 three rerouted nets reached their
# drivers on Metal5 alone, and their gates' Metal4 wires stood at a
# cumulative ratio of up to 342.90 against 200. Each net over the rule is
# therefore routed again with the lowest layer on which one of them breaks
# it as the top layer, so that every gate meets its driver on that layer or
# below. The other nets keep their wires. The router takes its layers at its
# first run in a session, so each round is a session of its own
# (scripts/clip_stage.sh), and it stops at guides above its top layer, so
# guides above it move down to the nearest layer of the same direction.

source $::env(SCRIPTS_DIR)/util.tcl

set round $::env(CLIP_ANTENNA_ROUND)
read_db $::env(RESULTS_DIR)/6_1_fill.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# the nets over the rule, and for each the lowest layer it breaks the rule on
set report $::env(REPORTS_DIR)/clip_antennas_before_round$round.log
set count [check_antennas -report_file $report]
if {!$count} {
  utl::error FLW 967 "clip antenna round $round: no net is over the rule"
}
set broken [dict create]
set net_name ""
set layer ""
set file [open $report]
while {[gets $file line] >= 0} {
  if {[regexp {^Net: (\S+)} $line -> net_name]} {
    continue
  }
  if {[regexp {^\s+Layer: (\S+)} $line -> layer]} {
    continue
  }
  if {[string match "*(VIOLATED)*" $line]} {
    if {$net_name eq "" || $layer eq ""} {
      close $file
      utl::error FLW 968 "clip antenna round $round: a violation before its net and layer in $report"
    }
    set level [[$tech findLayer $layer] getRoutingLevel]
    if {![dict exists $broken $net_name] || $level < [dict get $broken $net_name]} {
      dict set broken $net_name $level
    }
  }
}
close $file
if {[dict size $broken] != $count} {
  utl::error FLW 969 "clip antenna round $round: [dict size $broken] nets with a violated layer in $report for $count nets"
}
set top [tcl::mathfunc::min {*}[dict values $broken]]
if {$top < 3} {
  utl::error FLW 970 "clip antenna round $round: a net breaks the rule on routing level $top, below Metal3"
}
set top_layer [$tech findRoutingLayer $top]

# guides above the top layer move to the nearest layer of their direction
set moved 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set level [[$guide getLayer] getRoutingLevel]
    if {$level <= $top} {
      continue
    }
    set target [$tech findRoutingLayer [expr {$top - ($level - $top) % 2}]]
    set via [$guide getViaLayer]
    if {$via eq "NULL" || [$via getRoutingLevel] > $top} {
      set via $target
    }
    set box [$guide getBox]
    set congested [$guide isCongested]
    odb::dbGuide_destroy $guide
    odb::dbGuide_create $net $target $via $box $congested
    incr moved
  }
}

set names {}
dict for {name level} $broken {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    utl::error FLW 971 "clip antenna round $round: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend names "[$net getName] ([[$tech findRoutingLayer $level] getName])"
}
utl::info FLW 972 "clip antenna round $round: [join $names {, }] routed again up to [$top_layer getName] ($moved guides moved down)"

set_routing_layers -signal Metal1-[$top_layer getName]
detailed_route -output_drc $::env(REPORTS_DIR)/clip_route_drc_round$round.rpt \
  -or_seed $::env(OR_SEED) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
set drc_after [drt::detailed_route_num_drvs]
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/clip_antennas.log]
if {![design_is_routed -verbose]} {
  write_db $::env(RESULTS_DIR)/6_1_fill-failed.odb
  utl::error FLW 973 "clip antenna round $round: the design has unrouted nets"
}

# the cells are those of flow/clip_eco.tcl, so its 6_1_fill.sdc stands
write_db $::env(RESULTS_DIR)/6_1_fill.odb
source $::env(REPO_DIR)/flow/clip_extract.tcl
puts "clip antenna round $round: $drc_after router violations, $antenna_nets antenna nets"
set left [open $::env(RESULTS_DIR)/clip_antenna_left.txt w]
puts $left $antenna_nets
close $left
