read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the flow's routing layers and adjustments
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(REPO_DIR)/flow/hooks/pre_global_route.tcl
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $::env(CONGESTION_REPORT)

