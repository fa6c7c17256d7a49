# Hand-off views from the final database. VIEW_STEP is layout (LEF, netlist,
# SPEF) or a corner name (Liberty of that corner alone).
set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
set step $::env(VIEW_STEP)

if { $step eq "layout" } {
  read_db $::env(RESULTS_DIR)/6_final.odb

  write_abstract_lef -bloat_occupied_layers $views/$design.lef

  # fill cells carry no logic
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if { [$master isFiller] } {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/$design.v

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $views/$design.spef
  exit
}

# One corner a session: with several loaded, the fast model takes the slow
# corner's clock to output.
set corner $step
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $views/$design.spef

# The SDC has no set_driving_cell here, since the model would otherwise count
# the clock port's driver into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
exit
