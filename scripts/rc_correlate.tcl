proc fail {message} {
  puts "rc_correlate: FAIL: $message"
  exit 1
}

if {![info exists ::env(RC_DB)] || ![file exists $::env(RC_DB)]} {
  fail "RC_DB must name a routed or globally routed database"
}
if {![info exists ::env(RC_OUT)]} {
  fail "RC_OUT must give the prefix of the output files"
}
set out $::env(RC_OUT)
set path_count [expr {[info exists ::env(RC_PATHS)] ? $::env(RC_PATHS) : 200}]

# both corners, as the flow defines them
set views {slow {stdcell slow_1p08V_125C sram slow_1p08V_125C} fast {stdcell fast_1p32V_m40C sram fast_1p32V_m55C}}
define_corners slow fast
foreach corner {slow fast} {
  read_liberty -corner $corner $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $views $corner stdcell].lib
  foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist} {
    read_liberty -corner $corner $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_[dict get $views $corner sram].lib
  }
}
read_db $::env(RC_DB)

# functional mode with the tree built, as sign-off times it
set ::clock_tree_built 1
set ::env(SCAN_CONTROLS_FREE) 0
read_sdc $::env(REPO_DIR)/flow/psync_func.sdc

# parasitics: extracted SPEF at slow, or the global-route estimate of RC_FILE
if {[info exists ::env(RC_SPEF)]} {
  if {[string match "*|*" [exec grep -m1 DIVIDER $::env(RC_SPEF)]]} {
    sta::set_path_divider |
  }
  read_spef -corner slow $::env(RC_SPEF)
  sta::set_path_divider /
  set routes detailed_route
  set parasitics "extracted $::env(RC_SPEF)"
} else {
  if {![info exists ::env(RC_FILE)]} {
    fail "RC_SPEF or RC_FILE must be given"
  }
  source $::env(RC_FILE)
  estimate_parasitics -global_routing -spef_file $out.spef
  set routes global_route
  set parasitics "estimated from global routes with $::env(RC_FILE)"
}

# summary at slow
set summary [open $out.summary w]
puts $summary "parasitics $parasitics"
puts $summary [format "setup_wns %.3f" [sta::worst_slack -scene slow -max]]
puts $summary [format "setup_tns %.3f" [sta::total_negative_slack -scene slow -max]]
foreach type {max_slew max_capacitance max_fanout} {
  report_check_types -$type -violators -scenes slow > $out.$type
  set report [open $out.$type]
  puts $summary "${type}_pins [regexp -all {VIOLATED} [read $report]]"
  close $report
}
close $summary

# stages of the worst setup paths, or of a list from another view
if {[info exists ::env(RC_STAGES)]} {
  set stages {}
  set stage_file [open $::env(RC_STAGES)]
  foreach line [split [read $stage_file] "\n"] {
    if {[llength $line] >= 5} {
      lappend stages [lrange $line 0 4]
    }
  }
  close $stage_file
} else {
  set stages {}
  set paths [open $out.paths w]
  set index 0
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count [expr {2 * $path_count}] \
                      -endpoint_path_count 1 -sort_by_slack] {
    if {[get_property [get_property $path_end endpoint] lib_pin_name] in {RESET_B SET_B}} {
      continue
    }
    set pins [lmap point [get_property $path_end points] {get_full_name [get_property $point pin]}]
    puts $paths [format "%d %.4f %s %s" $index [get_property $path_end slack] [lindex $pins 0] [lindex $pins end]]
    # the startpoint is its own input; ports carry no arrival and are left out
    for {set i 0} {$i + 1 < [llength $pins]} {incr i} {
      set driver [get_pins -quiet [lindex $pins $i]]
      set load [get_pins -quiet [lindex $pins [expr {$i + 1}]]]
      if {$driver eq "" || $load eq ""} {
        continue
      }
      set net [get_nets -of_objects $driver]
      set drives [expr {$i == 0 || [get_property $driver direction] eq "output"}]
      if {$drives && [get_nets -of_objects $load] eq $net} {
        lappend stages [list $index [get_full_name $net] [lindex $pins [expr {max($i - 1, 0)}]] \
          [get_full_name $driver] [get_full_name $load]]
      }
    }
    if {[incr index] >= $path_count} {
      break
    }
  }
  close $paths
}

# per stage: arrivals (ns) at the driver's input and output and at the load,
# slews at the driver and the load, and the net's load at slow (pF)
set slow [sta::find_scene slow]
set table [open $out.stages w]
set nets {}
foreach stage $stages {
  lassign $stage index net input driver load
  set row [list $index $net $input $driver $load]
  foreach pin [list $input $driver $load] {
    set object [get_pins $pin]
    foreach rf {rise fall} {
      lappend row [get_property $object arrival_max_$rf]
    }
  }
  foreach pin [list $driver $load] {
    set object [get_pins $pin]
    foreach rf {rise fall} {
      lappend row [get_property $object slew_max_$rf]
    }
  }
  lappend row [format %.6g [[get_nets $net] capacitance $slow max]]
  puts $table $row
  dict set nets $net 1
}
close $table

# wire length by layer and vias, of the path nets and of every signal net
report_wire_length -net [dict keys $nets] -$routes -verbose -file $out.paths_wl.csv > /dev/null
if {[info exists ::env(RC_ALL_NETS)] && $::env(RC_ALL_NETS)} {
  report_wire_length -net [get_nets *] -$routes -verbose -file $out.all_wl.csv > /dev/null
}

# clock arrival at every clk_core sink at slow, mean of rise and fall (ns)
set sinks [open $out.clock w]
foreach pin [get_pins -of_objects [all_registers -clock clk_core] -filter "direction==input"] {
  if {[get_property $pin is_register_clock]} {
    set rise [get_property $pin arrival_max_rise]
    if {$rise ne ""} {
      puts $sinks "[get_full_name $pin] $rise [get_property $pin slew_max_rise]"
    }
  }
}
close $sinks
puts "rc_correlate: [llength $stages] stages on [dict size $nets] nets, $parasitics"
