# Balancing of clk_core's subtrees after the tree builder.
#
# The builder treats each clock gate's clock pin as one sink, so a gate with
# a deep subtree below it and one with a shallow subtree can be clocked
# hundreds of picoseconds apart at their flops. Here the flops of clk_core
# fall into groups: all flops behind one clock gate (with any SRAM behind
# it, so that the SRAM keeps its offset to its own registers), and the
# free-running flops below the highest tree net that clocks free flops
# alone. A group whose earliest flop lies more than WINDOW ps before the
# latest flop of the clock, at the slow corner with the flow's placement
# parasitics, gets a chain of buffers in front of it: at the gate's clock
# pin, or at the input of that net's driver. A group is never pushed past
# the latest flop, and a round adds only whole buffers of STEP ps each, so
# that it does not overshoot. Only delay is added; no branch is made faster.
# Rounds repeat until no group needs another buffer or ROUNDS have run, each
# on the timing that the round before left.

# The arrivals are the ones the SDC's port budgets measure: its helper,
# sourced by the SDC's first lines, is read here ahead of the SDC.
if {[info commands ::clock_arrival::at_vertex] eq ""} {
  set sdc_file [open $::env(FUNC_SDC_FILE)]
  set sdc_text [read $sdc_file]
  close $sdc_file
  if {![regexp -line {^source (\S+)$} $sdc_text -> sdc_helper]} {
    error "clock_balance: $::env(FUNC_SDC_FILE) sources no helper for the clock arrival"
  }
  source $sdc_helper
}

namespace eval clock_balance {
  variable made 0
  variable macros_out 0

  variable repeater_cells [dict create]
  proc is_repeater {inst} {
    variable repeater_cells
    set master [[$inst getMaster] getName]
    if {![dict exists $repeater_cells $master]} {
      set cell [lindex [get_lib_cells -quiet */$master] 0]
      dict set repeater_cells $master [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
    }
    return [dict get $repeater_cells $master]
  }

  proc driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getInst]
      }
    }
    return NULL
  }

  proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        return $iterm
      }
    }
    return NULL
  }

  # the clock gate that the clock pin's net leads up to through repeaters,
  # or NULL for a free-running flop
  proc gate_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
      set inst [driver $net]
      if {$inst eq "NULL"} {
        return NULL
      }
      if {[$inst findITerm GCLK] ne "NULL"} {
        return $inst
      }
      if {![is_repeater $inst]} {
        return NULL
      }
      set net [[input_iterm $inst] getNet]
    }
    return NULL
  }

  # mean of early and late rising arrival at the named corner, in ps
  proc arrival {iterm corner} {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $found clk_core $corner]} {
      error "clock_balance: no clk_core arrival at [[$iterm getInst] getName] at $corner"
    }
    return [expr {[dict get $found clk_core $corner] * 1e12}]
  }

  # a net whose sinks are free flops, or repeaters of such nets, alone
  # (the sinks of clock gates and SRAMs are not free)
  variable pure
  proc pure_free {net} {
    variable pure
    set name [$net getName]
    if {[info exists pure($name)]} {
      return $pure($name)
    }
    set result 0
    set inst [driver $net]
    if {$inst ne "NULL" && [is_repeater $inst]} {
      set result 1
      set count 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        incr count
        set sink [$iterm getInst]
        if {[[$sink getMaster] isBlock] || [$sink findITerm GATE] ne "NULL" || [$sink findITerm GCLK] ne "NULL"} {
          set result 0
        } elseif {[is_repeater $sink]} {
          set below [output_net $sink]
          if {$below eq "NULL" || ![pure_free $below]} {
            set result 0
          }
        } elseif {[gate_of $iterm] ne "NULL"} {
          set result 0
        }
        if {!$result} {
          break
        }
      }
      if {$count == 0} {
        set result 0
      }
    }
    set pure($name) $result
    return $result
  }

  proc output_net {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getNet]
      }
    }
    return NULL
  }

  # groups: key -> {loads {iterms to delay} sinks {clock pins measured}}
  proc groups {} {
    set loads [dict create]
    set sinks [dict create]
    set free [dict create]
    variable macros_out
    foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
      set iterm [sta::sta_to_db_pin $pin]
      # an SRAM set ahead of its registers (psync_offset_sram_clocks) is
      # not measured with them
      if {$macros_out && [[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      set gate [gate_of $iterm]
      if {$gate ne "NULL"} {
        set key gate:[$gate getName]
        dict set loads $key [list [$gate findITerm CLK]]
      } else {
        set key net:[[$iterm getNet] getName]
        dict lappend free $key $iterm
      }
      dict lappend sinks $key $iterm
    }
    # free flops: the highest net above them whose subtree holds free flops
    # alone, delayed at its driver's input; flops on a net that also clocks
    # other sinks are delayed at their own clock pins
    variable pure
    array unset pure
    set top_free [dict create]
    dict for {key pins} $free {
      set net [[lindex $pins 0] getNet]
      if {[pure_free $net]} {
        while {1} {
          set inst [driver $net]
          if {$inst eq "NULL" || ![is_repeater $inst]} {
            break
          }
          set above [[input_iterm $inst] getNet]
          if {![pure_free $above]} {
            break
          }
          set net $above
        }
        set top net:[$net getName]
        dict lappend top_free $top {*}$pins
        dict set loads $top [list [input_iterm [driver $net]]]
      } else {
        dict set loads $key $pins
        dict lappend top_free $key {*}$pins
      }
      dict unset sinks $key
    }
    dict for {key pins} $top_free {
      dict set sinks $key $pins
    }
    set found [dict create]
    dict for {key pins} $sinks {
      dict set found $key [dict create loads [dict get $loads $key] sinks $pins]
    }
    return $found
  }

  # a chain of BUFFERS buffers of CELL in front of LOADS, at the first load
  proc chain {loads cell buffers} {
    variable made
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set net [[lindex $loads 0] getNet]
    set box [[[lindex $loads 0] getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set i 0} {$i < $buffers} {incr i} {
      incr made
      while {[$block findInst clkbal_buf_$made] ne "NULL" || [$block findNet clkbal_net_$made] ne "NULL"} {
        incr made
      }
      set buffer [odb::dbInst_create $block $master clkbal_buf_$made]
      $buffer setSourceType TIMING
      set out [odb::dbNet_create $block clkbal_net_$made]
      $out setSigType CLOCK
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $out
      }
      foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
        } elseif {[$iterm isOutputSignal]} {
          $iterm connect $out
        }
      }
      set size [$buffer getBBox]
      $buffer setLocation [expr {$x - ([$size xMax] - [$size xMin]) / 2}] [expr {$y - ([$size yMax] - [$size yMin]) / 2}]
      $buffer setPlacementStatus PLACED
      set loads [list [input_iterm $buffer]]
      set net [[lindex $loads 0] getNet]
    }
  }
}

proc psync_balance_clock {window_ps {cell sg13g2_buf_4} {step_ps 150} {rounds 4} {corner slow}} {
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set groups [clock_balance::groups]
    set spans [dict create]
    set latest 0
    set earliest 1e9
    dict for {key group} $groups {
      set times {}
      foreach iterm [dict get $group sinks] {
        lappend times [clock_balance::arrival $iterm $corner]
      }
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      dict set spans $key [list $low $high]
      set latest [expr {max($latest, $high)}]
      set earliest [expr {min($earliest, $low)}]
    }
    utl::info FLW 311 [format "clock balance round %d: clk_core flops at %s from %.0f to %.0f ps, %d groups" \
      $round $corner $earliest $latest [dict size $groups]]
    set added 0
    dict for {key span} $spans {
      lassign $span low high
      set need [expr {min(($latest - $window_ps) - $low, $latest - $high)}]
      # whole buffers of at most step_ps each, so that no round overshoots
      set buffers [expr {int(floor($need / double($step_ps)))}]
      if {$buffers < 1} {
        continue
      }
      clock_balance::chain [dict get $groups $key loads] $cell $buffers
      incr added $buffers
      utl::info FLW 312 [format "clock balance: %s from %.0f to %.0f ps gets %d x %s" $key $low $high $buffers $cell]
    }
    incr total $added
    if {$added == 0} {
      break
    }
    detailed_placement
  }
  utl::info FLW 313 "clock balance: $total buffers in front of clk_core subtrees"
  return $total
}

# Removal of the tree builder's latency padding above late groups.
#
# The builder pads every gate's clock pin and the register tree's root with
# chains of delay buffers (delaybuf_*) until it matches its own estimate of
# the register tree's latency, and it does not count the subtree below a
# gate. So the lane gates, whose own subtrees are three or four buffers deep,
# land about 0.5 ns after the free flops. Here each delay buffer above a clock
# gate, or above free flops, is bypassed where every flop and SRAM below it
# stays at or above the floor less MARGIN: the floor is the latest arrival
# that remains when all such padding is taken out, and the balancing brings
# up what then lies more than its window early. Delay buffers below a gate
# stay, so that an SRAM keeps its offset to its own registers. A buffer is
# bypassed only where its sinks then lie within REACH um of the driver above
# it and that driver keeps at most 8 sinks.
namespace eval clock_balance {
  # the clock pin (CLK of a gate, or the single input of a repeater) through
  # which the clock reaches INST, or NULL
  proc clock_input {inst} {
    set clk [$inst findITerm CLK]
    if {$clk ne "NULL" && [$inst findITerm GCLK] ne "NULL"} {
      return $clk
    }
    if {[is_repeater $inst]} {
      return [input_iterm $inst]
    }
    return NULL
  }

  proc distance {a b} {
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    return [expr {abs(([$box_a xMin] + [$box_a xMax]) - ([$box_b xMin] + [$box_b xMax])) / 2
                  + abs(([$box_a yMin] + [$box_a yMax]) - ([$box_b yMin] + [$box_b yMax])) / 2}]
  }

  proc input_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    return $sinks
  }

  # whether BUFFER can be taken out within REACH (dbu) and the fanout limit
  proc bypassable {buffer reach} {
    set above [[input_iterm $buffer] getNet]
    set source [driver $above]
    set below [output_net $buffer]
    if {$source eq "NULL" || $below eq "NULL"} {
      return 0
    }
    set sinks [input_sinks $below]
    if {[llength [input_sinks $above]] - 1 + [llength $sinks] > 8} {
      return 0
    }
    foreach iterm $sinks {
      if {[distance $source [$iterm getInst]] > $reach} {
        return 0
      }
    }
    return 1
  }

  proc bypass {buffer} {
    set input [input_iterm $buffer]
    set above [$input getNet]
    set below [output_net $buffer]
    foreach iterm [input_sinks $below] {
      $iterm disconnect
      $iterm connect $above
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $below
  }
}

proc psync_lift_clock {reach_um margin_ps {with_free 1} {rounds 2} {corner slow}} {
  set block [ord::get_db_block]
  set reach [expr {$reach_um * [$block getDbUnitsPerMicron]}]
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max

    # every clk_core clock pin with the padding buffers above it
    set below [dict create]
    set stage [dict create]
    set fixed [dict create]
    set times [dict create]
    set floor 0
    set latest 0
    set free_latest 0
    foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
      set iterm [sta::sta_to_db_pin $pin]
      set time [clock_balance::arrival $iterm $corner]
      set key [get_full_name $pin]
      dict set times $key $time
      set lower $iterm
      set gated 0
      set found {}
      for {set depth 0} {$depth < 64} {incr depth} {
        set inst [clock_balance::driver [$lower getNet]]
        if {$inst eq "NULL"} {
          break
        }
        set upper [clock_balance::clock_input $inst]
        if {$upper eq "NULL"} {
          break
        }
        if {[$inst findITerm GCLK] ne "NULL"} {
          set gated 1
          foreach buffer $found {
            dict set fixed $buffer 1
          }
          set found {}
        } elseif {[string match delaybuf_* [$inst getName]]} {
          set name [$inst getName]
          if {![dict exists $stage $name]} {
            dict set stage $name [expr {[clock_balance::arrival $lower $corner] - [clock_balance::arrival $upper $corner]}]
          }
          lappend found $name
        }
        set lower $upper
      }
      if {!$gated && !$with_free} {
        foreach buffer $found {
          dict set fixed $buffer 1
        }
        set free_latest [expr {max($free_latest, $time)}]
        set found {}
      }
      set padding 0
      foreach buffer $found {
        dict lappend below $buffer $key
        set padding [expr {$padding + [dict get $stage $buffer]}]
      }
      set floor [expr {max($floor, $time - $padding)}]
      set latest [expr {max($latest, $time)}]
    }
    set floor [expr {max($floor, $free_latest)}]
    utl::info FLW 321 [format "clock lift round %d: clk_core flops at %s up to %.0f ps, floor %.0f ps" \
      $round $corner $latest $floor]

    # widest buffers first, so that shared padding goes before its branches
    set order {}
    dict for {buffer keys} $below {
      if {![dict exists $fixed $buffer]} {
        lappend order [list $buffer [llength $keys]]
      }
    }
    set removed 0
    foreach entry [lsort -integer -decreasing -index 1 $order] {
      set name [lindex $entry 0]
      set delay [dict get $stage $name]
      set keys [dict get $below $name]
      set room 1e9
      foreach key $keys {
        set room [expr {min($room, [dict get $times $key] - $floor)}]
      }
      if {$room < $delay - $margin_ps} {
        continue
      }
      set buffer [$block findInst $name]
      if {![clock_balance::bypassable $buffer $reach]} {
        continue
      }
      clock_balance::bypass $buffer
      foreach key $keys {
        dict set times $key [expr {[dict get $times $key] - $delay}]
      }
      incr removed
    }
    utl::info FLW 322 "clock lift round $round: $removed delay buffers taken out"
    incr total $removed
    if {$removed == 0} {
      break
    }
  }
  utl::info FLW 323 "clock lift: $total delay buffers taken out above clk_core subtrees"
  return $total
}

# Late gates that the bypass could not bring down, because their padding is
# shared with early groups or hangs on a full leaf net, are moved to another
# tree net above the gates: the one within REACH um, with fewer than 8 sinks,
# whose arrival brings the gate's latest flop closest to the latest free
# flop without going more than MARGIN under it. Repeaters left without sinks
# are removed.
namespace eval clock_balance {
  # the top net that the iterm's net leads up to through repeaters, or NULL
  # where a gate or other cell is passed
  proc root_net {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
      set inst [driver $net]
      if {$inst eq "NULL"} {
        return $net
      }
      if {![is_repeater $inst]} {
        return NULL
      }
      set net [[input_iterm $inst] getNet]
    }
    return NULL
  }

  proc prune {net} {
    while {$net ne "NULL" && [llength [input_sinks $net]] == 0} {
      set inst [driver $net]
      if {$inst eq "NULL" || ![is_repeater $inst]} {
        return
      }
      set above [[input_iterm $inst] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set net $above
    }
  }
}

proc psync_lift_gates {reach_um margin_ps step_ps {corner slow}} {
  set block [ord::get_db_block]
  set reach [expr {$reach_um * [$block getDbUnitsPerMicron]}]
  estimate_parasitics -placement
  sta::worst_slack_cmd max

  # tree nets of clk_core above the gates, with their sinks' arrival
  set nets {}
  foreach inst [$block getInsts] {
    if {![clock_balance::is_repeater $inst]} {
      continue
    }
    set input [clock_balance::input_iterm $inst]
    set output [clock_balance::output_net $inst]
    if {$input eq "NULL" || $output eq "NULL"} {
      continue
    }
    set root [clock_balance::root_net $input]
    if {$root eq "NULL" || [$root getName] ne "clk_core"} {
      continue
    }
    set sinks [clock_balance::input_sinks $output]
    if {![llength $sinks]} {
      continue
    }
    lappend nets [list [$output getName] [$inst getName] [clock_balance::arrival [lindex $sinks 0] $corner]]
  }

  set groups [clock_balance::groups]
  set spans [dict create]
  set target 0
  dict for {key group} $groups {
    set times {}
    foreach iterm [dict get $group sinks] {
      lappend times [clock_balance::arrival $iterm $corner]
    }
    dict set spans $key [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    if {![string match gate:* $key]} {
      set target [expr {max($target, [tcl::mathfunc::max {*}$times])}]
    }
  }
  utl::info FLW 324 [format "clock lift: gates moved toward the latest free flop at %.0f ps" $target]

  set moved 0
  dict for {key span} $spans {
    lassign $span low high
    if {![string match gate:* $key] || $high < $target + $step_ps / 2.0} {
      continue
    }
    set clk [lindex [dict get $groups $key loads] 0]
    set gate [$clk getInst]
    # a gate behind another gate keeps its enable path
    set root [clock_balance::root_net $clk]
    if {$root eq "NULL" || [$root getName] ne "clk_core"} {
      continue
    }
    set now [clock_balance::arrival $clk $corner]
    set best ""
    set best_error 1e9
    foreach entry $nets {
      lassign $entry name source_name time
      set landing [expr {$high - ($now - $time)}]
      if {$landing < $target - $margin_ps || $landing >= $high - $step_ps / 2.0} {
        continue
      }
      set net [$block findNet $name]
      set source [$block findInst $source_name]
      if {$net eq "NULL" || $source eq "NULL" || $name eq [[$clk getNet] getName]} {
        continue
      }
      if {[llength [clock_balance::input_sinks $net]] >= 8} {
        continue
      }
      if {[clock_balance::distance $source $gate] > $reach} {
        continue
      }
      set error [expr {abs($landing - $target)}]
      if {$error < $best_error} {
        set best $entry
        set best_error $error
      }
    }
    if {$best eq ""} {
      continue
    }
    lassign $best name source_name time
    set net [$block findNet $name]
    set old [$clk getNet]
    $clk disconnect
    $clk connect $net
    clock_balance::prune $old
    incr moved
    utl::info FLW 325 [format "clock lift: %s from %.0f ps to %s, latest flop about %.0f ps" \
      $key $high $name [expr {$high - ($now - $time)}]]
  }
  utl::info FLW 326 "clock lift: $moved gates moved"
  return $moved
}

# The builder places its root buffers at the middle of the core and leaves
# the wire from the clk_core pin to them unbuffered (about 1 mm from the
# north edge), which puts 400 to 520 ps of slew on them. Sinks of the pin's
# net more than SPACING um away get a chain of CELL repeaters, one every
# SPACING um along the way.
proc psync_repeat_clock_root {spacing_um cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spacing [expr {$spacing_um * $dbu}]
  set master [[ord::get_db] findMaster $cell]
  set net [$block findNet clk_core]
  set port [$block findBTerm clk_core]
  set box [$port getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set added 0
  foreach iterm [clock_balance::input_sinks $net] {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set length [expr {abs($x - $port_x) + abs($y - $port_y)}]
    set count [expr {int(ceil($length / double($spacing))) - 1}]
    if {$count < 1} {
      continue
    }
    # from the sink back toward the pin, each repeater driving the one below
    set load $iterm
    for {set i $count} {$i >= 1} {incr i -1} {
      set fraction [expr {$i / double($count + 1)}]
      set name clkroot_buf_$added
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setSourceType TIMING
      set out [odb::dbNet_create $block clkroot_net_$added]
      $out setSigType CLOCK
      $load disconnect
      $load connect $out
      foreach pin [$buffer getITerms] {
        if {[$pin isInputSignal]} {
          $pin connect $net
          set input $pin
        } elseif {[$pin isOutputSignal]} {
          $pin connect $out
        }
      }
      set size [$buffer getBBox]
      $buffer setLocation [expr {int($port_x + ($x - $port_x) * $fraction) - ([$size xMax] - [$size xMin]) / 2}] \
        [expr {int($port_y + ($y - $port_y) * $fraction) - ([$size yMax] - [$size yMin]) / 2}]
      $buffer setPlacementStatus PLACED
      set load $input
      incr added
    }
    utl::info FLW 327 [format "clock root: %d x %s from the clk_core pin to %s, %.0f um" \
      $count $cell [[$iterm getInst] getName] [expr {$length / double($dbu)}]]
  }
  return $added
}

# Long tree nets below the root, by placement alone, since the estimates at
# the tree step miss most of their slew (runs/psync32_clock_slew.rst). The
# macros block Metal1 to Metal4 and Metal5 runs horizontally, so a clock
# wire that crosses a macro from south to north goes round its nearer side,
# which the placement estimate does not see. Lengths here follow that way
# round. A clock gate (sg13g2_slgcp_1, the kit's only size) whose sinks
# reach over GATE_UM, or are over LIMIT_NS at slow on the placement
# estimate, gets a CELL at its output that takes all of them. Sinks of any
# tree net over REACH_UM from its driver are gathered into clusters of
# REACH_UM, and each cluster gets one CELL halfway along the way from the
# driver. One repeater, not a chain, so that the far sinks gain a single
# level and the balancing has little to make up. SRAM clock pins stay on
# their net, with their registers' gate.
namespace eval clock_balance {
  proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # the macros' boxes, and the x range that a way round may use (dbu)
  proc macro_boxes {} {
    variable macros {}
    variable die
    set block [ord::get_db_block]
    set area [$block getDieArea]
    set die [list [$area xMin] [$area xMax]]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  proc blocked {x y1 y2} {
    variable macros
    set low [expr {min($y1, $y2)}]
    set high [expr {max($y1, $y2)}]
    foreach box $macros {
      lassign $box x_min y_min x_max y_max
      if {$x > $x_min && $x < $x_max && max($low, $y_min) < min($high, $y_max)} {
        return 1
      }
    }
    return 0
  }

  # corners of the way from A to B, whose vertical leg clears every macro
  proc way {ax ay bx by margin} {
    variable macros
    variable die
    set candidates [list $ax $bx]
    foreach box $macros {
      lappend candidates [expr {[lindex $box 0] - $margin}] [expr {[lindex $box 2] + $margin}]
    }
    set best ""
    foreach x $candidates {
      if {$x < [lindex $die 0] + $margin || $x > [lindex $die 1] - $margin || [blocked $x $ay $by]} {
        continue
      }
      set length [expr {abs($ax - $x) + abs($x - $bx) + abs($ay - $by)}]
      if {$best eq "" || $length < [lindex $best 0]} {
        set best [list $length $x]
      }
    }
    if {$best eq ""} {
      return [list [expr {abs($ax - $bx) + abs($ay - $by)}] [list $ax $ay $bx $ay $bx $by]]
    }
    lassign $best length x
    return [list $length [list $ax $ay $x $ay $x $by $bx $by]]
  }

  # the point DISTANCE along the corners POINTS
  proc along {points distance} {
    lassign $points x y
    foreach {next_x next_y} [lrange $points 2 end] {
      set step [expr {abs($next_x - $x) + abs($next_y - $y)}]
      if {$step >= $distance && $step > 0} {
        set fraction [expr {$distance / double($step)}]
        return [list [expr {int($x + ($next_x - $x) * $fraction)}] [expr {int($y + ($next_y - $y) * $fraction)}]]
      }
      set distance [expr {$distance - $step}]
      set x $next_x
      set y $next_y
    }
    return [list $x $y]
  }

  # a point inside a macro or its halo moved out sideways
  proc clear {x y margin} {
    variable macros
    foreach box $macros {
      lassign $box x_min y_min x_max y_max
      if {$x > $x_min - $margin && $x < $x_max + $margin && $y > $y_min - $margin && $y < $y_max + $margin} {
        set x [expr {$x - $x_min < $x_max - $x ? $x_min - $margin : $x_max + $margin}]
      }
    }
    return [list $x $y]
  }

  # a repeater of MASTER centred at X Y on NET that takes LOADS
  proc repeat {net loads master x y prefix} {
    set block [ord::get_db_block]
    set index 0
    while {[$block findInst ${prefix}_$index] ne "NULL"} {
      incr index
    }
    set name ${prefix}_$index
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setSourceType TIMING
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $out
    }
    foreach pin [$buffer getITerms] {
      if {[$pin isInputSignal]} {
        $pin connect $net
      } elseif {[$pin isOutputSignal]} {
        $pin connect $out
      }
    }
    set size [$buffer getBBox]
    $buffer setLocation [expr {$x - ([$size xMax] - [$size xMin]) / 2}] [expr {$y - ([$size yMax] - [$size yMin]) / 2}]
    $buffer setPlacementStatus PLACED
    return $buffer
  }
}

proc psync_repeat_clock_nets {reach_um gate_um cell {limit_ns 0.12}} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$reach_um * $dbu}]
  set gate_reach [expr {$gate_um * $dbu}]
  set margin [expr {45 * $dbu}]
  set master [[ord::get_db] findMaster $cell]
  clock_balance::macro_boxes
  set root [$block findNet clk_core]
  set queue {}
  foreach iterm [clock_balance::input_sinks $root] {
    set net [clock_balance::output_net [$iterm getInst]]
    if {$net ne "NULL"} {
      lappend queue $net
    }
  }
  set gates 0
  set repeaters 0
  set added 0
  set round_macro 0
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [clock_balance::driver $net]
    set sinks [clock_balance::input_sinks $net]
    foreach iterm $sinks {
      set inst [$iterm getInst]
      if {[clock_balance::is_repeater $inst] || [$inst findITerm GCLK] ne "NULL"} {
        set below [clock_balance::output_net $inst]
        if {$below ne "NULL"} {
          lappend queue $below
        }
      }
    }
    if {$driver eq "NULL" || ![llength $sinks]} {
      continue
    }
    lassign [clock_balance::centre $driver] driver_x driver_y
    set far 0
    set slow 0
    set pending {}
    foreach iterm $sinks {
      set inst [$iterm getInst]
      lassign [clock_balance::centre $inst] x y
      lassign [clock_balance::way $driver_x $driver_y $x $y $margin] length
      if {$length > abs($x - $driver_x) + abs($y - $driver_y)} {
        incr round_macro
      }
      set far [expr {max($far, $length)}]
      if {$length > $reach && ![[$inst getMaster] isBlock] && ![string match clkwire_buf_* [$inst getName]]
          && ![string match clkwire_buf_* [$driver getName]]} {
        lappend pending [list $length $x $y $iterm]
      }
      set slew [get_property [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] slew_max]
      if {$slew ne "" && $slew > $limit_ns} {
        set slow 1
      }
    }

    # a repeater at the gate's output
    if {[$driver findITerm GCLK] ne "NULL" && ($far > $gate_reach || $slow)} {
      set buffer [clock_balance::repeat $net $sinks $master $driver_x $driver_y clkgate_buf]
      incr gates
      incr added
      lappend queue [clock_balance::output_net $buffer]
      continue
    }

    # far sinks in clusters, farthest first
    set pending [lsort -integer -decreasing -index 0 $pending]
    while {[llength $pending]} {
      lassign [lindex $pending 0] - seed_x seed_y
      set cluster {}
      set rest {}
      foreach entry $pending {
        lassign $entry - x y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach} {
          lappend cluster $entry
        } else {
          lappend rest $entry
        }
      }
      set pending $rest
      set sum_x 0
      set sum_y 0
      foreach entry $cluster {
        incr sum_x [lindex $entry 1]
        incr sum_y [lindex $entry 2]
      }
      set count [llength $cluster]
      set center_x [expr {$sum_x / $count}]
      set center_y [expr {$sum_y / $count}]
      lassign [clock_balance::way $driver_x $driver_y $center_x $center_y $margin] length points
      lassign [clock_balance::along $points [expr {$length / 2.0}]] x y
      lassign [clock_balance::clear $x $y $margin] x y
      set buffer [clock_balance::repeat $net [lmap entry $cluster {lindex $entry 3}] $master $x $y clkwire_buf]
      incr repeaters
      incr added
    }
  }
  utl::info FLW 331 "clock nets: $gates gate outputs and [expr {$added - $gates}] wire repeaters, $cell ($round_macro sinks round a macro)"
  return $added
}

# Tree nets of clk_core with a sink over LIMIT_NS at slow, on the clock pin of
# a flop or gate or on the input of a tree buffer: their sinks more than
# FAR_UM from the driver move behind a buffer at their centre (as the timing
# ECO does for flop clock pins). SRAM clock pins stay on their net.
proc psync_fix_clock_tree_slew {limit_ns far_um {corner slow}} {
  set block [ord::get_db_block]
  set far [expr {$far_um * [$block getDbUnitsPerMicron]}]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set queue [list [$block findNet clk_core]]
  set over {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set slow 0
    foreach iterm [clock_balance::input_sinks $net] {
      set inst [$iterm getInst]
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $limit_ns} {
        set slow 1
      }
      if {[clock_balance::is_repeater $inst] || [$inst findITerm GCLK] ne "NULL"} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    if {$slow} {
      lappend over $net
    }
  }
  set fixed 0
  foreach net $over {
    set driver [psync_net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [psync_pin_xy $driver] driver_x driver_y
    set loads {}
    set sum_x 0
    set sum_y 0
    foreach iterm [clock_balance::input_sinks $net] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      lassign [psync_pin_xy $iterm] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $far} {
        lappend loads $iterm
        incr sum_x $x
        incr sum_y $y
      }
    }
    if {![llength $loads]} {
      continue
    }
    set count [llength $loads]
    set buffer [psync_buffer_loads $net $loads sg13g2_buf_8 [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    utl::info FLW 328 "clock net [$net getName]: $count far sinks behind [$buffer getName]"
    incr fixed
  }
  utl::info FLW 329 "clock slew: $fixed of [llength $over] tree nets over $limit_ns ns given a buffer"
  return $fixed
}

# The same nets with their driver sized up to CELL instead, which adds no
# level to the tree.
proc psync_size_clock_tree_slew {limit_ns cell {corner slow}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set queue [list [$block findNet clk_core]]
  set sized 0
  set over 0
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set slow 0
    foreach iterm [clock_balance::input_sinks $net] {
      set inst [$iterm getInst]
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $limit_ns} {
        set slow 1
      }
      if {[clock_balance::is_repeater $inst] || [$inst findITerm GCLK] ne "NULL"} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    if {!$slow} {
      continue
    }
    incr over
    set driver [clock_balance::driver $net]
    if {$driver ne "NULL" && [string match sg13g2_buf_* [[$driver getMaster] getName]]
        && [[$driver getMaster] getName] ne $cell} {
      $driver swapMaster $master
      incr sized
    }
  }
  utl::info FLW 330 "clock slew: $sized of $over tree nets over $limit_ns ns with the driver sized to $cell"
  return $sized
}

# Tree buffers of clk_core with more than LIMIT sinks are split in two on
# their input net (flow/hooks/electrical.tcl), which adds no level: at a
# buffer distance of 200 um the builder leaves 16 sinks on the top net of
# SB1's gated tree.
proc psync_split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set queue [list [$block findNet clk_core]]
  set wide {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sinks [clock_balance::input_sinks $net]
    set driver [clock_balance::driver $net]
    if {[llength $sinks] > $limit && $driver ne "NULL" && [clock_balance::is_repeater $driver]} {
      lappend wide [$driver getName]
    }
    foreach iterm $sinks {
      set inst [$iterm getInst]
      if {[clock_balance::is_repeater $inst] || [$inst findITerm GCLK] ne "NULL"} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  set split 0
  foreach name $wide {
    incr split [psync_split_clock_buffer [$block findInst $name] $limit]
  }
  return $split
}

# Each SRAM clock ahead of its own registers by a set offset (design review
# PR5). The builder pads each macro's branch below its clock gate with delay
# buffers until the macro lands with the registers behind the same gate, so
# the SRAM read stage loses the registers' lead and the macro's address, data
# and mask pins need hold cells at fast. Here delay buffers (delaybuf_*) that
# drive the macro's branch alone, below its gate, are bypassed, nearest the
# gate first, until the macro's clock at the named corner lies OFFSET ps or
# more before the earliest register behind the same gate, or no such buffer
# is left. Where that leaves the macro short of the offset (a gate far from
# its macro, whose branch buffers repeat a long wire), the registers behind
# the gate get whole buffers of STEP ps in front of them, never past the
# clock's latest flop, so the skew among flops does not grow; only behind
# macros whose master matches DELAY_MASTERS, since later registers take the
# time from the paths that they launch. The balancing
# after this step leaves the SRAM pins out of its groups.
proc psync_offset_sram_clocks {offset_ps reach_um {cell sg13g2_buf_4} {step_ps 0} {delay_masters *} {gate_um 0} {corner slow}} {
  set block [ord::get_db_block]
  set reach [expr {$reach_um * [$block getDbUnitsPerMicron]}]
  set gate_reach [expr {$gate_um * [$block getDbUnitsPerMicron]}]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set total 0
  # the clock's latest flop
  set latest 0
  foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set latest [expr {max($latest, [clock_balance::arrival $iterm $corner])}]
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set clock_pin [$inst findITerm A_CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    # the macro's private branch up to its gate
    set private {}
    set net [$clock_pin getNet]
    set gate NULL
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
      set driver [clock_balance::driver $net]
      if {$driver eq "NULL"} {
        break
      }
      if {[$driver findITerm GCLK] ne "NULL"} {
        set gate $driver
        break
      }
      if {![clock_balance::is_repeater $driver]} {
        break
      }
      if {[llength [clock_balance::input_sinks $net]] == 1 && [string match delaybuf_* [$driver getName]]} {
        lappend private $driver
      }
      set net [[clock_balance::input_iterm $driver] getNet]
    }
    if {$gate eq "NULL"} {
      utl::info FLW 341 "sram clock: [$inst getName] has no clock gate above it, left as built"
      continue
    }
    # registers behind the same gate
    set times {}
    set queue [list [clock_balance::output_net $gate]]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [clock_balance::input_sinks $net] {
        set sink [$iterm getInst]
        if {$sink eq $inst || [[$sink getMaster] isBlock]} {
          continue
        }
        if {[clock_balance::is_repeater $sink]} {
          set below [clock_balance::output_net $sink]
          if {$below ne "NULL"} {
            lappend queue $below
          }
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$sink findITerm GCLK] eq "NULL"} {
          lappend times [clock_balance::arrival $iterm $corner]
        }
      }
    }
    if {![llength $times]} {
      utl::info FLW 342 "sram clock: [$inst getName] has no register behind [$gate getName], left as built"
      continue
    }
    set earliest [tcl::mathfunc::min {*}$times]
    set now [clock_balance::arrival $clock_pin $corner]
    set target [expr {$earliest - $offset_ps}]
    set removed 0
    # nearest the gate first
    foreach buffer [lreverse $private] {
      if {$now <= $target} {
        break
      }
      if {![clock_balance::bypassable $buffer $reach]} {
        continue
      }
      set source [clock_balance::driver [[clock_balance::input_iterm $buffer] getNet]]
      if {$gate_reach > 0 && [$source findITerm GCLK] ne "NULL"} {
        set far 0
        foreach iterm [clock_balance::input_sinks [clock_balance::output_net $buffer]] {
          set far [expr {max($far, [clock_balance::distance $source [$iterm getInst]])}]
        }
        if {$far > $gate_reach} {
          continue
        }
      }
      set delay [expr {[clock_balance::arrival [lindex [clock_balance::input_sinks [clock_balance::output_net $buffer]] 0] $corner] \
        - [clock_balance::arrival [clock_balance::input_iterm $buffer] $corner]}]
      clock_balance::bypass $buffer
      set now [expr {$now - $delay}]
      incr removed
    }
    # where the branch's buffers are repeaters of a long wire and cannot go,
    # the registers behind the gate take whole buffers of STEP ps in front of
    # their subtree, never past the clock's latest flop
    set added 0
    if {$now > $target && $step_ps > 0 && [string match $delay_masters [[$inst getMaster] getName]]} {
      set group_latest [tcl::mathfunc::max {*}$times]
      set room [expr {$latest - $group_latest}]
      set need [expr {int(ceil(($now - $target) / double($step_ps)))}]
      set added [expr {min($need, int(floor($room / double($step_ps))))}]
      # the net where the macro's branch leaves its registers' subtree
      set head $inst
      set net [$clock_pin getNet]
      while {[llength [clock_balance::input_sinks $net]] == 1} {
        set driver [clock_balance::driver $net]
        if {$driver eq "NULL" || ![clock_balance::is_repeater $driver]} {
          break
        }
        set head $driver
        set net [[clock_balance::input_iterm $driver] getNet]
      }
      set loads {}
      foreach iterm [clock_balance::input_sinks $net] {
        if {[[$iterm getInst] getName] ne [$head getName]} {
          lappend loads $iterm
        }
      }
      if {$added > 0 && [llength $loads]} {
        clock_balance::chain $loads $cell $added
        set earliest [expr {$earliest + $added * $step_ps}]
      } else {
        set added 0
      }
    }
    incr total $removed
    utl::info FLW 345 [format "sram clock: %s registers behind %s (%.0f to %.0f ps, latest flop %.0f ps) get %d x %s" \
      [$inst getName] [$gate getName] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $latest $added $cell]
    utl::info FLW 343 [format "sram clock: %s %d of %d delay buffers taken out, about %.0f ps against its earliest register at %.0f ps (aim %.0f ps ahead)" \
      [$inst getName] $removed [llength $private] $now $earliest $offset_ps]
  }
  set clock_balance::macros_out 1
  utl::info FLW 344 "sram clock: $total delay buffers taken out on SRAM branches"
  return $total
}

# Tree nets whose sinks lie across a macro from their driver. The builder
# clusters sinks by straight distance, so one leaf can hold flops on both
# sides of a macro (PB's gated registers, the metric store's), and its wire
# goes round the macro on Metal1 to Metal4. Such a driver is cloned: the
# clone takes the sinks whose way round is over DETOUR_UM longer than the
# straight line and stands at their centre, so they keep their level and
# the long wire moves up to the driver's input, where one buffer load sits
# on it. Nets are taken deepest first, so a crossing moves up until it
# reaches a net that holds it alone. A driver whose sinks are all across
# moves to them instead, and a clock gate, which is not cloned, gets a
# CELL beside it for its sinks across or over GATE_UM away, since the gate
# (sg13g2_slgcp_1) is the kit's only size and the CELL drives the long wire.
# Sinks over FAR_UM from their driver, where it is set, count as across.
proc psync_split_clock_crossings {detour_um gate_um {far_um 0} {cell sg13g2_buf_16}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set detour [expr {$detour_um * $dbu}]
  set gate_reach [expr {$gate_um * $dbu}]
  set far [expr {$far_um > 0 ? $far_um * $dbu : 1e12}]
  set margin [expr {45 * $dbu}]
  set gate_master [[ord::get_db] findMaster $cell]
  clock_balance::macro_boxes

  # tree nets below clk_core by depth
  set depth [dict create]
  set queue [list [list [$block findNet clk_core] 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net level
    set queue [lrange $queue 1 end]
    if {[dict exists $depth [$net getName]]} {
      continue
    }
    dict set depth [$net getName] $level
    foreach iterm [clock_balance::input_sinks $net] {
      set inst [$iterm getInst]
      if {[clock_balance::is_repeater $inst] || [$inst findITerm GCLK] ne "NULL"} {
        set below [clock_balance::output_net $inst]
        if {$below ne "NULL"} {
          lappend queue [list $below [expr {$level + 1}]]
        }
      }
    }
  }
  set order [lsort -integer -decreasing -stride 2 -index 1 $depth]

  set cloned 0
  set moved 0
  set gates 0
  foreach {name level} $order {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set driver [clock_balance::driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [clock_balance::centre $driver] driver_x driver_y
    set is_gate [expr {[$driver findITerm GCLK] ne "NULL"}]
    set near {}
    set across {}
    foreach iterm [clock_balance::input_sinks $net] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        lappend near $iterm
        continue
      }
      lassign [clock_balance::centre $inst] x y
      set straight [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      lassign [clock_balance::way $driver_x $driver_y $x $y $margin] length
      if {$length - $straight > $detour || ($is_gate && $length > $gate_reach) || $length > $far} {
        lappend across [list $x $y $iterm]
      } else {
        lappend near $iterm
      }
    }
    if {![llength $across]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach entry $across {
      incr sum_x [lindex $entry 0]
      incr sum_y [lindex $entry 1]
    }
    set count [llength $across]
    lassign [clock_balance::clear [expr {$sum_x / $count}] [expr {$sum_y / $count}] $dbu] x y
    set loads [lmap entry $across {lindex $entry 2}]

    if {$is_gate} {
      clock_balance::repeat $net $loads $gate_master $driver_x $driver_y clkgate_buf
      incr gates
      continue
    }
    if {![clock_balance::is_repeater $driver]} {
      continue
    }
    if {![llength $near]} {
      set size [$driver getBBox]
      $driver setLocation [expr {$x - ([$size xMax] - [$size xMin]) / 2}] [expr {$y - ([$size yMax] - [$size yMin]) / 2}]
      incr moved
      continue
    }
    set above [[clock_balance::input_iterm $driver] getNet]
    set clone [clock_balance::repeat $above $loads [$driver getMaster] $x $y clkside_buf]
    incr cloned
  }
  utl::info FLW 346 "clock crossings: $cloned drivers cloned, $moved moved to their sinks, $gates gate buffers, sinks over $detour_um um round a macro"
  return [expr {$cloned + $moved + $gates}]
}
