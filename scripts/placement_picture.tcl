read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin [expr { 20 * $dbu }]
set die [$block getDieArea]
set out [open $::env(PICTURE_DATA) w]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] bin $bin"

# cell area by 20 um bin
array set area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if { [$master isBlock] } {
    puts $out "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]"
    continue
  }
  if { [$master isFiller] } {
    continue
  }
  set key "[expr { ([$box xMin] + [$box xMax]) / 2 / $bin }],[expr { ([$box yMin] + [$box yMax]) / 2 / $bin }]"
  if { ![info exists area($key)] } {
    set area($key) 0.0
  }
  set area($key) [expr { $area($key) + double([$box getDX]) * [$box getDY] }]
}
foreach key [array names area] {
  lassign [split $key ,] column row
  puts $out "bin $column $row [expr { $area($key) / (double($bin) * $bin) }]"
}

foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $out
