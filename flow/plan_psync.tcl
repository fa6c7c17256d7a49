set core_sites 4942
set core_rows 418

# macros: instance, master, lower-left in the core (um), orientation, pin edge
set macro_plan {
  u_table?u_bank0?u_macro          RM_IHPSG13_1P_1024x64_c2_bm_bist  640.32 1239.84 R0 south
  u_table?u_bank1?u_macro          RM_IHPSG13_1P_1024x64_c2_bm_bist 1584.96 1239.84 R0 south
  u_table?u_bank2?u_macro          RM_IHPSG13_1P_1024x64_c2_bm_bist  640.32    3.78 MX north
  u_table?u_bank3?u_macro          RM_IHPSG13_1P_1024x64_c2_bm_bist 1584.96    3.78 MX north
  u_buffer?u_sb0?u_macro           RM_IHPSG13_1P_256x48_c2_bm_bist     2.40 1459.08 R0 south
  u_buffer?u_pb?u_macro            RM_IHPSG13_1P_256x48_c2_bm_bist     2.40  876.96 R0 south
  u_buffer?u_sb1?u_macro           RM_IHPSG13_1P_256x48_c2_bm_bist     2.40    3.78 MX north
  u_metric_store?u_store?u_macro   RM_IHPSG13_1P_1024x32_c2_bm_bist 1915.20  623.70 R0 south
}
