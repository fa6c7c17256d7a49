set core_sites 5167
set core_rows 436

# macros: instance, master, lower-left in the core (um), orientation, pin edge
set macro_plan {
  u_table?u_bank0?u_macro          RM_IHPSG13_1P_1024x64_c2_bm_bist  640.32 1307.88 R0 south
  u_table?u_bank1?u_macro          RM_IHPSG13_1P_1024x64_c2_bm_bist 1692.96 1307.88 R0 south
  u_table?u_bank2?u_macro          RM_IHPSG13_1P_1024x64_c2_bm_bist  640.32    3.78 MX north
  u_table?u_bank3?u_macro          RM_IHPSG13_1P_1024x64_c2_bm_bist 1692.96    3.78 MX north
  u_buffer?u_sb0?u_macro           RM_IHPSG13_1P_256x48_c2_bm_bist     2.40 1527.12 R0 south
  u_buffer?u_pb?u_macro            RM_IHPSG13_1P_256x48_c2_bm_bist     2.40  910.98 R0 south
  u_buffer?u_sb1?u_macro           RM_IHPSG13_1P_256x48_c2_bm_bist     2.40    3.78 MX north
  u_metric_store?u_store?u_macro   RM_IHPSG13_1P_1024x32_c2_bm_bist 2023.20  657.72 R0 south
}
