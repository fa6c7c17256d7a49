proc fail {message} {
  puts "check_clones: FAIL: $message"
  exit 1
}

if {![info exists ::env(CLONE_DB)] || ![file exists $::env(CLONE_DB)]} {
  fail "CLONE_DB must name a placed or routed database"
}
set lane_limit 8
set shown 12
read_db $::env(CLONE_DB)
set block [ord::get_db_block]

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
    foreach source [[$other getNet] getITerms] {
      if {[$source isOutputSignal]} {
        set mask [expr {$mask | [name_mask [$source getInst]]}]
      }
    }
  }
  return [list $mask fanin]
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

# {lanes, loads, lanes before merged mux legs are resolved, span in um}
# Synthesis merges the legs of the drain mux of two lanes into one gate
# (a22oi), whose drivers then name both lanes. Where all such legs of a
# register share one lane, that lane is the one the register serves.
proc summary {inst} {
  set leaves [register_loads $inst]
  set common -1
  foreach leaf $leaves {
    lassign $leaf load mask kind
    if {$kind eq "fanin" && $mask} {
      set common [expr {$common & $mask}]
    }
  }
  set mask 0
  set raw 0
  set box {}
  foreach leaf $leaves {
    lassign $leaf load leaf_mask kind
    set raw [expr {$raw | $leaf_mask}]
    if {$kind eq "fanin" && $common > 0} {
      set leaf_mask [expr {$leaf_mask & $common}]
    }
    set mask [expr {$mask | $leaf_mask}]
    if {$leaf_mask} {
      lappend box [[$load getInst] getLocation]
    }
  }
  set span 0
  if {[llength $box]} {
    set xs [lmap point $box {lindex $point 0}]
    set ys [lmap point $box {lindex $point 1}]
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys]
      - [tcl::mathfunc::min {*}$ys]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  }
  return [list $mask [llength $leaves] $raw $span]
}

set forward [dict create]
set registers {}
foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    lappend registers $inst
  }
}
if {![llength $registers]} {
  fail "no register in $::env(CLONE_DB)"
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
set merged 0
set merged_widest 0
foreach inst $registers {
  lassign [summary $inst] mask count raw span
  set row [list [llength [lanes $mask]] [$inst getName] [ranges $mask] $count [format %.0f $span]]
  if {$raw != $mask} {
    incr merged
    set merged_widest [expr {max($merged_widest, [llength [lanes $raw]])}]
  }
  if {$mask} {
    lappend rows $row
  }
  if {[regexp {_copy[0-9]+$} [$inst getName]]} {
    lappend copies $row
  }
}
set rows [lsort -integer -decreasing -index 0 [lsort -index 1 $rows]]

puts "registers driving the most lanes, with the half perimeter of their lane loads"
puts [format "%-6s %-14s %-6s %-8s %s" lanes "" loads span_um register]
foreach row [lrange $rows 0 [expr {$shown - 1}]] {
  lassign $row count name text loads span
  puts [format "%-6d %-14s %-6d %-8s %s" $count $text $loads $span $name]
}

# copies beside their originals
puts "\ncopies made by replication, with their originals"
puts [format "%-6s %-14s %-6s %-8s %s" lanes "" loads span_um register]
set originals {}
foreach row [lsort -index 1 $copies] {
  regexp {^(.*)_copy[0-9]+$} [lindex $row 1] -> original
  if {$original ni $originals} {
    lappend originals $original
    set source [$block findInst $original]
    if {$source eq "NULL"} {
      puts "       $original is missing"
    } else {
      lassign [summary $source] mask count raw span
      puts [format "%-6d %-14s %-6d %-8.0f %s" [llength [lanes $mask]] [ranges $mask] $count $span $original]
    }
  }
  lassign $row count name text loads span
  puts [format "%-6d %-14s %-6d %-8s %s" $count $text $loads $span $name]
}
puts "[llength $copies] copies of [llength $originals] registers"
if {$merged} {
  puts "note: $merged registers drive mux legs merged across lanes, up to $merged_widest lanes before their shared lane is taken"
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
  foreach line $over {
    puts "over: $line"
  }
  puts "check_clones: FAIL: [llength $over] [expr {[llength $over] == 1 ? "register drives" : "registers drive"}] loads in more than $lane_limit lanes ($::env(CLONE_DB))"
  exit 1
}
puts "check_clones: PASS: [llength $rows] registers drive lane loads, at most $widest lanes each (limit $lane_limit), [llength $copies] copies ($::env(CLONE_DB))"
