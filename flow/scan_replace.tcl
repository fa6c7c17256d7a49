# mux-D twins
set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbp_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbp_2
}

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "scan_replace: the netlist has no scan_en net"
}

# flops to replace
set flops {}
foreach register [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $register]
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  if {[$master findMTerm SCE] ne "NULL"} {
    continue
  }
  if {![dict exists $scan_twins [$master getName]]} {
    utl::error FLW 902 "scan_replace: no scan twin for [$inst getName] ([$master getName])"
  }
  lappend flops $inst
}

# swap
# The twin is created under the flop's own name after the flop is gone, so that
# registers keep their names for equivalence and for the stage report. Its
# scan input stays open until scan_stitch.tcl orders the chains.
set swapped [dict create]
foreach inst $flops {
  set name [$inst getName]
  set old_master [$inst getMaster]
  set new_master [$db findMaster [dict get $scan_twins [$old_master getName]]]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block $new_master $name]
  foreach {pin net} $connections {
    set mterm [$new_master findMTerm $pin]
    if {$mterm eq "NULL"} {
      utl::error FLW 903 "scan_replace: [$new_master getName] has no pin $pin for $name"
    }
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  if {$status ne "NONE"} {
    $twin setOrient $orient
    $twin setLocation {*}$location
    $twin setPlacementStatus $status
  }
  dict incr swapped "[$old_master getName] to [$new_master getName]"
}

dict for {kind count} $swapped {
  utl::info FLW 904 "scan_replace: $count flops, $kind"
}
if {![llength $flops]} {
  utl::error FLW 905 "scan_replace: found no flop to replace"
}
