proc fail {message} {
  puts "clock_report: FAIL: $message"
  exit 1
}

if {![info exists ::env(CLOCK_DB)] || ![file exists $::env(CLOCK_DB)]} {
  fail "CLOCK_DB must name a database after the clock tree"
}
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
set views {slow {stdcell slow_1p08V_125C sram slow_1p08V_125C} fast {stdcell fast_1p32V_m40C sram fast_1p32V_m55C} typ {stdcell typ_1p20V_25C sram typ_1p20V_25C}}
if {![dict exists $views $corner]} {
  fail "CLOCK_CORNER must be slow, fast or typ, not '$corner'"
}
set sdc [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "flow/psync_func.sdc"}]

# one corner a session
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set stdcell $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $views $corner stdcell].lib
if {![file exists $stdcell]} {
  fail "$stdcell missing"
}
read_liberty $stdcell
read_db $::env(CLOCK_DB)
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros [$inst getName]
    set name [$master getName]
    if {![info exists loaded($name)]} {
      set view $kit/sg13g2_sram/lib/${name}_[dict get $views $corner sram].lib
      if {![file exists $view]} {
        fail "no $corner view for $name"
      }
      read_liberty $view
      set loaded($name) 1
    }
  }
}

# a bad case: one table bank loses its clock
if {[info exists ::env(CLOCK_FAULT)] && $::env(CLOCK_FAULT)} {
  set bank [[ord::get_db_block] findInst u_table.u_bank0.u_macro]
  if {$bank eq "NULL"} {
    fail "no instance u_table.u_bank0.u_macro to disconnect"
  }
  [$bank findITerm A_CLK] disconnect
}

# functional mode, with scan_en and test_mode held low as at sign-off
unset -nocomplain ::env(SCAN_CONTROLS_FREE)
set ::clock_tree_built 1
source $sdc
# estimates' parasitics: the flow's own where ESTIMATE_RC names them (psync32)
set rc_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[info exists ::env(ESTIMATE_RC)]} {
  set rc_file $::env(ESTIMATE_RC)
  set ::env(RC_CORNER) $corner
}
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted ($::env(CLOCK_SPEF))"
} elseif {[info exists ::env(CLOCK_ROUTES)] && $::env(CLOCK_ROUTES) eq "global"} {
  source $rc_file
  estimate_parasitics -global_routing
  set parasitics "estimated from global routes"
} else {
  source $rc_file
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
report_worst_slack -max > /dev/null

# Arrival of the rising clock edge at a pin, midway between its early and
# late latency, in ps.
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} {
      return ""
    }
    lappend times [$path arrival]
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2 * 1e12}]
}

# A flop is gated when its clock net leads up, through buffers and
# inverters, to a clock gate's output.
proc behind_gate {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    if {[$driver findITerm GCLK] ne "NULL"} {
      return 1
    }
    set next NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return 0
}

# the branch walk of the flow's SRAM clock report
set macro_clock_procs [open scripts/macro_clock.tcl]
set text [read $macro_clock_procs]
close $macro_clock_procs
set procs_end [string first "\nforeach inst" $text]
if {$procs_end < 0} {
  fail "scripts/macro_clock.tcl has no report loop after its procedures"
}
eval [string range $text 0 $procs_end]

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

puts "clock_report: $corner corner, propagated clocks, parasitics $parasitics, $::env(CLOCK_DB)"
puts "arrival: the rising edge at the clock pin, midway between early and late latency"
set failures {}
foreach clock {clk_core clk_ahb} {
  if {![llength [get_clocks -quiet $clock]]} {
    fail "$sdc defines no clock $clock"
  }
  set period_ps [expr {[get_property [get_clocks $clock] period] * 1000.0}]

  # flops and macros of the clock
  set flops [dict create]
  set memories [dict create]
  set classes [dict create free {} gated {}]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set time [arrival $pin]
    if {$time eq ""} {
      fail "no clock arrival at [get_full_name $pin]"
    }
    set owner [get_full_name [$pin instance]]
    if {$owner in $macros} {
      dict set memories $owner $time
    } else {
      dict set flops $owner $time
      dict lappend classes [expr {[behind_gate $pin] ? "gated" : "free"}] $time
    }
  }
  if {![dict size $flops]} {
    fail "$clock reaches no flop"
  }
  set times [dict values $flops]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set average [mean $times]

  puts ""
  puts "$clock, period [format %.0f $period_ps] ps"
  puts [format "  %-34s %8.1f %8.1f %8.1f ps (%d flops)" "insertion min, mean, max" $low $average $high [dict size $flops]]
  puts [format "  %-34s %8.1f ps" "skew among flops" [expr {$high - $low}]]
  dict for {class times} $classes {
    if {[llength $times]} {
      puts [format "  %-34s %8.1f %8.1f %8.1f ps (%d flops)" "$class flops min, mean, max" \
        [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times] [llength $times]]
    }
  }

  foreach name [lsort [dict keys $memories]] {
    set time [dict get $memories $name]
    puts [format "  %-34s %8.1f ps, %+7.1f ps from the mean" $name $time [expr {$time - $average}]]
  }
  if {$clock eq "clk_core" && [dict size $memories] != 8} {
    lappend failures "$clock reaches [dict size $memories] SRAM clock pins, the design has 8"
  }
  if {$clock eq "clk_core"} {
    # Each SRAM's lead: its clock pin's arrival before the earliest register
    # on its own clock branch (the wrapper's pin registers and output
    # capture, behind the same gate); negative where the macro is clocked
    # after it. psync32's tree step sets a lead of 300 ps at slow
    # (SRAM_CLOCK_OFFSET), and this measures what is left of it.
    foreach name [lsort [dict keys $memories]] {
      set inst [[ord::get_db_block] findInst $name]
      lassign [macro_clock::branch_root [[$inst findITerm A_CLK] getNet]] root net
      set times {}
      foreach sink [macro_clock::sinks $net] {
        set cell [$sink getInst]
        if {$cell ne $inst && [[$sink getMTerm] getName] eq "CLK" && [$cell findITerm GCLK] eq "NULL"} {
          set time [arrival [sta::find_pin [$cell getName]/CLK]]
          if {$time ne ""} {
            lappend times $time
          }
        }
      }
      if {![llength $times]} {
        lappend failures "$name has no register on its clock branch"
        continue
      }
      set lead [expr {[tcl::mathfunc::min {*}$times] - [dict get $memories $name]}]
      puts [format "  %-34s %+8.1f ps over its %d branch registers at %.1f to %.1f ps" \
        "$name lead" $lead [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
  }

}

# clk_core's tree below the port: repeaters and their area, the widest net
# and the slowest pin that a tree net drives
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set queue [list [$block findNet clk_core]]
set cells [dict create]
set area 0.0
set fanout_max 0
set fanout_net ""
set slews {}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr sinks
    set inst [$iterm getInst]
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    if {$slew ne ""} {
      lappend slews [list $slew [get_full_name $pin]]
    }
    set master [$inst getMaster]
    set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    set repeater [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
    if {!$repeater && [$inst findITerm GCLK] eq "NULL"} {
      continue
    }
    if {$repeater} {
      dict incr cells [$master getName]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  if {$sinks > $fanout_max} {
    set fanout_max $sinks
    set fanout_net [$net getName]
  }
}
puts ""
puts [format "  %-34s %8d (%.0f um2): %s" "clk_core tree repeaters" [tcl::mathop::+ {*}[dict values $cells]] $area \
  [join [lmap {name count} [lsort -stride 2 $cells] {set _ "$count $name"}] ", "]]
puts [format "  %-34s %8d (%s)" "clk_core tree widest net" $fanout_max $fanout_net]
# the sign-off limit on clock pins is 150 ps at typical
set slews [lsort -real -decreasing -index 0 $slews]
set over 0
foreach entry $slews {
  if {[lindex $entry 0] > 0.150} {
    incr over
  }
}
puts [format "  %-34s %8d" "clk_core tree pins over 150 ps" $over]
foreach entry [lrange $slews 0 4] {
  puts [format "  %-34s %8.1f ps (%s)" "clk_core tree slow pin" [expr {[lindex $entry 0] * 1000.0}] [lindex $entry 1]]
}

puts ""
if {[llength $failures]} {
  foreach line $failures {
    puts "over: $line"
  }
  puts "clock_report: FAIL at the $corner corner: [join $failures {; }]"
  exit 1
}
puts "clock_report: PASS at the $corner corner: every SRAM clock pin reached"
