namespace eval spares {
  variable block [ord::get_db_block]
  variable db [ord::get_db]
  variable dbu [[$db getTech] getDbUnitsPerMicron]

  # one group: master and count
  variable mix {
    sg13g2_sdfrbp_1       2
    sg13g2_nand2_1        2
    sg13g2_nor2_1         2
    sg13g2_inv_1          2
    sg13g2_mux2_1         1
    sg13g2_xor2_1         1
    sg13g2_a21oi_1        1
    sg13g2_o21ai_1        1
    sg13g2_buf_2          1
    sg13g2_dlygate4sd3_1  1
  }

  # Release 1.2's ECO ran short of buffers along long wires, so psync32's
  # groups carry two buffers and two delay cells.
  if {[info exists ::env(SPARE_BUFFERS)]} {
    dict set mix sg13g2_buf_2 $::env(SPARE_BUFFERS)
    dict set mix sg13g2_dlygate4sd3_1 $::env(SPARE_BUFFERS)
  }

  # The kit's fanout limit of 8 holds for tie nets too, so each tie cell
  # drives at most 8 spare inputs. Reset pins and the NAND inputs take the
  # high tie, all other inputs the low one.
  variable tie_fanout 8
  variable high_pins {RESET_B sg13g2_nand2_1/A sg13g2_nand2_1/B}
  variable free_pins {SCD SCE CLK}

  variable untouchable {}

  variable grid_pitch 300
  variable macro_halo 40
  variable snap_reach 150

  # unit groups: name, instance prefixes, clock port
  variable units {
    regs      {u_regs.}                clk_core
    ahb       {u_ahb.}                 clk_ahb
    sequencer {u_sequencer.}           clk_core
    product   {u_product.}             clk_core
    metric    {u_metric.}              clk_core
    survivor  {u_survivor.}            clk_core
    result    {u_result.}              clk_core
  }

  proc um {value} {
    variable dbu
    return [expr {round($value * $dbu)}]
  }

  proc keepouts {} {
    variable block
    variable macro_halo
    set boxes {}
    set halo [um $macro_halo]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
      }
    }
    return $boxes
  }

  # whether a group of the given size at x y stays in the core and off the macros
  proc is_free {x y boxes} {
    variable block
    set core [$block getCoreArea]
    set width [um 45]
    set height [um 12]
    if {$x < [$core xMin] || $y < [$core yMin] || $x + $width > [$core xMax] || $y + $height > [$core yMax]} {
      return 0
    }
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x + $width > $x0 && $x < $x1 && $y + $height > $y0 && $y < $y1} {
        return 0
      }
    }
    return 1
  }

  # nearest free point within reach, searched on a 10 um raster, or nothing
  proc snap {x y boxes} {
    variable snap_reach
    if {[is_free $x $y $boxes]} {
      return [list $x $y]
    }
    set step [um 10]
    set best {}
    set best_distance 0
    for {set dx -$snap_reach} {$dx <= $snap_reach} {incr dx 10} {
      for {set dy -$snap_reach} {$dy <= $snap_reach} {incr dy 10} {
        set distance [expr {hypot($dx, $dy)}]
        if {$distance > $snap_reach || ($best ne "" && $distance >= $best_distance)} {
          continue
        }
        set cx [expr {$x + [um $dx]}]
        set cy [expr {$y + [um $dy]}]
        if {[is_free $cx $cy $boxes]} {
          set best [list $cx $cy]
          set best_distance $distance
        }
      }
    }
    return $best
  }

  proc clock_net {port} {
    variable block
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      utl::error FLW 931 "spares: no net on clock port $port"
    }
    return [$bterm getNet]
  }

  proc tie {group kind index x y} {
    variable block
    variable db
    set master [$db findMaster sg13g2_tie$kind]
    set inst [odb::dbInst_create $block $master ${group}_tie${kind}_$index]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${group}_[expr {$kind eq "hi" ? "high" : "low"}]_$index]
    [$inst findITerm [expr {$kind eq "hi" ? "L_HI" : "L_LO"}]] connect $net
    variable untouchable
    lappend untouchable $inst
    return $net
  }

  # Cells stand in two rows from the anchor, flops first; detailed placement
  # legalizes them with the rest.
  proc add_group {group x y clock} {
    variable block
    variable db
    variable mix
    variable tie_fanout
    variable high_pins
    variable free_pins
    set scan_enable [$block findNet scan_en]
    if {$scan_enable eq "NULL"} {
      utl::error FLW 932 "spares: the netlist has no scan_en net"
    }
    set row_height [um 3.78]
    set row_width [um 40]
    set cx $x
    set cy $y
    set cells {}
    set high {}
    set low {}
    dict for {name count} $mix {
      set master [$db findMaster $name]
      if {$master eq "NULL"} {
        utl::error FLW 933 "spares: no master $name"
      }
      for {set i 0} {$i < $count} {incr i} {
        set short [string map {sg13g2_ ""} $name]
        set inst [odb::dbInst_create $block $master ${group}_${short}_$i]
        if {$cx + [$master getWidth] > $x + $row_width} {
          set cx $x
          incr cy $row_height
        }
        $inst setLocation $cx $cy
        $inst setPlacementStatus PLACED
        incr cx [$master getWidth]
        lappend cells $inst
        foreach iterm [$inst getITerms] {
          set pin [[$iterm getMTerm] getName]
          if {![$iterm isInputSignal] || $pin in $free_pins} {
            continue
          }
          if {$pin in $high_pins || "$name/$pin" in $high_pins} {
            lappend high $iterm
          } else {
            lappend low $iterm
          }
        }
        if {[$master findMTerm SCE] ne "NULL"} {
          [$inst findITerm SCE] connect $scan_enable
          [$inst findITerm CLK] connect [clock_net $clock]
        }
      }
    }

    set tx $x
    set ty [expr {$cy + $row_height}]
    set ties 0
    foreach {kind pins} [list hi $high lo $low] {
      for {set first 0} {$first < [llength $pins]} {incr first $tie_fanout} {
        set net [tie $group $kind [expr {$first / $tie_fanout}] $tx $ty]
        incr tx [um 1.92]
        incr ties
        foreach iterm [lrange $pins $first [expr {$first + $tie_fanout - 1}]] {
          $iterm connect $net
        }
      }
    }

    # A dont_touch flop stops the tree builder, so only the gates get it.
    variable untouchable
    foreach inst $cells {
      if {[[$inst getMaster] findMTerm SCE] eq "NULL"} {
        lappend untouchable $inst
      }
    }
    return [list [llength $cells] $ties]
  }

  proc median {values} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
  }

  proc unit_anchor {prefixes} {
    variable block
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set name [$inst getName]
      foreach prefix $prefixes {
        if {[string first $prefix $name] == 0} {
          set box [$inst getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
          break
        }
      }
    }
    if {![llength $xs]} {
      utl::error FLW 934 "spares: no placed cell under $prefixes"
    }
    return [list [median $xs] [median $ys]]
  }
}

# grid groups
set spares::boxes [spares::keepouts]
set spares::core [$spares::block getCoreArea]
set spares::groups 0
set spares::cells 0
set spares::ties 0
set spares::pitch [spares::um $spares::grid_pitch]
set spares::dropped {}
for {set column 0} {[$spares::core xMin] + $column * $spares::pitch + $spares::pitch / 2 < [$spares::core xMax]} {incr column} {
  for {set row 0} {[$spares::core yMin] + $row * $spares::pitch + $spares::pitch / 2 < [$spares::core yMax]} {incr row} {
    set x [expr {[$spares::core xMin] + $column * $spares::pitch + $spares::pitch / 2}]
    set y [expr {[$spares::core yMin] + $row * $spares::pitch + $spares::pitch / 2}]
    set point [spares::snap $x $y $spares::boxes]
    if {$point eq ""} {
      lappend spares::dropped x${column}y$row
      continue
    }
    lassign [spares::add_group spare_x${column}y$row {*}$point clk_core] count ties
    incr spares::groups
    incr spares::cells $count
    incr spares::ties $ties
  }
}

# unit groups
foreach {unit prefixes clock} $spares::units {
  set point [spares::snap {*}[spares::unit_anchor $prefixes] $spares::boxes]
  if {$point eq ""} {
    utl::error FLW 935 "spares: no free place near the $unit unit"
  }
  lassign [spares::add_group spare_$unit {*}$point $clock] count ties
  incr spares::groups
  incr spares::cells $count
  incr spares::ties $ties
  utl::info FLW 936 "spares: group spare_$unit at [expr {[lindex $point 0] / double($spares::dbu)}] [expr {[lindex $point 1] / double($spares::dbu)}] um on $clock"
}

# supplies first: global_connect leaves dont_touch cells alone
global_connect
foreach inst $spares::untouchable {
  $inst setDoNotTouch 1
}

utl::info FLW 937 "spares: $spares::groups groups, $spares::cells spare cells and $spares::ties tie cells; grid points on macros: [llength $spares::dropped] ($spares::dropped)"
