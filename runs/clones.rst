Lane loads of replicated registers
==================================

Database ``build/flow/results/ihp-sg13g2/psync/eco/6_final.odb``, written 2026-12-25 10:42
(md5 beabc59fa3d6).
Checked by scripts/check_clones.tcl at commit 0cb1d42.
The lane limit is 8.

Lanes of a load
---------------

A register's loads are the input pins that its output reaches through
buffers, inverters and delay cells. The scan input of a flop is no load,
because only shift mode uses it. Each load is given lanes by the first of
these rules that finds one:

#. the lane in the cell's own name (u_lanes.g_lane[i]), which flat
   synthesis keeps for every register and most gates of a lane,
#. the lanes of the named cells that the cell feeds through logic,
#. the lanes of the named cells that drive the cell's other inputs,
   back through buffers, inverters and delay cells, as for a leg of the
   drain mux.

Synthesis merges the drain-mux legs of two lanes into one and-or-invert
gate, which rule 3 gives both lanes. Where every such gate of a
register shares one lane, the register is counted in that lane alone. A
register's span is the half perimeter of the centres of its lane loads.

Copies
------

35 copies of 35 registers, each original followed by its copies:

=========================================== ===== ========= ===== =======
register                                    lanes lane list loads span um
=========================================== ===== ========= ===== =======
``u_product.prod_i\[0\]$_DFF_P_``           8     8-15      16    467
``u_product.prod_i\[0\]$_DFF_P__copy1``     8     0-7       16    453
``u_product.prod_i\[10\]$_DFF_P_``          8     8-15      16    604
``u_product.prod_i\[10\]$_DFF_P__copy1``    8     0-7       16    570
``u_product.prod_i\[11\]$_DFF_P_``          8     0-7       16    581
``u_product.prod_i\[11\]$_DFF_P__copy1``    8     8-15      16    582
``u_product.prod_i\[12\]$_DFF_P_``          8     0-7       16    662
``u_product.prod_i\[12\]$_DFF_P__copy1``    8     8-15      16    594
``u_product.prod_i\[13\]$_DFF_P_``          8     0-7       16    561
``u_product.prod_i\[13\]$_DFF_P__copy1``    8     8-15      16    570
``u_product.prod_i\[14\]$_DFF_P_``          8     0-7       16    598
``u_product.prod_i\[14\]$_DFF_P__copy1``    8     8-15      16    589
``u_product.prod_i\[15\]$_DFF_P_``          8     8-15      16    401
``u_product.prod_i\[15\]$_DFF_P__copy1``    8     0-7       16    387
``u_product.prod_i\[1\]$_DFF_P_``           8     8-15      16    458
``u_product.prod_i\[1\]$_DFF_P__copy1``     8     0-7       16    456
``u_product.prod_i\[2\]$_DFF_P_``           8     8-15      16    527
``u_product.prod_i\[2\]$_DFF_P__copy1``     8     0-7       16    520
``u_product.prod_i\[3\]$_DFF_P_``           8     8-15      16    571
``u_product.prod_i\[3\]$_DFF_P__copy1``     8     0-7       16    594
``u_product.prod_i\[4\]$_DFF_P_``           8     8-15      16    614
``u_product.prod_i\[4\]$_DFF_P__copy1``     8     0-7       16    659
``u_product.prod_i\[5\]$_DFF_P_``           8     8-15      16    643
``u_product.prod_i\[5\]$_DFF_P__copy1``     8     0-7       16    638
``u_product.prod_i\[6\]$_DFF_P_``           8     8-15      16    668
``u_product.prod_i\[6\]$_DFF_P__copy1``     8     0-7       16    661
``u_product.prod_i\[7\]$_DFF_P_``           8     8-15      16    677
``u_product.prod_i\[7\]$_DFF_P__copy1``     8     0-7       16    692
``u_product.prod_i\[8\]$_DFF_P_``           8     8-15      16    597
``u_product.prod_i\[8\]$_DFF_P__copy1``     8     0-7       16    713
``u_product.prod_i\[9\]$_DFF_P_``           8     8-15      16    558
``u_product.prod_i\[9\]$_DFF_P__copy1``     8     0-7       16    568
``u_product.prod_q\[0\]$_DFF_P_``           8     8-15      16    452
``u_product.prod_q\[0\]$_DFF_P__copy1``     8     0-7       16    450
``u_product.prod_q\[10\]$_DFF_P_``          8     8-15      16    592
``u_product.prod_q\[10\]$_DFF_P__copy1``    8     0-7       16    575
``u_product.prod_q\[11\]$_DFF_P_``          8     8-15      16    585
``u_product.prod_q\[11\]$_DFF_P__copy1``    8     0-7       16    573
``u_product.prod_q\[12\]$_DFF_P_``          8     8-15      16    593
``u_product.prod_q\[12\]$_DFF_P__copy1``    8     0-7       16    602
``u_product.prod_q\[13\]$_DFF_P_``          8     8-15      16    568
``u_product.prod_q\[13\]$_DFF_P__copy1``    8     0-7       16    555
``u_product.prod_q\[14\]$_DFF_P_``          8     8-15      16    589
``u_product.prod_q\[14\]$_DFF_P__copy1``    8     0-7       16    590
``u_product.prod_q\[15\]$_DFF_P_``          8     0-7       16    389
``u_product.prod_q\[15\]$_DFF_P__copy1``    8     8-15      16    391
``u_product.prod_q\[1\]$_DFF_P_``           8     8-15      16    455
``u_product.prod_q\[1\]$_DFF_P__copy1``     8     0-7       16    454
``u_product.prod_q\[2\]$_DFF_P_``           8     8-15      16    527
``u_product.prod_q\[2\]$_DFF_P__copy1``     8     0-7       16    523
``u_product.prod_q\[3\]$_DFF_P_``           8     8-15      16    569
``u_product.prod_q\[3\]$_DFF_P__copy1``     8     0-7       16    593
``u_product.prod_q\[4\]$_DFF_P_``           8     8-15      16    610
``u_product.prod_q\[4\]$_DFF_P__copy1``     8     0-7       16    654
``u_product.prod_q\[5\]$_DFF_P_``           8     8-15      16    641
``u_product.prod_q\[5\]$_DFF_P__copy1``     8     0-7       16    640
``u_product.prod_q\[6\]$_DFF_P_``           8     8-15      16    663
``u_product.prod_q\[6\]$_DFF_P__copy1``     8     0-7       16    662
``u_product.prod_q\[7\]$_DFF_P_``           8     8-15      16    673
``u_product.prod_q\[7\]$_DFF_P__copy1``     8     0-7       20    697
``u_product.prod_q\[8\]$_DFF_P_``           8     8-15      16    599
``u_product.prod_q\[8\]$_DFF_P__copy1``     8     0-7       16    717
``u_product.prod_q\[9\]$_DFF_P_``           8     8-15      16    556
``u_product.prod_q\[9\]$_DFF_P__copy1``     8     0-7       16    568
``u_sequencer.lane_clear$_DFF_PN0_``        8     0-7       384   1421
``u_sequencer.lane_clear$_DFF_PN0__copy1``  8     8-15      388   1421
``u_sequencer.lane_step$_DFF_PN0_``         8     8-15      10    100
``u_sequencer.lane_step$_DFF_PN0__copy1``   8     0-7       8     94
``u_sequencer.shadow_load$_DFF_PN0_``       8     0-7       15    350
``u_sequencer.shadow_load$_DFF_PN0__copy1`` 8     8-15      8     314
=========================================== ===== ========= ===== =======

Other registers
---------------

Registers by the number of lanes that they drive:

===== =========
lanes registers
===== =========
8     70
4     1
1     1132
===== =========

Registers that drive more than one lane and are neither copies nor originals:

========================================== ===== ========= ===== =======
register                                   lanes lane list loads span um
========================================== ===== ========= ===== =======
``u_sequencer.acc_shift\[0\]$_DFFE_PN0P_`` 4     4,8-9,11  87    202
========================================== ===== ========= ===== =======

Merged drain-mux gates
----------------------

16 registers drive drain-mux gates merged across lanes. Counted on
every lane that such a gate touches, they reach up to 14 lanes. The merged
gates are sg13g2_a221oi_1.

The cells of the lanes are placed bit by bit across a shared array of
594-1524, 403-954 um (x, y; 1481 um in half perimeter), so each
lane's outline covers much of it. The table gives for each register its own
lane, its mux-leg loads, the lanes counted before the shared lane is taken,
the lanes its merged gates share, the half perimeter of its mux-leg loads
and of its own lane's cells, the furthest merged gate's distance outside
the own lane's outline, and the furthest merged gate's distance from the
nearest cell of its own lane that drives it (x plus y, um).

============================================== ==== ===== ============ =================== ======== ======= ========== =========
register                                       lane loads lanes before merged with         loads um lane um outside um driver um
============================================== ==== ===== ============ =================== ======== ======= ========== =========
``u_sequencer.drain_select\[0\]$_DFFE_PN0P_``  0    48    12           1-2,4-8,10-11,14-15 836      959     53         217
``u_sequencer.drain_select\[10\]$_DFFE_PN0P_`` 10   48    11           0-3,6,8-9,11,14-15  1019     1212    0          136
``u_sequencer.drain_select\[11\]$_DFFE_PN0P_`` 11   48    14           0,2-10,13-15        1004     1043    45         80
``u_sequencer.drain_select\[12\]$_DFFE_PN0P_`` 12   48    12           1-2,4-9,13-15       861      942     53         132
``u_sequencer.drain_select\[13\]$_DFFE_PN0P_`` 13   48    9            1,5-6,9,11-12,14-15 984      1091    79         180
``u_sequencer.drain_select\[14\]$_DFFE_PN0P_`` 14   48    11           0,2-3,5-6,8,10-13   1018     1074    44         120
``u_sequencer.drain_select\[15\]$_DFFE_PN0P_`` 15   48    13           0-4,7-13            964      1076    23         112
``u_sequencer.drain_select\[1\]$_DFFE_PN0P_``  1    48    13           0,2-5,7-10,12-13,15 856      828     7          123
``u_sequencer.drain_select\[2\]$_DFFE_PN0P_``  2    48    14           0-1,4-12,14-15      983      1129    0          137
``u_sequencer.drain_select\[3\]$_DFFE_PN0P_``  3    48    11           1,4-6,8-11,14-15    962      1075    53         167
``u_sequencer.drain_select\[4\]$_DFFE_PN0P_``  4    48    12           0-3,5-7,9,11-12,15  930      1017    26         99
``u_sequencer.drain_select\[5\]$_DFFE_PN0P_``  5    48    12           0-4,6,9,11-14       943      1092    4          120
``u_sequencer.drain_select\[6\]$_DFFE_PN0P_``  6    48    14           0,2-5,7-14          923      978     39         92
``u_sequencer.drain_select\[7\]$_DFFE_PN0P_``  7    48    10           0-2,4,6,9,11-12,15  989      1136    57         127
``u_sequencer.drain_select\[8\]$_DFFE_PN0P_``  8    48    12           0-3,6,9-12,14-15    944      1137    0          145
``u_sequencer.drain_select\[9\]$_DFFE_PN0P_``  9    48    14           1-8,10-13,15        963      1077    38         156
============================================== ==== ===== ============ =================== ======== ======= ========== =========

60 of 300 merged gates lie outside their own lane's outline, the
furthest by 79 um. No merged gate is further than 217 um from the
nearest cell of its own lane that drives it, or 217 um from that of the
other lane. Each lies within 109 um of a driving cell of one of its
two lanes.

Every merged gate lies within 100 um of the outline of the lane that its
register serves, and the mux-leg loads of a register span at most
3% more than the cells of its lane. The merged gates
therefore add no reach outside the lane that each register serves, and
call for no copy.

Every merged gate, with its own lane, the lane it is merged with, its
centre, its distance outside the own lane's outline and its distance from
the nearest driving cell of each of the two lanes (um, -1 where a buffer
stands between):

::

  lane with  gate       cell                   x       y outside     own   other
  0    1     _42723_    sg13g2_a221oi_1    835.7   765.5       4      44      12
  0    1     _42696_    sg13g2_a221oi_1    829.4   803.2      42      49      31
  0    11    _42585_    sg13g2_a221oi_1    828.0   765.5       4      49      13
  0    5     _42551_    sg13g2_a221oi_1    885.6   814.6      53      81      54
  0    11    _42497_    sg13g2_a221oi_1    939.4   727.6       0      11       7
  0    4     _42221_    sg13g2_a221oi_1   1120.3   750.3       0      24      15
  0    14    _42075_    sg13g2_a221oi_1    820.8   618.0       0      15     120
  0    6     _42049_    sg13g2_a221oi_1    810.7   610.5       0       4      14
  0    6     _41983_    sg13g2_a221oi_1    864.0   610.5       0      14      29
  0    15    _41922_    sg13g2_a221oi_1    920.6   580.2       0      26      25
  0    2     _41883_    sg13g2_a221oi_1    954.2   568.9       0      20       8
  0    8     _41842_    sg13g2_a221oi_1    970.6   557.5       0       4       7
  0    8     _41801_    sg13g2_a221oi_1   1012.8   561.3       0      17      14
  0    4     _41502_    sg13g2_a221oi_1   1301.8   538.6       0     114      21
  0    10    _41440_    sg13g2_a221oi_1   1331.5   538.6       0     122     109
  0    7     _41395_    sg13g2_a221oi_1   1325.8   557.5       0     139      36
  0    5     _41363_    sg13g2_a221oi_1   1330.1   565.1       0     117      13
  0    14    _41232_    sg13g2_a221oi_1   1278.7   568.9       0     217      23
  0    6     _42251_    sg13g2_a221oi_1   1149.6   735.2       0      12      87
  10   14    _42258_    sg13g2_a221oi_1   1201.0   814.6       0      44      66
  10   1     _42157_    sg13g2_a221oi_1   1288.3   769.2       0       8      30
  10   2     _42137_    sg13g2_a221oi_1   1271.0   784.4       0      11      11
  10   6     _42117_    sg13g2_a221oi_1   1215.8   780.6       0      13      57
  10   8     _42731_    sg13g2_a221oi_1    733.9   810.8       0     120      55
  10   3     _42641_    sg13g2_a221oi_1    728.2   807.0       0      27      82
  10   2     _42521_    sg13g2_a221oi_1    903.4   788.1       0      84      15
  10   8     _42505_    sg13g2_a221oi_1    925.0   829.7       0      11      38
  10   6     _42382_    sg13g2_a221oi_1   1057.9   814.6       0      10      11
  10   0     _41440_    sg13g2_a221oi_1   1331.5   538.6       0     109     122
  10   15    _41429_    sg13g2_a221oi_1   1345.0   587.8       0     136       8
  10   11    _41376_    sg13g2_a221oi_1   1335.8   538.6       0      62      80
  10   14    _41304_    sg13g2_a221oi_1   1329.6   523.5       0     112     100
  10   14    _41266_    sg13g2_a221oi_1   1332.5   531.1       0     112     106
  10   9     _41707_    sg13g2_a221oi_1   1125.1   534.9       0       9      -1
  10   1     _41246_    sg13g2_a221oi_1   1357.4   572.7       0     100      50
  11   5     _41914_    sg13g2_a221oi_1    939.4   576.5       0      57      11
  11   15    _41848_    sg13g2_a221oi_1    974.9   557.5       0      66      36
  11   7     _41805_    sg13g2_a221oi_1    980.2   500.9       0       8      35
  11   7     _41776_    sg13g2_a221oi_1   1001.3   481.9       0       6      14
  11   2     _41715_    sg13g2_a221oi_1   1130.4   542.4       0      17       8
  11   10    _41376_    sg13g2_a221oi_1   1335.8   538.6       0      80      62
  11   13    _41619_    sg13g2_a221oi_1   1225.0   519.8       0      25      12
  11   13    _41567_    sg13g2_a221oi_1   1258.1   527.3       0      10     109
  11   3     _41425_    sg13g2_a221oi_1   1296.5   478.2       0      37     147
  11   2     _42735_    sg13g2_a221oi_1    747.8   814.6       4      21      20
  11   8     _42667_    sg13g2_a221oi_1    749.3   856.2      45      76      13
  11   0     _42585_    sg13g2_a221oi_1    828.0   765.5       0      13      49
  11   0     _42497_    sg13g2_a221oi_1    939.4   727.6       0       7      11
  11   4     _42066_    sg13g2_a221oi_1    779.5   633.1       0      17      99
  11   5     _42041_    sg13g2_a221oi_1    815.0   633.1       0      57      15
  11   8     _42245_    sg13g2_a221oi_1   1163.0   810.8       0      23      78
  11   6     _42217_    sg13g2_a221oi_1   1098.7   810.8       0       7      11
  11   15    _42191_    sg13g2_a221oi_1   1131.8   818.4       8      15      37
  11   14    _42181_    sg13g2_a221oi_1   1176.5   810.8       0      15      47
  11   14    _42133_    sg13g2_a221oi_1   1212.5   807.0       0      11      30
  11   9     _42096_    sg13g2_a221oi_1   1210.6   803.2       0      11      78
  12   15    _41493_    sg13g2_a221oi_1   1293.6   629.4       0      12      14
  12   1     _41290_    sg13g2_a221oi_1   1307.0   599.1      23      82      61
  12   6     _41276_    sg13g2_a221oi_1   1300.8   618.0       4      58      46
  12   5     _42065_    sg13g2_a221oi_1    783.4   629.4       0      34      39
  12   13    _42045_    sg13g2_a221oi_1    765.6   606.7      15      61      28
  12   14    _41975_    sg13g2_a221oi_1    818.9   584.0      38      65      37
  12   4     _41948_    sg13g2_a221oi_1    865.0   587.8      34      84      79
  12   2     _41813_    sg13g2_a221oi_1   1032.5   595.4      26      60       8
  12   7     _41631_    sg13g2_a221oi_1   1234.6   568.9      53     115      37
  12   8     _41557_    sg13g2_a221oi_1   1272.5   572.7      49     117      11
  12   8     _41380_    sg13g2_a221oi_1   1292.2   568.9      53      82     145
  12   8     _42709_    sg13g2_a221oi_1    756.0   860.0       0      54       9
  12   14    _42675_    sg13g2_a221oi_1    753.1   856.2       0      66      70
  12   5     _42649_    sg13g2_a221oi_1    789.1   856.2       0      69       9
  12   6     _42563_    sg13g2_a221oi_1    894.2   860.0       0      67      28
  12   13    _42533_    sg13g2_a221oi_1    890.4   833.5       0      53      96
  12   15    _42378_    sg13g2_a221oi_1   1050.7   852.4       0      55      38
  12   1     _42341_    sg13g2_a221oi_1   1069.9   818.4       0      13      10
  12   8     _42203_    sg13g2_a221oi_1   1124.6   822.1       0     104      68
  12   13    _42261_    sg13g2_a221oi_1   1252.3   814.6       0      83     180
  12   8     _42177_    sg13g2_a221oi_1   1252.3   833.5       0      53      29
  12   9     _42141_    sg13g2_a221oi_1   1204.8   818.4       0     132      95
  13   6     _42653_    sg13g2_a221oi_1    777.6   810.8      57      75      61
  13   12    _42533_    sg13g2_a221oi_1    890.4   833.5      79      96      53
  13   14    _42403_    sg13g2_a221oi_1    998.4   807.0      53     108       4
  13   15    _42337_    sg13g2_a221oi_1   1073.8   818.4      64     126      28
  13   5     _41780_    sg13g2_a221oi_1   1049.3   584.0       0      59      10
  13   12    _42045_    sg13g2_a221oi_1    765.6   606.7       0      28      61
  13   15    _41989_    sg13g2_a221oi_1    840.0   584.0       0      53      31
  13   12    _42261_    sg13g2_a221oi_1   1252.3   814.6      60     180      83
  13   11    _41619_    sg13g2_a221oi_1   1225.0   519.8       0      12      25
  13   11    _41567_    sg13g2_a221oi_1   1258.1   527.3       0     109      10
  13   9     _41489_    sg13g2_a221oi_1   1297.4   481.9       0     111      59
  13   9     _41400_    sg13g2_a221oi_1   1301.8   481.9       0     154      74
  13   1     _42089_    sg13g2_a221oi_1   1275.8   712.5       0      12      24
  14   5     _42727_    sg13g2_a221oi_1    742.6   844.8       0      11      69
  14   12    _42675_    sg13g2_a221oi_1    753.1   856.2       0      70      66
  14   6     _42501_    sg13g2_a221oi_1    932.2   829.7       0      49      63
  14   13    _42403_    sg13g2_a221oi_1    998.4   807.0       0       4     108
  14   8     _42349_    sg13g2_a221oi_1   1079.5   822.1       0      50      37
  14   10    _42258_    sg13g2_a221oi_1   1201.0   814.6       0      66      44
  14   11    _42181_    sg13g2_a221oi_1   1176.5   810.8       0      47      15
  14   5     _42153_    sg13g2_a221oi_1   1198.6   825.9       0      29      57
  14   11    _42133_    sg13g2_a221oi_1   1212.5   807.0       0      30      11
  14   2     _41586_    sg13g2_a221oi_1   1273.4   538.6       0      77      16
  14   6     _41340_    sg13g2_a221oi_1   1244.6   568.9       0      -1      16
  14   10    _41304_    sg13g2_a221oi_1   1329.6   523.5      41     100     112
  14   10    _41266_    sg13g2_a221oi_1   1332.5   531.1      44     106     112
  14   0     _41232_    sg13g2_a221oi_1   1278.7   568.9       0      23     217
  14   0     _42075_    sg13g2_a221oi_1    820.8   618.0       0     120      15
  14   12    _41975_    sg13g2_a221oi_1    818.9   584.0       0      37      65
  14   3     _41627_    sg13g2_a221oi_1   1203.8   561.3       0      55      80
  15   4     _42161_    sg13g2_a221oi_1   1213.0   739.0       0     112      11
  15   12    _41493_    sg13g2_a221oi_1   1293.6   629.4       0      14      12
  15   3     _42679_    sg13g2_a221oi_1    712.3   848.6       0     103      58
  15   2     _42580_    sg13g2_a221oi_1    842.4   841.0       0      98       9
  15   9     _42493_    sg13g2_a221oi_1    931.2   822.1       0      67      71
  15   8     _42407_    sg13g2_a221oi_1   1040.6   825.9       0      -1      53
  15   12    _42378_    sg13g2_a221oi_1   1050.7   852.4       0      38      55
  15   13    _42337_    sg13g2_a221oi_1   1073.8   818.4       0      28     126
  15   11    _42191_    sg13g2_a221oi_1   1131.8   818.4       0      37      15
  15   1     _41687_    sg13g2_a221oi_1   1185.6   587.8       0      50      26
  15   7     _41452_    sg13g2_a221oi_1   1329.1   568.9      11      15      93
  15   10    _41429_    sg13g2_a221oi_1   1345.0   587.8       0       8     136
  15   3     _41348_    sg13g2_a221oi_1   1274.9   568.9      11      54     167
  15   8     _41300_    sg13g2_a221oi_1   1355.0   591.6       0      11      40
  15   1     _42069_    sg13g2_a221oi_1    840.0   633.1       0       9      66
  15   13    _41989_    sg13g2_a221oi_1    840.0   584.0       0      31      53
  15   0     _41922_    sg13g2_a221oi_1    920.6   580.2       0      25      26
  15   11    _41848_    sg13g2_a221oi_1    974.9   557.5      23      36      66
  1    2     _42764_    sg13g2_a221oi_1    853.4   791.9       0      13      19
  1    0     _42723_    sg13g2_a221oi_1    835.7   765.5       0      12      44
  1    0     _42696_    sg13g2_a221oi_1    829.4   803.2       7      31      49
  1    7     _42555_    sg13g2_a221oi_1    896.2   761.7       0      19      59
  1    8     _42529_    sg13g2_a221oi_1    894.2   841.0       0       8      34
  1    15    _42069_    sg13g2_a221oi_1    840.0   633.1       0      66       9
  1    9     _41971_    sg13g2_a221oi_1    843.8   584.0       0      93     156
  1    7     _41944_    sg13g2_a221oi_1    853.0   584.0       0      58      61
  1    5     _41809_    sg13g2_a221oi_1   1008.0   591.6       0      37      25
  1    12    _42341_    sg13g2_a221oi_1   1069.9   818.4       0      10      13
  1    7     _42213_    sg13g2_a221oi_1   1093.9   701.2       0      19      20
  1    2     _42264_    sg13g2_a221oi_1   1201.9   780.6       0     108      10
  1    4     _42195_    sg13g2_a221oi_1   1118.4   739.0       0     123      14
  1    10    _42157_    sg13g2_a221oi_1   1288.3   769.2       0      30       8
  1    13    _42089_    sg13g2_a221oi_1   1275.8   712.5       0      24      12
  1    8     _41421_    sg13g2_a221oi_1   1369.4   587.8       0      13     107
  1    8     _41411_    sg13g2_a221oi_1   1368.0   572.7       4      27     104
  1    12    _41290_    sg13g2_a221oi_1   1307.0   599.1       0      61      82
  1    10    _41246_    sg13g2_a221oi_1   1357.4   572.7       4      50     100
  1    2     _41754_    sg13g2_a221oi_1   1128.5   572.7       4      32      -1
  1    15    _41687_    sg13g2_a221oi_1   1185.6   587.8       0      26      50
  1    3     _41384_    sg13g2_a221oi_1   1295.5   572.7       4      25     158
  2    1     _42764_    sg13g2_a221oi_1    853.4   791.9       0      19      13
  2    11    _42735_    sg13g2_a221oi_1    747.8   814.6       0      20      21
  2    7     _42671_    sg13g2_a221oi_1    754.6   788.1       0      12      89
  2    15    _42580_    sg13g2_a221oi_1    842.4   841.0       0       9      98
  2    8     _42559_    sg13g2_a221oi_1    834.2   825.9       0       9      37
  2    10    _42521_    sg13g2_a221oi_1    903.4   788.1       0      15      84
  2    4     _42411_    sg13g2_a221oi_1   1004.2   795.7       0      14      63
  2    7     _42374_    sg13g2_a221oi_1   1054.1   799.5       0       5     127
  2    1     _42264_    sg13g2_a221oi_1   1201.9   780.6       0      10     108
  2    9     _42149_    sg13g2_a221oi_1   1211.5   765.5       0      62      53
  2    10    _42137_    sg13g2_a221oi_1   1271.0   784.4       0      11      11
  2    5     _42085_    sg13g2_a221oi_1   1201.9   810.8       0      84      29
  2    8     _41910_    sg13g2_a221oi_1    889.0   576.5       0      17      11
  2    0     _41883_    sg13g2_a221oi_1    954.2   568.9       0       8      20
  2    12    _41813_    sg13g2_a221oi_1   1032.5   595.4       0       8      60
  2    6     _41784_    sg13g2_a221oi_1   1057.9   587.8       0      10      11
  2    14    _41586_    sg13g2_a221oi_1   1273.4   538.6       0      16      77
  2    4     _41356_    sg13g2_a221oi_1   1343.0   519.8       0      71      14
  2    5     _41283_    sg13g2_a221oi_1   1336.3   527.3       0     137      18
  2    1     _41754_    sg13g2_a221oi_1   1128.5   572.7       0      -1      32
  2    11    _41715_    sg13g2_a221oi_1   1130.4   542.4       0       8      17
  2    6     _41636_    sg13g2_a221oi_1   1238.4   568.9       0      14      48
  3    4     _42037_    sg13g2_a221oi_1    733.4   618.0       0      49      31
  3    11    _41425_    sg13g2_a221oi_1   1296.5   478.2      53     147      37
  3    1     _41384_    sg13g2_a221oi_1   1295.5   572.7      52     158      25
  3    15    _41348_    sg13g2_a221oi_1   1274.9   568.9      32     167      54
  3    8     _41217_    sg13g2_a221oi_1   1255.2   568.9      12     113      55
  3    8     _41772_    sg13g2_a221oi_1   1059.8   565.1       0      58      10
  3    5     _41719_    sg13g2_a221oi_1   1102.1   542.4       0      69      14
  3    14    _41627_    sg13g2_a221oi_1   1203.8   561.3       0      80      55
  3    15    _42679_    sg13g2_a221oi_1    712.3   848.6       0      58     103
  3    10    _42641_    sg13g2_a221oi_1    728.2   807.0       0      82      27
  3    5     _42525_    sg13g2_a221oi_1    834.7   841.0       0      25      13
  3    9     _42399_    sg13g2_a221oi_1    996.0   818.4       0       4      92
  3    5     _42209_    sg13g2_a221oi_1   1099.7   822.1       0      19     120
  3    5     _42199_    sg13g2_a221oi_1   1114.1   825.9       0      10     115
  3    6     _42093_    sg13g2_a221oi_1   1237.0   825.9       0      62      22
  4    11    _42066_    sg13g2_a221oi_1    779.5   633.1       0      99      17
  4    3     _42037_    sg13g2_a221oi_1    733.4   618.0       0      31      49
  4    2     _42411_    sg13g2_a221oi_1   1004.2   795.7      26      63      14
  4    1     _42195_    sg13g2_a221oi_1   1118.4   739.0       0      14     123
  4    0     _42221_    sg13g2_a221oi_1   1120.3   750.3       0      15      24
  4    15    _42161_    sg13g2_a221oi_1   1213.0   739.0       0      11     112
  4    6     _42129_    sg13g2_a221oi_1   1209.1   750.3       0      11      92
  4    12    _41948_    sg13g2_a221oi_1    865.0   587.8       0      79      84
  4    6     _41407_    sg13g2_a221oi_1   1281.1   565.1       0      34      25
  4    5     _41370_    sg13g2_a221oi_1   1293.1   546.2       0      26      11
  4    6     _41295_    sg13g2_a221oi_1   1301.8   568.9       0      38      27
  4    0     _41502_    sg13g2_a221oi_1   1301.8   538.6       0      21     114
  4    9     _41446_    sg13g2_a221oi_1   1323.4   512.2       0       5     106
  4    7     _41417_    sg13g2_a221oi_1   1343.5   508.4       5       9      68
  4    2     _41356_    sg13g2_a221oi_1   1343.0   519.8       5      14      71
  5    12    _42065_    sg13g2_a221oi_1    783.4   629.4       0      39      34
  5    11    _42041_    sg13g2_a221oi_1    815.0   633.1       0      15      57
  5    9     _41939_    sg13g2_a221oi_1    866.9   580.2       0      28      59
  5    11    _41914_    sg13g2_a221oi_1    939.4   576.5       0      11      57
  5    6     _41456_    sg13g2_a221oi_1   1327.7   572.7       0      18      63
  5    0     _41363_    sg13g2_a221oi_1   1330.1   565.1       0      13     117
  5    2     _41283_    sg13g2_a221oi_1   1336.3   527.3       4      18     137
  5    4     _41370_    sg13g2_a221oi_1   1293.1   546.2       0      11      26
  5    1     _41809_    sg13g2_a221oi_1   1008.0   591.6       0      25      37
  5    13    _41780_    sg13g2_a221oi_1   1049.3   584.0       0      10      59
  5    3     _41719_    sg13g2_a221oi_1   1102.1   542.4       0      14      69
  5    14    _42727_    sg13g2_a221oi_1    742.6   844.8       0      69      11
  5    12    _42649_    sg13g2_a221oi_1    789.1   856.2       0       9      69
  5    3     _42525_    sg13g2_a221oi_1    834.7   841.0       0      13      25
  5    0     _42551_    sg13g2_a221oi_1    885.6   814.6       0      54      81
  5    9     _42345_    sg13g2_a221oi_1   1072.8   814.6       0      12      99
  5    3     _42209_    sg13g2_a221oi_1   1099.7   822.1       0     120      19
  5    3     _42199_    sg13g2_a221oi_1   1114.1   825.9       0     115      10
  5    14    _42153_    sg13g2_a221oi_1   1198.6   825.9       0      57      29
  5    2     _42085_    sg13g2_a221oi_1   1201.9   810.8       0      29      84
  6    0     _42251_    sg13g2_a221oi_1   1149.6   735.2       0      87      12
  6    4     _42129_    sg13g2_a221oi_1   1209.1   750.3       0      92      11
  6    10    _42117_    sg13g2_a221oi_1   1215.8   780.6       0      57      13
  6    3     _42093_    sg13g2_a221oi_1   1237.0   825.9       0      22      62
  6    9     _42062_    sg13g2_a221oi_1    776.2   625.6       0      26      90
  6    0     _42049_    sg13g2_a221oi_1    810.7   610.5       0      14       4
  6    0     _41983_    sg13g2_a221oi_1    864.0   610.5       0      29      14
  6    8     _41952_    sg13g2_a221oi_1    862.1   584.0       0      35      14
  6    7     _41918_    sg13g2_a221oi_1    828.0   580.2       0      82      97
  6    9     _42705_    sg13g2_a221oi_1    709.9   818.4       0      83      62
  6    13    _42653_    sg13g2_a221oi_1    777.6   810.8       0      61      75
  6    12    _42563_    sg13g2_a221oi_1    894.2   860.0       0      28      67
  6    14    _42501_    sg13g2_a221oi_1    932.2   829.7       0      63      49
  6    10    _42382_    sg13g2_a221oi_1   1057.9   814.6       0      11      10
  6    11    _42217_    sg13g2_a221oi_1   1098.7   810.8       0      11       7
  6    8     _41498_    sg13g2_a221oi_1   1308.0   565.1      27      76     102
  6    5     _41456_    sg13g2_a221oi_1   1327.7   572.7      39      63      18
  6    4     _41295_    sg13g2_a221oi_1   1301.8   568.9      17      27      38
  6    12    _41276_    sg13g2_a221oi_1   1300.8   618.0      12      46      58
  6    2     _41636_    sg13g2_a221oi_1   1238.4   568.9       4      48      14
  6    7     _41576_    sg13g2_a221oi_1   1262.4   568.9       4      52      43
  6    4     _41407_    sg13g2_a221oi_1   1281.1   565.1       8      25      34
  6    14    _41340_    sg13g2_a221oi_1   1244.6   568.9       4      16      -1
  6    2     _41784_    sg13g2_a221oi_1   1057.9   587.8       0      11      10
  6    8     _41711_    sg13g2_a221oi_1   1125.1   584.0       0      19      -1
  7    6     _41576_    sg13g2_a221oi_1   1262.4   568.9       0      43      52
  7    15    _41452_    sg13g2_a221oi_1   1329.1   568.9       0      93      15
  7    4     _41417_    sg13g2_a221oi_1   1343.5   508.4       0      68       9
  7    0     _41395_    sg13g2_a221oi_1   1325.8   557.5       0      36     139
  7    12    _41631_    sg13g2_a221oi_1   1234.6   568.9       0      37     115
  7    1     _42213_    sg13g2_a221oi_1   1093.9   701.2       0      20      19
  7    1     _41944_    sg13g2_a221oi_1    853.0   584.0       0      61      58
  7    6     _41918_    sg13g2_a221oi_1    828.0   580.2       0      97      82
  7    2     _42671_    sg13g2_a221oi_1    754.6   788.1      45      89      12
  7    9     _42645_    sg13g2_a221oi_1    708.5   750.3       8      21      19
  7    1     _42555_    sg13g2_a221oi_1    896.2   761.7      19      59      19
  7    2     _42374_    sg13g2_a221oi_1   1054.1   799.5      57     127       5
  7    11    _41805_    sg13g2_a221oi_1    980.2   500.9       0      35       8
  7    11    _41776_    sg13g2_a221oi_1   1001.3   481.9       0      14       6
  8    9     _42754_    sg13g2_a221oi_1    762.7   818.4       0      11     116
  8    10    _42731_    sg13g2_a221oi_1    733.9   810.8       0      55     120
  8    12    _42709_    sg13g2_a221oi_1    756.0   860.0       0       9      54
  8    11    _42667_    sg13g2_a221oi_1    749.3   856.2       0      13      76
  8    2     _42559_    sg13g2_a221oi_1    834.2   825.9       0      37       9
  8    1     _42529_    sg13g2_a221oi_1    894.2   841.0       0      34       8
  8    10    _42505_    sg13g2_a221oi_1    925.0   829.7       0      38      11
  8    15    _42407_    sg13g2_a221oi_1   1040.6   825.9       0      53      -1
  8    14    _42349_    sg13g2_a221oi_1   1079.5   822.1       0      37      50
  8    12    _42203_    sg13g2_a221oi_1   1124.6   822.1       0      68     104
  8    6     _41952_    sg13g2_a221oi_1    862.1   584.0       0      14      35
  8    2     _41910_    sg13g2_a221oi_1    889.0   576.5       0      11      17
  8    0     _41842_    sg13g2_a221oi_1    970.6   557.5       0       7       4
  8    0     _41801_    sg13g2_a221oi_1   1012.8   561.3       0      14      17
  8    3     _41772_    sg13g2_a221oi_1   1059.8   565.1       0      10      58
  8    12    _41557_    sg13g2_a221oi_1   1272.5   572.7       0      11     117
  8    6     _41498_    sg13g2_a221oi_1   1308.0   565.1       0     102      76
  8    1     _41421_    sg13g2_a221oi_1   1369.4   587.8       0     107      13
  8    1     _41411_    sg13g2_a221oi_1   1368.0   572.7       0     104      27
  8    12    _41380_    sg13g2_a221oi_1   1292.2   568.9       0     145      82
  8    15    _41300_    sg13g2_a221oi_1   1355.0   591.6       0      40      11
  8    6     _41711_    sg13g2_a221oi_1   1125.1   584.0       0      -1      19
  8    3     _41217_    sg13g2_a221oi_1   1255.2   568.9       0      55     113
  8    11    _42245_    sg13g2_a221oi_1   1163.0   810.8       0      78      23
  8    12    _42177_    sg13g2_a221oi_1   1252.3   833.5       0      29      53
  9    6     _42062_    sg13g2_a221oi_1    776.2   625.6       0      90      26
  9    1     _41971_    sg13g2_a221oi_1    843.8   584.0       0     156      93
  9    5     _41939_    sg13g2_a221oi_1    866.9   580.2       0      59      28
  9    10    _41707_    sg13g2_a221oi_1   1125.1   534.9       0      -1       9
  9    8     _42754_    sg13g2_a221oi_1    762.7   818.4      34     116      11
  9    6     _42705_    sg13g2_a221oi_1    709.9   818.4      34      62      83
  9    7     _42645_    sg13g2_a221oi_1    708.5   750.3       0      19      21
  9    15    _42493_    sg13g2_a221oi_1    931.2   822.1      38      71      67
  9    3     _42399_    sg13g2_a221oi_1    996.0   818.4      34      92       4
  9    5     _42345_    sg13g2_a221oi_1   1072.8   814.6      30      99      12
  9    2     _42149_    sg13g2_a221oi_1   1211.5   765.5       0      53      62
  9    12    _42141_    sg13g2_a221oi_1   1204.8   818.4      34      95     132
  9    11    _42096_    sg13g2_a221oi_1   1210.6   803.2      19      78      11
  9    13    _41489_    sg13g2_a221oi_1   1297.4   481.9       0      59     111
  9    4     _41446_    sg13g2_a221oi_1   1323.4   512.2       8     106       5
  9    13    _41400_    sg13g2_a221oi_1   1301.8   481.9       0      74     154

Result
------

::

  check_clones: PASS: 1203 registers drive lane loads, at most 8 lanes each (limit 8), 35 copies (build/flow/results/ihp-sg13g2/psync/eco/6_final.odb)
