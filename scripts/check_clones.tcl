proc fail {message} {
  puts "check_clones: FAIL: $message"
  exit 1
}

if {![info exists ::env(CLONE_DB)] || ![file exists $::env(CLONE_DB)]} {
  fail "CLONE_DB must name a placed or routed database"
}
set database $::env(CLONE_DB)
set lane_limit 8
set shown 12
set near_um 100
read_db $database
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && ([$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE_N] ne "NULL"
    || [$master findMTerm GATE] ne "NULL") && [$master findMTerm Q] ne "NULL"}]
}

proc is_pass_cell {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc name_mask {inst} {
  if {[regexp {u_lanes[./]g_lane\\?\[([0-9]+)\\?\]} [$inst getName] -> lane]} {
    return [expr {1 << $lane}]
  }
  return 0
}

proc load_pins {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# lanes of the registers that a cell feeds, through logic
proc forward_mask {inst} {
  global forward
  if {[dict exists $forward $inst]} {
    return [dict get $forward $inst]
  }
  dict set forward $inst 0
  set mask [name_mask $inst]
  if {!$mask && ![is_register $inst] && [[$inst getMaster] getType] eq "CORE"} {
    foreach net [output_nets $inst] {
      foreach load [load_pins $net] {
        if {[[$load getMTerm] getName] ne "SCD"} {
          set mask [expr {$mask | [forward_mask [$load getInst]]}]
        }
      }
    }
  }
  dict set forward $inst $mask
  return $mask
}

# {lanes, how found} of one load: its own name, else the lanes it feeds,
# else the lanes that drive its other inputs, as for a leg of a mux between
# lanes
proc load_mask {iterm} {
  set inst [$iterm getInst]
  set mask [name_mask $inst]
  if {$mask || [is_register $inst]} {
    return [list $mask name]
  }
  set mask [forward_mask $inst]
  if {$mask} {
    return [list $mask fanout]
  }
  foreach other [$inst getITerms] {
    if {$other eq $iterm || ![$other isInputSignal] || [$other getNet] eq "NULL"} {
      continue
    }
    set mask [expr {$mask | [driver_mask [$other getNet]]}]
  }
  return [list $mask fanin]
}

# lanes named by the driver of a net, back through buffers, inverters and
# delay cells, which carry their driver's lane: repair buffers (place*,
# rebuffer*, the ECO's) have names of their own and stand between a lane's
# gates. On ECO round 3's database a merged gate of drain_select[8]
# (_41256_) took lane 8 only through two such buffers, and without this the
# register was counted in all eleven lanes that its gates touch.
proc driver_mask {net {depth 0}} {
  set mask 0
  foreach source [$net getITerms] {
    if {![$source isOutputSignal]} {
      continue
    }
    set inst [$source getInst]
    set mask [expr {$mask | [name_mask $inst]}]
    if {!$mask && $depth < 8 && [is_pass_cell $inst]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set mask [expr {$mask | [driver_mask [$input getNet] [expr {$depth + 1}]]}]
        }
      }
    }
  }
  return $mask
}

# {load pin, lanes, how found} for each load of a net, through buffers and
# inverters. The scan input is used only in shift mode and belongs to no lane.
proc leaves {net} {
  set found {}
  foreach load [load_pins $net] {
    set inst [$load getInst]
    if {[[$load getMTerm] getName] eq "SCD"} {
      continue
    }
    if {[is_pass_cell $inst]} {
      foreach output [output_nets $inst] {
        lappend found {*}[leaves $output]
      }
    } else {
      lappend found [list $load {*}[load_mask $load]]
    }
  }
  return $found
}

proc lanes {mask} {
  set found {}
  for {set lane 0} {$mask >> $lane} {incr lane} {
    if {($mask >> $lane) & 1} {
      lappend found $lane
    }
  }
  return $found
}

proc ranges {mask} {
  set text {}
  set start -1
  set previous -2
  foreach lane [concat [lanes $mask] -1] {
    if {$lane != $previous + 1} {
      if {$start >= 0} {
        lappend text [expr {$start == $previous ? $start : "$start-$previous"}]
      }
      set start $lane
    }
    set previous $lane
  }
  return [expr {[llength $text] ? [join $text ","] : "-"}]
}

proc register_loads {inst} {
  set found {}
  foreach net [output_nets $inst] {
    lappend found {*}[leaves $net]
  }
  return $found
}

# centre of a cell in um
proc centre {inst} {
  global micron
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
}

proc half_perimeter {points} {
  if {![llength $points]} {
    return 0
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# {lanes, loads, lanes before merged mux legs are resolved, span in um}
# Synthesis merges the legs of the drain mux of two lanes into one
# and-or-invert gate, whose drivers then name both lanes. Where all such legs of a
# register share one lane, that lane is the one the register serves.
proc common_lane {leaves} {
  set common -1
  foreach leaf $leaves {
    lassign $leaf load mask kind
    if {$kind eq "fanin" && $mask} {
      set common [expr {$common & $mask}]
    }
  }
  return $common
}

proc summary {inst} {
  set leaves [register_loads $inst]
  set common [common_lane $leaves]
  set mask 0
  set raw 0
  set points {}
  foreach leaf $leaves {
    lassign $leaf load leaf_mask kind
    set raw [expr {$raw | $leaf_mask}]
    if {$kind eq "fanin" && $common > 0} {
      set leaf_mask [expr {$leaf_mask & $common}]
    }
    set mask [expr {$mask | $leaf_mask}]
    if {$leaf_mask} {
      lappend points [centre [$load getInst]]
    }
  }
  return [list $mask [llength $leaves] $raw [half_perimeter $points]]
}

proc outline {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}
proc box_text {box} {
  return [format "%.0f-%.0f, %.0f-%.0f" [lindex $box 0] [lindex $box 2] [lindex $box 1] [lindex $box 3]]
}
proc distance {point box} {
  lassign $point x y
  lassign $box x0 y0 x1 y1
  set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
  set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
  return [expr {$dx + $dy}]
}

# distance from a gate to the nearest cell of the lanes in mask that drives it
proc driver_distance {gate point mask} {
  set best ""
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach source [[$iterm getNet] getITerms] {
      if {[$source isOutputSignal] && ([name_mask [$source getInst]] & $mask)} {
        set reach [expr {abs([lindex [centre [$source getInst]] 0] - [lindex $point 0])
          + abs([lindex [centre [$source getInst]] 1] - [lindex $point 1])}]
        set best [expr {$best eq "" ? $reach : min($best, $reach)}]
      }
    }
  }
  return [expr {$best eq "" ? -1 : $best}]
}

# reStructuredText simple table
proc table {header rows} {
  set widths [lmap title $header {string length $title}]
  foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] " "]
  set format [join [lmap width $widths {string cat %- $width s}] " "]
  set lines [list $rule [string trimright [format $format {*}$header]] $rule]
  foreach row $rows {
    lappend lines [string trimright [format $format {*}$row]]
  }
  lappend lines $rule
  return [join $lines \n]
}

set forward [dict create]
set registers {}
foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    lappend registers $inst
  }
}
if {![llength $registers]} {
  fail "no register in $database"
}

# The bad case hands one load in a further lane from an original to its
# first copy, so that the copy drives one lane more than it should.
if {[info exists ::env(CLONE_FAULT)] && $::env(CLONE_FAULT)} {
  set moved 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers] {
    if {$moved || ![regexp {^(.*)_copy[0-9]+$} [$inst getName] -> original]} {
      continue
    }
    set source [$block findInst $original]
    lassign [summary $inst] copy_mask
    if {$source eq "NULL" || !$copy_mask} {
      continue
    }
    foreach leaf [register_loads $source] {
      lassign $leaf load mask
      if {[llength [lanes $mask]] == 1 && !($mask & $copy_mask)} {
        $load disconnect
        $load connect [[$inst findITerm Q] getNet]
        puts "fault: [[$load getInst] getName]/[[$load getMTerm] getName] in lane [lanes $mask] moved from $original to [$inst getName]"
        set moved 1
        break
      }
    }
  }
  if {!$moved} {
    fail "CLONE_FAULT found no copy to load with a further lane"
  }
}

# lanes of every register
set rows {}
set copies {}
set merged {}
foreach inst $registers {
  lassign [summary $inst] mask count raw span
  set row [list [llength [lanes $mask]] [$inst getName] [ranges $mask] $count [format %.0f $span]]
  if {$raw != $mask} {
    lappend merged $inst
  }
  if {$mask} {
    lappend rows $row
  }
  if {[regexp {_copy[0-9]+$} [$inst getName]]} {
    lappend copies $row
  }
}
set rows [lsort -integer -decreasing -index 0 [lsort -index 1 $rows]]

# lane outlines from the cells that carry a lane's name
set lane_points [dict create]
foreach inst [$block getInsts] {
  set mask [name_mask $inst]
  if {$mask} {
    dict lappend lane_points [lindex [lanes $mask] 0] [centre $inst]
  }
}
set lane_box [dict create]
set array_points {}
dict for {lane points} $lane_points {
  dict set lane_box $lane [outline $points]
  lappend array_points {*}$points
}
set array_box [outline $array_points]

# report
set commit [exec git -C [file dirname [info script]]/.. log -1 --format=%h]
set changes [exec git -C [file dirname [info script]]/.. status --porcelain --untracked-files=no]
set title "Lane loads of replicated registers"
set report [list $title [string repeat = [string length $title]] ""]
lappend report "Database ``$database``, written [clock format [file mtime $database] -format {%Y-%m-%d %H:%M}]"
lappend report "(md5 [string range [lindex [exec md5sum $database] 0] 0 11])."
lappend report "Checked by scripts/check_clones.tcl at commit $commit[expr {$changes eq "" ? "" : " with local changes"}]."
lappend report "The lane limit is $lane_limit."
lappend report "" "Lanes of a load" [string repeat - 15] ""
lappend report "A register's loads are the input pins that its output reaches through"
lappend report "buffers, inverters and delay cells. The scan input of a flop is no load,"
lappend report "because only shift mode uses it. Each load is given lanes by the first of"
lappend report "these rules that finds one:" ""
lappend report {#. the lane in the cell's own name (u_lanes.g_lane[i]), which flat}
lappend report "   synthesis keeps for every register and most gates of a lane,"
lappend report "#. the lanes of the named cells that the cell feeds through logic,"
lappend report "#. the lanes of the named cells that drive the cell's other inputs,"
lappend report "   back through buffers, inverters and delay cells, as for a leg of the"
lappend report "   drain mux."
lappend report ""
lappend report "Synthesis merges the drain-mux legs of two lanes into one and-or-invert"
lappend report "gate, which rule 3 gives both lanes. Where every such gate of a"
lappend report "register shares one lane, the register is counted in that lane alone. A"
lappend report "register's span is the half perimeter of the centres of its lane loads."

# copies beside their originals
set copy_rows {}
set originals {}
foreach row [lsort -index 1 $copies] {
  regexp {^(.*)_copy[0-9]+$} [lindex $row 1] -> original
  if {$original ni $originals} {
    lappend originals $original
    set source [$block findInst $original]
    if {$source eq "NULL"} {
      lappend copy_rows [list ``$original`` missing - - -]
    } else {
      lassign [summary $source] mask count raw span
      lappend copy_rows [list ``$original`` [llength [lanes $mask]] [ranges $mask] $count [format %.0f $span]]
    }
  }
  lassign $row count name text loads span
  lappend copy_rows [list ``$name`` $count $text $loads $span]
}
lappend report "" "Copies" [string repeat - 6] ""
lappend report "[llength $copies] copies of [llength $originals] registers, each original followed by its copies:" ""
lappend report [table {register lanes "lane list" loads "span um"} $copy_rows]

set counts [dict create]
foreach row $rows {
  dict incr counts [lindex $row 0]
}
set others {}
foreach row $rows {
  set name [lindex $row 1]
  if {[lindex $row 0] < 2 || [regexp {_copy[0-9]+$} $name] || $name in $originals || [llength $others] >= $shown} {
    continue
  }
  lassign $row count name text loads span
  lappend others [list ``$name`` $count $text $loads $span]
}
lappend report "" "Other registers" [string repeat - 15] ""
lappend report "Registers by the number of lanes that they drive:" ""
lappend report [table {lanes registers} [lmap lanes [lsort -integer -decreasing [dict keys $counts]] {list $lanes [dict get $counts $lanes]}]]
if {[llength $others]} {
  lappend report "" "Registers that drive more than one lane and are neither copies nor originals:" ""
  lappend report [table {register lanes "lane list" loads "span um"} $others]
}

# merged drain-mux gates
# Each merged gate is measured against the outline of the lane that it
# serves and against the cells of both lanes that drive it.
set merged_rows {}
set gate_lines {}
set widest_raw 0
set outside_count 0
set gate_count 0
set furthest_outside 0
set furthest_own 0
set furthest_partner 0
set furthest_nearer 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $merged] {
  set leaves [register_loads $inst]
  set common [common_lane $leaves]
  set own [lindex [lanes $common] 0]
  set raw 0
  set points {}
  set partners 0
  set outside 0
  set own_reach 0
  foreach leaf $leaves {
    lassign $leaf load mask kind
    set raw [expr {$raw | $mask}]
    if {$kind ne "fanin" || !$mask} {
      continue
    }
    set gate [$load getInst]
    set point [centre $gate]
    lappend points $point
    set partner [expr {$mask & ~$common}]
    if {!$partner} {
      continue
    }
    set partners [expr {$partners | $partner}]
    set from_lane [distance $point [dict get $lane_box $own]]
    set from_own [driver_distance $gate $point $common]
    set from_partner [driver_distance $gate $point $partner]
    set outside [expr {max($outside, $from_lane)}]
    set own_reach [expr {max($own_reach, $from_own)}]
    set furthest_partner [expr {max($furthest_partner, $from_partner)}]
    set furthest_nearer [expr {max($furthest_nearer, min($from_own, $from_partner))}]
    if {$from_lane > 0} {
      incr outside_count
    }
    incr gate_count
    lappend gate_lines [format "%-4d %-5s %-10s %-16s %7.1f %7.1f %7.0f %7.0f %7.0f" $own [ranges $partner] \
      [$gate getName] [[$gate getMaster] getName] {*}$point $from_lane $from_own $from_partner]
  }
  set widest_raw [expr {max($widest_raw, [llength [lanes $raw]])}]
  set furthest_outside [expr {max($furthest_outside, $outside)}]
  set furthest_own [expr {max($furthest_own, $own_reach)}]
  set own_box [dict get $lane_box $own]
  lappend merged_rows [list ``[$inst getName]`` $own [llength $points] [llength [lanes $raw]] [ranges $partners] \
    [format %.0f [half_perimeter $points]] [format %.0f [half_perimeter [list [lrange $own_box 0 1] [lrange $own_box 2 3]]]] \
    [format %.0f $outside] [format %.0f $own_reach]]
}

lappend report "" "Merged drain-mux gates" [string repeat - 22] ""
if {![llength $merged]} {
  lappend report "No register drives a gate merged across lanes."
} else {
  set array_span [half_perimeter [list [lrange $array_box 0 1] [lrange $array_box 2 3]]]
  lappend report "[llength $merged] registers drive drain-mux gates merged across lanes. Counted on"
  lappend report "every lane that such a gate touches, they reach up to $widest_raw lanes. The merged"
  lappend report "gates are [join [lsort -unique [lmap line $gate_lines {lindex $line 3}]] {, }]."
  lappend report ""
  lappend report "The cells of the lanes are placed bit by bit across a shared array of"
  lappend report "[box_text $array_box] um (x, y; [format %.0f $array_span] um in half perimeter), so each"
  lappend report "lane's outline covers much of it. The table gives for each register its own"
  lappend report "lane, its mux-leg loads, the lanes counted before the shared lane is taken,"
  lappend report "the lanes its merged gates share, the half perimeter of its mux-leg loads"
  lappend report "and of its own lane's cells, the furthest merged gate's distance outside"
  lappend report "the own lane's outline, and the furthest merged gate's distance from the"
  lappend report "nearest cell of its own lane that drives it (x plus y, um)."
  lappend report ""
  lappend report [table {register lane loads "lanes before" "merged with" "loads um" "lane um" "outside um" "driver um"} $merged_rows]
  lappend report ""
  lappend report "$outside_count of $gate_count merged gates lie outside their own lane's outline, the"
  lappend report "furthest by [format %.0f $furthest_outside] um. No merged gate is further than [format %.0f $furthest_own] um from the"
  lappend report "nearest cell of its own lane that drives it, or [format %.0f $furthest_partner] um from that of the"
  lappend report "other lane. Each lies within [format %.0f $furthest_nearer] um of a driving cell of one of its"
  lappend report "two lanes."
  lappend report ""
  set wider {}
  set ratio 0
  foreach row $merged_rows {
    set ratio [expr {max($ratio, [lindex $row 5] / double([lindex $row 6]))}]
    if {[lindex $row 7] > $near_um} {
      lappend wider [lindex $row 0]
    }
  }
  if {![llength $wider]} {
    lappend report "Every merged gate lies within $near_um um of the outline of the lane that its"
    lappend report "register serves, and the mux-leg loads of a register span at most"
    lappend report "[format %.0f [expr {100 * ($ratio - 1)}]]% more than the cells of its lane. The merged gates"
    lappend report "therefore add no reach outside the lane that each register serves, and"
    lappend report "call for no copy."
  } else {
    lappend report "The merged gates of [join $wider {, }] lie more than $near_um um outside their own"
    lappend report "lane. Each of these registers would need a copy placed among those gates"
    lappend report "that drives them alone, as the replication stage does for lanes."
  }
  lappend report ""
  lappend report "Every merged gate, with its own lane, the lane it is merged with, its"
  lappend report "centre, its distance outside the own lane's outline and its distance from"
  lappend report "the nearest driving cell of each of the two lanes (um, -1 where a buffer"
  lappend report "stands between):" ""
  lappend report "::" ""
  lappend report [format "  %-4s %-5s %-10s %-16s %7s %7s %7s %7s %7s" lane with gate cell x y outside own other]
  foreach line $gate_lines {
    lappend report "  $line"
  }
}

# limit
set over {}
foreach row $rows {
  if {[lindex $row 0] > $lane_limit} {
    lappend over "[lindex $row 1] ([lindex $row 0] lanes: [lindex $row 2])"
  }
}
set widest [expr {[llength $rows] ? [lindex $rows 0 0] : 0}]
if {[llength $over]} {
  set verdict "check_clones: FAIL: [llength $over] [expr {[llength $over] == 1 ? "register drives" : "registers drive"}] loads in more than $lane_limit lanes ($database)"
} else {
  set verdict "check_clones: PASS: [llength $rows] registers drive lane loads, at most $widest lanes each (limit $lane_limit), [llength $copies] copies ($database)"
}
lappend report "" "Result" [string repeat - 6] "" "::" ""
foreach line $over {
  lappend report "  over: $line"
}
lappend report "  $verdict"

if {[info exists ::env(CLONE_REPORT)] && $::env(CLONE_REPORT) ne ""} {
  set file [open $::env(CLONE_REPORT) w]
  puts $file [join $report \n]
  close $file
  puts "check_clones: report in $::env(CLONE_REPORT)"
} else {
  puts [join $report \n]
}
foreach line $over {
  puts "over: $line"
}
puts $verdict
exit [expr {[llength $over] ? 1 : 0}]
