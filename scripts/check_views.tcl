set views $::env(VIEWS_DIR)
set step $::env(CHECK_STEP)
set root [file dirname [file dirname [file normalize [info script]]]]
set missed {}

proc miss {text} {
  global missed
  lappend missed $text
  puts "MISS $text"
}

proc finish {name} {
  global missed
  if {[llength $missed]} {
    puts "check_views $name: FAIL: [llength $missed] [expr {[llength $missed] == 1 ? "miss" : "misses"}]"
    exit 1
  }
  puts "check_views $name: PASS"
  exit 0
}

proc need {path} {
  if {![file exists $path]} {
    puts "check_views: FAIL: no $path"
    exit 1
  }
}

# abstract against the database, in openroad
if {$step eq "lef"} {
  set lef [expr {[info exists ::env(CHECK_LEF)] ? $::env(CHECK_LEF) : "$views/psync.lef"}]
  need $::env(VIEW_DB)
  need $lef
  read_db $::env(VIEW_DB)
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  read_lef $lef
  set master ""
  foreach lib [[ord::get_db] getLibs] {
    set found [$lib findMaster [$block getName]]
    if {$found ne "NULL"} {
      set master $found
    }
  }
  if {$master eq ""} {
    puts "check_views: FAIL: $lef holds no macro [$block getName]"
    exit 1
  }
  puts "abstract $lef against $::env(VIEW_DB)"

  set die [$block getDieArea]
  set width [expr {[$die dx] / double($micron)}]
  set height [expr {[$die dy] / double($micron)}]
  if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    miss "size: [expr {[$master getWidth] / double($micron)}] x [expr {[$master getHeight] / double($micron)}] um, the die is $width x $height um"
  }
  puts [format "size %.2f x %.2f um" $width $height]

  # signal pins
  # Each pin must sit on the edge that the floorplan gives its port and on
  # the database's own shape.
  set sides {
    fft_* west fwd_* east res_* east ahb_* north clk_* north rst_* north scan_* south test_mode south
  }
  set counts [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
      miss "pins: $name has no pin in the abstract"
      continue
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set expected ""
    foreach {pattern side} $sides {
      if {[string match $pattern $name] && $expected eq ""} {
        set expected $side
      }
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set placed {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend placed [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[lsort $shapes] ne [lsort $placed]} {
      miss "pins: $name is $shapes in the abstract and $placed in the database"
    }
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      set side [expr {$x0 == 0 ? "west" : ($x1 == [$die dx] ? "east" : ($y0 == 0 ? "south" : ($y1 == [$die dy] ? "north" : "inside")))}]
      if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
        miss "pins: $name on $layer, not on Metal2 to Metal5"
      }
      if {$side ne $expected} {
        miss "pins: $name on the $side edge, not on the $expected edge"
      }
      dict lappend counts $side,$layer $name
    }
  }
  foreach key [lsort [dict keys $counts]] {
    lassign [split $key ,] side layer
    puts [format "pins %-6s %-7s %d" $side $layer [llength [dict get $counts $key]]]
  }

  # supply pins and obstructions
  foreach name {VDD VSS} {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
      miss "supply: no $name pin"
      continue
    }
    set layers [dict create]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict incr layers [[$box getTechLayer] getName]
      }
    }
    if {[dict keys $layers] ne "TopMetal1"} {
      miss "supply: $name has shapes on [dict keys $layers], not on TopMetal1 alone"
    }
    puts "supply $name [$mterm getSigType] $layers"
  }
  set obstructed [dict create]
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    dict incr obstructed $layer
    if {$layer in {Metal1 Metal2 Metal3 Metal4 Metal5} && ([$box xMin] != 0 || [$box yMin] != 0
        || [$box xMax] != [$die dx] || [$box yMax] != [$die dy])} {
      miss "obstruction: $layer covers [$box xMin] [$box yMin] [$box xMax] [$box yMax], not the whole die"
    }
  }
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    if {![dict exists $obstructed $layer]} {
      miss "obstruction: none on $layer"
    }
  }
  foreach layer [dict keys $obstructed] {
    if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
      miss "obstruction: [dict get $obstructed $layer] on $layer, outside Metal1 to Metal5"
    }
  }
  puts "obstructions $obstructed"
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "TopMetal2"} {
          miss "TopMetal2: [$mterm getName] has a shape on it"
        }
      }
    }
  }
  finish lef
}

# port timing
# Each port's timing is taken against the clock edge at the block's own
# clock pin, so that the flat block, whose budgets count from the mean
# arrival at its registers, and the view, whose clock ends at the pin, can
# be compared. An input gives its latest and earliest allowed arrival, an
# output its latest and earliest arrival.
proc port_timing {} {
  set found {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
      continue
    }
    if {$direction eq "input" && [sta::is_clock_src [sta::get_port_pin $port]]} {
      lappend found [list $name input clock - -]
      continue
    }
    foreach side {max min} {
      set value ""
      set kind check
      set option [expr {$direction eq "input" ? "-from" : "-to"}]
      foreach path_end [find_timing_paths $option $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        if {$direction eq "input"} {
          set arrival [[[$path_end path] start_path] arrival]
          set time [expr {$side eq "max" ? $arrival + [$path_end slack] : $arrival - [$path_end slack]}]
          set worse [expr {$side eq "max" ? "min" : "max"}]
        } else {
          set time [$path_end data_arrival_time]
          set worse $side
        }
        if {$value eq "" || [tcl::mathfunc::$worse $value $time] != $value} {
          set value $time
          set kind [expr {[$path_end is_path_delay] ? "max_delay" : "check"}]
        }
      }
      lappend found [list $name $direction $side [expr {$value eq "" ? "-" : $value * 1e9}] $kind]
    }
  }
  return $found
}

set corner $::env(CHECK_CORNER)
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$root/flow/psync_func.sdc"}]
set check_dir $views/check
file mkdir $check_dir
set flat_file $check_dir/flat_$corner.tsv

# flat block at one corner, in openroad
if {$step eq "flat"} {
  need $::env(VIEW_DB)
  set suffix [dict get {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}} $corner]
  read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[lindex $suffix 0].lib
  read_db $::env(VIEW_DB)
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && ![info exists loaded($master)]} {
      read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_[lindex $suffix 1].lib
      set loaded($master) 1
    }
  }
  need $views/psync_$corner.spef
  read_spef $views/psync_$corner.spef
  set ::clock_tree_built 1
  read_sdc $sdc
  report_worst_slack -max
  report_worst_slack -min

  set file [open $flat_file w]
  foreach clock {clk_core clk_ahb} {
    puts $file [join [list mean $clock [format %.4f [mean_clock_arrival $clock]]] \t]
  }
  foreach row [port_timing] {
    lassign $row name direction side value kind
    puts $file [join [list port $name $direction $side [expr {$value eq "-" ? "-" : [format %.4f $value]}] $kind] \t]
  }
  close $file
  puts "check_views flat: port timing of $::env(VIEW_DB) at $corner in $flat_file"
  exit 0
}

# Liberty view against the flat block, in sta
set library [expr {[info exists ::env(CHECK_LIB)] ? $::env(CHECK_LIB) : "$views/psync_$corner.lib"}]
set tolerance [expr {[info exists ::env(CHECK_TOLERANCE_NS)] ? $::env(CHECK_TOLERANCE_NS) : 0.25}]
need $library
need $flat_file

set flat [dict create]
set bound [dict create]
set means {}
set widths [dict create]
set file [open $flat_file]
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "mean"} {
    lappend means "[lindex $fields 1] [lindex $fields 2] ns"
    continue
  }
  lassign $fields record name direction side value kind
  dict set flat $name,$side $value
  dict set bound $name,$side [expr {$kind eq "max_delay"}]
  regexp {^([^\[]+)(?:\[([0-9]+)\])?$} $name -> base bit
  set top [expr {[dict exists $widths $base] ? [lindex [dict get $widths $base] 1] : -1}]
  dict set widths $base [list $direction [expr {$bit eq "" ? -1 : max($bit, $top)}]]
}
close $file

# the Liberty cell in a wrapper with the block's own ports
set wrapper $check_dir/psync_view_$corner.v
set file [open $wrapper w]
puts $file "module psync_view ([join [dict keys $widths] {, }]);"
dict for {base info} $widths {
  lassign $info direction top
  puts $file "  $direction [expr {$top >= 0 ? "\[$top:0\] " : ""}]$base;"
}
puts $file "  psync u_psync ([join [lmap base [dict keys $widths] {string cat . $base ( $base )}] {, }]);"
puts $file "endmodule"
close $file

# the cells' Liberty gives the SDC its driving cell
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner].lib
read_liberty $library
read_verilog $wrapper
link_design psync_view
set ::clock_tree_built 1
read_sdc $sdc

# differences by port group
set groups [dict create]
foreach row [port_timing] {
  lassign $row name direction side value kind
  if {$side eq "clock"} {
    continue
  }
  set reference [expr {[dict exists $flat $name,$side] ? [dict get $flat $name,$side] : "absent"}]
  if {$reference eq "absent"} {
    miss "ports: $name is in the view and not in the flat block"
    continue
  }
  if {($value eq "-") != ($reference eq "-")} {
    miss "ports: $name $side is [expr {$value eq "-" ? "untimed" : "timed"}] in the view and [expr {$reference eq "-" ? "untimed" : "timed"}] in the flat block"
    continue
  }
  regexp {^([^\[]+)} $name -> base
  set key [list $base $direction $side]
  if {$value eq "-"} {
    if {![dict exists $groups $key]} {
      dict set groups $key untimed
    }
    continue
  }
  set difference [expr {$value - $reference}]
  if {[dict get $bound $name,$side]} {
    lappend key max_delay
  } elseif {abs($difference) > $tolerance} {
    miss [format "timing: %s %s %s is %.3f ns in the view and %.3f ns in the flat block, %+.3f ns" $name $direction $side $value $reference $difference]
  }
  set worse [expr {($direction eq "input") == ($side eq "max") ? "min" : "max"}]
  if {![dict exists $groups $key] || [dict get $groups $key] eq "untimed"} {
    dict set groups $key [list $reference $value $difference $difference]
  } else {
    lassign [dict get $groups $key] flat_worst view_worst low high
    dict set groups $key [list [tcl::mathfunc::$worse $flat_worst $reference] [tcl::mathfunc::$worse $view_worst $value] \
      [expr {min($low, $difference)}] [expr {max($high, $difference)}]]
  }
}

puts "\nport timing of $library against the flat block at $corner ($flat_file)"
puts "flat mean clock arrival at the registers: [join $means {, }]"
puts "times in ns from the clock edge at the block's clock pin; inputs give the latest (max) and earliest (min) allowed arrival, outputs the latest and earliest arrival"
puts "max_delay marks bits that the flat block bounds by set_max_delay -ignore_clock_latency, which the model can't hold; they are not compared"
puts [format "%-14s %-7s %-4s %9s %9s %17s %s" port dir side flat view "view - flat" note]
foreach key [lsort [dict keys $groups]] {
  lassign $key base direction side note
  set entry [dict get $groups $key]
  if {$entry eq "untimed"} {
    puts [format "%-14s %-7s %-4s %9s %9s %17s %s" $base $direction $side - - - untimed]
    continue
  }
  lassign $entry reference value low high
  # format outside expr, which would read "+0.244" back as a number
  if {abs($high - $low) < 0.0005} {
    set range [format %+.3f $low]
  } else {
    set range [format "%+.3f to %+.3f" $low $high]
  }
  puts [format "%-14s %-7s %-4s %9.3f %9.3f %17s %s" $base $direction $side $reference $value $range $note]
}
puts "tolerance $tolerance ns on the compared bits"
finish "$corner view"
