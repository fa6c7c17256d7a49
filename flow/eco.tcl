source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Slew, capacitance and fanout count over both corners, with the margin
# under the limits that the stop rule of the ECO stage uses.
proc report_figures { stage } {
  set counts {slew 0 capacitance 0 fanout 0}
  foreach scene {slow fast} {
    foreach row [psync_violators $scene $::env(ECO_CHECK_MARGIN)] {
      dict incr counts [lindex $row 0]
    }
  }
  puts [format "eco %s: setup wns %.3f tns %.3f (slow), hold wns %.3f (fast) %.3f (slow),\
    max slew %d, max cap %d, max fanout %d" $stage \
    [sta::worst_slack -scene slow -max] [sta::total_negative_slack -scene slow -max] \
    [sta::worst_slack -scene fast -min] [sta::worst_slack -scene slow -min] \
    [dict get $counts slew] [dict get $counts capacitance] [dict get $counts fanout]]
}

set eco_start [clock seconds]
proc eco_time { step } {
  puts "eco time: $step at [expr { [clock seconds] - $::eco_start }] s"
}

proc net_pins { block } {
  set pins {}
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# routed database and its extracted parasitics
# Extraction reorders the wires, and the router then misreads a turn next to
# a wire extension as a diagonal (DRT-1010). The corner SPEFs of the flow's
# final report, scaled as sign-off scales them, are read here, and extraction
# waits until the result is written.
read_db $::env(ECO_ODB)
source $::env(LAYER_PARASITICS_FILE)
source $::env(REPO_DIR)/flow/hooks/repair.tcl
source $::env(REPO_DIR)/flow/hooks/clock_leaves.tcl
source $::env(REPO_DIR)/flow/hooks/electrical.tcl
set block [ord::get_db_block]
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

# The port budgets follow the tree, so the SDC is read again against the
# routed clock arrivals.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# figures of the flow's result
psync_hold_scan_controls 1
report_figures before
eco_time "figures before"
set drc_report [open $::env(ECO_DRC_REPORT)]
set drc_before [regexp -all -line {^\s*violation type} [read $drc_report]]
close $drc_report
puts "eco before: $drc_before router violations, [check_antennas] antenna nets"

# cells and pins ahead of repair
remove_fillers
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins_before [net_pins $block]

# Global routing follows every edit from here on, so that each net that the
# repair or the targeted fixes create or change gets a route at the end.
# Started after the repair, nets that only the fixes had created were left
# without a guide and without wires, since repair estimates from placement.
global_route -start_incremental

# clock leaves far from their flops
# Where ECO_CLOCK_FIXED is set (psync32), the clock nets belong to the tree
# step: the round moves, splits and buffers none of them, since on psync32
# the 36 clock nets that round 1 split took the skew from 1.60 to 2.20 ns
# and left 685.6 ps of slew on two clock pins (runs/psync32_full_pass.rst).
set clock_fixed [expr { [info exists ::env(ECO_CLOCK_FIXED)] && $::env(ECO_CLOCK_FIXED) }]
set moved_leaves {}
if { !$clock_fixed } {
  set moved_leaves [psync_place_clock_leaves 60]
}

# targeted fixes on the extracted parasitics
# These run ahead of repair_design, which judges the nets it buffers from
# placement. Without them two SRAM inputs of the metric store stayed at 0.60
# and 0.63 ns of slew behind a buf_1 through three rounds.
puts "eco: [psync_fix_electrical $::env(ECO_CHECK_MARGIN)] nets buffered on extracted parasitics"

# repair on extracted parasitics
# Nets that repair changes get estimates from their placement, and the rest
# keep their extracted networks. Estimates from the stored global routes
# stop repair on a database that an ECO has already patched (RSZ-0074: the
# guide of a net whose cell was moved reaches 2 of its 3 pins).
grt::have_routes
est::set_parasitics_src placement
# Repair keeps a margin under the slew and capacitance limits, so that a
# net that the reroute lengthens a little still ends inside them.
set design_margins [list -slew_margin $::env(ECO_DESIGN_MARGIN) -cap_margin $::env(ECO_DESIGN_MARGIN)]
repair_design -match_cell_footprint {*}$design_margins
psync_hold_scan_controls 1
# what repair_design left: clock pins over 0.15 ns at slow (sign-off's
# limit is 150 ps at typ), and slew, capacitance and fanout at both corners
if { !$clock_fixed } {
  puts "eco: [psync_fix_clock_slew 0.15 100] clock nets split"
}
puts "eco: [psync_fix_electrical $::env(ECO_CHECK_MARGIN)] nets buffered"
# Where ECO_SKIP_BUFFER_REMOVAL is set (psync32), setup repair removes no
# buffers: on psync32's third pass, round 3 crashed in the buffer-removal
# move (segmentation fault in its slew estimate, on nets of rebuffer cells
# that round 2 had added and routed), and the stage stopped
# (runs/psync32_pass3.rst).
set setup_moves {}
if { [info exists ::env(ECO_SKIP_BUFFER_REMOVAL)] && $::env(ECO_SKIP_BUFFER_REMOVAL) } {
  lappend setup_moves -skip_buffer_removal
}
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 \
  -match_cell_footprint {*}$setup_moves -verbose
# Where ECO_CHAIN_LIMIT is given (psync32), chains of more than that many
# rebuffer cells that this round's setup repair added in series are removed
# again, and setup is repaired once more without buffering: on psync32 such
# a chain of 78 cells, legalized far apart, took a round to -5.3 ns
# (runs/psync32_full_pass.rst).
if { [info exists ::env(ECO_CHAIN_LIMIT)] && $::env(ECO_CHAIN_LIMIT) ne "" } {
  set new_rebuffers {}
  foreach inst [$block getInsts] {
    if { ![dict exists $masters [$inst getName]] && [string match rebuffer* [$inst getName]] } {
      dict set new_rebuffers [$inst getName] $inst
    }
  }
  # the upstream neighbour of each new rebuffer that is itself one
  set up {}
  set has_down {}
  dict for {name inst} $new_rebuffers {
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        foreach other [[$iterm getNet] getITerms] {
          if { [$other isOutputSignal] && [dict exists $new_rebuffers [[$other getInst] getName]] } {
            dict set up $name [[$other getInst] getName]
            dict set has_down [[$other getInst] getName] 1
          }
        }
      }
    }
  }
  set removed {}
  set chains 0
  dict for {name inst} $new_rebuffers {
    # walk up from each chain's last cell
    if { [dict exists $has_down $name] } {
      continue
    }
    set chain [list $name]
    set cell $name
    while { [dict exists $up $cell] && [llength $chain] < 1000 } {
      set cell [dict get $up $cell]
      lappend chain $cell
    }
    if { [llength $chain] > $::env(ECO_CHAIN_LIMIT) } {
      lappend removed {*}$chain
      incr chains
    }
  }
  set removed [lsort -unique $removed]
  puts "eco: [llength $removed] rebuffer cells in $chains chains of more than $::env(ECO_CHAIN_LIMIT) removed"
  if { [llength $removed] } {
    remove_buffers {*}$removed
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 \
      -match_cell_footprint -skip_buffering {*}$setup_moves -verbose
  }
}
psync_hold_scan_controls 0
repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -verbose
psync_hold_scan_controls 1
report_figures repaired
eco_time "repair"

# legalize new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
       && [$inst getPlacementStatus] eq "PLACED" && $inst ni $moved_leaves } {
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

# wires of nets whose pins changed or moved
set pins_after [net_pins $block]
set rerouted 0
dict for {name terms} $pins_after {
  if { [dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms } {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
eco_time "global route"

# detailed route
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -or_seed $::env(OR_SEED) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
if { [catch { detailed_route {*}$route_args } message] } {
  if { ![string match "*DRT-1231*" $message] } {
    error $message
  }
  # A pin without access point can stop the router on a net that the ECO
  # left alone. Every signal net is then routed again from its guide.
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$route_args
}

# antennas on the rerouted nets
set rounds 0
while { [check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
  repair_antennas -ratio_margin 30
  detailed_route {*}$route_args
  incr rounds
}
set drc_after [drt::detailed_route_num_drvs]
eco_time "detailed route and antennas"
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# cells that the ECO added, resized or removed
set changes [open $::env(REPORTS_DIR)/eco_cells.txt w]
set counts {added 0 resized 0 removed 0}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { ![dict exists $masters $name] } {
    puts $changes "added $name $master"
    dict incr counts added
  } elseif { [dict get $masters $name] ne $master } {
    puts $changes "resized $name [dict get $masters $name] $master"
    dict incr counts resized
  }
  dict unset masters $name
}
dict for {name master} $masters {
  puts $changes "removed $name $master"
  dict incr counts removed
}
close $changes
puts "eco: [dict get $counts added] cells added, [dict get $counts resized] resized,\
  [dict get $counts removed] removed"

# fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
if { ![design_is_routed -verbose] } {
  write_db $::env(RESULTS_DIR)/6_1_fill-failed.odb
  error "eco: the design has unrouted nets"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# figures of the patched database, with the cuts as sign-off extracts them
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/eco.spef
set nominal [open $::env(OBJECTS_DIR)/eco.spef]
set text [read $nominal]
close $nominal
foreach {corner scale} {slow 1.12 fast 0.88} {
  set spef [open $::env(OBJECTS_DIR)/eco_$corner.spef w]
  puts -nonewline $spef [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  close $spef
  read_spef -corner $corner $::env(OBJECTS_DIR)/eco_$corner.spef
}
unset text
report_figures after
eco_time "extraction and figures after"
foreach scene {slow fast} {
  puts "eco after: violators at $scene: [psync_violators $scene $::env(ECO_CHECK_MARGIN)]"
}
puts "eco after: $drc_after router violations, [check_antennas] antenna nets"
