proc fail {message} {
  puts "integration_figures: FAIL: $message"
  exit 1
}

if {![info exists ::env(INTEGRATION_DB)] || ![file exists $::env(INTEGRATION_DB)]} {
  fail "INTEGRATION_DB must name a routed database"
}
set database $::env(INTEGRATION_DB)
read_db $database
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set data [open $::env(INTEGRATION_DATA) w]

proc um {value} {
  return [format %.3f [expr {$value / $::micron}]]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
puts $data [join [concat die [box_um $die]] \t]
puts $data [join [concat core [box_um $core]] \t]

set sites {}
set row_ys {}
foreach row [$block getRows] {
  set site [$row getSite]
  lappend sites [list [$site getName] [um [$site getWidth]] [um [$site getHeight]]]
  lappend row_ys [lindex [$row getOrigin] 1]
}
set sites [lsort -unique $sites]
if {[llength $sites] != 1} {
  fail "the rows use [llength $sites] kinds of site: $sites"
}
puts $data [join [concat site [lindex $sites 0]] \t]
puts $data [join [list rows [llength [lsort -unique -integer $row_ys]] [llength $row_ys]] \t]

# signal pins
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr boxes
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] == [$die xMin]} {
        set edge west
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
      } elseif {[$box yMin] == [$die yMin]} {
        set edge south
      } elseif {[$box yMax] == [$die yMax]} {
        set edge north
      } else {
        fail "pin $name at [box_um $box] is on no die edge"
      }
      if {$edge in {west east}} {
        set position [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
      } else {
        set position [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
      }
      puts $data [join [list pin $name [string tolower [$bterm getIoType]] $edge $layer $position] \t]
    }
  }
  if {$boxes == 0} {
    fail "port $name has no pin shape"
  }
}

# supply straps
# The TopMetal1 straps of the special wiring must be exactly the block's
# supply pins, because the top connects to the pins and sign-off feeds the
# grid there.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name"
  }
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal1"} {
        lappend straps [box_um $wire]
      }
    }
  }
  if {![llength $straps]} {
    fail "$name has no TopMetal1 strap"
  }
  set pins {}
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "TopMetal1"} {
          lappend pins [box_um $box]
        }
      }
    }
  }
  if {[lsort $straps] ne [lsort $pins]} {
    fail "$name has [llength $straps] TopMetal1 straps and [llength $pins] TopMetal1 pin shapes, which differ"
  }
  foreach strap [lsort -real -index 0 $straps] {
    puts $data [join [concat strap $name TopMetal1 $strap] \t]
  }
}

close $data
puts "integration_figures: layout of $database in $::env(INTEGRATION_DATA)"
