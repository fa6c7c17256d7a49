# port budgets against the built tree
# The SDC measures the mean clock arrival only once the tree is built, and
# the flow has dropped SDC_FILE by this stage, so FUNC_SDC_FILE names it.
source $::env(REPO_DIR)/flow/hooks/repair.tcl
source $::env(REPO_DIR)/flow/hooks/clock_leaves.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)

# The tree builder gives its root nets a double-spacing rule (CTS_NDR_0, 218
# nets, same widths). In the clean-checkout pass detailed routing kept three
# shorts on such nets (lane 2 shadow clock against a VSS stripe on Metal4, one
# on Metal1) from iteration 16 on, after stubborn iterations of 24 and 11
# minutes spent on them (runs/eco_rounds.rst,
# clean-checkout pass). The rule carries no width, so
# dropping it leaves the trunks' resistance as it is; coupling is extracted.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "post_cts: non-default rule taken off $ndr_nets clock nets"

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
