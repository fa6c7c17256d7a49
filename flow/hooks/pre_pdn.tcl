# scan flops go in before the grid, since scan_replace crashes on IHP once the grid is built
set scan_replace $::env(REPO_DIR)/flow/scan_replace.tcl
if { [file exists $scan_replace] } {
  source $scan_replace
} else {
  puts "psync: no flow/scan_replace.tcl, flops stay as synthesized"
}
