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
