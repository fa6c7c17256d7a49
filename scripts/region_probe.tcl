# Lane regions probe: global placement of PROBE_ODB (an io-placed database)
# with flow/lane_regions.tcl, without timing-driven mode, then the bands,
# detailed placement and global route with the congestion report, leaving
# out the copies, spares and chains of the flow's global placement hook.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_2_place_iop.odb 2_floorplan.sdc

source $::env(REPO_DIR)/flow/lane_regions.tcl
global_placement -density $::env(PLACE_DENSITY) -routability_driven -pad_left 0 -pad_right 0
source $::env(REPO_DIR)/flow/lane_bands.tcl
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
detailed_placement
check_placement
write_db $::env(RESULTS_DIR)/3_place.odb

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(REPO_DIR)/flow/hooks/pre_global_route.tcl
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $::env(CONGESTION_REPORT)
