Stage report on the final database
==================================

Written by ``make stage-report`` (scripts/stage_report.tcl) in the clean-checkout
pass at commit 8cb65a8 on build/flow/results/ihp-sg13g2/psync/eco8/6_final.odb,
routed and extracted, at slow. Copied here from build/checks/stage_report.log.

::

  stage report of /work/rel/build/flow/results/ihp-sg13g2/psync/eco8/6_final.odb, slow corner, parasitics extracted from /work/rel/build/views/psync_slow.spef, limit 4.0 ns
  
  correlation path: 400 sources, 1464 registers
    edge   kind       registers delay ns   slack ns  worst path
    +1     sram read  144       6.613      2.466     u_buffer.u_sb0.u_macro/A_DOUT[15] -> u_buffer.u_sb0.rdata[15]$_DFFE_PP_/D
    +2     logic      148       8.374      0.580     u_buffer.u_sb0.rdata[24]$_DFFE_PP_/Q -> u_product.im_rows_q[9]$_DFF_P_/D
    +3     sram read  256       8.485      0.762     u_table.u_bank2.u_macro/A_DOUT[4] -> u_table.u_bank2.rdata[4]$_DFFE_PP_/D
    +3     logic      52        6.500      2.670     u_product.re_rows_q[0]$_DFF_P_/Q -> u_product.re_sum_q[25]$_DFF_P_/D
    +4     logic      96        5.171      4.383     u_table.u_bank3.rdata[41]$_DFFE_PP_/Q -> u_table.code[9]$_DFF_P_/D
    +5     logic      768       8.325      1.110     u_table.code[16]$_DFF_P_/Q -> u_lanes.g_lane[8].u_lane.acc_q_q[23]$_SDFF_PP0_/D
    spread 3.203 ns over the 4 stages after the SRAM read, limit 4.000 ns: PASS
    spread 3.314 ns with the SRAM reads
  
  metric path: 768 sources, 1205 registers
    edge   kind       registers delay ns   slack ns  worst path
    +1     logic      32        7.194      1.438     u_lanes.g_lane[10].u_lane.shadow_q_q[23]$_DFF_P_/Q -> u_metric.a_q_q[13]$_DFF_P_/D
    +2     logic      109       6.319      2.957     u_metric.a_q_q[5]$_DFF_P_/Q -> u_metric.square_rows_q[17]$_DFF_P_/D
    +3     logic      16        6.941      2.415     u_metric.square_rows_q[36]$_DFF_P_/Q -> u_metric.scaled_q[1]$_SDFF_PP1_/D
    +4     logic      41        4.864      4.133     u_metric.scaled_q[11]$_SDFF_PP1_/Q -> u_metric.recip_sum_q[2]$_DFF_P_/D
    +5     logic      16        6.674      2.561     u_metric.recip_low_carry_q$_DFF_P_/Q -> u_metric.metric[5]$_SDFF_PP1_/D
    +6     logic      223       8.249      0.993     u_metric.metric[2]$_SDFF_PP1_/Q -> u_survivor.entry_metric[7]$_DFFE_PP_/D
    spread 3.386 ns over the 6 stages after the SRAM read, limit 4.000 ns: PASS
  
  PASS
