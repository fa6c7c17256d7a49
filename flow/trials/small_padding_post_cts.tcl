# Trial of runs/clock_tree.rst (scripts/trial.sh small-padding), not part of
# the flow: the tree builder's latency padding (delaybuf_*, the root buffer's
# type, sg13g2_buf_8) rebuilt in sg13g2_buf_2 where a padding buffer drives a
# single load within 60 um, ahead of the flow's post-tree steps. With
# TRIAL_PADDING=inner only those whose load is itself a padding buffer, so
# that the last buffer of each chain keeps its drive.
set x3_block [ord::get_db_block]
set x3_dbu [$x3_block getDbUnitsPerMicron]
set x3_small [[ord::get_db] findMaster sg13g2_buf_2]
set x3_swapped 0
set x3_kept 0
set x3_inner [expr {[info exists ::env(TRIAL_PADDING)] && $::env(TRIAL_PADDING) eq "inner"}]
foreach inst [$x3_block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  set loads 0
  set padded 1
  set xs {}; set ys {}
  foreach it [$net getITerms] {
    set b [[$it getInst] getBBox]
    lappend xs [$b xMin]; lappend ys [$b yMin]
    if {![$it isOutputSignal]} {
      incr loads
      if {![string match delaybuf_* [[$it getInst] getName]]} { set padded 0 }
    }
  }
  set hpwl [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $x3_dbu}]
  if {$loads == 1 && $hpwl < 60 && (!$x3_inner || $padded)} {
    $inst swapMaster $x3_small
    incr x3_swapped
  } else {
    incr x3_kept
    puts "trial small-padding: kept [$inst getName] loads $loads hpwl [format %.0f $hpwl] um"
  }
}
puts "trial small-padding: $x3_swapped padding buffers now sg13g2_buf_2, $x3_kept kept"
source $::env(REPO_DIR)/flow/hooks/post_cts.tcl
