proc fail {message} {
  puts "clock_report: FAIL: $message"
  exit 1
}

if {![info exists ::env(CLOCK_DB)] || ![file exists $::env(CLOCK_DB)]} {
  fail "CLOCK_DB must name a database after the clock tree"
}
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
set views {slow {stdcell slow_1p08V_125C sram slow_1p08V_125C} fast {stdcell fast_1p32V_m40C sram fast_1p32V_m55C}}
if {![dict exists $views $corner]} {
  fail "CLOCK_CORNER must be slow or fast, not '$corner'"
}
set sdc [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "flow/psync_func.sdc"}]
set limit_ps [expr {[info exists ::env(CLOCK_SPREAD_PS)] ? $::env(CLOCK_SPREAD_PS) : ""}]
if {$limit_ps ne "" && (![string is double -strict $limit_ps] || $limit_ps <= 0)} {
  fail "CLOCK_SPREAD_PS must be a positive number of ps, not '$limit_ps'"
}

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

# functional mode, with scan_en and test_mode held low as at sign-off
unset -nocomplain ::env(SCAN_CONTROLS_FREE)
set ::clock_tree_built 1
source $sdc
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted ($::env(CLOCK_SPEF))"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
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

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# registers on port paths
# inputs into their first registers, outputs from their last
set port_groups {
  clk_core {inputs {fft_* res_ready} outputs {fwd_* res_valid res_data*}}
  clk_ahb {inputs {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}
    outputs {ahb_hrdata* ahb_hreadyout ahb_hresp}}
}
proc port_registers {inputs outputs} {
  set found {}
  foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only -flat] {
    if {![sta::Pin_is_top_level_port $pin]} {
      dict set found [get_full_name [$pin instance]] 1
    }
  }
  foreach pin [get_fanin -to [get_ports $outputs] -startpoints_only -flat] {
    if {![sta::Pin_is_top_level_port $pin]} {
      dict set found [get_full_name [$pin instance]] 1
    }
  }
  return [dict keys $found]
}

puts "clock_report: $corner corner, propagated clocks, parasitics $parasitics, $::env(CLOCK_DB)"
puts "arrival: the rising edge at the clock pin, midway between early and late latency"
set failures {}
foreach clock {clk_core clk_ahb} {
  if {![llength [get_clocks -quiet $clock]]} {
    fail "$sdc defines no clock $clock"
  }
  set period_ps [expr {[get_property [get_clocks $clock] period] * 1000.0}]
  set limit [expr {min(300.0, 0.02 * $period_ps)}]
  if {$limit_ps ne ""} {
    set limit [expr {min($limit, $limit_ps)}]
  }

  # flops and macros of the clock
  set flops [dict create]
  set memories [dict create]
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

  foreach name [lsort [dict keys $memories]] {
    set time [dict get $memories $name]
    puts [format "  %-34s %8.1f ps, %+7.1f ps from the mean" $name $time [expr {$time - $average}]]
  }
  if {$clock eq "clk_core" && [dict size $memories] != 8} {
    lappend failures "$clock reaches [dict size $memories] SRAM clock pins, the design has 8"
  }

  # port registers against the mean of every flop
  set ports [dict get $port_groups $clock]
  set spread 0.0
  set worst ""
  set count 0
  set early 0.0
  set late 0.0
  foreach name [port_registers [dict get $ports inputs] [dict get $ports outputs]] {
    if {![dict exists $flops $name]} {
      continue
    }
    set offset [expr {[dict get $flops $name] - $average}]
    set early [expr {min($early, $offset)}]
    set late [expr {max($late, $offset)}]
    if {abs($offset) >= $spread} {
      set spread [expr {abs($offset)}]
      set worst $name
    }
    incr count
  }
  if {!$count} {
    fail "no $clock flop found on the paths of [dict values $ports]"
  }
  puts [format "  %-34s %+8.1f to %+.1f ps from the mean, worst %.1f ps at %s (%d flops, limit %.0f ps)" \
    "port registers" $early $late $spread $worst $count $limit]
  if {$spread > $limit} {
    lappend failures [format "%s port registers spread %.1f ps from the mean, over %.0f ps" $clock $spread $limit]
  }
}

puts ""
if {[llength $failures]} {
  foreach line $failures {
    puts "over: $line"
  }
  puts "clock_report: FAIL at the $corner corner: [join $failures {; }]"
  exit 1
}
puts "clock_report: PASS at the $corner corner: port registers of both clocks within their limits"
