Lane loads of replicated registers
==================================

Database ``build/flow/results/ihp-sg13g2/psync/clip/6_final.odb``, written 2026-12-25 23:06
(md5 6df013de3f31).
Checked by scripts/check_clones.tcl at commit d3e9c73.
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
``u_product.prod_i\[0\]$_DFF_P_``           8     8-15      16    464
``u_product.prod_i\[0\]$_DFF_P__copy1``     8     0-7       16    457
``u_product.prod_i\[10\]$_DFF_P_``          8     8-15      16    582
``u_product.prod_i\[10\]$_DFF_P__copy1``    8     0-7       16    572
``u_product.prod_i\[11\]$_DFF_P_``          8     0-7       16    580
``u_product.prod_i\[11\]$_DFF_P__copy1``    8     8-15      16    580
``u_product.prod_i\[12\]$_DFF_P_``          8     0-7       16    665
``u_product.prod_i\[12\]$_DFF_P__copy1``    8     8-15      16    617
``u_product.prod_i\[13\]$_DFF_P_``          8     0-7       16    561
``u_product.prod_i\[13\]$_DFF_P__copy1``    8     8-15      16    568
``u_product.prod_i\[14\]$_DFF_P_``          8     0-7       16    602
``u_product.prod_i\[14\]$_DFF_P__copy1``    8     8-15      16    596
``u_product.prod_i\[15\]$_DFF_P_``          8     8-15      16    399
``u_product.prod_i\[15\]$_DFF_P__copy1``    8     0-7       16    390
``u_product.prod_i\[1\]$_DFF_P_``           8     8-15      16    458
``u_product.prod_i\[1\]$_DFF_P__copy1``     8     0-7       16    451
``u_product.prod_i\[2\]$_DFF_P_``           8     8-15      16    529
``u_product.prod_i\[2\]$_DFF_P__copy1``     8     0-7       16    528
``u_product.prod_i\[3\]$_DFF_P_``           8     8-15      16    571
``u_product.prod_i\[3\]$_DFF_P__copy1``     8     0-7       16    594
``u_product.prod_i\[4\]$_DFF_P_``           8     8-15      16    612
``u_product.prod_i\[4\]$_DFF_P__copy1``     8     0-7       16    648
``u_product.prod_i\[5\]$_DFF_P_``           8     8-15      16    641
``u_product.prod_i\[5\]$_DFF_P__copy1``     8     0-7       16    638
``u_product.prod_i\[6\]$_DFF_P_``           8     8-15      16    672
``u_product.prod_i\[6\]$_DFF_P__copy1``     8     0-7       16    665
``u_product.prod_i\[7\]$_DFF_P_``           8     8-15      16    682
``u_product.prod_i\[7\]$_DFF_P__copy1``     8     0-7       16    671
``u_product.prod_i\[8\]$_DFF_P_``           8     8-15      16    597
``u_product.prod_i\[8\]$_DFF_P__copy1``     8     0-7       16    713
``u_product.prod_i\[9\]$_DFF_P_``           8     8-15      16    556
``u_product.prod_i\[9\]$_DFF_P__copy1``     8     0-7       16    571
``u_product.prod_q\[0\]$_DFF_P_``           8     8-15      16    445
``u_product.prod_q\[0\]$_DFF_P__copy1``     8     0-7       16    453
``u_product.prod_q\[10\]$_DFF_P_``          8     8-15      16    586
``u_product.prod_q\[10\]$_DFF_P__copy1``    8     0-7       16    561
``u_product.prod_q\[11\]$_DFF_P_``          8     8-15      16    587
``u_product.prod_q\[11\]$_DFF_P__copy1``    8     0-7       16    580
``u_product.prod_q\[12\]$_DFF_P_``          8     8-15      17    610
``u_product.prod_q\[12\]$_DFF_P__copy1``    8     0-7       16    599
``u_product.prod_q\[13\]$_DFF_P_``          8     8-15      16    564
``u_product.prod_q\[13\]$_DFF_P__copy1``    8     0-7       16    560
``u_product.prod_q\[14\]$_DFF_P_``          8     8-15      16    591
``u_product.prod_q\[14\]$_DFF_P__copy1``    8     0-7       16    593
``u_product.prod_q\[15\]$_DFF_P_``          8     0-7       16    381
``u_product.prod_q\[15\]$_DFF_P__copy1``    8     8-15      16    392
``u_product.prod_q\[1\]$_DFF_P_``           8     8-15      16    459
``u_product.prod_q\[1\]$_DFF_P__copy1``     8     0-7       16    451
``u_product.prod_q\[2\]$_DFF_P_``           8     8-15      16    527
``u_product.prod_q\[2\]$_DFF_P__copy1``     8     0-7       16    524
``u_product.prod_q\[3\]$_DFF_P_``           8     8-15      16    569
``u_product.prod_q\[3\]$_DFF_P__copy1``     8     0-7       16    590
``u_product.prod_q\[4\]$_DFF_P_``           8     8-15      16    616
``u_product.prod_q\[4\]$_DFF_P__copy1``     8     0-7       16    654
``u_product.prod_q\[5\]$_DFF_P_``           8     8-15      16    645
``u_product.prod_q\[5\]$_DFF_P__copy1``     8     0-7       16    640
``u_product.prod_q\[6\]$_DFF_P_``           8     8-15      16    668
``u_product.prod_q\[6\]$_DFF_P__copy1``     8     0-7       16    660
``u_product.prod_q\[7\]$_DFF_P_``           8     8-15      16    681
``u_product.prod_q\[7\]$_DFF_P__copy1``     8     0-7       16    678
``u_product.prod_q\[8\]$_DFF_P_``           8     8-15      16    599
``u_product.prod_q\[8\]$_DFF_P__copy1``     8     0-7       16    713
``u_product.prod_q\[9\]$_DFF_P_``           8     8-15      16    558
``u_product.prod_q\[9\]$_DFF_P__copy1``     8     0-7       16    570
``u_sequencer.lane_clear$_DFF_PN0_``        8     0-7       385   1427
``u_sequencer.lane_clear$_DFF_PN0__copy1``  8     8-15      385   1424
``u_sequencer.lane_step$_DFF_PN0_``         8     8-15      9     111
``u_sequencer.lane_step$_DFF_PN0__copy1``   8     0-7       8     97
``u_sequencer.shadow_load$_DFF_PN0_``       8     0-7       15    351
``u_sequencer.shadow_load$_DFF_PN0__copy1`` 8     8-15      8     313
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
``u_sequencer.acc_shift\[0\]$_DFFE_PN0P_`` 4     4,8-9,11  86    202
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
``u_sequencer.drain_select\[0\]$_DFFE_PN0P_``  0    48    12           1-2,4-8,10-11,14-15 836      958     45         210
``u_sequencer.drain_select\[10\]$_DFFE_PN0P_`` 10   48    11           0-3,6,8-9,11,14-15  1019     1212    0          135
``u_sequencer.drain_select\[11\]$_DFFE_PN0P_`` 11   48    14           0,2-10,13-15        1005     1044    45         80
``u_sequencer.drain_select\[12\]$_DFFE_PN0P_`` 12   48    12           1-2,4-9,13-15       866      943     53         117
``u_sequencer.drain_select\[13\]$_DFFE_PN0P_`` 13   48    9            1,5-6,9,11-12,14-15 980      1094    76         193
``u_sequencer.drain_select\[14\]$_DFFE_PN0P_`` 14   48    11           0,2-3,5-6,8,10-13   1008     1078    43         117
``u_sequencer.drain_select\[15\]$_DFFE_PN0P_`` 15   48    13           0-4,7-13            971      1076    23         112
``u_sequencer.drain_select\[1\]$_DFFE_PN0P_``  1    48    13           0,2-5,7-10,12-13,15 848      828     4          122
``u_sequencer.drain_select\[2\]$_DFFE_PN0P_``  2    48    14           0-1,4-12,14-15      987      1124    4          142
``u_sequencer.drain_select\[3\]$_DFFE_PN0P_``  3    48    11           1,4-6,8-11,14-15    962      1076    54         172
``u_sequencer.drain_select\[4\]$_DFFE_PN0P_``  4    48    12           0-3,5-7,9,11-12,15  917      1018    15         105
``u_sequencer.drain_select\[5\]$_DFFE_PN0P_``  5    48    12           0-4,6,9,11-14       944      1092    0          125
``u_sequencer.drain_select\[6\]$_DFFE_PN0P_``  6    48    14           0,2-5,7-14          929      986     47         89
``u_sequencer.drain_select\[7\]$_DFFE_PN0P_``  7    48    10           0-2,4,6,9,11-12,15  994      1136    60         119
``u_sequencer.drain_select\[8\]$_DFFE_PN0P_``  8    48    12           0-3,6,9-12,14-15    956      1137    0          144
``u_sequencer.drain_select\[9\]$_DFFE_PN0P_``  9    48    14           1-8,10-13,15        958      1073    42         153
============================================== ==== ===== ============ =================== ======== ======= ========== =========

54 of 300 merged gates lie outside their own lane's outline, the
furthest by 76 um. No merged gate is further than 210 um from the
nearest cell of its own lane that drives it, or 210 um from that of the
other lane. Each lies within 109 um of a driving cell of one of its
two lanes.

Every merged gate lies within 100 um of the outline of the lane that its
register serves, and the mux-leg loads of a register span at most
2% more than the cells of its lane. The merged gates
therefore add no reach outside the lane that each register serves, and
call for no copy.

Every merged gate, with its own lane, the lane it is merged with, its
centre, its distance outside the own lane's outline and its distance from
the nearest driving cell of each of the two lanes (um, -1 where a buffer
stands between):

::

  lane with  gate       cell                   x       y outside     own   other
  0    1     _42723_    sg13g2_a221oi_1    838.1   761.7       0      42      12
  0    1     _42696_    sg13g2_a221oi_1    837.1   803.2      42      52      23
  0    11    _42585_    sg13g2_a221oi_1    828.0   765.5       4      49      13
  0    5     _42551_    sg13g2_a221oi_1    886.6   807.0      45      69      62
  0    11    _42497_    sg13g2_a221oi_1    943.2   727.6       0       8      10
  0    4     _42221_    sg13g2_a221oi_1   1120.3   750.3       0      24      15
  0    14    _42075_    sg13g2_a221oi_1    820.8   614.2       0      11     117
  0    6     _42049_    sg13g2_a221oi_1    810.2   610.5       0       4      14
  0    6     _41983_    sg13g2_a221oi_1    859.2   614.2       0      12      20
  0    15    _41922_    sg13g2_a221oi_1    920.6   580.2       0      26      27
  0    2     _41883_    sg13g2_a221oi_1    954.2   568.9       0      20       8
  0    8     _41842_    sg13g2_a221oi_1    967.7   557.5       0       7       4
  0    8     _41801_    sg13g2_a221oi_1   1009.9   561.3       0      14      11
  0    4     _41502_    sg13g2_a221oi_1   1301.8   538.6       0     114      21
  0    10    _41440_    sg13g2_a221oi_1   1331.5   538.6       0     124     109
  0    7     _41395_    sg13g2_a221oi_1   1328.2   561.3       0     122      42
  0    5     _41363_    sg13g2_a221oi_1   1330.1   565.1       0      -1      15
  0    14    _41232_    sg13g2_a221oi_1   1279.7   568.9       0     210      17
  0    6     _42251_    sg13g2_a221oi_1   1149.6   735.2       0      12      87
  10   14    _42258_    sg13g2_a221oi_1   1199.0   814.6       0      43      64
  10   1     _42157_    sg13g2_a221oi_1   1279.2   769.2       0       9      39
  10   2     _42137_    sg13g2_a221oi_1   1271.0   784.4       0      11      11
  10   6     _42117_    sg13g2_a221oi_1   1220.6   784.4       0      12      49
  10   8     _42731_    sg13g2_a221oi_1    729.1   810.8       0     115      57
  10   3     _42641_    sg13g2_a221oi_1    720.0   807.0       0      19      77
  10   2     _42521_    sg13g2_a221oi_1    901.9   788.1       0      83      14
  10   8     _42505_    sg13g2_a221oi_1    925.0   829.7       0      11      38
  10   6     _42382_    sg13g2_a221oi_1   1057.9   814.6       0      10      11
  10   0     _41440_    sg13g2_a221oi_1   1331.5   538.6       0     109     124
  10   15    _41429_    sg13g2_a221oi_1   1345.9   584.0       0     135      13
  10   11    _41376_    sg13g2_a221oi_1   1335.8   538.6       0      62      80
  10   14    _41304_    sg13g2_a221oi_1   1329.6   523.5       0     112      97
  10   14    _41266_    sg13g2_a221oi_1   1331.5   531.1       0      -1      -1
  10   9     _41707_    sg13g2_a221oi_1   1125.1   534.9       0       9      22
  10   1     _41246_    sg13g2_a221oi_1   1369.0   572.7       0      88      39
  11   5     _41914_    sg13g2_a221oi_1    939.4   576.5       0      57      11
  11   15    _41848_    sg13g2_a221oi_1    974.9   557.5       0      66      36
  11   7     _41805_    sg13g2_a221oi_1    976.8   500.9       0       5      34
  11   7     _41776_    sg13g2_a221oi_1   1003.2   481.9       0       8      11
  11   2     _41715_    sg13g2_a221oi_1   1130.4   542.4       0      17       8
  11   10    _41376_    sg13g2_a221oi_1   1335.8   538.6       0      80      62
  11   13    _41619_    sg13g2_a221oi_1   1223.0   519.8       0      -1      10
  11   13    _41567_    sg13g2_a221oi_1   1266.2   527.3       0      18     101
  11   3     _41425_    sg13g2_a221oi_1   1297.0   474.4       0      33     143
  11   2     _42735_    sg13g2_a221oi_1    747.8   814.6       4      21      20
  11   8     _42667_    sg13g2_a221oi_1    749.3   856.2      45      76      13
  11   0     _42585_    sg13g2_a221oi_1    828.0   765.5       0      13      49
  11   0     _42497_    sg13g2_a221oi_1    943.2   727.6       0      10       8
  11   4     _42066_    sg13g2_a221oi_1    781.9   636.9       0      22     105
  11   5     _42041_    sg13g2_a221oi_1    817.0   633.1       0      59      13
  11   8     _42245_    sg13g2_a221oi_1   1158.2   810.8       0      18      83
  11   6     _42217_    sg13g2_a221oi_1   1097.3   814.6       4      12       6
  11   15    _42191_    sg13g2_a221oi_1   1131.8   818.4       8      15      37
  11   14    _42181_    sg13g2_a221oi_1   1178.4   810.8       0      27      49
  11   14    _42133_    sg13g2_a221oi_1   1207.7   810.8       0      21      23
  11   9     _42096_    sg13g2_a221oi_1   1215.4   810.8       0      18      90
  12   15    _41493_    sg13g2_a221oi_1   1293.6   629.4       0      14      11
  12   1     _41290_    sg13g2_a221oi_1   1304.6   599.1      23      80      63
  12   6     _41276_    sg13g2_a221oi_1   1300.8   618.0       4      58      46
  12   5     _42065_    sg13g2_a221oi_1    779.5   629.4       0      30      35
  12   13    _42045_    sg13g2_a221oi_1    769.4   606.7      15      65      32
  12   14    _41975_    sg13g2_a221oi_1    819.4   584.0      38      68      37
  12   4     _41948_    sg13g2_a221oi_1    865.0   587.8      34      87      76
  12   2     _41813_    sg13g2_a221oi_1   1032.5   595.4      26      60       8
  12   7     _41631_    sg13g2_a221oi_1   1227.4   568.9      53     108      44
  12   8     _41557_    sg13g2_a221oi_1   1272.5   572.7      49     117      11
  12   8     _41380_    sg13g2_a221oi_1   1293.6   568.9      53      83     144
  12   8     _42709_    sg13g2_a221oi_1    756.0   860.0       0      54       9
  12   14    _42675_    sg13g2_a221oi_1    755.0   856.2       0      64      72
  12   5     _42649_    sg13g2_a221oi_1    791.5   856.2       0      69       7
  12   6     _42563_    sg13g2_a221oi_1    891.4   867.5       0      57      17
  12   13    _42533_    sg13g2_a221oi_1    889.4   829.7       0      55      91
  12   15    _42378_    sg13g2_a221oi_1   1045.0   848.6       0      64      33
  12   1     _42341_    sg13g2_a221oi_1   1067.0   814.6       0      20       9
  12   8     _42203_    sg13g2_a221oi_1   1120.8   825.9       0      96      57
  12   13    _42261_    sg13g2_a221oi_1   1261.4   818.4       0      70     193
  12   8     _42177_    sg13g2_a221oi_1   1251.8   829.7       0      57      32
  12   9     _42141_    sg13g2_a221oi_1   1203.4   814.6       0      -1      90
  13   6     _42653_    sg13g2_a221oi_1    781.9   807.0      53      75      69
  13   12    _42533_    sg13g2_a221oi_1    889.4   829.7      76      91      55
  13   14    _42403_    sg13g2_a221oi_1   1004.6   807.0      53     110      10
  13   15    _42337_    sg13g2_a221oi_1   1073.8   818.4      64     126      26
  13   5     _41780_    sg13g2_a221oi_1   1052.6   587.8       0      62      12
  13   12    _42045_    sg13g2_a221oi_1    769.4   606.7       0      32      65
  13   15    _41989_    sg13g2_a221oi_1    837.6   580.2       0      46      40
  13   12    _42261_    sg13g2_a221oi_1   1261.4   818.4      64     193      70
  13   11    _41619_    sg13g2_a221oi_1   1223.0   519.8       0      10      -1
  13   11    _41567_    sg13g2_a221oi_1   1266.2   527.3       0     101      18
  13   9     _41489_    sg13g2_a221oi_1   1297.4   481.9       0     111      55
  13   9     _41400_    sg13g2_a221oi_1   1298.9   478.2       0     151      67
  13   1     _42089_    sg13g2_a221oi_1   1277.8   712.5       0      21      22
  14   5     _42727_    sg13g2_a221oi_1    742.6   844.8       0      11      69
  14   12    _42675_    sg13g2_a221oi_1    755.0   856.2       0      72      64
  14   6     _42501_    sg13g2_a221oi_1    932.2   829.7       0      41      59
  14   13    _42403_    sg13g2_a221oi_1   1004.6   807.0       0      10     110
  14   8     _42349_    sg13g2_a221oi_1   1079.5   822.1       0      50      37
  14   10    _42258_    sg13g2_a221oi_1   1199.0   814.6       0      64      43
  14   11    _42181_    sg13g2_a221oi_1   1178.4   810.8       0      49      27
  14   5     _42153_    sg13g2_a221oi_1   1197.6   825.9       0      28      56
  14   11    _42133_    sg13g2_a221oi_1   1207.7   810.8       0      23      21
  14   2     _41586_    sg13g2_a221oi_1   1270.1   538.6       0      73      17
  14   6     _41340_    sg13g2_a221oi_1   1244.6   568.9       0      87      16
  14   10    _41304_    sg13g2_a221oi_1   1329.6   523.5      41      97     112
  14   10    _41266_    sg13g2_a221oi_1   1331.5   531.1      43      -1      -1
  14   0     _41232_    sg13g2_a221oi_1   1279.7   568.9       0      17     210
  14   0     _42075_    sg13g2_a221oi_1    820.8   614.2       0     117      11
  14   12    _41975_    sg13g2_a221oi_1    819.4   584.0       0      37      68
  14   3     _41627_    sg13g2_a221oi_1   1203.8   561.3       0      55      80
  15   4     _42161_    sg13g2_a221oi_1   1213.0   739.0       0     112      11
  15   12    _41493_    sg13g2_a221oi_1   1293.6   629.4       0      11      14
  15   3     _42679_    sg13g2_a221oi_1    713.3   844.8       0     107      56
  15   2     _42580_    sg13g2_a221oi_1    850.1   844.8       0     102      20
  15   9     _42493_    sg13g2_a221oi_1    931.2   822.1       0      70      74
  15   8     _42407_    sg13g2_a221oi_1   1033.9   829.7       0      87      42
  15   12    _42378_    sg13g2_a221oi_1   1045.0   848.6       0      33      64
  15   13    _42337_    sg13g2_a221oi_1   1073.8   818.4       0      26     126
  15   11    _42191_    sg13g2_a221oi_1   1131.8   818.4       0      37      15
  15   1     _41687_    sg13g2_a221oi_1   1183.7   591.6       0      45      20
  15   7     _41452_    sg13g2_a221oi_1   1329.6   572.7       8      12      97
  15   10    _41429_    sg13g2_a221oi_1   1345.9   584.0       0      13     135
  15   3     _41348_    sg13g2_a221oi_1   1276.3   572.7       8      47     172
  15   8     _41300_    sg13g2_a221oi_1   1355.0   591.6       0      11      37
  15   1     _42069_    sg13g2_a221oi_1    840.5   633.1       0       6      67
  15   13    _41989_    sg13g2_a221oi_1    837.6   580.2       0      40      46
  15   0     _41922_    sg13g2_a221oi_1    920.6   580.2       0      27      26
  15   11    _41848_    sg13g2_a221oi_1    974.9   557.5      23      36      66
  1    2     _42764_    sg13g2_a221oi_1    859.2   795.7       0      11      21
  1    0     _42723_    sg13g2_a221oi_1    838.1   761.7       0      12      42
  1    0     _42696_    sg13g2_a221oi_1    837.1   803.2       0      23      52
  1    7     _42555_    sg13g2_a221oi_1    889.9   769.2       0      14      62
  1    8     _42529_    sg13g2_a221oi_1    891.8   841.0       0       5      32
  1    15    _42069_    sg13g2_a221oi_1    840.5   633.1       0      67       6
  1    9     _41971_    sg13g2_a221oi_1    841.4   584.0       0      92     153
  1    7     _41944_    sg13g2_a221oi_1    853.0   584.0       0      58      61
  1    5     _41809_    sg13g2_a221oi_1   1008.0   591.6       0      37      25
  1    12    _42341_    sg13g2_a221oi_1   1067.0   814.6       0       9      20
  1    7     _42213_    sg13g2_a221oi_1   1094.9   705.0       0       8      25
  1    2     _42264_    sg13g2_a221oi_1   1204.8   784.4       0     109       9
  1    4     _42195_    sg13g2_a221oi_1   1119.8   739.0       0     122      12
  1    10    _42157_    sg13g2_a221oi_1   1279.2   769.2       0      39       9
  1    13    _42089_    sg13g2_a221oi_1   1277.8   712.5       0      22      21
  1    8     _41421_    sg13g2_a221oi_1   1369.4   587.8       0      13     105
  1    8     _41411_    sg13g2_a221oi_1   1365.1   572.7       4      19     107
  1    12    _41290_    sg13g2_a221oi_1   1304.6   599.1       0      63      80
  1    10    _41246_    sg13g2_a221oi_1   1369.0   572.7       4      39      88
  1    2     _41754_    sg13g2_a221oi_1   1128.5   572.7       4      32      11
  1    15    _41687_    sg13g2_a221oi_1   1183.7   591.6       0      20      45
  1    3     _41384_    sg13g2_a221oi_1   1295.5   572.7       4      25     158
  2    1     _42764_    sg13g2_a221oi_1    859.2   795.7       0      21      11
  2    11    _42735_    sg13g2_a221oi_1    747.8   814.6       0      20      21
  2    7     _42671_    sg13g2_a221oi_1    754.6   788.1       0      11      89
  2    15    _42580_    sg13g2_a221oi_1    850.1   844.8       4      20     102
  2    8     _42559_    sg13g2_a221oi_1    834.2   825.9       0       9      37
  2    10    _42521_    sg13g2_a221oi_1    901.9   788.1       0      14      83
  2    4     _42411_    sg13g2_a221oi_1   1002.7   784.4       0      16      50
  2    7     _42374_    sg13g2_a221oi_1   1042.1   803.2       0      11     119
  2    1     _42264_    sg13g2_a221oi_1   1204.8   784.4       0       9     109
  2    9     _42149_    sg13g2_a221oi_1   1210.1   765.5       0      64      52
  2    10    _42137_    sg13g2_a221oi_1   1271.0   784.4       0      11      11
  2    5     _42085_    sg13g2_a221oi_1   1201.0   810.8       0      82      30
  2    8     _41910_    sg13g2_a221oi_1    883.7   576.5       0      12      10
  2    0     _41883_    sg13g2_a221oi_1    954.2   568.9       0       8      20
  2    12    _41813_    sg13g2_a221oi_1   1032.5   595.4       0       8      60
  2    6     _41784_    sg13g2_a221oi_1   1063.2   591.6       0      12       6
  2    14    _41586_    sg13g2_a221oi_1   1270.1   538.6       0      17      73
  2    4     _41356_    sg13g2_a221oi_1   1343.0   519.8       0      71      14
  2    5     _41283_    sg13g2_a221oi_1   1335.4   534.9       0     142      11
  2    1     _41754_    sg13g2_a221oi_1   1128.5   572.7       0      11      32
  2    11    _41715_    sg13g2_a221oi_1   1130.4   542.4       0       8      17
  2    6     _41636_    sg13g2_a221oi_1   1232.6   568.9       0       8      41
  3    4     _42037_    sg13g2_a221oi_1    733.4   618.0       0      49      31
  3    11    _41425_    sg13g2_a221oi_1   1297.0   474.4      54     143      33
  3    1     _41384_    sg13g2_a221oi_1   1295.5   572.7      52     158      25
  3    15    _41348_    sg13g2_a221oi_1   1276.3   572.7      33     172      47
  3    8     _41217_    sg13g2_a221oi_1   1250.4   568.9       7     112      60
  3    8     _41772_    sg13g2_a221oi_1   1059.4   568.9       0      62      14
  3    5     _41719_    sg13g2_a221oi_1   1099.7   542.4       0      66       9
  3    14    _41627_    sg13g2_a221oi_1   1203.8   561.3       0      80      55
  3    15    _42679_    sg13g2_a221oi_1    713.3   844.8       0      56     107
  3    10    _42641_    sg13g2_a221oi_1    720.0   807.0       0      77      19
  3    5     _42525_    sg13g2_a221oi_1    831.8   841.0       0      23      16
  3    9     _42399_    sg13g2_a221oi_1   1001.3   818.4       0       9      97
  3    5     _42209_    sg13g2_a221oi_1   1102.6   825.9       0      12     115
  3    5     _42199_    sg13g2_a221oi_1   1115.0   825.9       0      11     125
  3    6     _42093_    sg13g2_a221oi_1   1237.0   825.9       0      62      22
  4    11    _42066_    sg13g2_a221oi_1    781.9   636.9       0     105      22
  4    3     _42037_    sg13g2_a221oi_1    733.4   618.0       0      31      49
  4    2     _42411_    sg13g2_a221oi_1   1002.7   784.4      15      50      16
  4    1     _42195_    sg13g2_a221oi_1   1119.8   739.0       0      12     122
  4    0     _42221_    sg13g2_a221oi_1   1120.3   750.3       0      15      24
  4    15    _42161_    sg13g2_a221oi_1   1213.0   739.0       0      11     112
  4    6     _42129_    sg13g2_a221oi_1   1210.6   750.3       0      12      89
  4    12    _41948_    sg13g2_a221oi_1    865.0   587.8       0      76      87
  4    6     _41407_    sg13g2_a221oi_1   1281.1   565.1       0      34      29
  4    5     _41370_    sg13g2_a221oi_1   1294.1   542.4       0      23      13
  4    6     _41295_    sg13g2_a221oi_1   1307.0   565.1       0      34      41
  4    0     _41502_    sg13g2_a221oi_1   1301.8   538.6       0      21     114
  4    9     _41446_    sg13g2_a221oi_1   1323.4   512.2       0       5     106
  4    7     _41417_    sg13g2_a221oi_1   1343.5   508.4       4      12      68
  4    2     _41356_    sg13g2_a221oi_1   1343.0   519.8       4      14      71
  5    12    _42065_    sg13g2_a221oi_1    779.5   629.4       0      35      30
  5    11    _42041_    sg13g2_a221oi_1    817.0   633.1       0      13      59
  5    9     _41939_    sg13g2_a221oi_1    862.1   584.0       0      29      58
  5    11    _41914_    sg13g2_a221oi_1    939.4   576.5       0      11      57
  5    6     _41456_    sg13g2_a221oi_1   1333.4   572.7       0      12      74
  5    0     _41363_    sg13g2_a221oi_1   1330.1   565.1       0      15      -1
  5    2     _41283_    sg13g2_a221oi_1   1335.4   534.9       0      11     142
  5    4     _41370_    sg13g2_a221oi_1   1294.1   542.4       0      13      23
  5    1     _41809_    sg13g2_a221oi_1   1008.0   591.6       0      25      37
  5    13    _41780_    sg13g2_a221oi_1   1052.6   587.8       0      12      62
  5    3     _41719_    sg13g2_a221oi_1   1099.7   542.4       0       9      66
  5    14    _42727_    sg13g2_a221oi_1    742.6   844.8       0      69      11
  5    12    _42649_    sg13g2_a221oi_1    791.5   856.2       0       7      69
  5    3     _42525_    sg13g2_a221oi_1    831.8   841.0       0      16      23
  5    0     _42551_    sg13g2_a221oi_1    886.6   807.0       0      62      69
  5    9     _42345_    sg13g2_a221oi_1   1076.2   814.6       0      16     102
  5    3     _42209_    sg13g2_a221oi_1   1102.6   825.9       0     115      12
  5    3     _42199_    sg13g2_a221oi_1   1115.0   825.9       0     125      11
  5    14    _42153_    sg13g2_a221oi_1   1197.6   825.9       0      56      28
  5    2     _42085_    sg13g2_a221oi_1   1201.0   810.8       0      30      82
  6    0     _42251_    sg13g2_a221oi_1   1149.6   735.2       0      87      12
  6    4     _42129_    sg13g2_a221oi_1   1210.6   750.3       0      89      12
  6    10    _42117_    sg13g2_a221oi_1   1220.6   784.4       0      49      12
  6    3     _42093_    sg13g2_a221oi_1   1237.0   825.9       0      22      62
  6    9     _42062_    sg13g2_a221oi_1    779.5   625.6       0      22      93
  6    0     _42049_    sg13g2_a221oi_1    810.2   610.5       0      14       4
  6    0     _41983_    sg13g2_a221oi_1    859.2   614.2       0      20      12
  6    8     _41952_    sg13g2_a221oi_1    866.9   580.2       0      33      11
  6    7     _41918_    sg13g2_a221oi_1    828.0   580.2       0      82      97
  6    9     _42705_    sg13g2_a221oi_1    709.9   818.4       0      83      62
  6    13    _42653_    sg13g2_a221oi_1    781.9   807.0       0      69      75
  6    12    _42563_    sg13g2_a221oi_1    891.4   867.5       0      17      57
  6    14    _42501_    sg13g2_a221oi_1    932.2   829.7       0      59      41
  6    10    _42382_    sg13g2_a221oi_1   1057.9   814.6       0      11      10
  6    11    _42217_    sg13g2_a221oi_1   1097.3   814.6       0       6      12
  6    8     _41498_    sg13g2_a221oi_1   1308.0   568.9      21      72      98
  6    5     _41456_    sg13g2_a221oi_1   1333.4   572.7      47      74      12
  6    4     _41295_    sg13g2_a221oi_1   1307.0   565.1      20      41      34
  6    12    _41276_    sg13g2_a221oi_1   1300.8   618.0      14      46      58
  6    2     _41636_    sg13g2_a221oi_1   1232.6   568.9       0      41       8
  6    7     _41576_    sg13g2_a221oi_1   1274.9   568.9       0      65      29
  6    4     _41407_    sg13g2_a221oi_1   1281.1   565.1       0      29      34
  6    14    _41340_    sg13g2_a221oi_1   1244.6   568.9       0      16      87
  6    2     _41784_    sg13g2_a221oi_1   1063.2   591.6       0       6      12
  6    8     _41711_    sg13g2_a221oi_1   1125.1   584.0       0      19       9
  7    1     _41944_    sg13g2_a221oi_1    853.0   584.0       0      61      58
  7    6     _41918_    sg13g2_a221oi_1    828.0   580.2       0      97      82
  7    2     _42671_    sg13g2_a221oi_1    754.6   788.1      45      89      11
  7    9     _42645_    sg13g2_a221oi_1    709.0   750.3       8      21      16
  7    1     _42555_    sg13g2_a221oi_1    889.9   769.2      26      62      14
  7    2     _42374_    sg13g2_a221oi_1   1042.1   803.2      60     119      11
  7    11    _41805_    sg13g2_a221oi_1    976.8   500.9       0      34       5
  7    11    _41776_    sg13g2_a221oi_1   1003.2   481.9       0      11       8
  7    6     _41576_    sg13g2_a221oi_1   1274.9   568.9       0      29      65
  7    15    _41452_    sg13g2_a221oi_1   1329.6   572.7       0      97      12
  7    4     _41417_    sg13g2_a221oi_1   1343.5   508.4       0      68      12
  7    0     _41395_    sg13g2_a221oi_1   1328.2   561.3       0      42     122
  7    12    _41631_    sg13g2_a221oi_1   1227.4   568.9       0      44     108
  7    1     _42213_    sg13g2_a221oi_1   1094.9   705.0       0      25       8
  8    9     _42754_    sg13g2_a221oi_1    764.6   822.1       0       9     125
  8    10    _42731_    sg13g2_a221oi_1    729.1   810.8       0      57     115
  8    12    _42709_    sg13g2_a221oi_1    756.0   860.0       0       9      54
  8    11    _42667_    sg13g2_a221oi_1    749.3   856.2       0      13      76
  8    2     _42559_    sg13g2_a221oi_1    834.2   825.9       0      37       9
  8    1     _42529_    sg13g2_a221oi_1    891.8   841.0       0      32       5
  8    10    _42505_    sg13g2_a221oi_1    925.0   829.7       0      38      11
  8    15    _42407_    sg13g2_a221oi_1   1033.9   829.7       0      42      87
  8    14    _42349_    sg13g2_a221oi_1   1079.5   822.1       0      37      50
  8    12    _42203_    sg13g2_a221oi_1   1120.8   825.9       0      57      96
  8    6     _41952_    sg13g2_a221oi_1    866.9   580.2       0      11      33
  8    2     _41910_    sg13g2_a221oi_1    883.7   576.5       0      10      12
  8    0     _41842_    sg13g2_a221oi_1    967.7   557.5       0       4       7
  8    0     _41801_    sg13g2_a221oi_1   1009.9   561.3       0      11      14
  8    3     _41772_    sg13g2_a221oi_1   1059.4   568.9       0      14      62
  8    12    _41557_    sg13g2_a221oi_1   1272.5   572.7       0      11     117
  8    6     _41498_    sg13g2_a221oi_1   1308.0   568.9       0      98      72
  8    1     _41421_    sg13g2_a221oi_1   1369.4   587.8       0     105      13
  8    1     _41411_    sg13g2_a221oi_1   1365.1   572.7       0     107      19
  8    12    _41380_    sg13g2_a221oi_1   1293.6   568.9       0     144      83
  8    15    _41300_    sg13g2_a221oi_1   1355.0   591.6       0      37      11
  8    6     _41711_    sg13g2_a221oi_1   1125.1   584.0       0       9      19
  8    3     _41217_    sg13g2_a221oi_1   1250.4   568.9       0      60     112
  8    11    _42245_    sg13g2_a221oi_1   1158.2   810.8       0      83      18
  8    12    _42177_    sg13g2_a221oi_1   1251.8   829.7       0      32      57
  9    13    _41489_    sg13g2_a221oi_1   1297.4   481.9       0      55     111
  9    4     _41446_    sg13g2_a221oi_1   1323.4   512.2       8     106       5
  9    13    _41400_    sg13g2_a221oi_1   1298.9   478.2       0      67     151
  9    6     _42062_    sg13g2_a221oi_1    779.5   625.6       0      93      22
  9    1     _41971_    sg13g2_a221oi_1    841.4   584.0       0     153      92
  9    5     _41939_    sg13g2_a221oi_1    862.1   584.0       0      58      29
  9    10    _41707_    sg13g2_a221oi_1   1125.1   534.9       0      22       9
  9    8     _42754_    sg13g2_a221oi_1    764.6   822.1      42     125       9
  9    6     _42705_    sg13g2_a221oi_1    709.9   818.4      38      62      83
  9    7     _42645_    sg13g2_a221oi_1    709.0   750.3       0      16      21
  9    15    _42493_    sg13g2_a221oi_1    931.2   822.1      42      74      70
  9    3     _42399_    sg13g2_a221oi_1   1001.3   818.4      38      97       9
  9    5     _42345_    sg13g2_a221oi_1   1076.2   814.6      34     102      16
  9    2     _42149_    sg13g2_a221oi_1   1210.1   765.5       0      52      64
  9    12    _42141_    sg13g2_a221oi_1   1203.4   814.6      34      90      -1
  9    11    _42096_    sg13g2_a221oi_1   1215.4   810.8      30      90      18

Result
------

::

  check_clones: PASS: 1203 registers drive lane loads, at most 8 lanes each (limit 8), 35 copies (build/flow/results/ihp-sg13g2/psync/clip/6_final.odb)
