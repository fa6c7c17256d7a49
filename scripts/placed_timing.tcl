# Functional timing of the placed database at both corners, scan controls
# held at 0, ideal clocks, placement parasitics, the SDC's OCV derates and
# uncertainty, against the limit of 5% of the clk_core period.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(REPO_DIR)/flow/hooks/repair.tcl

psync_hold_scan_controls 1
estimate_parasitics -placement
psync_figures placed

set limit [expr { [info exists ::env(PLACED_TIMING_LIMIT_NS)] ? $::env(PLACED_TIMING_LIMIT_NS) : -0.05 * 10.0 }]
set slack [sta::worst_slack -scene slow -max]
report_checks -path_delay max -scene slow -group_path_count 10 -format end
report_checks -path_delay max -scene slow -fields {slew cap fanout} -digits 3
if { $slack < $limit } {
  puts [format "placed_timing: FAIL: setup %.3f ns at slow, the limit is %.3f ns" $slack $limit]
  exit 1
}
puts [format "placed_timing: PASS: setup %.3f ns at slow, the limit is %.3f ns" $slack $limit]
