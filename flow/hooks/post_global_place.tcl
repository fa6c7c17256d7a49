# psync32's table bands take their cells now, and its lane regions only hold
# global placement.
if { [info exists ::env(LANE_COLUMN_WIDTH)] } {
  source $::env(REPO_DIR)/flow/lane_bands.tcl
}

# The lane regions only hold global placement. Later stages add buffers and
# copies next to the lanes, which a fence would push out.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  puts "psync: region [$region getName] removed after global placement"
  odb::dbRegion_destroy $region
}

# Registers whose names match PLACE_AT_DRIVER (psync32: the product unit's
# sum registers) move to the cell that drives their D pin, and detailed
# placement legalizes them there. Global placement holds the sum registers
# with the narrowing and clip logic that reads them, north of PB, while
# their ripple-carry adders stand south of it, so the adder's last gate
# drove a wire round the macro (runs/psync32_product.rst); at the adder the
# long wire is the register's output, whose stage has slack.
if { [info exists ::env(PLACE_AT_DRIVER)] && $::env(PLACE_AT_DRIVER) ne "" } {
  set moved 0
  foreach inst [$block getInsts] {
    if { ![string match $::env(PLACE_AT_DRIVER) [$inst getName]] } {
      continue
    }
    set data [$inst findITerm D]
    if { $data eq "NULL" || [$data getNet] eq "NULL" } {
      continue
    }
    foreach iterm [[$data getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        $inst setLocation {*}[[$iterm getInst] getLocation]
        incr moved
        break
      }
    }
  }
  puts "psync: $moved registers moved to the drivers of their D pins ($::env(PLACE_AT_DRIVER))"
}

# register replication, spare cells, then scan stitching, so that every copy
# and every spare flop is a chain cell
foreach step {replicate spares scan_stitch} {
  set script $::env(REPO_DIR)/flow/$step.tcl
  if { [file exists $script] } {
    source $script
  } else {
    puts "psync: no flow/$step.tcl, $step skipped"
  }
}

# buffers from timing-driven placement, the copies and the spares come without supplies
global_connect
