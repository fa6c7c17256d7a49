.. Output of scripts/stage_report.tcl in make psync32-signoff (commit 4ba9f72, clean checkout),
.. copied from build/psync32/checks/stage_report.log without the tool's banner.

psync32 release 2.0 stage report
================================

::

  stage report of /work/rel5/build/psync32/flow/results/ihp-sg13g2/psync/eco/6_final.odb, slow corner, parasitics extracted from /work/rel5/build/psync32/views/psync_slow.spef, limit 4.0 ns
  
  correlation path: 400 sources, 2328 registers
    edge   kind       registers delay ns   slack ns  worst path
    +1     sram read  144       6.932      2.488     u_buffer.u_pb.u_macro/A_DOUT[32] -> u_buffer.u_pb.rdata[32]$_DFFE_PP_/D
    +2     logic      148       8.558      0.808     u_buffer.u_sb0.rdata[40]$_DFFE_PP_/Q -> u_product.re_rows_q[8]$_DFF_P_/D
    +3     sram read  256       9.206      0.547     u_table.u_bank3.u_macro/A_DOUT[23] -> u_table.u_bank3.rdata[23]$_DFFE_PP_/D
    +3     logic      52        8.063      1.088     u_product.im_rows_q[27]$_DFF_P_/Q -> u_product.im_sum_q[25]$_DFF_P_/D
    +4     logic      192       7.729      1.302     u_product.re_sum_q[25]$_DFF_P_/Q -> u_product.prod_i[4]$_DFF_P__copy2/D
    +5     logic      1536      8.585      0.544     u_product.prod_q[2]$_DFF_P__copy1/Q -> u_lanes.g_lane[13].u_lane.acc_i_q[21]$_SDFF_PP0_/D
    spread 0.856 ns over the 4 stages after the SRAM read, limit 4.000 ns: PASS
    spread 2.274 ns with the SRAM reads
  
  metric path: 1536 sources, 1973 registers
    edge   kind       registers delay ns   slack ns  worst path
    +1     logic      32        6.791      2.170     u_lanes.g_lane[27].u_lane.shadow_q_q[21]$_DFF_P_/Q -> u_metric.a_q_q[0]$_DFF_P_/D
    +2     logic      109       5.688      3.543     u_metric.a_q_q[3]$_DFF_P_/Q -> u_metric.square_rows_q[20]$_DFF_P_/D
    +3     logic      16        7.734      1.462     u_metric.square_rows_q[38]$_DFF_P_/Q -> u_metric.scaled_q[15]$_SDFF_PP1_/D
    +4     logic      41        5.434      3.457     u_metric.scaled_q[13]$_SDFF_PP1_/Q -> u_metric.recip_sum_q[2]$_DFF_P_/D
    +5     logic      16        5.708      3.464     u_metric.recip_sum_q[0]$_DFF_P_/Q -> u_metric.metric[11]$_SDFF_PP1_/D
    +6     logic      223       7.555      1.433     u_metric.metric[3]$_SDFF_PP1_/Q -> u_survivor.entry_id[16]$_DFFE_PP_/D
    spread 2.300 ns over the 6 stages after the SRAM read, limit 4.000 ns: PASS
  
  PASS
