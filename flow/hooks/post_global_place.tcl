# register replication, then scan stitching, so that every copy is a chain cell
foreach step {replicate scan_stitch} {
  set script $::env(REPO_DIR)/flow/$step.tcl
  if { [file exists $script] } {
    source $script
  } else {
    puts "psync: no flow/$step.tcl, $step skipped"
  }
}

# buffers from timing-driven placement and the copies come without supplies
global_connect
