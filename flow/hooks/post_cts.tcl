# port budgets against the built tree
# The SDC measures the mean clock arrival only once the tree is built, and
# the flow has dropped SDC_FILE by this stage, so FUNC_SDC_FILE names it.
source $::env(REPO_DIR)/flow/hooks/repair.tcl
source $::env(REPO_DIR)/flow/hooks/clock_leaves.tcl

# clk_core's gated and free subtrees balanced at slow, where the
# configuration asks for it (psync32: flow/hooks/clock_balance.tcl)
if {[info exists ::env(CLOCK_BALANCE_WINDOW)] && $::env(CLOCK_BALANCE_WINDOW) ne ""} {
  source $::env(REPO_DIR)/flow/hooks/clock_balance.tcl
  set_propagated_clock [all_clocks]
  psync_place_clock_leaves 60
  if {[info exists ::env(CLOCK_ROOT_SPACING)] && $::env(CLOCK_ROOT_SPACING) ne ""} {
    psync_repeat_clock_root $::env(CLOCK_ROOT_SPACING) sg13g2_buf_8
  }
  detailed_placement
  if {[info exists ::env(CLOCK_LIFT_REACH)] && $::env(CLOCK_LIFT_REACH) ne ""} {
    psync_lift_clock $::env(CLOCK_LIFT_REACH) $::env(CLOCK_LIFT_MARGIN) $::env(CLOCK_LIFT_FREE)
    psync_lift_gates $::env(CLOCK_LIFT_REACH) $::env(CLOCK_LIFT_MARGIN) $::env(CLOCK_BALANCE_STEP)
    detailed_placement
  }
  if {[info exists ::env(CLOCK_CROSSING_DETOUR)] && $::env(CLOCK_CROSSING_DETOUR) ne ""} {
    set far [expr {[info exists ::env(CLOCK_CROSSING_FAR)] ? $::env(CLOCK_CROSSING_FAR) : 0}]
    psync_split_clock_crossings $::env(CLOCK_CROSSING_DETOUR) $::env(CLOCK_CROSSING_GATE_REACH) $far
    detailed_placement
  }
  if {[info exists ::env(SRAM_CLOCK_OFFSET)] && $::env(SRAM_CLOCK_OFFSET) ne ""} {
    set delay_masters [expr {[info exists ::env(SRAM_CLOCK_REGISTER_DELAY)] ? $::env(SRAM_CLOCK_REGISTER_DELAY) : ""}]
    set gate_reach [expr {[info exists ::env(CLOCK_CROSSING_GATE_REACH)] ? $::env(CLOCK_CROSSING_GATE_REACH) : 0}]
    psync_offset_sram_clocks $::env(SRAM_CLOCK_OFFSET) $::env(CLOCK_LIFT_REACH) \
      $::env(CLOCK_BALANCE_CELL) $::env(CLOCK_BALANCE_STEP) $delay_masters $gate_reach
    detailed_placement
  }
  if {[info exists ::env(CLOCK_NET_REACH)] && $::env(CLOCK_NET_REACH) ne ""} {
    psync_repeat_clock_nets $::env(CLOCK_NET_REACH) $::env(CLOCK_GATE_REACH) sg13g2_buf_8
    # gates that the repeaters made late move up the tree again
    # (runs/psync32_clock_slew.rst: PB's gated subtree was late in t5)
    if {[info exists ::env(CLOCK_LIFT_AFTER_REPEAT)] && $::env(CLOCK_LIFT_AFTER_REPEAT)} {
      detailed_placement
      psync_lift_gates $::env(CLOCK_LIFT_REACH) $::env(CLOCK_LIFT_MARGIN) $::env(CLOCK_BALANCE_STEP)
    }
    detailed_placement
  }
  if {[info exists ::env(CLOCK_SLEW_LIMIT)] && $::env(CLOCK_SLEW_LIMIT) ne ""} {
    source $::env(REPO_DIR)/flow/hooks/electrical.tcl
    if {[info exists ::env(CLOCK_SLEW_FIX)] && $::env(CLOCK_SLEW_FIX) eq "buffer"} {
      psync_fix_clock_tree_slew $::env(CLOCK_SLEW_LIMIT) 100
    } else {
      psync_size_clock_tree_slew $::env(CLOCK_SLEW_LIMIT) sg13g2_buf_16
    }
    psync_split_clock_fanout 8
    detailed_placement
  }
  psync_balance_clock $::env(CLOCK_BALANCE_WINDOW) $::env(CLOCK_BALANCE_CELL) $::env(CLOCK_BALANCE_STEP)
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)

# In the closure pass eight leaves near SB0 were left 130 to 194 um from
# their flops, which clocked them 0.8 ns late at fast (runs/closure.rst).
psync_place_clock_leaves 60
detailed_placement
estimate_parasitics -placement

psync_repair cts
detailed_placement
check_placement -verbose
estimate_parasitics -placement
psync_hold_scan_controls 1
psync_figures "cts placed"
psync_hold_scan_controls 0

source $::env(REPO_DIR)/scripts/macro_clock.tcl
