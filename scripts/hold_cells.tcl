proc fail {message} {
  puts "hold_cells: FAIL: $message"
  exit 1
}

if {![info exists ::env(HOLD_DB)] || ![file exists $::env(HOLD_DB)]} {
  fail "HOLD_DB must name a database after hold repair"
}
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

# the pins that a hold chain ends on, through further hold cells
proc chain_loads {inst} {
  set loads {}
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$output eq "" || [$output getNet] eq "NULL"} {
    return {}
  }
  set net [$output getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[is_hold $load]} {
      lappend loads {*}[chain_loads $load]
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return $loads
}

proc endpoint_class {load} {
  if {[catch {$load getInst} inst]} {
    return "output port"
  }
  set master [[$inst getMaster] getName]
  set pin [[$load getMTerm] getName]
  if {[string match RM_* $master]} {
    return "SRAM [regsub {\[.*} $pin {}]"
  }
  if {[string match sg13g2_slgcp* $master]} {
    return "clock gate $pin"
  }
  if {[regexp {^sg13g2_(sdf|df)} $master]} {
    return "register $pin"
  }
  return "logic"
}

set counts [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr total
  # a cell counts once, under the class of the first chain end found
  set loads [chain_loads $inst]
  if {![llength $loads]} {
    set class "no load"
  } else {
    set class [endpoint_class [lindex $loads 0]]
  }
  dict incr counts $class
}
if {$total == 0} {
  fail "no hold cell (hold*) in $::env(HOLD_DB)"
}
puts "hold_cells: $total hold cells in $::env(HOLD_DB), by the endpoint their chain ends on"
foreach class [lsort [dict keys $counts]] {
  puts [format "  %-24s %6d" $class [dict get $counts $class]]
}
