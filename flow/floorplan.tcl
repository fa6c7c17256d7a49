set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]

# outline in whole sites and rows, and the macro plan, of the configuration
source $::env(FLOORPLAN_PLAN)
set core_width [expr { $core_sites * $site_width }]
set core_height [expr { $core_rows * $row_height }]

# The grid has no ring, so the margin only holds the signal pins and their
# access. 16 sites and 2 rows keep the routing tracks, which start at the die
# origin, on the cells' grid.
set margin_x [expr { 16 * $site_width }]
set margin_y [expr { 2 * $row_height }]

# The flow builds the rows from DIE_AREA and CORE_AREA, so the first pass of
# this script, ahead of that, only hands over the outline.
if { [llength [$block getRows]] == 0 } {
  set die_x [expr { ($core_width + 2 * $margin_x) / double($dbu) }]
  set die_y [expr { ($core_height + 2 * $margin_y) / double($dbu) }]
  set ::env(DIE_AREA) [list 0 0 $die_x $die_y]
  set ::env(CORE_AREA) [list [expr { $margin_x / double($dbu) }] [expr { $margin_y / double($dbu) }] \
    [expr { ($margin_x + $core_width) / double($dbu) }] [expr { ($margin_y + $core_height) / double($dbu) }]]
  puts "psync outline: core $core_sites sites x $core_rows rows, die $die_x x $die_y um"
  return
}

set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
if { [$core dx] != $core_width || [$core dy] != $core_height } {
  utl::error FLW 101 "core is [$core dx] x [$core dy] dbu, the plan has $core_width x $core_height"
}


set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
if { [llength $macros] != [expr { [llength $macro_plan] / 6 }] } {
  utl::error FLW 102 "netlist has [llength $macros] macros, the plan [expr { [llength $macro_plan] / 6 }]"
}

set inside [expr { round(2.0 * $dbu) }]
set placed {}
foreach {pattern master_name x y orient facing} $macro_plan {
  set found {}
  foreach inst $macros {
    if { [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 103 "$pattern matches [llength $found] macros"
  }
  set inst [lindex $found 0]
  set master [$inst getMaster]
  if { [$master getName] != $master_name } {
    utl::error FLW 104 "[$inst getName] is a [$master getName], the plan has $master_name"
  }

  # snap to the site and row grid
  set llx [expr { $core_x + round($x * $dbu / $site_width) * $site_width }]
  set lly [expr { $core_y + round($y * $dbu / $row_height) * $row_height }]
  $inst setOrient $orient
  $inst setLocation $llx $lly
  $inst setPlacementStatus FIRM

  set box [$inst getBBox]
  if { [$box xMin] != $llx || [$box yMin] != $lly } {
    utl::error FLW 105 "[$inst getName] lands at [$box xMin] [$box yMin], not $llx $lly"
  }
  if { [$box xMin] - [$core xMin] < $inside || [$box yMin] - [$core yMin] < $inside
    || [$core xMax] - [$box xMax] < $inside || [$core yMax] - [$box yMax] < $inside } {
    utl::error FLW 106 "[$inst getName] is less than 2 um inside the core"
  }

  # the signal pins must sit on the edge that faces the logic
  set pin_y_min [$box yMax]
  set pin_y_max [$box yMin]
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] != "SIGNAL" } {
      continue
    }
    set pin [$iterm getBBox]
    set pin_y_min [expr { min($pin_y_min, [$pin yMin]) }]
    set pin_y_max [expr { max($pin_y_max, [$pin yMax]) }]
  }
  set edge [expr { $row_height / 2 }]
  if { $pin_y_max - [$box yMin] <= $edge } {
    set side south
  } elseif { [$box yMax] - $pin_y_min <= $edge } {
    set side north
  } else {
    set side mixed
  }
  if { $side != $facing } {
    utl::error FLW 107 "[$inst getName] has its pins on the $side edge, the plan faces them $facing"
  }
  puts [format "macro %-34s %-34s %8.2f %8.2f %s pins %s" [$inst getName] $master_name \
    [expr { ([$box xMin] - $core_x) / double($dbu) }] [expr { ([$box yMin] - $core_y) / double($dbu) }] \
    $orient $side]
  lappend placed $inst
}

# keep-out around every macro
set halo [expr { round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu) }]
foreach inst $placed {
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# Channels narrower than two halos and a 20 um strip of cells, between two
# macros or between a macro and the core edge, get a hard placement blockage:
# the few cells that fit there could only be reached around the macros.
set narrow [expr { 2 * $halo + round(20 * $dbu) }]
set edges [list [list [$core xMin] [$core yMin] [$core xMin] [$core yMax]] \
  [list [$core xMax] [$core yMin] [$core xMax] [$core yMax]] \
  [list [$core xMin] [$core yMin] [$core xMax] [$core yMin]] \
  [list [$core xMin] [$core yMax] [$core xMax] [$core yMax]]]
set boxes {}
foreach inst $placed {
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set blockages 0
foreach first $boxes {
  lassign $first ax0 ay0 ax1 ay1
  foreach second [concat $boxes $edges] {
    if { $second == $first } {
      continue
    }
    lassign $second bx0 by0 bx1 by1
    set x0 [expr { max($ax0, $bx0) }]
    set x1 [expr { min($ax1, $bx1) }]
    set y0 [expr { max($ay0, $by0) }]
    set y1 [expr { min($ay1, $by1) }]
    if { $bx0 >= $ax1 && $bx0 - $ax1 < $narrow && $y1 > $y0 } {
      odb::dbBlockage_create $block $ax1 $y0 $bx0 $y1
      incr blockages
    } elseif { $by0 >= $ay1 && $by0 - $ay1 < $narrow && $x1 > $x0 } {
      odb::dbBlockage_create $block $x0 $ay1 $x1 $by0
      incr blockages
    } elseif { $bx1 <= $ax0 && $ax0 - $bx1 < $narrow && $y1 > $y0 && [lsearch -exact $edges $second] >= 0 } {
      odb::dbBlockage_create $block $bx1 $y0 $ax0 $y1
      incr blockages
    } elseif { $by1 <= $ay0 && $ay0 - $by1 < $narrow && $x1 > $x0 && [lsearch -exact $edges $second] >= 0 } {
      odb::dbBlockage_create $block $x0 $by1 $x1 $ay0
      incr blockages
    }
  }
}
puts "psync floorplan: [llength $placed] macros, $blockages channel blockages"
