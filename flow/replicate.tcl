namespace eval replicate {
  variable block [ord::get_db_block]
  variable lane_limit 8
  variable registers [dict create]
  variable forward [dict create]
  variable sync_first_pattern *meta_q*

  # the spine runs at mid-channel, halfway between the two table rows
  if {[info exists ::env(LANE_SPINE_COPIES)]} {
    foreach inst [$block getInsts] {
      if {[string match u_table?u_bank0?u_macro [$inst getName]]} {
        set upper_row [[$inst getBBox] yMin]
      } elseif {[string match u_table?u_bank2?u_macro [$inst getName]]} {
        set lower_row [[$inst getBBox] yMax]
      }
    }
    variable spine_y [expr {($upper_row + $lower_row) / 2}]
  }

  foreach register [all_registers -cells] {
    dict set registers [sta::sta_to_db_inst $register] 1
  }

  # A lane is everything under u_lanes.g_lane[i]. Cells that synthesis left
  # without a hierarchical name take the lanes of the registers they feed.
  proc name_mask {inst} {
    if {[regexp {u_lanes[./]g_lane\\?\[([0-9]+)\\?\]} [$inst getName] -> lane]} {
      return [expr {1 << $lane}]
    }
    return 0
  }

  proc is_stop {inst} {
    variable registers
    return [expr {[dict exists $registers $inst] || [[$inst getMaster] getType] ne "CORE"}]
  }

  proc forward_mask {inst} {
    variable forward
    if {[dict exists $forward $inst]} {
      return [dict get $forward $inst]
    }
    set mask [name_mask $inst]
    if {[is_stop $inst]} {
      dict set forward $inst $mask
      return $mask
    }
    dict set forward $inst $mask
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal]} {
        continue
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          set mask [expr {$mask | [forward_mask [$load getInst]]}]
        }
      }
    }
    dict set forward $inst $mask
    return $mask
  }

  # Lanes of one load pin and how they were found: its own name, else the
  # lanes that it feeds, else the lanes that drive its other inputs (a leg of
  # the drain mux). A scan input belongs to no lane, since only shift mode
  # uses it.
  proc load_mask {iterm} {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return {0 name}
    }
    set inst [$iterm getInst]
    set mask [name_mask $inst]
    if {$mask || [is_stop $inst]} {
      return [list $mask name]
    }
    set mask [forward_mask $inst]
    if {$mask} {
      return [list $mask fanout]
    }
    foreach other [$inst getITerms] {
      set net [$other getNet]
      if {$other eq $iterm || $net eq "NULL" || ![$other isInputSignal]} {
        continue
      }
      foreach source [$net getITerms] {
        if {[$source isOutputSignal]} {
          set mask [expr {$mask | [name_mask [$source getInst]]}]
        }
      }
    }
    return [list $mask fanin]
  }

  proc is_buffer {inst} {
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    return [expr {$cell ne "" && [get_property $cell is_buffer]}]
  }

  proc is_inverter {inst} {
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    return [expr {$cell ne "" && [get_property $cell is_inverter]}]
  }

  # Load pins of a net, each with the inverter that it hangs from, seen
  # through the buffers that placement inserted and through one inverter
  # that synthesis may share between lanes.
  proc leaves {net {inverter ""}} {
    set found {}
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      set through [expr {[is_buffer $inst] ? $inverter : ($inverter eq "" && [is_inverter $inst] ? $inst : "")}]
      if {$through ne "" || [is_buffer $inst]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend found {*}[leaves [$iterm getNet] $through]
          }
        }
      } else {
        lappend found [list $load $inverter]
      }
    }
    return $found
  }

  proc pin_of {inst output} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] == $output && ([$iterm isInputSignal] || $output)} {
        return $iterm
      }
    }
    return NULL
  }

  # Removes the buffers and inverters left without loads after their leaves
  # moved.
  proc prune {net} {
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || !([is_buffer [$load getInst]] || [is_inverter [$load getInst]])} {
        continue
      }
      set buffer [$load getInst]
      set loaded 0
      foreach iterm [$buffer getITerms] {
        set output [$iterm getNet]
        if {[$iterm isOutputSignal] && $output ne "NULL"} {
          prune $output
          if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} {
            set loaded 1
          } else {
            $iterm disconnect
            odb::dbNet_destroy $output
          }
        }
      }
      if {!$loaded} {
        odb::dbInst_destroy $buffer
      }
    }
  }

  # Both stages of a synchronizer stay single: a copy of either would give the
  # first stage a second load.
  proc is_synchronizer {inst} {
    variable sync_first_pattern
    if {[string match $sync_first_pattern [$inst getName]]} {
      return 1
    }
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} {
      return 0
    }
    foreach iterm [[$data getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match $sync_first_pattern [[$iterm getInst] getName]]} {
        return 1
      }
    }
    return 0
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
    return [join $text ","]
  }

  proc centroid {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
      set box [[$iterm getInst] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set count [llength $iterms]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
  }

  proc distance {inst point} {
    set box [$inst getBBox]
    lassign $point x y
    return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
  }
}

set block $replicate::block
set records {}
set unsplit {}
set cloned 0

foreach register [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $register]
  if {[[$inst getMaster] getType] ne "CORE" || [replicate::is_synchronizer $inst]} {
    continue
  }

  # loads by lane
  set pins {}
  set union 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    foreach leaf [replicate::leaves $net] {
      lassign $leaf load inverter
      lassign [replicate::load_mask $load] mask kind
      lappend pins [list $load $mask [[$iterm getMTerm] getName] $kind $inverter]
    }
  }

  # A mux leg that synthesis merged with the legs of other lanes names them
  # all among its drivers. Where every such leg shares a lane, that lane is
  # the one the register serves.
  set common -1
  foreach pin $pins {
    if {[lindex $pin 3] eq "fanin" && [lindex $pin 1]} {
      set common [expr {$common & [lindex $pin 1]}]
    }
  }
  if {$common > 0} {
    set pins [lmap pin $pins {
      if {[lindex $pin 3] eq "fanin"} {
        lset pin 1 [expr {[lindex $pin 1] & $common}]
      }
      set pin
    }]
  }
  foreach pin $pins {
    set union [expr {$union | [lindex $pin 1]}]
  }
  set lane_list [replicate::lanes $union]
  if {[llength $lane_list] <= $replicate::lane_limit} {
    continue
  }

  # registers serving more than eight lanes
  # Lanes are grouped by index, eight to a copy, and each copy is placed at
  # the centroid of its own loads.
  # With lane columns (psync32) a copy serves one column of eight lanes.
  set group_count [expr {([llength $lane_list] + $replicate::lane_limit - 1) / $replicate::lane_limit}]
  set group_of [dict create]
  set position 0
  foreach lane $lane_list {
    if {[info exists ::env(LANE_COLUMN_WIDTH)]} {
      dict set group_of $lane [expr {$lane / $replicate::lane_limit}]
    } else {
      dict set group_of $lane [expr {$position * $group_count / [llength $lane_list]}]
    }
    incr position
  }
  set groups [dict create]
  set kept {}
  foreach pin $pins {
    lassign $pin load mask
    if {!$mask} {
      lappend kept $pin
      continue
    }
    if {[llength [replicate::lanes $mask]] > $replicate::lane_limit} {
      lappend unsplit "[$inst getName] drives [[$load getInst] getName]/[[$load getMTerm] getName], which serves lanes [replicate::ranges $mask]"
      lappend kept $pin
      continue
    }
    dict lappend groups [dict get $group_of [lindex [replicate::lanes $mask] 0]] $pin
  }

  # the register keeps its other loads and the nearest group
  set nearest ""
  set best -1
  dict for {group members} $groups {
    set load_iterms {}
    foreach pin $members {
      lappend load_iterms [lindex $pin 0]
    }
    set span [replicate::distance $inst [replicate::centroid $load_iterms]]
    if {$best < 0 || $span < $best} {
      set best $span
      set nearest $group
    }
  }

  set name [$inst getName]
  set copy_index 0
  set kept_mask 0
  set kept_count 0
  dict for {group members} $groups {
    set mask 0
    set load_iterms {}
    foreach pin $members {
      set mask [expr {$mask | [lindex $pin 1]}]
      lappend load_iterms [lindex $pin 0]
    }
    if {$group eq $nearest} {
      set kept_mask $mask
      set kept_count [llength $members]
      continue
    }

    incr copy_index
    set copy_name "${name}_copy$copy_index"
    set copy [odb::dbInst_create $block [$inst getMaster] $copy_name]
    dict set replicate::registers $copy 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    lassign [replicate::centroid $load_iterms] x y
    if {[info exists ::env(LANE_SPINE_COPIES)] && [string match $::env(LANE_SPINE_COPIES) $name]} {
      set y $replicate::spine_y
    }
    set nets [dict create]
    foreach pin $members {
      lassign $pin load load_mask output kind inverter
      if {![dict exists $nets $output]} {
        set net [odb::dbNet_create $block "${copy_name}_[string tolower $output]"]
        [$copy findITerm $output] connect $net
        dict set nets $output $net
      }
      set key $output/$inverter
      if {$inverter ne "" && ![dict exists $nets $key]} {
        set inverter_copy [odb::dbInst_create $block [$inverter getMaster] "[$inverter getName]_copy$copy_index"]
        [replicate::pin_of $inverter_copy 0] connect [dict get $nets $output]
        set net [odb::dbNet_create $block "[$inverter getName]_copy${copy_index}_y"]
        [replicate::pin_of $inverter_copy 1] connect $net
        $inverter_copy setLocation $x $y
        $inverter_copy setPlacementStatus PLACED
        dict set nets $key $net
      }
      $load disconnect
      $load connect [dict get $nets [expr {$inverter eq "" ? $output : $key}]]
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        replicate::prune [$iterm getNet]
      }
    }
    $copy setLocation [expr {$x - [[$copy getMaster] getWidth] / 2}] [expr {$y - [[$copy getMaster] getHeight] / 2}]
    $copy setPlacementStatus PLACED
    lappend records [list $name $copy_name [replicate::ranges $mask] [llength $members]]
    if {[llength [replicate::lanes $mask]] > $replicate::lane_limit} {
      lappend unsplit "$copy_name serves lanes [replicate::ranges $mask] through loads shared between lanes"
    }
    incr cloned
  }
  foreach pin $kept {
    set kept_mask [expr {$kept_mask | [lindex $pin 1]}]
  }
  lappend records [list $name $name [replicate::ranges $kept_mask] [expr {$kept_count + [llength $kept]}]]
}

set report_dir [expr {[info exists ::env(REPORTS_DIR)] ? $::env(REPORTS_DIR) : "build/constraints"}]
file mkdir $report_dir
set stream [open $report_dir/replication.rpt w]
puts $stream [format "%-56s %-64s %-12s %s" register copy lanes loads]
foreach record $records {
  puts $stream [format "%-56s %-64s %-12s %s" {*}$record]
}
puts $stream "\n$cloned copies of [llength [lsort -unique [lmap record $records {lindex $record 0}]]] registers"
foreach line $unsplit {
  puts $stream "not split: $line"
}
close $stream
utl::info FLW 930 "replicate: $cloned copies, record in $report_dir/replication.rpt"
if {[llength $unsplit]} {
  utl::warn FLW 931 "replicate: [llength $unsplit] loads serve more than $replicate::lane_limit lanes each and cannot be split by cloning"
}
