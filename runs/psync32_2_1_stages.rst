.. Output of scripts/stage_report.tcl in make -o eco DESIGN=psync32 signoff-psync32 (commit f0469ac, on the clock slew stage's database),
.. copied from build/psync32/checks/stage_report.log without the tool's banner.

psync32 release 2.1 stage report
================================

::

  stage report of /work/p32/build/psync32/flow/results/ihp-sg13g2/psync/clock/6_final.odb, slow corner, parasitics extracted from /work/p32/build/psync32/views/psync_slow.spef, limit 4.0 ns
  
  correlation path: 400 sources, 2328 registers
    edge   kind       registers delay ns   slack ns  worst path
    +1     sram read  144       6.076      3.518     u_buffer.u_sb0.u_macro/A_DOUT[0] -> u_buffer.u_sb0.rdata[0]$_DFFE_PP_/D
    +2     logic      148       7.704      1.623     u_buffer.u_sb0.rdata[23]$_DFFE_PP_/Q -> u_product.im_rows_q[16]$_DFF_P_/D
    +3     sram read  256       8.893      0.738     u_table.u_bank2.u_macro/A_DOUT[54] -> u_table.u_bank2.rdata[54]$_DFFE_PP_/D
    +3     logic      52        6.255      2.749     u_product.re_rows_q[25]$_DFF_P_/Q -> u_product.re_sum_q[24]$_DFF_P_/D
    +4     logic      192       6.721      2.621     u_table.u_bank2.rdata[24]$_DFFE_PP_/Q -> u_table.code[25]$_DFF_P_/D
    +5     logic      1536      8.648      0.537     u_product.prod_i[0]$_DFF_P__copy2/Q -> u_lanes.g_lane[21].u_lane.acc_i_q[22]$_SDFF_PP0_/D
    spread 2.392 ns over the 4 stages after the SRAM read, limit 4.000 ns: PASS
    spread 2.817 ns with the SRAM reads
  
  metric path: 1536 sources, 1973 registers
    edge   kind       registers delay ns   slack ns  worst path
    +1     logic      32        6.231      2.720     u_lanes.g_lane[25].u_lane.shadow_q_q[12]$_DFF_P_/Q -> u_metric.a_q_q[0]$_DFF_P_/D
    +2     logic      109       6.031      3.249     u_metric.a_q_q[5]$_DFF_P_/Q -> u_metric.square_rows_q[15]$_DFF_P_/D
    +3     logic      16        8.133      0.660     u_metric.square_rows_q[38]$_DFF_P_/Q -> u_metric.scaled_q[12]$_SDFF_PP1_/D
    +4     logic      41        6.576      2.446     u_metric.scaled_q[8]$_SDFF_PP1_/Q -> u_metric.recip_sum_q[6]$_DFF_P_/D
    +5     logic      16        6.787      2.593     u_metric.recip_sum_q[0]$_DFF_P_/Q -> u_metric.metric[9]$_SDFF_PP1_/D
    +6     logic      223       8.136      0.969     u_metric.metric[3]$_SDFF_PP1_/Q -> u_survivor.entry_id[56]$_DFFE_PP_/D
    spread 2.105 ns over the 6 stages after the SRAM read, limit 4.000 ns: PASS
  
  PASS
