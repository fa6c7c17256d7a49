# Clock slew repair on psync32's routed database, after its timing ECO.
#
# Sign-off limits the slew at clock pins to 150 ps at typical. On psync32
# the pins over it sit at the far end of long tree nets: on the layout with
# the core reset at the SRAM pin registers a lockup latch of the scan chains
# (271 ps) lies 1.1 mm from the clk_ahb tree buffer that drives it, and the
# energy gate's leaf buffer (197 ps) 1.1 mm from its own driver. The tree
# step's attempts at these nets cost setup at global route or left them over
# the limit (runs/psync32_clock_slew.rst), so they are mended here, on the
# extracted parasitics of the routed database, where the long wires are
# known. Each clock net with a sink over CLOCK_SLEW_TARGET ps at typical gets
# one buffer for each group of those sinks that lie close together, halfway
# between its driver and the centre of the group, and the buffer drives
# them. A clock buffer with more sinks than the fanout limit is then split
# in two on its input net. The other sinks keep their wires; new and changed
# nets are routed, the antenna repair runs on them, and the result is the
# flow variant of this stage with its own parasitics.

source $::env(SCRIPTS_DIR)/util.tcl

proc fail { message } {
  utl::error FLW 980 "clock_slew: $message"
}

# typical views, the corner of sign-off's clock slew limit
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_db $::env(CLOCK_SLEW_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set loaded {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && [lsearch $loaded [$master getName]] < 0 } {
    set view $kit/sg13g2_sram/lib/[$master getName]_typ_1p20V_25C.lib
    if { ![file exists $view] } {
      fail "no typical view $view"
    }
    read_liberty $view
    lappend loaded [$master getName]
  }
}
source $::env(REPO_DIR)/flow/hooks/electrical.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
read_spef $::env(CLOCK_SLEW_SPEF)
report_worst_slack -max > /dev/null

set target [expr { $::env(CLOCK_SLEW_TARGET) / 1000.0 }]
set buffer_cell $::env(CLOCK_SLEW_CELL)

# clock pins over the target, by net
proc clock_pins_over { block target } {
  set found [dict create]
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if { $pin eq "NULL" || $pin eq "" } {
        continue
      }
      set slew [get_property $pin slew_max]
      if { $slew ne "" && $slew > $target } {
        dict lappend found [$net getName] [list $iterm $slew]
      }
    }
  }
  return $found
}

set over [clock_pins_over $block $target]
set pin_count 0
dict for {name pins} $over {
  incr pin_count [llength $pins]
}
puts "clock_slew before: $pin_count clock pins on [dict size $over] nets over [expr { $target * 1000 }] ps at typical"

# cells ahead of the edit, for the legalization and the record
remove_fillers
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

set changed {}
dict for {name pins} $over {
  set net [$block findNet $name]
  set driver [psync_net_driver $net]
  if { $driver eq "NULL" } {
    # a clock port's own net: a buffer at the pin takes every sink, so that
    # the port drives a short wire alone
    set bterm [lindex [$net getBTerms] 0]
    if { $bterm eq "" } {
      fail "$name has neither a driving cell nor a port"
    }
    set box [$bterm getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set sinks [expr { [llength [$net getITerms]] }]
    set buffer [psync_buffer_loads $net {} $buffer_cell $x $y]
    lappend changed $net [[$buffer findITerm X] getNet]
    puts [format "clock_slew: port net %s (%d of %d sinks over the target, worst %.1f ps): all sinks to %s at the pin" \
      $name [llength $pins] $sinks [expr { [tcl::mathfunc::max {*}[lmap entry $pins { lindex $entry 1 }]] * 1000 }] [$buffer getName]]
    continue
  }
  lassign [psync_pin_xy $driver] dx dy
  set sinks [expr { [llength [$net getITerms]] - 1 }]
  # Where the whole net is over the target, a long branch slows it: the
  # buffer takes the sinks over the target that lie at least half as far
  # from the driver as the farthest of them.
  set reach 0
  foreach entry $pins {
    lassign [psync_pin_xy [lindex $entry 0]] x y
    set reach [expr { max($reach, abs($x - $dx) + abs($y - $dy)) }]
  }
  # The far sinks are grouped by place, each within GROUP_UM of the first
  # sink of its group, and each group gets a buffer of its own: on the
  # layout with the AHB reset ERROR one buffer for two far sinks of
  # clknet_2_1_0_clk_core, 880 um apart on either side of the driver, raised
  # one of them from 138 to 170 ps.
  set group_reach [expr { 200 * $dbu }]
  set groups {}
  set worst 0.0
  foreach entry $pins {
    lassign $entry iterm slew
    lassign [psync_pin_xy $iterm] x y
    set worst [expr { max($worst, $slew) }]
    if { abs($x - $dx) + abs($y - $dy) < $reach / 2 } {
      continue
    }
    set placed 0
    for { set k 0 } { $k < [llength $groups] } { incr k } {
      lassign [lindex $groups $k] gx gy members
      if { abs($x - $gx) + abs($y - $gy) <= $group_reach } {
        lappend members [list $iterm $x $y]
        lset groups $k [list $gx $gy $members]
        set placed 1
        break
      }
    }
    if { !$placed } {
      lappend groups [list $x $y [list [list $iterm $x $y]]]
    }
  }
  foreach group $groups {
    set members [lindex $group 2]
    set sum_x 0
    set sum_y 0
    set loads {}
    foreach member $members {
      lassign $member iterm x y
      incr sum_x $x
      incr sum_y $y
      lappend loads $iterm
    }
    set cx [expr { $sum_x / [llength $loads] }]
    set cy [expr { $sum_y / [llength $loads] }]
    set x [expr { ($dx + $cx) / 2 }]
    set y [expr { ($dy + $cy) / 2 }]
    set buffer [psync_buffer_loads $net $loads $buffer_cell $x $y]
    lappend changed $net [[$buffer findITerm X] getNet]
    puts [format "clock_slew: %s (driver %s, %d of %d sinks over the target, worst %.1f ps): %d of them to %s at %.1f %.1f um, %.0f um from the driver" \
      $name [[$driver getInst] getName] [llength $pins] $sinks [expr { $worst * 1000 }] [llength $loads] \
      [$buffer getName] [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] \
      [expr { (abs($x - $dx) + abs($y - $dy)) / double($dbu) }]]
  }
}
if { ![llength $changed] } {
  puts "clock_slew: no clock pin over the target"
}

# Clock buffers over the SDC's fanout limit of 8 get a twin on their input
# net, which takes the half of the sinks on the far side (flow/hooks/
# electrical.tcl). The tree step splits wide buffers of clk_core only; on the
# layout with the AHB reset ERROR the clk_ahb register sinks lie within 160
# um of each other, the builder's level segments are too short to buffer,
# and the tree's root clkbuf_0_clk_ahb drives its 16 level buffers itself.
set fanout_limit 8
# A twin adds a sink to the net above, so the search is repeated until no
# clock buffer is over the limit.
proc split_wide_clock_buffers { block limit } {
  set found {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver [psync_net_driver $net]
    if { $driver eq "NULL" } {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads <= $limit } {
      continue
    }
    set inst [$driver getInst]
    if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      fail "clock net [$net getName] has $loads sinks on [$inst getName] ([[$inst getMaster] getName]), which is not a buffer"
    }
    set in_net NULL
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        set in_net [$iterm getNet]
      }
    }
    if { ![psync_split_clock_buffer $inst $limit] } {
      fail "clock buffer [$inst getName] with $loads sinks was not split"
    }
    set twin [$block findInst "[$inst getName]_twin"]
    lappend found $net $in_net [[$twin findITerm X] getNet]
    puts "clock_slew: fanout: [$net getName] had $loads sinks on [$inst getName]: half of them to [$twin getName]"
  }
  return $found
}
set split 0
for { set pass 1 } { 1 } { incr pass } {
  set nets [split_wide_clock_buffers $block $fanout_limit]
  if { ![llength $nets] } {
    break
  }
  if { $pass > 4 } {
    fail "clock buffers are still over the fanout limit after 4 passes"
  }
  lappend changed {*}$nets
  incr split [expr { [llength $nets] / 3 }]
}
puts "clock_slew: $split clock buffers over the fanout limit of $fanout_limit split"

# Tie nets named in CLOCK_SLEW_TIE_SPLIT, as NET:INST,INST..., give the named
# cells' pins on them a new tie cell of their own, placed at their centre.
# On the layout with the AHB reset ERROR the base's detailed route gave
# spare_x5y3_low_2 a Metal2 path that ends, rather than starts, on the via
# stack at the tie cell's pin, and the extraction, sign-off's included,
# leaves that path and the four pins below it (spare_x5y3_o21ai_1_0 A1, A2,
# B1, spare_x5y3_dlygate4sd3_1_1 A) apart from the driver: sign-off
# parasitics reads no or partial parasitics on the net at every corner,
# while LVS passes. Routed again on its guides, with Metal2 as its top layer
# too, the net came out the same.
foreach entry [expr { [info exists ::env(CLOCK_SLEW_TIE_SPLIT)] ? $::env(CLOCK_SLEW_TIE_SPLIT) : {} }] {
  lassign [split $entry :] name cells
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    fail "no tie net $name"
  }
  set driver [psync_net_driver $net]
  if { $driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] } {
    fail "$name is not driven by a tie cell"
  }
  set tie_master [[$driver getInst] getMaster]
  set moved {}
  foreach cell [split $cells ,] {
    set inst [$block findInst $cell]
    if { $inst eq "NULL" } {
      fail "no cell $cell on $name"
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] eq $net && [$iterm isInputSignal] } {
        lappend moved $iterm
      }
    }
  }
  if { ![llength $moved] } {
    fail "no pin of $cells on $name"
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $moved {
    lassign [psync_pin_xy $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  # A spare group's tie nets are named spare_GROUP_low_N (or high), and
  # the spare report and the clip ECO take a spare as free while its inputs
  # sit on such nets, so the new tie cell and net take the group's next N.
  if { [regexp {^(spare_[a-z0-9]+)_(high|low)_[0-9]+$} $name -> group level] } {
    set cell_kind [expr { $level eq "low" ? "tielo" : "tiehi" }]
    set index 0
    while { [$block findNet ${group}_${level}_$index] ne "NULL" || [$block findInst ${group}_${cell_kind}_$index] ne "NULL" } {
      incr index
    }
    set tie_net_name ${group}_${level}_$index
    set tie_name ${group}_${cell_kind}_$index
  } else {
    set tie_net_name "${name}_split"
    set tie_name "${name}_split_tie"
  }
  set tie [odb::dbInst_create $block $tie_master $tie_name]
  set tie_net [odb::dbNet_create $block $tie_net_name]
  # spare cells are dont_touch; each keeps the flag once reconnected
  foreach iterm $moved {
    set inst [$iterm getInst]
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $tie_net
    $inst setDoNotTouch $keep
  }
  foreach iterm [$tie getITerms] {
    if { [$iterm isOutputSignal] } {
      $iterm connect $tie_net
    }
  }
  $tie setLocation [expr { $sum_x / [llength $moved] }] [expr { $sum_y / [llength $moved] }]
  $tie setPlacementStatus PLACED
  lappend changed $net $tie_net
  puts "clock_slew: tie split: [llength $moved] pins of $cells from $name to [$tie getName] on [$tie_net getName]"
}

# legalize the new cells alone
set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach net $changed {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/clock_slew_congestion.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/clock_slew_route_drc.rpt \
  -or_seed $::env(OR_SEED) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args
set rounds 0
while { [check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
  repair_antennas -ratio_margin 30
  detailed_route {*}$route_args
  incr rounds
}
set drc_after [drt::detailed_route_num_drvs]
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/clock_slew_antennas.log]

set record [open $::env(REPORTS_DIR)/clock_slew_cells.txt w]
foreach inst [$block getInsts] {
  if { ![dict exists $masters [$inst getName]] } {
    puts $record "added [$inst getName] [[$inst getMaster] getName]"
  }
}
close $record

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
if { ![design_is_routed -verbose] } {
  write_db $::env(RESULTS_DIR)/6_1_fill-failed.odb
  fail "the design has unrouted nets"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# parasitics, with the cuts as sign-off extracts them; the clock slew that
# they give is judged in a session of its own (the clock report at typical
# and sign-off), since in this one the slews read after the new extraction
# kept values from before the edit
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/clock_slew.spef
puts "clock_slew after: [llength $changed] nets changed, $drc_after router violations, $antenna_nets antenna nets"
