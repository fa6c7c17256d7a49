Spare cells
===========

The spare groups of the base of release 1.2 as built, from
scripts/spare_report.tcl on the base's final database of the development
pass (runs/release_1_2.rst); the release pass rebuilt that database bit for
bit, and its spare report lists the same groups. Centres are in um from the die's lower left
corner; every group holds 14 spares and 4 tie cells.

==================== ============ ======= ===== ========= ======
group                centre (um)  spares  ties  area um2  in use
==================== ============ ======= ===== ========= ======
spare_ahb            1550 1181         14     4     283.0      0
spare_metric         1483 1005         14     4     283.0      0
spare_product        507 683           14     4     283.0      0
spare_regs           1633 903          14     4     283.0      0
spare_result         1849 599          14     4     283.0      0
spare_sequencer      1536 695          14     4     283.0      0
spare_survivor       1725 767          14     4     283.0      0
spare_x0y0           171 184           14     4     283.0      0
spare_x0y1           172 466           14     4     283.0      0
spare_x0y2           169 764           14     4     283.0      0
spare_x0y3           173 1063          14     4     283.0      0
spare_x0y4           170 1362          14     4     283.0      0
spare_x1y0           472 184           14     4     283.0      0
spare_x1y1           471 464           14     4     283.0      0
spare_x1y2           469 764           14     4     283.0      0
spare_x1y3           473 1065          14     4     283.0      0
spare_x1y4           474 1361          14     4     283.0      0
spare_x2y1           772 464           14     4     283.0      0
spare_x2y2           770 762           14     4     283.0      0
spare_x2y3           773 1065          14     4     283.0      0
spare_x3y1           1068 463          14     4     283.0      0
spare_x3y2           1068 763          14     4     283.0      0
spare_x3y3           1072 1066         14     4     283.0      0
spare_x4y0           1492 165          14     4     283.0      0
spare_x4y1           1373 464          14     4     283.0      0
spare_x4y2           1371 765          14     4     283.0      0
spare_x4y3           1371 1066         14     4     283.0      0
spare_x4y4           1488 1365         14     4     283.0      0
spare_x5y1           1671 464          14     4     283.0      0
spare_x5y2           1670 764          14     4     283.0      0
spare_x5y3           1669 1065         14     4     283.0      0
spare_x6y1           1972 463          14     4     283.0      0
spare_x6y2           1849 763          14     4     283.0      0
spare_x6y3           1970 1064         14     4     283.0      0
spare_x7y1           2271 463          14     4     283.0      0
spare_x7y3           2270 1064         14     4     283.0      0
all 36 groups                         504   144   10189.7      0
==================== ============ ======= ===== ========= ======

=========================== ======
cell                        spares
=========================== ======
sg13g2_a21oi_1                  36
sg13g2_buf_2                    36
sg13g2_dlygate4sd3_1            36
sg13g2_inv_1                    72
sg13g2_mux2_1                   36
sg13g2_nand2_1                  72
sg13g2_nor2_1                   72
sg13g2_o21ai_1                  36
sg13g2_sdfrbp_1                 72
sg13g2_xor2_1                   36
=========================== ======


Spares used by the clip ECO's fourth attempt, the one that is kept, from its
record (reports/clip/clip_spares.txt of flow/clip_eco.tcl): the spare, its
cell, its role in eco/clip_gates.v or as a split buffer, repeater or hold
delay, and its connections after the ECO. SCD, SCE, CLK and Q of the flops
are the base's scan and clock wiring.

::

  spare_product_nor2_1_0 sg13g2_nor2_1 {prod_gate_0} A=_06157_ B=_06133_ Y=clip_prod_re_saturated_n
  spare_product_nand2_1_0 sg13g2_nand2_1 {prod_gate_1} Y=clip_prod_saturated A=clip_prod_re_saturated_n B=clip_split_spare_product_buf_2_0
  spare_x3y2_nand2_1_1 sg13g2_nand2_1 {prod_gate_2} Y=clip_prod_accumulated_n A=clip_spare_x2y2_buf_2_0 B=u_product.b_valid_q
  spare_x4y2_nor2_1_1 sg13g2_nor2_1 {prod_gate_3} A=clip_prod_accumulated_n B=net16910 Y=clip_prod_capture_d
  spare_x4y3_a21oi_1_0 sg13g2_a21oi_1 {metric_gate_1} A1=_04645_ A2=clip_split_spare_x3y3_buf_2_0 Y=clip_metric_capture_d B1=clip_drain_valid_n
  spare_x4y2_inv_1_0 sg13g2_inv_1 {metric_gate_0} Y=clip_drain_valid_n A=drain_valid
  spare_regs_nor2_1_0 sg13g2_nor2_1 {regs_gate_0} A=_05879_ B=u_regs.busy_q Y=clip_start_clear
  spare_x5y3_mux2_1_0 sg13g2_mux2_1 {regs_gate_5} A0=u_regs.read_data\[4\] A1=clip_spare_x5y3_dlygate4sd3_1_0 S=clip_status_select X=clip_read_data_4_patched
  spare_ahb_mux2_1_0 sg13g2_mux2_1 {regs_gate_6} A0=_07556_ A1=spare_regs_sdfrbp_1_1_scan_q S=clip_status_select X=clip_read_data_5_patched
  spare_x5y3_nor2_1_0 sg13g2_nor2_1 {regs_gate_4} A=net14603 B=clip_offset_status_n Y=clip_status_select
  spare_x5y3_inv_1_0 sg13g2_inv_1 {regs_gate_3} Y=clip_offset_status_n A=_06785_
  spare_x4y2_sdfrbp_1_0 sg13g2_sdfrbp_1 {prod_capture} RESET_B=net15152 SCD=u_metric.square_rows_q\[84\] Q=spare_x4y2_sdfrbp_1_0_scan_q CLK=clknet_leaf_70_clk_core_regs D=clip_prod_capture_d Q_N=clip_prod_capture_q_n SCE=net18440
  spare_sequencer_a21oi_1_0 sg13g2_a21oi_1 {regs_gate_1} A1=clip_prod_capture_q_n A2=clip_prod_clipped_q_n Y=clip_prod_clipped_d B1=clip_start_clear
  spare_regs_sdfrbp_1_0 sg13g2_sdfrbp_1 {prod_clipped} RESET_B=net15134 SCD=net20056 Q=spare_regs_sdfrbp_1_0_scan_q CLK=clknet_leaf_64_clk_core_regs D=clip_prod_clipped_d Q_N=clip_prod_clipped_q_n SCE=net18440
  spare_x5y2_a21oi_1_0 sg13g2_a21oi_1 {regs_gate_2} A1=clip_spare_x5y2_buf_2_0 A2=clip_metric_clipped_q_n Y=clip_metric_clipped_d B1=clip_start_clear
  spare_regs_sdfrbp_1_1 sg13g2_sdfrbp_1 {metric_clipped} RESET_B=net15132 SCD=net19900 Q=spare_regs_sdfrbp_1_1_scan_q CLK=clknet_leaf_64_clk_core_regs D=clip_metric_clipped_d Q_N=clip_metric_clipped_q_n SCE=net18440
  spare_metric_sdfrbp_1_1 sg13g2_sdfrbp_1 {metric_capture} RESET_B=net15116 SCD=u_metric.scaled_q\[10\] Q=spare_metric_sdfrbp_1_1_scan_q CLK=clknet_leaf_35_clk_core_regs D=clip_metric_capture_d Q_N=clip_metric_capture_q_n SCE=net18440
  spare_product_buf_2_0 sg13g2_buf_2 {prod_gate_1 split} A=_06419_ X=clip_split_spare_product_buf_2_0
  spare_x3y3_buf_2_0 sg13g2_buf_2 {metric_gate_1 split} A=_05420_ X=clip_split_spare_x3y3_buf_2_0
  spare_x2y2_buf_2_0 sg13g2_buf_2 {prod_gate_2 repeater} A=clip_prod_saturated X=clip_spare_x2y2_buf_2_0
  spare_x5y2_buf_2_0 sg13g2_buf_2 {regs_gate_2 repeater} A=clip_metric_capture_q_n X=clip_spare_x5y2_buf_2_0
  spare_x5y3_dlygate4sd3_1_0 sg13g2_dlygate4sd3_1 {hold spare_x5y3_mux2_1_0} A=spare_regs_sdfrbp_1_0_scan_q X=clip_spare_x5y3_dlygate4sd3_1_0
