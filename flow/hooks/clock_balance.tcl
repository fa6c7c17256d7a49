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

  proc is_repeater {inst} {
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    return [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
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
    foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
      set iterm [sta::sta_to_db_pin $pin]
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
