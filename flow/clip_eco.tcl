source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(CLIP_BASE_ODB)
source $::env(REPO_DIR)/flow/rc.tcl
source $::env(REPO_DIR)/flow/hooks/electrical.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)

namespace eval clip {
  variable block [ord::get_db_block]
  variable dbu [$block getDbUnitsPerMicron]
  variable fanout_limit 8
  variable repeater_reach [expr {$::env(CLIP_REPEATER_UM) * $dbu}]
  variable buffer_masters {sg13g2_buf_* sg13g2_dlygate*}
  variable used {}
  variable changed_nets {}
  variable log {}

  proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
  }

  proc find_inst {name} {
    variable block
    foreach candidate [list [db_name $name] $name] {
      set inst [$block findInst $candidate]
      if {$inst ne "NULL"} {
        return $inst
      }
    }
    utl::error FLW 951 "clip: no instance $name in the base"
  }

  proc find_net {name} {
    variable block
    foreach candidate [list [db_name $name] $name] {
      set net [$block findNet $candidate]
      if {$net ne "NULL"} {
        return $net
      }
    }
    utl::error FLW 952 "clip: no net $name in the base"
  }

  proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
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

  proc is_buffer {inst} {
    variable buffer_masters
    set master [[$inst getMaster] getName]
    foreach pattern $buffer_masters {
      if {[string match $pattern $master]} {
        return 1
      }
    }
    return 0
  }

  # the nets that carry a tap's function: the net itself and every net behind
  # buffers and hold cells on it
  proc tree {net} {
    set nets [list $net]
    for {set i 0} {$i < [llength $nets]} {incr i} {
      foreach iterm [loads [lindex $nets $i]] {
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend nets [$out getNet]
            }
          }
        }
      }
    }
    return $nets
  }

  proc net_point {net} {
    set source [driver $net]
    if {$source ne "NULL"} {
      return [center [$source getInst]]
    }
    set bterm [lindex [$net getBTerms] 0]
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }

  proc touch {net} {
    variable changed_nets
    dict set changed_nets [$net getName] $net
  }

  proc attach {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      touch $old
      $iterm disconnect
    }
    $iterm connect $net
    touch $net
  }

  proc release {inst} {
    $inst setDoNotTouch 0
  }

  proc is_tie_net {net} {
    return [regexp {^spare_[a-z0-9]+_(high|low)_[0-9]+$} [$net getName]]
  }

  proc is_free {inst} {
    variable used
    if {[dict exists $used [$inst getName]]} {
      return 0
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin in {SCD SCE CLK} || [$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} {
        continue
      }
      if {[$iterm getNet] eq "NULL" || ![is_tie_net [$iterm getNet]]} {
        return 0
      }
    }
    return 1
  }

  # nearest free spare of a master to a point
  proc take {master point role} {
    variable block
    variable used
    set best NULL
    set best_distance 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master || ![string match spare_* [$inst getName]] || ![is_free $inst]} {
        continue
      }
      set d [distance [center $inst] $point]
      if {$best eq "NULL" || $d < $best_distance} {
        set best $inst
        set best_distance $d
      }
    }
    if {$best eq "NULL"} {
      utl::error FLW 953 "clip: no free spare $master for $role"
    }
    dict set used [$best getName] $role
    release $best
    return $best
  }

  # A new load joins the net of the tap's tree nearest to it that has room
  # under the fanout limit. With none, a spare buffer takes over the nearest
  # load of the nearest net and drives it with the new load.
  proc tap_net {net point role} {
    variable fanout_limit
    variable block
    set best NULL
    set nearest NULL
    foreach candidate [tree $net] {
      set d [distance [net_point $candidate] $point]
      if {$nearest eq "NULL" || $d < $nearest_distance} {
        set nearest $candidate
        set nearest_distance $d
      }
      if {[llength [loads $candidate]] < $fanout_limit && ($best eq "NULL" || $d < $best_distance)} {
        set best $candidate
        set best_distance $d
      }
    }
    if {$best ne "NULL"} {
      return $best
    }
    set moved NULL
    foreach iterm [loads $nearest] {
      set d [distance [center [$iterm getInst]] $point]
      if {$moved eq "NULL" || $d < $moved_distance} {
        set moved $iterm
        set moved_distance $d
      }
    }
    set buffer [take sg13g2_buf_2 [center [$moved getInst]] "$role split"]
    set split [odb::dbNet_create $block clip_split_[$buffer getName]]
    attach [$buffer findITerm A] $nearest
    attach $moved $split
    attach [$buffer findITerm X] $split
    return $split
  }

  # Repeaters from spare buffers, so that no new wire runs further than the
  # reach from its driver.
  proc repeat {iterm role} {
    variable repeater_reach
    variable block
    set count 0
    while 1 {
      set net [$iterm getNet]
      set source [driver $net]
      set from [center [$source getInst]]
      set to [center [$iterm getInst]]
      set length [distance $from $to]
      if {$length <= $repeater_reach} {
        return $count
      }
      set ratio [expr {double($repeater_reach) * 0.8 / $length}]
      set point [list [expr {round([lindex $from 0] + ([lindex $to 0] - [lindex $from 0]) * $ratio)}] \
        [expr {round([lindex $from 1] + ([lindex $to 1] - [lindex $from 1]) * $ratio)}]]
      set buffer [take sg13g2_buf_2 $point "$role repeater"]
      if {[distance [center $buffer] $to] >= $length} {
        utl::error FLW 954 "clip: no spare buffer between [$source getName] and [[$iterm getInst] getName]"
      }
      set next [odb::dbNet_create $block clip_[$buffer getName]]
      attach [$buffer findITerm A] $net
      attach $iterm $next
      attach [$buffer findITerm X] $next
      incr count
    }
  }
}

# gate patch
set patch_file [open $::env(CLIP_PATCH)]
set patch_text [read $patch_file]
close $patch_file
set patch_cells {}
foreach {all unit master name pins} [regexp -all -inline \
    {\(\*\s*unit\s*=\s*"(\w+)"\s*\*\)\s*(sg13g2_\w+)\s+(\w+)\s*\(([^;]*)\)\s*;} $patch_text] {
  set connections {}
  foreach {all pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([\w\[\]]*)\s*\)} $pins] {
    if {$net ne ""} {
      dict set connections $pin $net
    }
  }
  dict set patch_cells $name [dict create unit $unit master $master pins $connections]
}
set patch_inputs {}
set patch_outputs {}
foreach {all direction port} [regexp -all -inline {\m(input|output)\s+wire\s+(\w+)} $patch_text] {
  lappend patch_${direction}s $port
}
if {![dict size $patch_cells]} {
  utl::error FLW 955 "clip: no cell in $::env(CLIP_PATCH)"
}

# taps and sinks, proved on the base's synthesized netlist
set taps {}
set sinks {}
set tap_file [open $::env(CLIP_TAPS)]
foreach line [split [read $tap_file] "\n"] {
  if {[regexp {^tap (\S+) \S+ (\S+) \S+ \S+ \S+ (\S+)$} $line -> name net proof]} {
    if {$proof ne "proved"} {
      utl::error FLW 956 "clip: tap $name is not proved ($proof)"
    }
    dict set taps $name $net
  } elseif {[regexp {^sink (\S+) \S+ (\S+) (\S+) } $line -> name inst pin]} {
    dict set sinks $name [list $inst $pin]
  }
}
close $tap_file
foreach port $patch_inputs {
  if {$port ni {clk_core} && ![dict exists $taps $port]} {
    utl::error FLW 957 "clip: patch input $port has no proved tap"
  }
}

# the patch's pins by net, and the points that are known from the base
set net_pins [dict create]
dict for {name cell} $patch_cells {
  dict for {pin net} [dict get $cell pins] {
    dict lappend net_pins $net [list $name $pin]
  }
}
set fixed_points [dict create]
dict for {port net} $taps {
  if {[dict exists $sinks $port]} {
    lassign [dict get $sinks $port] inst pin
    dict set fixed_points $port [clip::center [clip::find_inst $inst]]
    dict set fixed_points ${port}_patched [clip::center [clip::find_inst $inst]]
  } else {
    dict set fixed_points $port [clip::net_point [clip::find_net $net]]
  }
}

# Fill stays as it is: no cell moves, so the base layers are unchanged.
global_route -start_incremental

# Spares by nearness: each patch cell, the one with most known neighbours
# first, takes the nearest free spare of its type to the centre of the taps,
# sinks and placed patch cells on its nets. Each gate so stands next to the
# taps it reads, and only the product's saturation crosses from the product
# unit to the load enable next to the sequencer. Mapping each unit's gates
# into its own spare group instead sent three wires of about 1 mm across
# the die and left a 460 um stub on drain_valid, which broke the antenna
# rule at its clock gate (203.47 against 200).
set placed [dict create]
while {[dict size $placed] < [dict size $patch_cells]} {
  set choice ""
  set choice_points {}
  dict for {name cell} $patch_cells {
    if {[dict exists $placed $name]} {
      continue
    }
    # A flop stands by the gate that drives its D once that gate is placed:
    # its Q side has the rest of the cycle. Placed between its D gate and
    # its Q loads, release 1.4's metric_capture left the D gate, an a21oi_1,
    # to drive 575 um with a late tap and the new path at -0.920 ns.
    set flop [expr {[dict get $cell master] eq "sg13g2_sdfrbp_1"}]
    set points {}
    foreach d_only [expr {$flop ? {1 0} : {0}}] {
      dict for {pin net} [dict get $cell pins] {
        if {$net eq "clk_core" || $flop && $pin eq "RESET_B" || $d_only && $pin ne "D"} {
          continue
        }
        if {[dict exists $fixed_points $net]} {
          lappend points [dict get $fixed_points $net]
        }
        foreach other [dict get $net_pins $net] {
          lassign $other other_name
          if {$other_name ne $name && [dict exists $placed $other_name]} {
            lappend points [clip::center [dict get $placed $other_name]]
          }
        }
      }
      if {[llength $points]} {
        break
      }
    }
    if {$choice eq "" || [llength $points] > [llength $choice_points]} {
      set choice $name
      set choice_points $points
    }
  }
  if {![llength $choice_points]} {
    utl::error FLW 958 "clip: patch cell $choice has no known neighbour"
  }
  set x 0
  set y 0
  foreach point $choice_points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  set target [list [expr {$x / [llength $choice_points]}] [expr {$y / [llength $choice_points]}]]
  set spare [clip::take [dict get $patch_cells $choice master] $target $choice]
  dict set placed $choice $spare
  utl::info FLW 959 "clip: $choice on [$spare getName] at [format %.0f [expr {[lindex [clip::center $spare] 0] / double($dbu)}]] [format %.0f [expr {[lindex [clip::center $spare] 1] / double($dbu)}]] um"
}

# nets of the patch
# A flop's Q stays on its scan chain net and takes the patch loads there.
set patch_nets [dict create]
dict for {net pins} $net_pins {
  if {$net eq "clk_core" || [dict exists $taps $net] && ![dict exists $sinks $net]} {
    continue
  }
  set drivers {}
  foreach entry $pins {
    lassign $entry name pin
    set iterm [[dict get $placed $name] findITerm $pin]
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[dict exists $sinks $net]} {
    # the sink's D net, behind its hold cells, feeds the patch in place of the sink
    lassign [dict get $sinks $net] inst pin
    dict set patch_nets $net [[[clip::find_inst $inst] findITerm $pin] getNet]
    continue
  }
  if {[llength $drivers] != 1} {
    utl::error FLW 960 "clip: patch net $net has [llength $drivers] drivers"
  }
  set existing [[lindex $drivers 0] getNet]
  if {$existing ne "NULL" && ![clip::is_tie_net $existing]} {
    dict set patch_nets $net $existing
  } else {
    dict set patch_nets $net [odb::dbNet_create $block clip_$net]
  }
}

# connections
set new_loads {}
dict for {name cell} $patch_cells {
  set spare [dict get $placed $name]
  dict for {pin net} [dict get $cell pins] {
    if {$net eq "clk_core"} {
      continue
    }
    set iterm [$spare findITerm $pin]
    if {[dict exists $patch_nets $net]} {
      set target [dict get $patch_nets $net]
    } elseif {[dict exists $taps $net]} {
      set target [clip::tap_net [clip::find_net [dict get $taps $net]] [clip::center $spare] $name]
    } else {
      utl::error FLW 961 "clip: net $net of $name is neither a tap nor a patch net"
    }
    if {[$iterm getNet] ne $target} {
      clip::attach $iterm $target
    }
    if {[$iterm isInputSignal]} {
      lappend new_loads [list $iterm $name]
    }
  }
}
dict for {port sink} $sinks {
  lassign $sink inst pin
  set iterm [[clip::find_inst $inst] findITerm $pin]
  clip::attach $iterm [dict get $patch_nets ${port}_patched]
  lappend new_loads [list $iterm $inst]
}

# repeaters on long new wires
set repeaters 0
foreach entry $new_loads {
  lassign $entry iterm role
  incr repeaters [clip::repeat $iterm $role]
}
# Hold at the new endpoints, at fast on placement estimates: a spare delay
# cell goes in front of each data pin short of the margin, until none is.
set endpoints {}
dict for {name cell} $patch_cells {
  if {[dict get $cell master] eq "sg13g2_sdfrbp_1"} {
    lappend endpoints [[dict get $placed $name] findITerm D]
  }
}
dict for {port sink} $sinks {
  lassign $sink inst pin
  lappend endpoints [[clip::find_inst $inst] findITerm $pin]
}
set delays 0
for {set pass 0} {$pass < 4} {incr pass} {
  estimate_parasitics -placement
  set short {}
  foreach iterm $endpoints {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set path [find_timing_paths -to $pin -path_delay min -scenes fast]
    if {[llength $path] != 1} {
      error "clip: no hold path to [get_full_name $pin] at fast"
    }
    if {[get_property $path slack] >= $::env(CLIP_HOLD_MARGIN)} {
      continue
    }
    # The delay goes where the short path enters the patch: the first input
    # of a spare on it past the start, so that the other paths to the
    # endpoint keep their setup slack.
    set entry $iterm
    set start_cell [get_full_name [get_cells -of_objects [get_property [lindex [get_property $path points] 0] pin]]]
    foreach point [get_property $path points] {
      set point_pin [get_property $point pin]
      set cell [get_full_name [get_cells -of_objects $point_pin]]
      if {[get_property $point_pin direction] eq "input" && $cell ne $start_cell && [dict exists $clip::used $cell]} {
        set entry [[$block findInst $cell] findITerm [get_property $point_pin lib_pin_name]]
        break
      }
    }
    if {$entry ni $short} {
      lappend short $entry
    }
    utl::info FLW 963 "clip: hold [format %.3f [get_property $path slack]] ns at [get_full_name $pin],\
      a delay cell goes in front of [[$entry getInst] getName]/[[$entry getMTerm] getName]"
  }
  if {![llength $short]} {
    break
  }
  foreach iterm $short {
    set cell [clip::take sg13g2_dlygate4sd3_1 [clip::center [$iterm getInst]] "hold [[$iterm getInst] getName]"]
    set next [odb::dbNet_create $block clip_[$cell getName]]
    clip::attach [$cell findITerm A] [$iterm getNet]
    clip::attach $iterm $next
    clip::attach [$cell findITerm X] $next
    incr delays
  }
}
if {$pass == 4} {
  error "clip: hold still short after $delays delay cells"
}

dict for {name role} $clip::used {
  [$block findInst $name] setDoNotTouch 1
}
utl::info FLW 962 "clip: [dict size $placed] patch cells, $repeaters repeaters and $delays delay cells on spares, [dict size $clip::changed_nets] nets changed"

# wires of the changed nets, then routing
dict for {name net} $clip::changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/clip_congestion.rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/clip_route_drc.rpt \
  -or_seed $::env(OR_SEED) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args
set drc_after [drt::detailed_route_num_drvs]
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/clip_antennas.log]
if {![design_is_routed -verbose]} {
  write_db $::env(RESULTS_DIR)/6_1_fill-failed.odb
  error "clip: the design has unrouted nets"
}

# record of the patch
set record [open $::env(REPORTS_DIR)/clip_spares.txt w]
dict for {name role} $clip::used {
  set inst [$block findInst $name]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
    }
  }
  puts $record "$name [[$inst getMaster] getName] {$role} [join $pins { }]"
}
close $record
set record [open $::env(REPORTS_DIR)/clip_nets.txt w]
dict for {name net} $clip::changed_nets {
  puts $record $name
}
close $record

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

source $::env(REPO_DIR)/flow/clip_extract.tcl
puts "clip after: $drc_after router violations, $antenna_nets antenna nets"
# nets over the antenna rule go to flow/clip_antenna.tcl
set left [open $::env(RESULTS_DIR)/clip_antenna_left.txt w]
puts $left $antenna_nets
close $left
