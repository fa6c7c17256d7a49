proc fail {message} {
  puts "power_table: FAIL: $message"
  exit 1
}

foreach name {POWER_DB POWER_ACTIVITY POWER_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name must be set"
  }
}
foreach name {POWER_DB POWER_ACTIVITY} {
  if {![file exists $::env($name)]} {
    fail "$name: $::env($name) missing"
  }
}

# typical corner, as the workload power is judged
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_db $::env(POWER_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && ![info exists loaded([$master getName])]} {
    set view $kit/sg13g2_sram/lib/[$master getName]_typ_1p20V_25C.lib
    if {![file exists $view]} {
      fail "no typical view for [$master getName]"
    }
    read_liberty $view
    set loaded([$master getName]) 1
  }
}

unset -nocomplain ::env(SCAN_CONTROLS_FREE)
set ::clock_tree_built 1
source flow/psync_func.sdc
# estimates' parasitics: the flow's own where ESTIMATE_RC names them (psync32)
set rc_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[info exists ::env(ESTIMATE_RC)]} {
  set rc_file $::env(ESTIMATE_RC)
  set ::env(RC_CORNER) typ
}
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set parasitics "extracted"
} elseif {[info exists ::env(POWER_ROUTES)] && $::env(POWER_ROUTES) eq "global"} {
  # a database after global route: its stored routes give the wires
  source $rc_file
  estimate_parasitics -global_routing
  set parasitics "estimated from global routes"
} else {
  source $rc_file
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Activity of the workload run, by pin name. The clock network is then
# worked out again from the clock ports, since a tree built since reuses the
# run's buffer names on other nets: a buffer passes its input's activity on,
# and a gate passes on its activity in the run, or the duty of its enable
# from a run of the RTL (POWER_DUTY) for a gate that the run's netlist lacks.
namespace eval ::so {}
source $::env(POWER_ACTIVITY)
set annotated 0
foreach pin [get_pins -hierarchical *] {
  if {[info exists ::so::activity([string map {\\ {} / .} [get_full_name $pin]])]} {
    incr annotated
  }
}

if {[info exists ::env(POWER_DUTY)] && $::env(POWER_DUTY) ne ""} {
  set file [open $::env(POWER_DUTY)]
  while {[gets $file line] >= 0} {
    if {[llength $line] == 2} {
      set duty([lindex $line 0]) [lindex $line 1]
    }
  }
  close $file
}

proc pin_name {pin} {
  return [string map {\\ {} / .} [get_full_name $pin]]
}

proc input_of {inst} {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {A CLK}} {
      return $pin
    }
  }
  return ""
}

# Every buffer, inverter and gate on a clock net belongs to the tree:
# the builder's, its wire repeaters (wire*) and the flow's later splits.
proc is_clock_cell {inst} {
  return [regexp {^sg13g2_(buf|inv|slgcp)} [get_property $inst ref_name]]
}

# clock network activity, level by level from the ports
set clock_cells {}
set frontier {}
foreach port {clk_core clk_ahb} {
  lappend frontier [list [get_nets $port] $::so::activity($port)]
}
set walked 0
set missing {}
while {[llength $frontier]} {
  set next {}
  foreach item $frontier {
    lassign $item net source
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set ::so::activity([pin_name $load]) $source
      sta::set_power_pin_activity $load {*}$source
      set inst [$load instance]
      if {![is_clock_cell $inst] || [get_property $load lib_pin_name] ni {A CLK}} {
        continue
      }
      set output [get_pins -of_objects $inst -filter "direction == output"]
      set value $source
      if {[string match sg13g2_slgcp* [get_property $inst ref_name]]} {
        set gate [string map {.u_cell {}} [get_full_name $inst]]
        if {[info exists ::so::activity([pin_name $output])]} {
          set value $::so::activity([pin_name $output])
        } elseif {[info exists duty($gate)]} {
          set value [list [expr {[lindex $source 0] * $duty($gate)}] [lindex $source 1]]
        } else {
          lappend missing $gate
        }
      }
      sta::set_power_pin_activity $output {*}$value
      set ::so::activity([pin_name $output]) $value
      lappend clock_cells $inst
      incr walked
      set out_net [get_nets -quiet -of_objects $output]
      if {$out_net ne ""} {
        lappend next [list $out_net $value]
      }
    }
  }
  set frontier $next
}
if {[llength $missing]} {
  fail "no activity or duty for the gates [lsort -unique $missing]"
}

# tree level of each clock cell, counted from the clock port
proc level_of {inst} {
  global tree_level
  set key [get_full_name $inst]
  if {[info exists tree_level($key)]} {
    return $tree_level($key)
  }
  set tree_level($key) 0
  set input [input_of $inst]
  if {$input ne ""} {
    set net [get_nets -quiet -of_objects $input]
    if {$net ne ""} {
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set owner [$driver instance]
        set cell [get_property $owner ref_name]
        if {[regexp {^sg13g2_(buf|inv|slgcp)} $cell]} {
          set tree_level($key) [expr {[level_of $owner] + 1}]
        }
      }
    }
  }
  return $tree_level($key)
}

# clock gate above a clock pin, or the clock port
proc gate_of {pin} {
  global gate_memo
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  set key [get_full_name $net]
  if {[info exists gate_memo($key)]} {
    return $gate_memo($key)
  }
  set gate_memo($key) ""
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set owner [$driver instance]
    set cell [get_property $owner ref_name]
    if {[string match sg13g2_slgcp* $cell]} {
      set gate_memo($key) [string map {.u_cell {}} [get_full_name $owner]]
    } elseif {[regexp {^sg13g2_(buf|inv)} $cell]} {
      set gate_memo($key) [gate_of [input_of $owner]]
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    set gate_memo($key) [get_full_name $port]
  }
  return $gate_memo($key)
}

set out [open $::env(POWER_OUT) w]
puts $out "instance\tcell\tclass\tlevel\tclock_toggle\tgate\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set clock_set [dict create]
foreach inst $clock_cells {
  dict set clock_set [get_full_name $inst] 1
}
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  set power [sta::instance_power $inst [sta::cmd_scene]]
  set level ""
  set toggle ""
  set gate ""
  if {[dict exists $clock_set $name]} {
    set class [expr {[string match sg13g2_slgcp* $cell] ? "clock_gate" : "clock_tree"}]
    set level [level_of $inst]
    set gate [gate_of [input_of $inst]]
    set toggle [lindex [get_property [get_pins -of_objects $inst -filter "direction == output"] activity] 0]
  } elseif {[string match spare_* $name]} {
    set class spare
  } elseif {[regexp {^sg13g2_(sdf|df|dll|dlh)} $cell]} {
    set class register
    set clock_pin [get_pins -quiet -of_objects $inst -filter "lib_pin_name == CLK || lib_pin_name == GATE"]
    if {$clock_pin ne ""} {
      set toggle [lindex [get_property [lindex $clock_pin 0] activity] 0]
      set gate [gate_of [lindex $clock_pin 0]]
    }
  } elseif {[string match sg13g2_dlygate* $cell]} {
    set class delay
  } elseif {[string match RM_* $cell]} {
    set class macro
  } else {
    set class logic
  }
  puts $out [join [list [string map {\\ {}} $name] $cell $class $level $toggle $gate {*}$power] \t]
}
close $out
report_power
puts "power_table: $parasitics, $annotated pins from the workload, $walked clock cells walked, table $::env(POWER_OUT)"
