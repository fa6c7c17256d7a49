set misses 0

proc miss { text } {
  global misses
  puts "MISS $text"
  incr misses
}

proc pass { text } {
  puts "ok   $text"
}

proc read_layout { db path } {
  if { [file extension $path] == ".def" } {
    odb::read_lef $db $::env(TECH_LEF)
    odb::read_lef $db $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
      odb::read_lef $db $lef
    }
    odb::read_def [$db getTech] $path
  } else {
    odb::read_db $db $path
  }
  return [[$db getChip] getBlock]
}

proc um { value } {
  return [expr { $value / 1000.0 }]
}

if { ![file exists $::env(PLACED_ODB)] } {
  puts "MISS input: $::env(PLACED_ODB) does not exist"
  exit 1
}
set block [read_layout [odb::dbDatabase_create] $::env(PLACED_ODB)]
set core [$block getCoreArea]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
if { $dbu != 1000 } {
  miss "input: database unit is $dbu per um, not 1000"
}

# outline in whole sites and rows
set site_width 0
set row_height 0
foreach row [$block getRows] {
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  break
}
if { $site_width == 0 } {
  miss "outline: the layout has no rows"
} else {
  set sites [expr { [$core dx] / double($site_width) }]
  set rows [expr { [$core dy] / double($row_height) }]
  set die_sites [expr { [$die dx] / double($site_width) }]
  set die_rows [expr { [$die dy] / double($row_height) }]
  source $::env(FLOORPLAN_PLAN)
  set plan_die_sites [expr { $core_sites + 32 }]
  set plan_die_rows [expr { $core_rows + 4 }]
  if { $sites != $core_sites || $rows != $core_rows } {
    miss "outline: core is $sites sites x $rows rows, the frozen outline has $core_sites x $core_rows"
  } elseif { $die_sites != $plan_die_sites || $die_rows != $plan_die_rows } {
    miss "outline: die is $die_sites sites x $die_rows rows, the frozen outline has $plan_die_sites x $plan_die_rows"
  } else {
    pass "outline: core [um [$core dx]] x [um [$core dy]] um, $core_sites sites x $core_rows rows, die [um [$die dx]] x [um [$die dy]] um"
  }
}

# macros by instance, with orientation
set plan {
  u_table?u_bank0?u_macro        R0
  u_table?u_bank1?u_macro        R0
  u_table?u_bank2?u_macro        MX
  u_table?u_bank3?u_macro        MX
  u_buffer?u_sb0?u_macro         R0
  u_buffer?u_pb?u_macro          R0
  u_buffer?u_sb1?u_macro         MX
  u_metric_store?u_store?u_macro R0
}
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
if { [llength $macros] != 8 } {
  miss "macros: [llength $macros] in the layout, the plan has 8"
}
array set box {}
foreach {pattern orient} $plan {
  set found {}
  foreach inst $macros {
    if { [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    miss "macros: $pattern matches [llength $found] instances"
    continue
  }
  set inst [lindex $found 0]
  set bbox [$inst getBBox]
  set box($pattern) [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  if { [$inst getOrient] != $orient } {
    miss "orientation: [$inst getName] is [$inst getOrient], the plan has $orient"
  } else {
    pass "orientation: [$inst getName] $orient at [um [expr { [$bbox xMin] - [$core xMin] }]] [um [expr { [$bbox yMin] - [$core yMin] }]]"
  }
}

# keep-outs: a 40 um halo on every macro and no row inside it
set halo [expr { 40 * $dbu }]
foreach inst $macros {
  set keepout [$inst getHalo]
  if { $keepout == "NULL" || [$keepout xMin] < $halo || [$keepout yMin] < $halo
    || [$keepout xMax] < $halo || [$keepout yMax] < $halo } {
    miss "keep-out: [$inst getName] has no 40 um halo"
  }
  set bbox [$inst getBBox]
  set crossing 0
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if { [$rbox xMin] < [$bbox xMax] + $halo && [$rbox xMax] > [$bbox xMin] - $halo
      && [$rbox yMin] < [$bbox yMax] + $halo && [$rbox yMax] > [$bbox yMin] - $halo } {
      incr crossing
    }
  }
  if { $crossing > 0 } {
    miss "keep-out: $crossing rows reach into the halo of [$inst getName]"
  }
}
set blockages [llength [$block getBlockages]]
if { $blockages == 0 } {
  miss "keep-out: no placement blockage in the macro channels"
} else {
  pass "keep-out: 40 um halos, rows cut, $blockages channel blockages"
}

# utilization at the floorplan: cells and macros over the core, before scan, taps and repair
if { ![info exists ::env(FLOORPLAN_ODB)] || ![file exists $::env(FLOORPLAN_ODB)] } {
  miss "utilization: no floorplan database to measure"
} else {
  set floorplan [read_layout [odb::dbDatabase_create] $::env(FLOORPLAN_ODB)]
  set area 0.0
  foreach inst [$floorplan getInsts] {
    set master [$inst getMaster]
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
  }
  set fcore [$floorplan getCoreArea]
  set utilization [expr { 100.0 * $area / (double([$fcore dx]) * [$fcore dy]) }]
  if { abs($utilization - 52.0) > 0.5 } {
    miss [format "utilization: %.2f%% at the floorplan, the frozen outline has 52%% (51.5 to 52.5)" $utilization]
  } else {
    pass [format "utilization: %.2f%% at the floorplan" $utilization]
  }
}

# pin sides
proc pin_box { bterm } {
  set xmin 1e12
  set ymin 1e12
  set xmax -1e12
  set ymax -1e12
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set xmin [expr { min($xmin, [$shape xMin]) }]
      set ymin [expr { min($ymin, [$shape yMin]) }]
      set xmax [expr { max($xmax, [$shape xMax]) }]
      set ymax [expr { max($ymax, [$shape yMax]) }]
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  return [list $xmin $ymin $xmax $ymax [lsort -unique $layers]]
}

set needed {u_table?u_bank0?u_macro u_table?u_bank1?u_macro u_table?u_bank2?u_macro
  u_table?u_bank3?u_macro u_buffer?u_pb?u_macro u_buffer?u_sb1?u_macro u_metric_store?u_store?u_macro}
set have_boxes 1
foreach pattern $needed {
  if { ![info exists box($pattern)] } {
    set have_boxes 0
  }
}
if { !$have_boxes } {
  miss "pins: the macros that bound the pin regions are missing"
} else {
  lassign $box(u_table?u_bank0?u_macro) t0_x0 t0_y0 t0_x1 t0_y1
  lassign $box(u_table?u_bank1?u_macro) t1_x0 t1_y0 t1_x1 t1_y1
  lassign $box(u_table?u_bank2?u_macro) t2_x0 t2_y0 t2_x1 t2_y1
  lassign $box(u_table?u_bank3?u_macro) t3_x0 t3_y0 t3_x1 t3_y1
  lassign $box(u_buffer?u_pb?u_macro) pb_x0 pb_y0 pb_x1 pb_y1
  lassign $box(u_buffer?u_sb1?u_macro) sb1_x0 sb1_y0 sb1_x1 sb1_y1
  lassign $box(u_metric_store?u_store?u_macro) ms_x0 ms_y0 ms_x1 ms_y1

  # port pattern, die edge, lower and upper bound along that edge
  set sides [list \
    {fft_*}      west  $sb1_y1 $pb_y0 \
    {fwd_*}      east  $ms_y1  $t1_y0 \
    {res_*}      east  $t3_y1  $ms_y0 \
    {ahb_*}      north $t0_x1  $t1_x0 \
    {clk_*}      north $t0_x1  $t1_x0 \
    {rst_*}      north $t0_x1  $t1_x0 \
    {scan_*}     south $t2_x1  $t3_x0 \
    {test_mode}  south $t2_x1  $t3_x0]
  set signal_layers {Metal2 Metal3 Metal4 Metal5}
  set checked 0
  set before $misses
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
      continue
    }
    set rule {}
    foreach {pattern side low high} $sides {
      if { [string match $pattern $name] } {
        set rule [list $side $low $high]
        break
      }
    }
    if { $rule == {} } {
      miss "pins: $name has no side in the plan"
      continue
    }
    lassign $rule side low high
    lassign [pin_box $bterm] xmin ymin xmax ymax layers
    if { $xmin > $xmax } {
      miss "pins: $name is not placed"
      continue
    }
    switch $side {
      west { set on_edge [expr { $xmin == [$die xMin] }]; set along [expr { ($ymin + $ymax) / 2 }] }
      east { set on_edge [expr { $xmax == [$die xMax] }]; set along [expr { ($ymin + $ymax) / 2 }] }
      south { set on_edge [expr { $ymin == [$die yMin] }]; set along [expr { ($xmin + $xmax) / 2 }] }
      north { set on_edge [expr { $ymax == [$die yMax] }]; set along [expr { ($xmin + $xmax) / 2 }] }
    }
    if { !$on_edge || $along < $low || $along > $high } {
      miss "pins: $name at [um $xmin] [um $ymin] is not on the $side edge between [um $low] and [um $high]"
    }
    foreach layer $layers {
      if { [lsearch -exact $signal_layers $layer] < 0 } {
        miss "pins: $name is on $layer"
      }
    }
    incr checked
  }
  if { $misses == $before } {
    pass "pins: $checked ports on their sides, on Metal2 to Metal5"
  }
}

# routing layers
set layers "$::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)"
if { $layers != "Metal1 Metal5" } {
  miss "layers: the flow routes signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), the plan Metal1 to Metal5"
} else {
  pass "layers: signals on Metal1 to Metal5"
}
set top_metal2 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if { [$shape getTechLayer] != "NULL" && [[$shape getTechLayer] getName] == "TopMetal2" } {
        incr top_metal2
      }
    }
  }
}
if { $top_metal2 > 0 } {
  miss "layers: $top_metal2 supply shapes on TopMetal2, which belongs to the modem top"
}

# scan chains, once scan flops exist
set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}

# From the nets in front, through buffers, inverters and lockup latches, find
# the scan inputs that they load, or the chain's scan_out port.
proc scan_loads { nets port } {
  set seen {}
  set loads {}
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { [lsearch -exact $seen $net] >= 0 } {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] == $port } {
        lappend loads end
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] == "SCD" } {
        lappend loads $inst
      } elseif { [regexp {^sg13g2_(buf|inv|dlygate|dllrq)} $master] } {
        lappend nets {*}[output_nets $inst]
      }
    }
  }
  return $loads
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

if { $scan_flops == 0 } {
  puts "SKIP scan: no scan flops in the layout yet, chains not checked"
} else {
  set lengths {}
  set complete 1
  set hanging 0
  for { set chain 0 } { $chain < 8 } { incr chain } {
    set port "scan_out\[$chain\]"
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
      miss "scan: scan_in\[$chain\] is missing"
      set complete 0
      continue
    }
    set nets [list [$bterm getNet]]
    set length 0
    set next NULL
    while { $length <= $scan_flops } {
      set loads [scan_loads $nets $port]
      # A flop that shares its scan input with the chain's next flop but
      # feeds no scan input itself hangs off the chain.
      set next NULL
      foreach load $loads {
        if { $load == "end" || [llength [scan_loads [output_nets $load] $port]] > 0 } {
          set next $load
        } else {
          incr hanging
        }
      }
      if { $next == "NULL" && [llength $loads] > 0 } {
        set next [lindex $loads 0]
        incr hanging -1
      }
      if { $next == "end" || $next == "NULL" } {
        break
      }
      incr length
      set nets [output_nets $next]
    }
    if { $next != "end" } {
      miss "scan: chain $chain does not reach $port (after $length flops)"
      set complete 0
    }
    lappend lengths $length
  }
  if { $hanging > 0 } {
    miss "scan: $hanging scan flops hang off the chains, loaded in shift but never shifted out"
  }
  if { $complete } {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    if { $longest - $shortest > 1 } {
      miss "scan: chains of $shortest to $longest flops are not balanced within one"
    } else {
      pass "scan: 8 chains of $shortest to $longest flops, $scan_flops scan flops"
    }
  }
}

puts "check_floorplan: $misses misses"
if { $misses > 0 } {
  exit 1
}
