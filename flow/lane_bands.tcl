# runs in the session of flow/lane_regions.tcl, whose tables are global
if { [info level] > 0 } {
  uplevel #0 [list source [info script]]
  return
}

# the floorplan's blockages again
foreach box $saved_blockages {
  odb::dbBlockage_create $block {*}$box
}

# Each band cell keeps its x from global placement and moves to the middle
# of its band; detailed placement then spreads them over the band's rows.
set moved 0
foreach name [array names band_of] {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set x [expr { max($t0_x0, min($t1_x1 - [$master getWidth], $x)) }]
  if { $band_of($name) == "upper" } {
    set y [expr { ($upper_bottom + $upper_top - [$master getHeight]) / 2 }]
  } else {
    set y [expr { ($lower_bottom + $lower_top - [$master getHeight]) / 2 }]
  }
  $inst setLocation $x $y
  incr moved
}
puts "lane bands: $moved cells moved into the two bands"
