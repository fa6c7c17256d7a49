.. Output of scripts/stage_report.tcl in make -o eco DESIGN=psync32 signoff-psync32 (commit f5d7fec, on the clock slew stage's database),
.. copied from build/psync32/checks/stage_report.log without the tool's banner.

psync32 release 2.2 stage report
================================

::

  stage report of /work/r22/build/psync32/flow/results/ihp-sg13g2/psync/clock/6_final.odb, slow corner, parasitics extracted from /work/r22/build/psync32/views/psync_slow.spef, limit 4.0 ns
  
  correlation path: 400 sources, 2328 registers
    edge   kind       registers delay ns   slack ns  worst path
    +1     sram read  144       5.943      3.648     u_buffer.u_sb0.u_macro/A_DOUT[12] -> u_buffer.u_sb0.rdata[12]$_DFFE_PP_/D
    +2     logic      148       7.641      1.634     u_buffer.u_sb0.rdata[32]$_DFFE_PP_/Q -> u_product.im_rows_q[13]$_DFF_P_/D
    +3     sram read  256       8.681      0.903     u_table.u_bank3.u_macro/A_DOUT[63] -> u_table.u_bank3.rdata[63]$_DFFE_PP_/D
    +3     logic      52        6.583      2.349     u_product.re_rows_q[2]$_DFF_P_/Q -> u_product.re_sum_q[25]$_DFF_P_/D
    +4     logic      192       6.703      2.470     u_product.im_sum_q[25]$_DFF_P_/Q -> u_product.prod_q[4]$_DFF_P__copy3/D
    +5     logic      1536      8.492      0.588     u_product.prod_i[4]$_DFF_P__copy3/Q -> u_lanes.g_lane[27].u_lane.acc_i_q[21]$_SDFF_PP0_/D
    spread 1.909 ns over the 4 stages after the SRAM read, limit 4.000 ns: PASS
    spread 2.738 ns with the SRAM reads
  
  metric path: 1536 sources, 1973 registers
    edge   kind       registers delay ns   slack ns  worst path
    +1     logic      32        6.531      2.630     u_lanes.g_lane[19].u_lane.shadow_q_q[19]$_DFF_P_/Q -> u_metric.a_q_q[10]$_DFF_P_/D
    +2     logic      109       5.974      2.968     u_metric.a_q_q[5]$_DFF_P_/Q -> u_metric.square_rows_q[15]$_DFF_P_/D
    +3     logic      16        7.620      1.640     u_metric.square_rows_q[36]$_DFF_P_/Q -> u_metric.scaled_q[15]$_SDFF_PP1_/D
    +4     logic      41        7.187      1.716     u_metric.scaled_q[10]$_SDFF_PP1_/Q -> u_metric.recip_sum_q[2]$_DFF_P_/D
    +5     logic      16        6.149      3.017     u_metric.recip_carry_q[0]$_DFF_P_/Q -> u_metric.metric[2]$_SDFF_PP1_/D
    +6     logic      223       8.146      1.013     u_metric.metric[1]$_SDFF_PP1_/Q -> u_survivor.entry_metric[94]$_DFFE_PP_/D
    spread 2.173 ns over the 6 stages after the SRAM read, limit 4.000 ns: PASS
  
  PASS
