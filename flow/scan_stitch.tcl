namespace eval scan_stitch {
  variable block [ord::get_db_block]
  variable db [ord::get_db]

  proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # with several corners loaded, every master has one Liberty cell a corner
  proc is_buffer {inst} {
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    return [expr {$cell ne "" && [get_property $cell is_buffer]}]
  }

  proc driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return NULL
  }

  proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend found $iterm
      }
    }
    return $found
  }

  # The port that clocks a flop, through clock gates and buffers. An inverter
  # on the way is refused: a falling-edge flop needs its own place in a chain.
  proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
      if {$net eq "NULL"} {
        break
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [$bterm getName]
        }
      }
      set source [driver $net]
      if {$source eq "NULL"} {
        break
      }
      set cell [$source getInst]
      if {[$cell findITerm CLK] ne "NULL"} {
        set net [[$cell findITerm CLK] getNet]
      } elseif {[is_buffer $cell]} {
        set net [[lindex [loads_of_inst $cell] 0] getNet]
      } else {
        utl::error FLW 911 "scan_stitch: [$inst getName] is clocked through [$cell getName] ([[$cell getMaster] getName])"
      }
    }
    utl::error FLW 912 "scan_stitch: no clock port found for [$inst getName]"
  }

  # The clock gate that drives a flop's clock pin through buffers, or the
  # clock port for a free flop. Before the tree this is the flop's subtree.
  proc clock_group {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      set source [driver $net]
      if {$source eq "NULL"} {
        break
      }
      set cell [$source getInst]
      if {[$cell findITerm GATE] ne "NULL"} {
        return [$cell getName]
      }
      set net [[lindex [loads_of_inst $cell] 0] getNet]
    }
    return ""
  }

  # whether a flop's clock reaches it from the port without a clock gate
  proc on_free_clock {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
      if {[llength [$net getBTerms]]} {
        return 1
      }
      set source [driver $net]
      if {$source eq "NULL"} {
        return 0
      }
      set cell [$source getInst]
      if {[$cell findITerm GATE] ne "NULL"} {
        return 0
      }
      set net [[lindex [loads_of_inst $cell] 0] getNet]
    }
    return 0
  }

  # the input port behind a net, through buffers
  proc source_port {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [$bterm getName]
        }
      }
      set source [driver $net]
      if {$source eq "NULL" || ![is_buffer [$source getInst]]} {
        break
      }
      set net [[lindex [loads_of_inst [$source getInst]] 0] getNet]
    }
    return ""
  }

  proc loads_of_inst {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend found $iterm
      }
    }
    return $found
  }

  proc output_net {inst pin} {
    variable block
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_[string tolower $pin]"]
      $iterm connect $net
    }
    return $net
  }

  proc add_cell {master name x y} {
    variable block
    variable db
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
  }

  # Frees a net from its driver and removes the buffers and tie cells that
  # only fed it, as for the constant that the RTL drives on scan_out.
  proc release {net} {
    set source [driver $net]
    if {$source eq "NULL"} {
      return
    }
    set cell [$source getInst]
    $source disconnect
    if {![is_buffer $cell] && ![string match *tie* [[$cell getMaster] getName]]} {
      return
    }
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        return
      }
    }
    set upstream {}
    foreach iterm [loads_of_inst $cell] {
      lappend upstream [$iterm getNet]
      $iterm disconnect
    }
    odb::dbInst_destroy $cell
    foreach other $upstream {
      if {![llength [loads $other]] && ![llength [$other getBTerms]]} {
        release $other
        if {![llength [$other getITerms]]} {
          odb::dbNet_destroy $other
        }
      }
    }
  }

  proc has_reset {inst} {
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return 0
    }
    set source [driver [$iterm getNet]]
    return [expr {$source eq "NULL" || ![string match *tie* [[[$source getInst] getMaster] getName]]}]
  }

  # the flops and macros behind a net, through logic
  proc sequential_sources {net} {
    set found {}
    set front [list $net]
    set seen [dict create]
    while {[llength $front]} {
      set net [lindex $front end]
      set front [lreplace $front end end]
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      set source [driver $net]
      if {$source eq "NULL"} {
        continue
      }
      set cell [$source getInst]
      if {[$cell findITerm CLK] ne "NULL" || [[$cell getMaster] isBlock]} {
        lappend found $cell
        continue
      }
      foreach iterm [loads_of_inst $cell] {
        lappend front [$iterm getNet]
      }
    }
    return $found
  }

  # A net settles after reset when only ports, tie cells and flops with a
  # reset feed it. Macro outputs and flops without reset stay unknown until
  # they are loaded.
  variable settled [dict create]
  proc settles {net} {
    variable settled
    if {[dict exists $settled $net]} {
      return [dict get $settled $net]
    }
    dict set settled $net 0
    set result 1
    set source [driver $net]
    if {$source ne "NULL"} {
      set cell [$source getInst]
      if {[[$cell getMaster] isBlock]} {
        set result 0
      } elseif {[$cell findITerm CLK] ne "NULL" && [$cell findITerm GATE] eq "NULL"} {
        set result [has_reset $cell]
      } else {
        foreach iterm [loads_of_inst $cell] {
          if {![settles [$iterm getNet]]} {
            set result 0
            break
          }
        }
      }
    } elseif {![llength [$net getBTerms]]} {
      set result 0
    }
    dict set settled $net $result
    return $result
  }

  # The flop that ends a chain drives scan_out in functional mode, so it must
  # be reset by its own domain, stay off every synchronizer, and load only
  # from logic that settles after reset, its clock enables included.
  proc can_end_chain {inst domain excluded} {
    if {$inst in $excluded || ![has_reset $inst]} {
      return 0
    }
    set cells [sequential_sources [[$inst findITerm RESET_B] getNet]]
    if {![llength $cells]} {
      return 0
    }
    foreach cell $cells {
      if {[[$cell getMaster] isBlock] || [$cell findITerm GATE] ne "NULL" || [clock_root $cell] ne $domain} {
        return 0
      }
    }
    if {![settles [[$inst findITerm D] getNet]]} {
      return 0
    }
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && [set source [driver $net]] ne "NULL"} {incr depth} {
      set cell [$source getInst]
      if {[$cell findITerm GATE] ne "NULL"} {
        if {![settles [[$cell findITerm GATE] getNet]]} {
          return 0
        }
        set net [[$cell findITerm CLK] getNet]
      } else {
        set net [[lindex [loads_of_inst $cell] 0] getNet]
      }
    }
    return 1
  }

  proc port_location {bterm fallback} {
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] ne "NONE"} {
        set box [$bpin getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    return $fallback
  }
}

set block $scan_stitch::block

# scan flops by domain
set domains [dict create]
set sync_first {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
    continue
  }
  if {[scan_stitch::source_port [[$inst findITerm SCE] getNet]] ne "scan_en"} {
    utl::error FLW 913 "scan_stitch: [$inst getName] has its scan enable off scan_en"
  }
  dict lappend domains [scan_stitch::clock_root $inst] $inst
  if {[string match *meta_q* [$inst getName]]} {
    lappend sync_first $inst
  }
}
set flop_count 0
dict for {domain members} $domains {
  incr flop_count [llength $members]
}
if {!$flop_count} {
  utl::error FLW 914 "scan_stitch: no scan flop found, run scan_replace.tcl first"
}

# synchronizer pairs
# The first stage of every two-flop synchronizer is stitched straight into
# its second stage, so that it never ends a chain and drives no other flop.
set follower [dict create]
foreach first $sync_first {
  set second ""
  foreach iterm [scan_stitch::loads [[$first findITerm Q] getNet]] {
    if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] findMTerm SCD] ne "NULL"} {
      set second [$iterm getInst]
    }
  }
  if {$second eq ""} {
    utl::error FLW 915 "scan_stitch: synchronizer stage [$first getName] feeds no second stage"
  }
  dict set follower [$first getName] $second
}
set followers [dict values $follower]

# location order
# Within a domain the flops follow a serpentine over horizontal bands. The
# smaller domains come first, so that the clk_core flops close every chain
# and the only domain change in a chain is into clk_core.
set sized {}
dict for {domain members} $domains {
  lappend sized [list [llength $members] $domain]
}
set domain_order {}
foreach entry [lsort -integer -index 0 $sized] {
  lappend domain_order [lindex $entry 1]
}

set units {}
foreach domain $domain_order {
  set members [dict get $domains $domain]
  set xs {}
  set ys {}
  foreach inst $members {
    lassign [scan_stitch::center $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set x_low [tcl::mathfunc::min {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x_low)}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y_low)}]
  set bands [expr {max(1, round(sqrt([llength $members] * double($height) / (3.0 * $width))))}]
  set band_height [expr {double($height) / $bands}]

  set keyed {}
  foreach inst $members x $xs y $ys {
    if {$inst in $followers} {
      continue
    }
    set band [expr {min($bands - 1, int(($y - $y_low) / $band_height))}]
    set along [expr {$band % 2 ? -$x : $x}]
    set unit [list $inst]
    if {[dict exists $follower [$inst getName]]} {
      lappend unit [dict get $follower [$inst getName]]
    }
    lappend keyed [list $band $along $unit $domain]
  }

  # clock groups along a band
  # A shift path between flops under different clock gates carries the skew
  # between their subtrees, which hold repair pays for in delay cells. With
  # SCAN_CLOCK_GROUPS (psync32) each band is cut into windows of that many
  # um, and a window takes its flops gate by gate, in the order of each
  # gate's median place along the band. Whole bands would halve the
  # crossings again but double the scan wire (runs/psync32_hold.rst).
  if {[info exists ::env(SCAN_CLOCK_GROUPS)] && $::env(SCAN_CLOCK_GROUPS) > 0} {
    set window_length [expr {$::env(SCAN_CLOCK_GROUPS) * [$block getDbUnitsPerMicron]}]
    set places [dict create]
    set index 0
    foreach entry $keyed {
      lassign $entry band along unit unit_domain
      set window [expr {int(floor(($along - ($band % 2 ? -$x_low : $x_low)) / double($window_length)))}]
      set group [scan_stitch::clock_group [lindex $unit 0]]
      lset keyed $index [list $band $window $group $along $unit $unit_domain]
      dict lappend places [list $band $window $group] $along
      incr index
    }
    set index 0
    foreach entry $keyed {
      lassign $entry band window group along unit unit_domain
      set alongs [lsort -integer [dict get $places [list $band $window $group]]]
      lset keyed $index [list $band $window [lindex $alongs [expr {[llength $alongs] / 2}]] $group $along $unit $unit_domain]
      incr index
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 [lsort -index 3 [lsort -integer -index 4 $keyed]]]]]
    foreach entry $ordered {
      lappend units [lrange $entry 5 6]
    }
  } else {
    # lsort is stable, so the later sort is the primary key. Release 1.2
    # sorts by band last, which orders a domain by its place along the bands
    # alone and hops between bands; psync32 (SCAN_BAND_ORDER) takes the
    # bands in turn, as the serpentine intends.
    if {[info exists ::env(SCAN_BAND_ORDER)] && $::env(SCAN_BAND_ORDER)} {
      set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    } else {
      set ordered [lsort -integer -index 1 [lsort -integer -index 0 $keyed]]
    }
    foreach entry $ordered {
      lappend units [lrange $entry 2 3]
    }
  }
}
set keyed {}

# chain cut
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  if {[$block findBTerm "scan_out\[$chain_count\]"] eq "NULL"} {
    utl::error FLW 916 "scan_stitch: scan_in\[$chain_count\] has no scan_out\[$chain_count\]"
  }
  incr chain_count
}
if {!$chain_count} {
  utl::error FLW 917 "scan_stitch: the block has no scan_in ports"
}

set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set need [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count ? 1 : 0)}]
  set members {}
  while {$need > 0 && [llength $units]} {
    set pick 0
    if {[llength [lindex $units 0 0]] > $need} {
      set pick [lsearch -index 0 -regexp $units {^\S+$}]
      if {$pick < 0} {
        utl::error FLW 918 "scan_stitch: chain $chain cannot be balanced around a synchronizer pair"
      }
    }
    lassign [lindex $units $pick] unit domain
    set units [lreplace $units $pick $pick]
    foreach inst $unit {
      lappend members [list $inst $domain]
    }
    incr need -[llength $unit]
  }
  lappend chains $members
}

# chain heads
# The first flop of a chain is a port register of scan_in, whose clock must
# arrive within 0.5 ns of the mean. A gated subtree's insertion differs from
# the free tree's by up to the skew (the first release 1.1 pass began chain 4
# on u_buffer.u_sb1.din_q[14], 0.64 ns early at slow), so each chain begins
# on the free-clock flop of its first domain with the shortest way from
# scan_in over that flop to the placed head.
set excluded [concat $sync_first $followers]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  lassign [lindex $members 0] head domain
  lassign [scan_stitch::center $head] x_head y_head
  lassign [scan_stitch::port_location [$block findBTerm "scan_in\[$chain\]"] [list $x_head $y_head]] x_port y_port
  set pick -1
  set best 0
  set index 0
  foreach entry $members {
    lassign $entry inst inst_domain
    if {$inst_domain eq $domain && $inst ni $excluded && [scan_stitch::on_free_clock $inst]} {
      lassign [scan_stitch::center $inst] x y
      set distance [expr {abs($x - $x_head) + abs($y - $y_head) + abs($x - $x_port) + abs($y - $y_port)}]
      if {$pick < 0 || $distance < $best} {
        set pick $index
        set best $distance
      }
    }
    incr index
  }
  if {$pick < 0} {
    utl::warn FLW 923 "scan_stitch: chain $chain has no $domain flop on the free clock to begin on, begins on [$head getName]"
    continue
  }
  set start [lindex $members $pick]
  set members [linsert [lreplace $members $pick $pick] 0 $start]
  lset chains $chain $members
  utl::info FLW 924 [format "scan_stitch: chain %d begins on %s from position %d" \
    $chain [[lindex $start 0] getName] [expr {$pick + 1}]]
}

# chain ends
# scan_out follows the last flop in functional mode as well, so a flop
# without reset there leaves the port unknown. Each chain is closed instead
# by the free-clock flop of its last domain that can end it with the
# shortest way from the placed end over that flop to scan_out. Only that
# flop moves.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  lassign [lindex $members end] tail domain
  lassign [scan_stitch::center $tail] x_tail y_tail
  lassign [scan_stitch::port_location [$block findBTerm "scan_out\[$chain\]"] [list $x_tail $y_tail]] x_port y_port
  set pick -1
  foreach free {1 0} {
    set best 0
    set index 0
    foreach entry $members {
      lassign $entry inst inst_domain
      if {$index > 0 && $inst_domain eq $domain && [scan_stitch::on_free_clock $inst] == $free
          && [scan_stitch::can_end_chain $inst $domain $excluded]} {
        lassign [scan_stitch::center $inst] x y
        set hop [expr {abs($x - $x_tail) + abs($y - $y_tail)}]
        set distance [expr {$hop + abs($x - $x_port) + abs($y - $y_port)}]
        if {$pick < 0 || $distance <= $best} {
          set pick $index
          set best $distance
          set best_hop $hop
        }
      }
      incr index
    }
    if {$pick >= 0} {
      break
    }
    utl::warn FLW 925 "scan_stitch: chain $chain has no $domain flop on the free clock to end on, a gated one is taken"
  }
  if {$pick < 0} {
    utl::error FLW 921 "scan_stitch: chain $chain has no flop with a $domain reset to end on"
  }
  set end [lindex $members $pick]
  set members [linsert [lreplace $members $pick $pick] end $end]
  lset chains $chain $members
  set dbu [$block getDbUnitsPerMicron]
  utl::info FLW 922 [format "scan_stitch: chain %d ends on %s from position %d of %d, %.1f um from the placed end, %.1f um from scan_out" \
    $chain [[lindex $end 0] getName] [expr {$pick + 1}] [llength $members] \
    [expr {double($best_hop) / $dbu}] [expr {double($best - $best_hop) / $dbu}]]
}

# stitch
set report {}
set lockup_count 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  lassign [lindex $members 0] first first_domain
  lassign [lindex $members end] last last_domain

  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_port getNet]
  set in_loads [scan_stitch::loads $in_net]
  if {[llength $in_loads] == 1 && [scan_stitch::is_buffer [[lindex $in_loads 0] getInst]]} {
    set head [scan_stitch::output_net [[lindex $in_loads 0] getInst] X]
  } else {
    foreach iterm $in_loads {
      $iterm disconnect
    }
    lassign [scan_stitch::port_location $in_port [scan_stitch::center $first]] x y
    set buffer [scan_stitch::add_cell sg13g2_buf_1 "scan_in_buffer_$chain" $x $y]
    [$buffer findITerm A] connect $in_net
    set head [odb::dbNet_create $block "scan_in_buffer_${chain}_x"]
    [$buffer findITerm X] connect $head
  }
  [$first findITerm SCD] connect $head

  set previous $first
  set previous_domain $first_domain
  set domains_seen [list $first_domain]
  foreach entry [lrange $members 1 end] {
    lassign $entry inst domain
    set source [scan_stitch::output_net $previous Q]
    if {$domain ne $previous_domain} {
      # lockup latch, open while the launching clock is low, so that the
      # capturing domain's later clock edge cannot race the shifted bit
      lassign [scan_stitch::center $previous] x0 y0
      lassign [scan_stitch::center $inst] x1 y1
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {($y0 + $y1) / 2}]
      set latch [scan_stitch::add_cell sg13g2_dllrq_1 "scan_lockup_$chain" $x $y]
      set tie [scan_stitch::add_cell sg13g2_tiehi "scan_lockup_tie_$chain" $x $y]
      set tie_net [odb::dbNet_create $block "scan_lockup_tie_${chain}_high"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $source
      set source [odb::dbNet_create $block "scan_lockup_${chain}_q"]
      [$latch findITerm Q] connect $source
      lappend domains_seen $domain
      incr lockup_count
    }
    [$inst findITerm SCD] connect $source
    set previous $inst
    set previous_domain $domain
  }

  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_port getNet]
  scan_stitch::release $out_net
  lassign [scan_stitch::port_location $out_port [scan_stitch::center $last]] x y
  set buffer [scan_stitch::add_cell sg13g2_buf_1 "scan_out_buffer_$chain" $x $y]
  [$buffer findITerm A] connect [scan_stitch::output_net $last Q]
  [$buffer findITerm X] connect $out_net

  lappend report [format "%-6d %-7d %-12s %s\n       first %s\n       last  %s" $chain [llength $members] \
    [join $domains_seen ","] [expr {[llength $domains_seen] > 1 ? "lockup scan_lockup_$chain" : ""}] \
    [$first getName] [$last getName]]
}

# every scan input driven
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SCD]
  if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
    utl::error FLW 919 "scan_stitch: [$inst getName] was left out of every chain"
  }
}

set report_dir [expr {[info exists ::env(REPORTS_DIR)] ? $::env(REPORTS_DIR) : "build/constraints"}]
file mkdir $report_dir
set stream [open $report_dir/scan_chains.rpt w]
puts $stream "chain  length  domains      lockup"
puts $stream [join $report "\n"]
puts $stream "\n$flop_count flops in $chain_count chains, $lockup_count lockup latches"
close $stream
utl::info FLW 920 "scan_stitch: $flop_count flops in $chain_count chains, $lockup_count lockup latches, report in $report_dir/scan_chains.rpt"
