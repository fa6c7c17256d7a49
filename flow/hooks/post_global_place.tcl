# scan stitching and register replication follow the placement
foreach step {scan_stitch replicate} {
  set script $::env(REPO_DIR)/flow/$step.tcl
  if { [file exists $script] } {
    source $script
  } else {
    puts "psync: no flow/$step.tcl, $step skipped"
  }
}

# buffers from timing-driven placement and the copies come without supplies
global_connect
