source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set misses 0

proc miss { text } {
  global misses
  puts "MISS $text"
  incr misses
}

# constraints that match nothing
# OpenSTA warns and carries on when a query in the SDC finds no object, so
# the warnings are counted while the project's SDC is read.
set unmatched {}
rename sta::sta_warn sta::sta_warn_flow
proc sta::sta_warn { id message } {
  if { [string match "*not found*" $message] } {
    lappend ::unmatched "STA-$id $message"
  }
  sta::sta_warn_flow $id $message
}
foreach sdc $::env(SDC_FILE) {
  read_sdc $sdc
}
rename sta::sta_warn ""
rename sta::sta_warn_flow sta::sta_warn
foreach line $unmatched {
  miss "sdc: $line"
}

# unconstrained endpoints, unclocked registers, loops
with_output_to_variable setup_report { check_setup -verbose }
if { [regexp {There (is|are) (\d+) unconstrained endpoints?} $setup_report -> verb count] } {
  foreach line [lrange [split $setup_report "\n"] 0 20] {
    puts "  $line"
  }
  miss "timing: $count unconstrained endpoints"
}
foreach line [split $setup_report "\n"] {
  if { [regexp {^Warning} $line] && ![regexp {unconstrained endpoint} $line] } {
    miss "timing: $line"
  }
}

# macros
set core [$block getCoreArea]
set site_width 0
set row_height 0
foreach row [$block getRows] {
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  break
}
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if { [lsearch {FIRM LOCKED COVER} [$inst getPlacementStatus]] < 0 } {
    miss "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
    || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    miss "macro $name lies outside the core"
  }
  if { ([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0 } {
    miss "macro $name is off the site and row grid"
  }
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  set first [[lindex $macros $i] getBBox]
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set second [[lindex $macros $j] getBBox]
    if { [$first xMin] < [$second xMax] && [$second xMin] < [$first xMax]
      && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax] } {
      miss "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# supplies
# Cells are not legal yet, so the grid is checked without them and each
# cell's supply pins by their nets.
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      if { $open_supplies < 20 } {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr open_supplies
    }
  }
}
if { $open_supplies > 0 } {
  miss "supply: $open_supplies supply pins are unconnected"
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net -floorplanning } message] } {
    miss "supply: $net grid check failed: $message"
  }
}

puts "check_placed: [llength $macros] macros, $misses misses"
if { $misses > 0 } {
  exit 1
}
