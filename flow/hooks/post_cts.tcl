# port budgets against the built tree
# The SDC measures the mean clock arrival only once the tree is built, and
# the flow has dropped SDC_FILE by this stage, so FUNC_SDC_FILE names it.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
estimate_parasitics -placement

# setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# figures after repair
foreach corner {slow fast} {
  puts [format "psync cts %s: setup wns %.3f tns %.3f, hold wns %.3f" $corner \
    [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
    [sta::worst_slack -scene $corner -min]]
}
source $::env(REPO_DIR)/scripts/macro_clock.tcl
