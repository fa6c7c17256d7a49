# the flow sources its hooks inside a procedure, and this script keeps its
# tables at the global level
if { [info level] > 0 } {
  uplevel #0 [list source [info script]]
  return
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# sequential cells end a cone; clock gates pass it on to their flops
proc is_register { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    return 1
  }
  set name [$master getName]
  return [expr { [string match sg13g2_df* $name] || [string match sg13g2_sdf* $name] \
    || [string match sg13g2_dl* $name] && ![string match sg13g2_dlygate* $name] }]
}

proc output_nets { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc input_drivers { inst } {
  set drivers {}
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if { [$driver isOutputSignal] } {
        lappend drivers [$driver getInst]
      }
    }
  }
  return $drivers
}

# Region g holds lanes LANE_REGION_LANES x g and up; the bit above the last
# region stands for every other sink.
set lanes_per_group $::env(LANE_REGION_LANES)
set group_count [expr { 32 / $lanes_per_group }]
set other_bit [expr { 1 << $group_count }]
array set group_of {}
foreach inst [$block getInsts] {
  if { [regexp {^u_lanes\.g_lane\\\[([0-9]+)\\\]\.} [$inst getName] -> lane] } {
    set group_of([$inst getName]) [expr { $lane / $lanes_per_group }]
  }
}
puts "lane regions: [array size group_of] lane cells by name"

# forward mask: the groups that a cell's outputs reach through logic
proc forward_mask { inst } {
  global forward group_of other_bit
  set name [$inst getName]
  if { [info exists forward($name)] } {
    return $forward($name)
  }
  set forward($name) 0
  set mask 0
  foreach net [output_nets $inst] {
    if { [llength [$net getBTerms]] > 0 } {
      set mask [expr { $mask | $other_bit }]
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      if { [info exists group_of([$load getName])] } {
        set mask [expr { $mask | (1 << $group_of([$load getName])) }]
      } elseif { [is_register $load] } {
        set mask [expr { $mask | $other_bit }]
      } else {
        set mask [expr { $mask | [forward_mask $load] }]
      }
    }
  }
  set forward($name) $mask
  return $mask
}

proc single_group { mask } {
  global group_count
  for { set group 0 } { $group < $group_count } { incr group } {
    if { $mask == (1 << $group) } {
      return $group
    }
  }
  return -1
}

# registers whose loads lie in one group join it, until no more do
for { set round 0 } { $round < 4 } { incr round } {
  array unset forward
  set joined 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [info exists group_of($name)] || ![is_register $inst] || [[$inst getMaster] isBlock] } {
      continue
    }
    set group [single_group [forward_mask $inst]]
    if { $group >= 0 } {
      set group_of($name) $group
      incr joined
    }
  }
  puts "lane regions: round $round, $joined registers join a group"
  if { $joined == 0 } {
    break
  }
}
array unset forward
set logic 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [info exists group_of($name)] || [is_register $inst] || [[$inst getMaster] getType] != "CORE" } {
    continue
  }
  set group [single_group [forward_mask $inst]]
  if { $group >= 0 } {
    set group_of($name) $group
    incr logic
  }
}
puts "lane regions: $logic logic cells join a group by their loads"

# backward mask: the groups whose registers feed a cell through logic, for
# the first level of the drain mux
proc backward_mask { inst } {
  global backward group_of
  set name [$inst getName]
  if { [info exists backward($name)] } {
    return $backward($name)
  }
  set backward($name) 0
  set mask 0
  foreach driver [input_drivers $inst] {
    if { [info exists group_of([$driver getName])] && [is_register $driver] } {
      set mask [expr { $mask | (1 << $group_of([$driver getName])) }]
    } elseif { ![is_register $driver] } {
      set mask [expr { $mask | [backward_mask $driver] }]
    }
  }
  set backward($name) $mask
  return $mask
}

set drain 0
set crossing {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [info exists group_of($name)] || [is_register $inst] || [[$inst getMaster] getType] != "CORE" } {
    continue
  }
  set mask [backward_mask $inst]
  set group [single_group $mask]
  if { $group >= 0 } {
    set group_of($name) $group
    incr drain
  } elseif { $mask != 0 } {
    lappend crossing $inst
  }
}
puts "lane regions: $drain logic cells join a group by their drivers, [llength $crossing] combine groups"

# bands: bank read registers and the selections between the two banks of a row
array set band_of {}
foreach inst [$block getInsts] {
  if { [regexp {^u_table\.u_bank([0-3])\.rdata} [$inst getName] -> bank] } {
    set band_of([$inst getName]) [expr { $bank < 2 ? "upper" : "lower" }]
  }
}
proc bank_rows { inst } {
  global rows band_of
  set name [$inst getName]
  if { [info exists rows($name)] } {
    return $rows($name)
  }
  set rows($name) {}
  set result {}
  foreach driver [input_drivers $inst] {
    if { [info exists band_of([$driver getName])] && [is_register $driver] } {
      lappend result $band_of([$driver getName])
    } elseif { ![is_register $driver] } {
      lappend result {*}[bank_rows $driver]
    }
  }
  set rows($name) [lsort -unique $result]
  return $rows($name)
}
set selections 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [is_register $inst] || [[$inst getMaster] getType] != "CORE" } {
    continue
  }
  set row [bank_rows $inst]
  if { [llength $row] == 1 } {
    set band_of($name) $row
    incr selections
  }
}
puts "lane regions: [array size band_of] band cells, $selections of them selections"

# macros by query
proc macro_inst { pattern } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] } {
      return $inst
    }
  }
  utl::error FLW 301 "no macro matches $pattern"
}
proc box_of { inst } {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set bank0 [macro_inst u_table?u_bank0?u_macro]
lassign [box_of $bank0] t0_x0 t0_y0 t0_x1 t0_y1
lassign [box_of [macro_inst u_table?u_bank1?u_macro]] t1_x0 t1_y0 t1_x1 t1_y1
lassign [box_of [macro_inst u_table?u_bank2?u_macro]] t2_x0 t2_y0 t2_x1 t2_y1
set halo [[$bank0 getHalo] xMin]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Global placement counts the floorplan's blockages into every region's
# fixed area wherever they lie, which leaves a region smaller than them no
# room at all. flow/lane_bands.tcl puts them back after global placement,
# and detailed placement moves out whatever landed on them.
set saved_blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend saved_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}
puts "lane regions: [llength $saved_blockages] floorplan blockages held back from global placement"

# Bands of five rows in front of the pin edges of the two table rows hold
# the bank read registers and the selection between the banks of a row, so
# that the pairs meet on horizontal wires and only one word per row runs down
# the channel. A region this thin does not converge in global placement, so
# flow/lane_bands.tcl moves the band cells in after it, and detailed
# placement makes room.
set band_height [expr { 5 * $row_height }]
set upper_top [expr { $t0_y0 - $halo }]
set upper_bottom [expr { $upper_top - $band_height }]
set lower_bottom [expr { $t2_y1 + $halo }]
set lower_top [expr { $lower_bottom + $band_height }]

# Each group of eight lanes gets a column of the lane array between the
# bands, in the order of its bits along the banks. The columns fill the
# channel from the west part to the metric store, so that the logic shared
# by the lanes stands west and east of the array. With fewer lanes a region,
# a column holds its regions one above the other, with a strip between them
# for the logic that serves several of them.
set array_x0 [expr { round($::env(LANE_ARRAY_X0) * $dbu) }]
set column_width [expr { round($::env(LANE_COLUMN_WIDTH) * $dbu) }]
set strip [expr { round($::env(LANE_REGION_STRIP) * $dbu) }]
set array_bottom [expr { $lower_top + $row_height }]
set array_top [expr { $upper_bottom - $row_height }]
set slots [expr { 8 / $lanes_per_group }]
set slot_height [expr { ($array_top - $array_bottom) / $slots }]
for { set group 0 } { $group < $group_count } { incr group } {
  set column [expr { $group / $slots }]
  set slot [expr { $group % $slots }]
  set x0 [expr { $array_x0 + $column * $column_width }]
  set x1 [expr { $x0 + $column_width }]
  set y0 [expr { $array_bottom + $slot * $slot_height + ($slot > 0 ? $strip / 2 : 0) }]
  set y1 [expr { $array_bottom + ($slot + 1) * $slot_height - ($slot < $slots - 1 ? $strip / 2 : 0) }]
  set region [odb::dbRegion_create $block lanes_$group]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set columns($group) [odb::dbGroup_create $region lanes_$group]
  set capacity($group) [expr { double($x1 - $x0) * ($y1 - $y0) / ($dbu * $dbu) }]
}
foreach name [array names group_of] {
  if { ![info exists band_of($name)] } {
    $columns($group_of($name)) addInst [$block findInst $name]
  }
}

# areas
for { set group 0 } { $group < $group_count } { incr group } {
  set area($group) 0.0
  set count($group) 0
}
foreach name [array names group_of] {
  if { [info exists band_of($name)] } {
    continue
  }
  set master [[$block findInst $name] getMaster]
  set group $group_of($name)
  set area($group) [expr { $area($group) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  incr count($group)
}
for { set group 0 } { $group < $group_count } { incr group } {
  puts [format "lane regions: region %d, %d cells, %.0f um2, %.1f%% of its %.0f um2" $group $count($group) \
    $area($group) [expr { 100.0 * $area($group) / $capacity($group) }] $capacity($group)]
}

# The product's last stage (rows_q, the two 26-bit adders, sum_q, and the
# narrowing and clip logic behind it) gets a region of its own just west of
# the lane array, under the PA buffer's halo. Without it the narrowing and
# clip logic, which reads every sum bit, holds the 52 sum registers in one
# cluster near prod_shift and the register file, while each ripple-carry
# adder follows its rows_q registers down the west zone, up to 500 um away.
if { [info exists ::env(PRODUCT_REGION_FILL)] && $::env(PRODUCT_REGION_FILL) ne "" } {
  proc product_cone { inst direction } {
    global product_cells group_of band_of
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
        continue
      }
      if { $direction == "back" && (![$iterm isInputSignal] || ([is_register $inst] && [[$iterm getMTerm] getName] != "D")) } {
        continue
      }
      if { $direction == "forward" && ![$iterm isOutputSignal] } {
        continue
      }
      foreach other [$net getITerms] {
        if { $direction == "back" ? ![$other isOutputSignal] : ![$other isInputSignal] } {
          continue
        }
        set next [$other getInst]
        set next_name [$next getName]
        if { [is_register $next] || [[$next getMaster] getType] != "CORE" || [info exists product_cells($next_name)]
             || [info exists group_of($next_name)] || [info exists band_of($next_name)] } {
          continue
        }
        set product_cells($next_name) 1
        product_cone $next $direction
      }
    }
  }

  array set product_cells {}
  set sums {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [is_register $inst] && [regexp {^u_product\.(re|im)_(rows|sum)_q} $name -> part stage] } {
      set product_cells($name) 1
      if { $stage == "sum" } {
        lappend sums $inst
      }
    }
  }
  foreach inst $sums {
    product_cone $inst back
    product_cone $inst forward
  }

  set product_area 0.0
  foreach name [array names product_cells] {
    set master [[$block findInst $name] getMaster]
    set product_area [expr { $product_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  }

  # square at the given fill, its east edge on the lane array and its top
  # under the PA buffer's halo
  set product_side [expr { round(sqrt($product_area / $::env(PRODUCT_REGION_FILL)) * $dbu) }]
  set buffer_bottom [expr { [[[macro_inst u_buffer?u_pb?u_macro] getBBox] yMin] - $halo }]
  set product_x1 $array_x0
  set product_x0 [expr { $product_x1 - $product_side }]
  set product_y1 $buffer_bottom
  set product_y0 [expr { $product_y1 - $product_side }]
  set region [odb::dbRegion_create $block product]
  odb::dbBox_create $region $product_x0 $product_y0 $product_x1 $product_y1
  set product_group [odb::dbGroup_create $region product]
  foreach name [array names product_cells] {
    $product_group addInst [$block findInst $name]
  }
  puts [format "product region: %d cells (%d sum registers), %.0f um2 in (%.1f %.1f) (%.1f %.1f)" \
    [array size product_cells] [llength $sums] $product_area [expr { $product_x0 / double($dbu) }] \
    [expr { $product_y0 / double($dbu) }] [expr { $product_x1 / double($dbu) }] [expr { $product_y1 / double($dbu) }]]
}
