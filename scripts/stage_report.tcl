# STAGE_DB=<placed or routed .odb> [STAGE_SPEF=<routed .spef>] [STAGE_LIMIT_NS=4.0]
#   [STAGE_SDC=flow/psync_func.sdc] openroad -no_init -exit scripts/stage_report.tcl
# Exits with 1 on a spread over the limit and on anything that keeps the report
# from being complete.

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

set limit [expr {[info exists ::env(STAGE_LIMIT_NS)] ? $::env(STAGE_LIMIT_NS) : 4.0}]
if {![string is double -strict $limit] || $limit <= 0} {
  fail "STAGE_LIMIT_NS must be a positive number of ns, not '$limit'"
}
if {![info exists ::env(STAGE_DB)] || ![file exists $::env(STAGE_DB)]} {
  fail "STAGE_DB must name a placed or routed database"
}
set sdc [expr {[info exists ::env(STAGE_SDC)] ? $::env(STAGE_SDC) : "[file dirname [file normalize [info script]]]/../flow/psync_func.sdc"}]

# paths
# A stage is the set of registers loaded in one cycle. Each register's stage
# is counted back from the sinks, and the sources are numbered as the
# pipeline table of the specification numbers their clock edge.
set paths {
  correlation {
    first_edge 1
    stages 5
    sources {u_buffer.u_*.rdata* u_table.u_bank*.rdata*}
    sinks {u_lanes.g_lane*.u_lane.acc*}
  }
  metric {
    first_edge 0
    stages 6
    sources {u_lanes.g_lane*.u_lane.shadow*}
    sinks {u_survivor.*}
  }
}

# slow corner
# The cells' Liberty is the flow's, which differs from the kit's copy.
read_db $::env(STAGE_DB)
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro_names {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "BLOCK" && [llength [get_cells -quiet -filter "ref_name == [$master getName]" *]]} {
      lappend macro_names [$master getName]
      set view $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/[$master getName]_slow_1p08V_125C.lib
      if {![file exists $view]} {
        fail "no slow view for [$master getName]"
      }
      read_liberty $view
    }
  }
}

# estimates' parasitics: the flow's own where ESTIMATE_RC names them (psync32)
set rc_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[info exists ::env(ESTIMATE_RC)]} {
  set rc_file $::env(ESTIMATE_RC)
  set ::env(RC_CORNER) slow
}
if {[info exists ::env(STAGE_SPEF)]} {
  set ::clock_tree_built 1
  source $sdc
  read_spef $::env(STAGE_SPEF)
  set parasitics "extracted from $::env(STAGE_SPEF)"
} else {
  source $sdc
  source $rc_file
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# register graph
set registers [dict create]
foreach cell [all_registers -edge_triggered -cells] {
  dict set registers [get_full_name $cell] $cell
}

proc fanin {name} {
  global registers fanin_memo
  if {[info exists fanin_memo($name)]} {
    return $fanin_memo($name)
  }
  set found {}
  set data [get_pins -quiet -of_objects [dict get $registers $name] -filter "lib_pin_name == D"]
  if {[llength $data]} {
    foreach cell [get_fanin -to $data -startpoints_only -only_cells -flat] {
      set start [get_full_name $cell]
      if {[dict exists $registers $start]} {
        lappend found $start
      }
    }
  }
  set fanin_memo($name) [lsort -unique $found]
  return $fanin_memo($name)
}

# Arrival of the rising clock edge at the launching register, which follows
# the data path's first pin in the path's list (counted from the endpoint).
# An ideal clock launches every one of these paths at 0.
proc launch {path_end} {
  if {![[$path_end target_clk] is_propagated]} {
    return 0.0
  }
  set path [$path_end path]
  set pins [$path pins]
  set names [lmap pin $pins {get_full_name $pin}]
  set clock_pin [lindex $pins [expr {[lsearch -exact $names [get_full_name [[$path start_path] pin]]] + 1}]]
  return [[sta::vertex_worst_arrival_path_rf [lindex [$clock_pin vertices] 0] rise max] arrival]
}

proc macro_fanin {name} {
  global registers macro_names
  set found {}
  set data [get_pins -quiet -of_objects [dict get $registers $name] -filter "lib_pin_name == D"]
  if {[llength $data]} {
    foreach cell [get_fanin -to $data -startpoints_only -only_cells -flat] {
      if {[get_property $cell ref_name] in $macro_names} {
        lappend found [get_full_name $cell]
      }
    }
  }
  return $found
}

proc matching {patterns} {
  global registers
  set found {}
  foreach name [dict keys $registers] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $name
        break
      }
    }
  }
  return $found
}

puts "stage report of $::env(STAGE_DB), slow corner, parasitics $parasitics, limit $limit ns"
set failed 0
foreach {path definition} $paths {
  set sources [matching [dict get $definition sources]]
  set sinks [matching [dict get $definition sinks]]
  if {![llength $sources] || ![llength $sinks]} {
    fail "$path: [llength $sources] source and [llength $sinks] sink registers match [dict get $definition sources] and [dict get $definition sinks]"
  }
  set is_source [dict create]
  foreach name $sources {
    dict set is_source $name 1
  }

  # registers behind the sinks, up to the sources
  set successors [dict create]
  set seen [dict create]
  set queue $sinks
  foreach name $sinks {
    dict set seen $name 1
  }
  while {[llength $queue]} {
    set name [lindex $queue end]
    set queue [lreplace $queue end end]
    if {[dict exists $is_source $name]} {
      continue
    }
    foreach previous [fanin $name] {
      dict lappend successors $previous $name
      if {![dict exists $seen $previous]} {
        dict set seen $previous 1
        lappend queue $previous
      }
    }
  }

  # of those, the ones that the sources reach
  set cone [dict create]
  set queue $sources
  foreach name $sources {
    dict set cone $name 1
  }
  while {[llength $queue]} {
    set name [lindex $queue end]
    set queue [lreplace $queue end end]
    if {![dict exists $successors $name]} {
      continue
    }
    foreach next [dict get $successors $name] {
      if {![dict exists $cone $next]} {
        dict set cone $next 1
        lappend queue $next
      }
    }
  }

  # cycles to the sinks
  set distance [dict create]
  set queue {}
  foreach name $sinks {
    if {[dict exists $cone $name]} {
      dict set distance $name 0
      lappend queue $name
    }
  }
  if {![llength $queue]} {
    fail "$path: no sink register is reached from the sources"
  }
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set name [lindex $queue $index]
    foreach previous [fanin $name] {
      if {[dict exists $cone $previous] && ![dict exists $distance $previous]} {
        dict set distance $previous [expr {[dict get $distance $name] + 1}]
        lappend queue $previous
      }
    }
  }
  set depth 0
  foreach name $sources {
    if {[dict exists $distance $name]} {
      set depth [expr {max($depth, [dict get $distance $name])}]
    }
  }

  # registers in step with the pipeline
  # Control loops (the sequencer reads the metrics and drives the drain
  # select) also join sources to sinks. A register belongs to the path only
  # if the sources reach it in as many cycles as it takes to reach the sinks.
  set edge_of [dict create]
  dict for {name cycles} $distance {
    dict set edge_of $name [expr {[dict get $definition first_edge] + $depth - $cycles}]
  }
  set is_sink [dict create]
  foreach name $sinks {
    dict set is_sink $name 1
  }
  set buckets [dict create]
  foreach name $sources {
    if {[dict exists $edge_of $name]} {
      dict lappend buckets [dict get $edge_of $name] $name
    }
  }
  set last_edge [expr {[dict get $definition first_edge] + $depth}]
  set reached [dict create]
  for {set edge [dict get $definition first_edge]} {$edge <= $last_edge} {incr edge} {
    if {![dict exists $buckets $edge]} {
      continue
    }
    foreach name [dict get $buckets $edge] {
      if {[dict exists $reached $name]} {
        continue
      }
      dict set reached $name $edge
      if {[dict exists $is_sink $name] || ![dict exists $successors $name]} {
        continue
      }
      foreach next [dict get $successors $name] {
        if {[dict exists $edge_of $next] && ![dict exists $reached $next]} {
          dict lappend buckets [expr {$edge + 1}] $next
        }
      }
    }
  }

  # A source that captures an SRAM's read data ends the stage of the read,
  # which starts at the macro's clock pin.
  set stages [dict create]
  set starts {}
  set members_count 0
  set macros {}
  dict for {name edge} $reached {
    if {$edge != [dict get $edge_of $name]} {
      continue
    }
    incr members_count
    lappend starts {*}[get_pins -of_objects [dict get $registers $name] -filter "is_clock"]
    set read [macro_fanin $name]
    if {![dict exists $is_source $name] || [llength $read]} {
      dict lappend stages $edge $name
    }
    lappend macros {*}$read
  }
  foreach macro [lsort -unique $macros] {
    lappend starts {*}[get_pins -of_objects [get_cells $macro] -filter "is_clock"]
  }

  if {[dict size $stages] != [dict get $definition stages]} {
    fail "$path: [dict size $stages] stages ([lsort -integer [dict keys $stages]]), the pipeline has [dict get $definition stages]"
  }

  # worst path into each stage
  # A stage that captures SRAM read data gets a line for the read and one for
  # the logic.
  puts "\n$path path: [llength $sources] sources, $members_count registers"
  puts [format "  %-6s %-10s %-9s %-10s %-9s %s" edge kind registers "delay ns" "slack ns" "worst path"]
  set worst {}
  set logic {}
  foreach edge [lsort -integer [dict keys $stages]] {
    set kinds [dict create]
    foreach name [dict get $stages $edge] {
      dict lappend kinds [expr {[dict exists $is_source $name] ? "sram read" : "logic"}] $name
    }
    set stage_worst -1
    foreach kind [lsort -decreasing [dict keys $kinds]] {
      set members [dict get $kinds $kind]
      set ends {}
      foreach name $members {
        lappend ends {*}[get_pins -of_objects [dict get $registers $name] -filter "lib_pin_name == D"]
      }
      set delay -1
      foreach path_end [find_timing_paths -from $starts -to $ends -path_delay max \
                          -group_path_count [llength $ends] -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set span [expr {([$path_end data_arrival_time] - [launch $path_end]) * 1e9}]
        if {$span > $delay} {
          set delay $span
          set slack [expr {[$path_end slack] * 1e9}]
          set start [get_full_name [[[$path_end path] start_path] pin]]
          set end [get_full_name [$path_end pin]]
        }
      }
      if {$delay < 0} {
        fail "$path: no timed path ends in the $kind of stage +$edge"
      }
      set stage_worst [expr {max($stage_worst, $delay)}]
      if {$kind eq "logic"} {
        lappend logic $delay
      }
      puts [format "  +%-5d %-10s %-9d %-10.3f %-9.3f %s -> %s" $edge $kind [llength $members] $delay $slack $start $end]
    }
    lappend worst $stage_worst
  }

  # The limit holds the stages after the SRAM read, so the reads themselves
  # are only listed.
  set spread [expr {[tcl::mathfunc::max {*}$logic] - [tcl::mathfunc::min {*}$logic]}]
  set verdict [expr {$spread > $limit ? "FAIL" : "PASS"}]
  puts [format "  spread %.3f ns over the %d stages after the SRAM read, limit %.3f ns: %s" $spread [llength $logic] $limit $verdict]
  if {[llength $logic] != [llength $worst]} {
    puts [format "  spread %.3f ns with the SRAM reads" [expr {[tcl::mathfunc::max {*}$worst] - [tcl::mathfunc::min {*}$worst]}]]
  }
  if {$spread > $limit} {
    set failed 1
  }
}

if {$failed} {
  puts "\nFAIL: a stage spread exceeds $limit ns"
  exit 1
}
puts "\nPASS"
exit 0
