Lane loads of replicated registers
==================================

Database ``build/flow/results/ihp-sg13g2/psync/clip/6_final.odb``, written 2026-12-28 00:08
(md5 f951bdfa9f95).
Checked by scripts/check_clones.tcl at commit 4fb02ea with local changes.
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
``u_product.prod_i\[0\]$_DFF_P_``           8     0-7       16    468
``u_product.prod_i\[0\]$_DFF_P__copy1``     8     8-15      16    462
``u_product.prod_i\[10\]$_DFF_P_``          8     0-7       16    754
``u_product.prod_i\[10\]$_DFF_P__copy1``    8     8-15      16    771
``u_product.prod_i\[11\]$_DFF_P_``          8     0-7       16    770
``u_product.prod_i\[11\]$_DFF_P__copy1``    8     8-15      16    744
``u_product.prod_i\[12\]$_DFF_P_``          8     0-7       16    792
``u_product.prod_i\[12\]$_DFF_P__copy1``    8     8-15      17    747
``u_product.prod_i\[13\]$_DFF_P_``          8     0-7       16    806
``u_product.prod_i\[13\]$_DFF_P__copy1``    8     8-15      16    763
``u_product.prod_i\[14\]$_DFF_P_``          8     0-7       16    812
``u_product.prod_i\[14\]$_DFF_P__copy1``    8     8-15      16    761
``u_product.prod_i\[15\]$_DFF_P_``          8     0-7       16    771
``u_product.prod_i\[15\]$_DFF_P__copy1``    8     8-15      16    762
``u_product.prod_i\[1\]$_DFF_P_``           8     0-7       16    464
``u_product.prod_i\[1\]$_DFF_P__copy1``     8     8-15      17    471
``u_product.prod_i\[2\]$_DFF_P_``           8     0-7       16    526
``u_product.prod_i\[2\]$_DFF_P__copy1``     8     8-15      16    543
``u_product.prod_i\[3\]$_DFF_P_``           8     0-7       17    609
``u_product.prod_i\[3\]$_DFF_P__copy1``     8     8-15      16    646
``u_product.prod_i\[4\]$_DFF_P_``           8     0-7       16    711
``u_product.prod_i\[4\]$_DFF_P__copy1``     8     8-15      16    748
``u_product.prod_i\[5\]$_DFF_P_``           8     0-7       16    704
``u_product.prod_i\[5\]$_DFF_P__copy1``     8     8-15      16    701
``u_product.prod_i\[6\]$_DFF_P_``           8     0-7       16    784
``u_product.prod_i\[6\]$_DFF_P__copy1``     8     8-15      16    736
``u_product.prod_i\[7\]$_DFF_P_``           8     0-7       16    768
``u_product.prod_i\[7\]$_DFF_P__copy1``     8     8-15      16    763
``u_product.prod_i\[8\]$_DFF_P_``           8     0-7       16    764
``u_product.prod_i\[8\]$_DFF_P__copy1``     8     8-15      17    773
``u_product.prod_i\[9\]$_DFF_P_``           8     0-7       16    769
``u_product.prod_i\[9\]$_DFF_P__copy1``     8     8-15      16    770
``u_product.prod_q\[0\]$_DFF_P_``           8     0-7       16    470
``u_product.prod_q\[0\]$_DFF_P__copy1``     8     8-15      16    459
``u_product.prod_q\[10\]$_DFF_P_``          8     0-7       16    754
``u_product.prod_q\[10\]$_DFF_P__copy1``    8     8-15      16    768
``u_product.prod_q\[11\]$_DFF_P_``          8     0-7       16    772
``u_product.prod_q\[11\]$_DFF_P__copy1``    8     8-15      16    745
``u_product.prod_q\[12\]$_DFF_P_``          8     0-7       16    799
``u_product.prod_q\[12\]$_DFF_P__copy1``    8     8-15      17    750
``u_product.prod_q\[13\]$_DFF_P_``          8     0-7       16    806
``u_product.prod_q\[13\]$_DFF_P__copy1``    8     8-15      16    758
``u_product.prod_q\[14\]$_DFF_P_``          8     0-7       16    808
``u_product.prod_q\[14\]$_DFF_P__copy1``    8     8-15      16    761
``u_product.prod_q\[15\]$_DFF_P_``          8     0-7       16    772
``u_product.prod_q\[15\]$_DFF_P__copy1``    8     8-15      16    760
``u_product.prod_q\[1\]$_DFF_P_``           8     0-7       16    468
``u_product.prod_q\[1\]$_DFF_P__copy1``     8     8-15      16    471
``u_product.prod_q\[2\]$_DFF_P_``           8     0-7       16    528
``u_product.prod_q\[2\]$_DFF_P__copy1``     8     8-15      16    549
``u_product.prod_q\[3\]$_DFF_P_``           8     0-7       16    614
``u_product.prod_q\[3\]$_DFF_P__copy1``     8     8-15      16    656
``u_product.prod_q\[4\]$_DFF_P_``           8     0-7       17    715
``u_product.prod_q\[4\]$_DFF_P__copy1``     8     8-15      16    746
``u_product.prod_q\[5\]$_DFF_P_``           8     0-7       16    703
``u_product.prod_q\[5\]$_DFF_P__copy1``     8     8-15      16    701
``u_product.prod_q\[6\]$_DFF_P_``           8     0-7       16    779
``u_product.prod_q\[6\]$_DFF_P__copy1``     8     8-15      16    732
``u_product.prod_q\[7\]$_DFF_P_``           8     0-7       16    774
``u_product.prod_q\[7\]$_DFF_P__copy1``     8     8-15      16    760
``u_product.prod_q\[8\]$_DFF_P_``           8     0-7       16    764
``u_product.prod_q\[8\]$_DFF_P__copy1``     8     8-15      16    777
``u_product.prod_q\[9\]$_DFF_P_``           8     0-7       16    765
``u_product.prod_q\[9\]$_DFF_P__copy1``     8     8-15      16    768
``u_sequencer.lane_clear$_DFF_PN0_``        8     0-7       384   1446
``u_sequencer.lane_clear$_DFF_PN0__copy1``  8     8-15      384   1454
``u_sequencer.lane_step$_DFF_PN0_``         8     8-15      9     149
``u_sequencer.lane_step$_DFF_PN0__copy1``   8     0-7       8     139
``u_sequencer.shadow_load$_DFF_PN0_``       8     8-15      30    340
``u_sequencer.shadow_load$_DFF_PN0__copy1`` 8     0-7       8     381
=========================================== ===== ========= ===== =======

Other registers
---------------

Registers by the number of lanes that they drive:

===== =========
lanes registers
===== =========
8     70
4     1
1     1114
===== =========

Registers that drive more than one lane and are neither copies nor originals:

========================================== ===== ========= ===== =======
register                                   lanes lane list loads span um
========================================== ===== ========= ===== =======
``u_sequencer.acc_shift\[0\]$_DFFE_PN0P_`` 4     0,3-4,11  86    229
========================================== ===== ========= ===== =======

Merged drain-mux gates
----------------------

16 registers drive drain-mux gates merged across lanes. Counted on
every lane that such a gate touches, they reach up to 13 lanes. The merged
gates are sg13g2_a221oi_1.

The cells of the lanes are placed bit by bit across a shared array of
630-1740, 395-868 um (x, y; 1582 um in half perimeter), so each
lane's outline covers much of it. The table gives for each register its own
lane, its mux-leg loads, the lanes counted before the shared lane is taken,
the lanes its merged gates share, the half perimeter of its mux-leg loads
and of its own lane's cells, the furthest merged gate's distance outside
the own lane's outline, and the furthest merged gate's distance from the
nearest cell of its own lane that drives it (x plus y, um).

============================================== ==== ===== ============ ====================== ======== ======= ========== =========
register                                       lane loads lanes before merged with            loads um lane um outside um driver um
============================================== ==== ===== ============ ====================== ======== ======= ========== =========
``u_sequencer.drain_select\[0\]$_DFFE_PN0P_``  0    48    13           1-5,7-10,13-15         838      837     10         109
``u_sequencer.drain_select\[10\]$_DFFE_PN0P_`` 10   48    11           0-2,4-8,14-15          979      1137    0          202
``u_sequencer.drain_select\[11\]$_DFFE_PN0P_`` 11   48    9            3-7,9,12,14            970      985     50         72
``u_sequencer.drain_select\[12\]$_DFFE_PN0P_`` 12   48    10           2-3,5-7,9,11,14-15     906      975     0          75
``u_sequencer.drain_select\[13\]$_DFFE_PN0P_`` 13   48    7            0-1,3,6-7,9            872      860     34         62
``u_sequencer.drain_select\[14\]$_DFFE_PN0P_`` 14   48    13           0-3,5,7-12,15          915      935     19         144
``u_sequencer.drain_select\[15\]$_DFFE_PN0P_`` 15   48    12           0-1,3-5,7-10,12,14     904      1025    11         207
``u_sequencer.drain_select\[1\]$_DFFE_PN0P_``  1    48    11           0,2,5-6,8-10,13-15     972      1015    152        211
``u_sequencer.drain_select\[2\]$_DFFE_PN0P_``  2    48    11           0-1,3-5,7,9-10,12,14   980      1061    48         133
``u_sequencer.drain_select\[3\]$_DFFE_PN0P_``  3    48    11           0,2,7-9,11-15          900      915     52         122
``u_sequencer.drain_select\[4\]$_DFFE_PN0P_``  4    48    10           0,2,6-11,15            922      1127    0          158
``u_sequencer.drain_select\[5\]$_DFFE_PN0P_``  5    48    11           0-2,6-7,10-12,14-15    900      884     45         57
``u_sequencer.drain_select\[6\]$_DFFE_PN0P_``  6    48    10           1,4-5,8-13             978      1155    23         178
``u_sequencer.drain_select\[7\]$_DFFE_PN0P_``  7    48    13           0,2-5,8,10-15          1051     1274    0          159
``u_sequencer.drain_select\[8\]$_DFFE_PN0P_``  8    48    11           0-1,3-4,6-7,9-10,14-15 1046     1191    8          104
``u_sequencer.drain_select\[9\]$_DFFE_PN0P_``  9    48    13           0-4,6,8,11-15          959      1150    8          245
============================================== ==== ===== ============ ====================== ======== ======= ========== =========

35 of 282 merged gates lie outside their own lane's outline, the
furthest by 152 um. No merged gate is further than 245 um from the
nearest cell of its own lane that drives it, or 245 um from that of the
other lane. Each lies within 169 um of a driving cell of one of its
two lanes.

The merged gates of ``u_sequencer.drain_select\[1\]$_DFFE_PN0P_`` lie more than 100 um outside their own
lane. Each of these registers would need a copy placed among those gates
that drives them alone, as the replication stage does for lanes.

Every merged gate, with its own lane, the lane it is merged with, its
centre, its distance outside the own lane's outline and its distance from
the nearest driving cell of each of the two lanes (um, -1 where a buffer
stands between):

::

  lane with  gate       cell                   x       y outside     own   other
  0    10    _42215_    sg13g2_a221oi_1   1000.8   576.5       0      54      38
  0    3     _42178_    sg13g2_a221oi_1    986.9   565.1       0     109      47
  0    2     _42075_    sg13g2_a221oi_1    985.4   474.4       0       8     119
  0    8     _42048_    sg13g2_a221oi_1    987.4   531.1       0      55      52
  0    5     _41666_    sg13g2_a221oi_1   1378.1   720.1       0      45      14
  0    15    _41641_    sg13g2_a221oi_1   1429.0   701.2       0       9      16
  0    15    _41463_    sg13g2_a221oi_1   1357.0   584.0       0      17     101
  0    7     _41239_    sg13g2_a221oi_1   1467.8   508.4       0      16       5
  0    1     _41229_    sg13g2_a221oi_1   1472.6   504.6       0      37     211
  0    14    _41087_    sg13g2_a221oi_1   1514.4   474.4      10      37      86
  0    2     _41789_    sg13g2_a221oi_1   1237.0   746.5       0      22      28
  0    4     _42446_    sg13g2_a221oi_1   1025.8   716.3       0      22      47
  0    4     _42370_    sg13g2_a221oi_1   1057.9   678.5       0      12      75
  0    9     _42297_    sg13g2_a221oi_1   1081.4   644.5       0       8      27
  0    8     _42267_    sg13g2_a221oi_1    996.5   629.4       0      80      22
  0    3     _41861_    sg13g2_a221oi_1   1116.0   720.1       0      47      77
  0    13    _42334_    sg13g2_a221oi_1    990.2   663.4       0      83      28
  0    5     _41820_    sg13g2_a221oi_1   1163.0   739.0       0      10      16
  10   15    _42098_    sg13g2_a221oi_1    977.8   546.2       0      72     207
  10   8     _41510_    sg13g2_a221oi_1   1450.1   610.5       0      13       6
  10   8     _41410_    sg13g2_a221oi_1   1484.2   550.0       0     111       7
  10   5     _41367_    sg13g2_a221oi_1   1426.6   534.9       0     202      56
  10   1     _41244_    sg13g2_a221oi_1   1468.8   516.0       0     169     203
  10   15    _41156_    sg13g2_a221oi_1   1415.5   493.3       0     170     115
  10   8     _41057_    sg13g2_a221oi_1   1571.0   489.5       0      40      39
  10   14    _41762_    sg13g2_a221oi_1   1308.0   746.5       0      71      11
  10   4     _41706_    sg13g2_a221oi_1   1411.2   750.3       0      72      10
  10   15    _41606_    sg13g2_a221oi_1   1428.0   682.3       0     111      13
  10   2     _42338_    sg13g2_a221oi_1    960.5   659.6       0      24      15
  10   15    _42271_    sg13g2_a221oi_1    992.6   629.4       0      12     116
  10   7     _42243_    sg13g2_a221oi_1    969.6   610.5       0      17      61
  10   0     _42215_    sg13g2_a221oi_1   1000.8   576.5       0      38      54
  10   14    _42174_    sg13g2_a221oi_1   1075.7   568.9       0      10      66
  10   6     _42535_    sg13g2_a221oi_1   1007.5   810.8       0      41      93
  10   14    _42293_    sg13g2_a221oi_1   1115.5   633.1       0      18      48
  10   6     _41816_    sg13g2_a221oi_1   1172.2   780.6       0      56      13
  10   4     _41988_    sg13g2_a221oi_1   1051.2   485.7       0       4      20
  10   2     _41954_    sg13g2_a221oi_1    981.6   474.4       0      11      36
  10   14    _41902_    sg13g2_a221oi_1   1096.3   478.2       0       4      47
  11   14    _42363_    sg13g2_a221oi_1   1050.7   674.7       0      68      89
  11   4     _42569_    sg13g2_a221oi_1    962.4   795.7       0       7      56
  11   6     _42455_    sg13g2_a221oi_1    912.0   795.7       0      12      82
  11   7     _42432_    sg13g2_a221oi_1    939.4   773.0       0      12      94
  11   3     _42145_    sg13g2_a221oi_1    928.3   557.5       0      16      12
  11   7     _42060_    sg13g2_a221oi_1    877.0   531.1       0      17     139
  11   9     _42235_    sg13g2_a221oi_1    983.5   614.2       0      16     130
  11   9     _42186_    sg13g2_a221oi_1    981.1   576.5       0      43     142
  11   12    _41259_    sg13g2_a221oi_1   1434.2   512.2       0      11      72
  11   14    _41217_    sg13g2_a221oi_1   1489.9   493.3      48      49     117
  11   9     _41132_    sg13g2_a221oi_1   1491.8   485.7      50      72     212
  11   4     _41094_    sg13g2_a221oi_1   1486.6   474.4      45      59      87
  11   6     _41041_    sg13g2_a221oi_1   1453.0   478.2      12      27      20
  11   5     _41694_    sg13g2_a221oi_1   1378.1   742.8       0      51      16
  11   12    _41612_    sg13g2_a221oi_1   1358.9   652.0       0      28      22
  11   9     _41427_    sg13g2_a221oi_1   1409.3   557.5       0      13     121
  11   6     _41774_    sg13g2_a221oi_1   1246.6   780.6       0      27      65
  12   14    _41355_    sg13g2_a221oi_1   1458.2   527.3       0      38      76
  12   11    _41259_    sg13g2_a221oi_1   1434.2   512.2       0      72      11
  12   6     _41225_    sg13g2_a221oi_1   1480.3   500.9       0      75      77
  12   3     _41149_    sg13g2_a221oi_1   1383.4   466.8       0      52     122
  12   15    _41740_    sg13g2_a221oi_1   1355.5   735.2       0      23      14
  12   9     _41678_    sg13g2_a221oi_1   1411.7   739.0       0      14     115
  12   11    _41612_    sg13g2_a221oi_1   1358.9   652.0       0      22      28
  12   2     _41000_    sg13g2_a221oi_1   1474.6   489.5       0      20      48
  12   5     _42565_    sg13g2_a221oi_1    946.6   750.3       0      13      57
  12   7     _42476_    sg13g2_a221oi_1    948.0   757.9       0      16      86
  12   3     _42419_    sg13g2_a221oi_1    944.6   727.6       0      29      95
  12   3     _42108_    sg13g2_a221oi_1    959.0   538.6       0      17      36
  12   5     _42027_    sg13g2_a221oi_1    965.3   474.4       0      16      14
  12   2     _41912_    sg13g2_a221oi_1    943.7   478.2       0      31      26
  13   7     _42504_    sg13g2_a221oi_1    936.5   780.6      34      52     145
  13   0     _42334_    sg13g2_a221oi_1    990.2   663.4       0      28      83
  13   1     _42239_    sg13g2_a221oi_1    978.2   606.7       0      11      36
  13   9     _42205_    sg13g2_a221oi_1    985.4   587.8       0      12     146
  13   7     _42140_    sg13g2_a221oi_1    977.3   550.0       0       8      42
  13   9     _42052_    sg13g2_a221oi_1   1005.1   512.2       0      22     109
  13   3     _42023_    sg13g2_a221oi_1    970.1   493.3       0      55      12
  13   9     _41906_    sg13g2_a221oi_1    998.4   481.9       0      62     135
  13   6     _41637_    sg13g2_a221oi_1   1405.4   689.9       6      22      32
  14   9     _41797_    sg13g2_a221oi_1   1222.6   746.5       0       4      48
  14   8     _41827_    sg13g2_a221oi_1   1152.0   795.7      19      37     100
  14   8     _41847_    sg13g2_a221oi_1   1141.9   791.9      15      26      90
  14   10    _41762_    sg13g2_a221oi_1   1308.0   746.5       0      11      71
  14   5     _41735_    sg13g2_a221oi_1   1314.7   739.0       0      12      10
  14   1     _41649_    sg13g2_a221oi_1   1341.6   689.9       0     130      11
  14   9     _41620_    sg13g2_a221oi_1   1462.1   686.1       0       6      90
  14   7     _42450_    sg13g2_a221oi_1   1001.3   754.1      11      24      66
  14   11    _42363_    sg13g2_a221oi_1   1050.7   674.7       0      89      68
  14   10    _42293_    sg13g2_a221oi_1   1115.5   633.1       0      48      18
  14   3     _42275_    sg13g2_a221oi_1   1000.3   633.1      12     144      28
  14   10    _42174_    sg13g2_a221oi_1   1075.7   568.9       0      66      10
  14   9     _42079_    sg13g2_a221oi_1   1104.0   481.9       0      16      11
  14   10    _41902_    sg13g2_a221oi_1   1096.3   478.2       0      47       4
  14   12    _41355_    sg13g2_a221oi_1   1458.2   527.3       0      76      38
  14   11    _41217_    sg13g2_a221oi_1   1489.9   493.3       0     117      49
  14   2     _41185_    sg13g2_a221oi_1   1452.5   481.9       0      84     118
  14   0     _41087_    sg13g2_a221oi_1   1514.4   474.4       0      86      37
  14   9     _41049_    sg13g2_a221oi_1   1527.8   474.4       0      65     190
  14   15    _41546_    sg13g2_a221oi_1   1408.8   625.6       0      21      15
  14   7     _41494_    sg13g2_a221oi_1   1417.9   602.9       0      11      63
  14   3     _41467_    sg13g2_a221oi_1   1350.7   584.0       0     110      79
  14   1     _41419_    sg13g2_a221oi_1   1426.6   561.3       0      48      92
  15   1     _42572_    sg13g2_a221oi_1    852.5   784.4       0      43      34
  15   5     _42531_    sg13g2_a221oi_1    927.4   780.6       0     131      25
  15   10    _42271_    sg13g2_a221oi_1    992.6   629.4       0     116      12
  15   10    _42098_    sg13g2_a221oi_1    977.8   546.2       0     207      72
  15   4     _42056_    sg13g2_a221oi_1    960.5   523.5       0     108      19
  15   9     _42019_    sg13g2_a221oi_1    966.2   497.1       0      13      41
  15   1     _42071_    sg13g2_a221oi_1    847.7   512.2       0      41     183
  15   7     _41981_    sg13g2_a221oi_1    838.6   497.1       0      12     103
  15   1     _41801_    sg13g2_a221oi_1   1189.4   773.0       0      16      15
  15   10    _41156_    sg13g2_a221oi_1   1415.5   493.3       0     115     170
  15   3     _41013_    sg13g2_a221oi_1   1293.1   481.9       0      26      41
  15   12    _41740_    sg13g2_a221oi_1   1355.5   735.2       0      14      23
  15   8     _41698_    sg13g2_a221oi_1   1418.9   746.5       0      27      61
  15   0     _41641_    sg13g2_a221oi_1   1429.0   701.2      11      16       9
  15   10    _41606_    sg13g2_a221oi_1   1428.0   682.3      10      13     111
  15   14    _41546_    sg13g2_a221oi_1   1408.8   625.6       0      15      21
  15   0     _41463_    sg13g2_a221oi_1   1357.0   584.0       0     101      17
  1    13    _42239_    sg13g2_a221oi_1    978.2   606.7       0      36      11
  1    8     _41726_    sg13g2_a221oi_1   1355.0   742.8      20     129     104
  1    14    _41649_    sg13g2_a221oi_1   1341.6   689.9       7      11     130
  1    9     _41503_    sg13g2_a221oi_1   1392.0   602.9      57      85      56
  1    14    _41419_    sg13g2_a221oi_1   1426.6   561.3      92      92      48
  1    10    _41244_    sg13g2_a221oi_1   1468.8   516.0     134     203     169
  1    0     _41229_    sg13g2_a221oi_1   1472.6   504.6     145     211      37
  1    8     _41179_    sg13g2_a221oi_1   1487.0   531.1     152     201      13
  1    15    _41801_    sg13g2_a221oi_1   1189.4   773.0       0      15      16
  1    6     _41138_    sg13g2_a221oi_1   1280.6   512.2       0      20       9
  1    15    _42572_    sg13g2_a221oi_1    852.5   784.4       0      34      43
  1    5     _42480_    sg13g2_a221oi_1    896.2   757.9       0     108      11
  1    2     _42459_    sg13g2_a221oi_1    907.7   799.5       0     144      59
  1    15    _42071_    sg13g2_a221oi_1    847.7   512.2       0     183      41
  1    5     _42358_    sg13g2_a221oi_1    865.0   678.5       0      84      10
  1    6     _42263_    sg13g2_a221oi_1    895.2   618.0       0      23      99
  1    8     _41936_    sg13g2_a221oi_1    855.4   519.8       0      90      11
  2    5     _41221_    sg13g2_a221oi_1   1270.6   500.9       0      23       5
  2    14    _41185_    sg13g2_a221oi_1   1452.5   481.9      26     118      84
  2    7     _41164_    sg13g2_a221oi_1   1420.8   497.1       0      34      61
  2    12    _41000_    sg13g2_a221oi_1   1474.6   489.5      48      48      20
  2    0     _41789_    sg13g2_a221oi_1   1237.0   746.5       0      28      22
  2    4     _41768_    sg13g2_a221oi_1   1269.1   765.5       0      23      10
  2    9     _41730_    sg13g2_a221oi_1   1382.9   784.4       0      34      82
  2    7     _41702_    sg13g2_a221oi_1   1405.0   776.8       0      12      36
  2    7     _41674_    sg13g2_a221oi_1   1405.0   746.5       0      29      70
  2    4     _42508_    sg13g2_a221oi_1    947.0   784.4       0     133      32
  2    3     _42484_    sg13g2_a221oi_1    936.5   803.2       0     103      11
  2    1     _42459_    sg13g2_a221oi_1    907.7   799.5       0      59     144
  2    10    _42338_    sg13g2_a221oi_1    960.5   659.6       0      15      24
  2    5     _42247_    sg13g2_a221oi_1    937.0   610.5       0      32      17
  2    0     _42075_    sg13g2_a221oi_1    985.4   474.4       0     119       8
  2    10    _41954_    sg13g2_a221oi_1    981.6   474.4       0      36      11
  2    12    _41912_    sg13g2_a221oi_1    943.7   478.2       0      26      31
  3    12    _42108_    sg13g2_a221oi_1    959.0   538.6       0      36      17
  3    13    _42023_    sg13g2_a221oi_1    970.1   493.3       0      12      55
  3    8     _41959_    sg13g2_a221oi_1    911.0   497.1       0      80      74
  3    0     _42178_    sg13g2_a221oi_1    986.9   565.1       0      47     109
  3    11    _42145_    sg13g2_a221oi_1    928.3   557.5       0      12      16
  3    9     _42568_    sg13g2_a221oi_1    961.4   807.0       0      15      78
  3    7     _42539_    sg13g2_a221oi_1    904.3   807.0       0      25     130
  3    9     _42512_    sg13g2_a221oi_1    949.9   791.9       0      20      49
  3    2     _42484_    sg13g2_a221oi_1    936.5   803.2       0      11     103
  3    12    _42419_    sg13g2_a221oi_1    944.6   727.6       0      95      29
  3    8     _42303_    sg13g2_a221oi_1    897.6   648.3       0      12       5
  3    14    _42275_    sg13g2_a221oi_1   1000.3   633.1       0      28     144
  3    0     _41861_    sg13g2_a221oi_1   1116.0   720.1       0      77      47
  3    14    _41467_    sg13g2_a221oi_1   1350.7   584.0      20      79     110
  3    12    _41149_    sg13g2_a221oi_1   1383.4   466.8      52     122      52
  3    15    _41013_    sg13g2_a221oi_1   1293.1   481.9       0      41      26
  4    10    _41988_    sg13g2_a221oi_1   1051.2   485.7       0      20       4
  4    2     _41768_    sg13g2_a221oi_1   1269.1   765.5       0      10      23
  4    10    _41706_    sg13g2_a221oi_1   1411.2   750.3       0      10      72
  4    11    _42569_    sg13g2_a221oi_1    962.4   795.7       0      56       7
  4    2     _42508_    sg13g2_a221oi_1    947.0   784.4       0      32     133
  4    9     _42488_    sg13g2_a221oi_1    955.7   784.4       0      32      12
  4    0     _42446_    sg13g2_a221oi_1   1025.8   716.3       0      47      22
  4    0     _42370_    sg13g2_a221oi_1   1057.9   678.5       0      75      12
  4    8     _41458_    sg13g2_a221oi_1   1464.5   576.5       0     114      12
  4    9     _41251_    sg13g2_a221oi_1   1480.8   508.4       0     136     144
  4    6     _41173_    sg13g2_a221oi_1   1479.8   512.2       0     158      29
  4    11    _41094_    sg13g2_a221oi_1   1486.6   474.4       0      87      59
  4    6     _42209_    sg13g2_a221oi_1    950.4   595.4       0       8     178
  4    7     _42182_    sg13g2_a221oi_1    964.8   576.5       0      45     159
  4    6     _42102_    sg13g2_a221oi_1    949.4   538.6       0       9     176
  4    15    _42056_    sg13g2_a221oi_1    960.5   523.5       0      19     108
  5    6     _41499_    sg13g2_a221oi_1   1389.1   610.5       8      15      24
  5    7     _41471_    sg13g2_a221oi_1   1362.7   580.2       0      21      87
  5    10    _41367_    sg13g2_a221oi_1   1426.6   534.9      45      56     202
  5    2     _41221_    sg13g2_a221oi_1   1270.6   500.9       0       5      23
  5    14    _41735_    sg13g2_a221oi_1   1314.7   739.0       0      10      12
  5    11    _41694_    sg13g2_a221oi_1   1378.1   742.8       0      16      51
  5    0     _41666_    sg13g2_a221oi_1   1378.1   720.1       0      14      45
  5    12    _42027_    sg13g2_a221oi_1    965.3   474.4       0      14      16
  5    12    _42565_    sg13g2_a221oi_1    946.6   750.3       0      57      13
  5    15    _42531_    sg13g2_a221oi_1    927.4   780.6       8      25     131
  5    6     _42516_    sg13g2_a221oi_1    944.2   765.5       0      35      11
  5    1     _42480_    sg13g2_a221oi_1    896.2   757.9       0      11     108
  5    1     _42358_    sg13g2_a221oi_1    865.0   678.5       0      10      84
  5    2     _42247_    sg13g2_a221oi_1    937.0   610.5       0      17      32
  5    0     _41820_    sg13g2_a221oi_1   1163.0   739.0       0      16      10
  5    6     _41793_    sg13g2_a221oi_1   1214.4   727.6       0      18      38
  6    1     _41138_    sg13g2_a221oi_1   1280.6   512.2       0       9      20
  6    10    _42535_    sg13g2_a221oi_1   1007.5   810.8       0      93      41
  6    5     _42516_    sg13g2_a221oi_1    944.2   765.5       0      11      35
  6    11    _42455_    sg13g2_a221oi_1    912.0   795.7       0      82      12
  6    9     _42423_    sg13g2_a221oi_1    948.5   754.1       0     136      42
  6    9     _41860_    sg13g2_a221oi_1   1142.9   807.0       0      11      21
  6    1     _42263_    sg13g2_a221oi_1    895.2   618.0       0      99      23
  6    4     _42209_    sg13g2_a221oi_1    950.4   595.4       0     178       8
  6    4     _42102_    sg13g2_a221oi_1    949.4   538.6       0     176       9
  6    10    _41816_    sg13g2_a221oi_1   1172.2   780.6       0      13      56
  6    5     _41793_    sg13g2_a221oi_1   1214.4   727.6       0      38      18
  6    11    _41774_    sg13g2_a221oi_1   1246.6   780.6       0      65      27
  6    8     _41670_    sg13g2_a221oi_1   1408.8   746.5       0      30      65
  6    13    _41637_    sg13g2_a221oi_1   1405.4   689.9       0      32      22
  6    5     _41499_    sg13g2_a221oi_1   1389.1   610.5       0      24      15
  6    12    _41225_    sg13g2_a221oi_1   1480.3   500.9      23      77      75
  6    4     _41173_    sg13g2_a221oi_1   1479.8   512.2      23      29     158
  6    9     _41160_    sg13g2_a221oi_1   1427.0   500.9       0      29     245
  6    11    _41041_    sg13g2_a221oi_1   1453.0   478.2       0      20      27
  7    3     _42539_    sg13g2_a221oi_1    904.3   807.0       0     130      25
  7    13    _42504_    sg13g2_a221oi_1    936.5   780.6       0     145      52
  7    12    _42476_    sg13g2_a221oi_1    948.0   757.9       0      86      16
  7    14    _42450_    sg13g2_a221oi_1   1001.3   754.1       0      66      24
  7    11    _42432_    sg13g2_a221oi_1    939.4   773.0       0      94      12
  7    10    _42243_    sg13g2_a221oi_1    969.6   610.5       0      61      17
  7    4     _42182_    sg13g2_a221oi_1    964.8   576.5       0     159      45
  7    13    _42140_    sg13g2_a221oi_1    977.3   550.0       0      42       8
  7    11    _42060_    sg13g2_a221oi_1    877.0   531.1       0     139      17
  7    15    _41981_    sg13g2_a221oi_1    838.6   497.1       0     103      12
  7    0     _41239_    sg13g2_a221oi_1   1467.8   508.4       0       5      16
  7    2     _41164_    sg13g2_a221oi_1   1420.8   497.1       0      61      34
  7    5     _41471_    sg13g2_a221oi_1   1362.7   580.2       0      87      21
  7    2     _41702_    sg13g2_a221oi_1   1405.0   776.8       0      36      12
  7    2     _41674_    sg13g2_a221oi_1   1405.0   746.5       0      70      29
  7    8     _41645_    sg13g2_a221oi_1   1467.8   720.1       0      17       9
  7    8     _41616_    sg13g2_a221oi_1   1465.4   674.7       0      40      11
  7    14    _41494_    sg13g2_a221oi_1   1417.9   602.9       0      63      11
  8    7     _41616_    sg13g2_a221oi_1   1465.4   674.7       0      11      40
  8    10    _41510_    sg13g2_a221oi_1   1450.1   610.5       0       6      13
  8    4     _41458_    sg13g2_a221oi_1   1464.5   576.5       0      12     114
  8    10    _41410_    sg13g2_a221oi_1   1484.2   550.0       0       7     111
  8    9     _41347_    sg13g2_a221oi_1   1449.1   542.4       0      12     177
  8    1     _41179_    sg13g2_a221oi_1   1487.0   531.1       0      13     201
  8    1     _41726_    sg13g2_a221oi_1   1355.0   742.8       0     104     129
  8    15    _41698_    sg13g2_a221oi_1   1418.9   746.5       0      61      27
  8    6     _41670_    sg13g2_a221oi_1   1408.8   746.5       0      65      30
  8    7     _41645_    sg13g2_a221oi_1   1467.8   720.1       0       9      17
  8    10    _41057_    sg13g2_a221oi_1   1571.0   489.5       8      39      40
  8    14    _41847_    sg13g2_a221oi_1   1141.9   791.9       0      90      26
  8    14    _41827_    sg13g2_a221oi_1   1152.0   795.7       0     100      37
  8    9     _41757_    sg13g2_a221oi_1   1337.8   784.4       0      26      52
  8    3     _42303_    sg13g2_a221oi_1    897.6   648.3       0       5      12
  8    0     _42267_    sg13g2_a221oi_1    996.5   629.4       0      22      80
  8    0     _42048_    sg13g2_a221oi_1    987.4   531.1       0      52      55
  8    3     _41959_    sg13g2_a221oi_1    911.0   497.1       0      74      80
  8    1     _41936_    sg13g2_a221oi_1    855.4   519.8       0      11      90
  9    3     _42512_    sg13g2_a221oi_1    949.9   791.9       6      49      20
  9    4     _42488_    sg13g2_a221oi_1    955.7   784.4       0      12      32
  9    6     _42423_    sg13g2_a221oi_1    948.5   754.1       8      42     136
  9    0     _42297_    sg13g2_a221oi_1   1081.4   644.5       0      27       8
  9    3     _42568_    sg13g2_a221oi_1    961.4   807.0       0      78      15
  9    11    _42235_    sg13g2_a221oi_1    983.5   614.2       0     130      16
  9    13    _42205_    sg13g2_a221oi_1    985.4   587.8       0     146      12
  9    11    _42186_    sg13g2_a221oi_1    981.1   576.5       0     142      43
  9    14    _42079_    sg13g2_a221oi_1   1104.0   481.9       0      11      16
  9    13    _42052_    sg13g2_a221oi_1   1005.1   512.2       0     109      22
  9    15    _42019_    sg13g2_a221oi_1    966.2   497.1       0      41      13
  9    13    _41906_    sg13g2_a221oi_1    998.4   481.9       0     135      62
  9    8     _41757_    sg13g2_a221oi_1   1337.8   784.4       0      52      26
  9    2     _41730_    sg13g2_a221oi_1   1382.9   784.4       0      82      34
  9    12    _41678_    sg13g2_a221oi_1   1411.7   739.0       0     115      14
  9    14    _41620_    sg13g2_a221oi_1   1462.1   686.1       0      90       6
  9    6     _41860_    sg13g2_a221oi_1   1142.9   807.0       0      21      11
  9    14    _41797_    sg13g2_a221oi_1   1222.6   746.5       0      48       4
  9    11    _41132_    sg13g2_a221oi_1   1491.8   485.7       0     212      72
  9    14    _41049_    sg13g2_a221oi_1   1527.8   474.4       0     190      65
  9    11    _41427_    sg13g2_a221oi_1   1409.3   557.5       0     121      13
  9    8     _41347_    sg13g2_a221oi_1   1449.1   542.4       0     177      12
  9    4     _41251_    sg13g2_a221oi_1   1480.8   508.4       0     144     136
  9    6     _41160_    sg13g2_a221oi_1   1427.0   500.9       0     245      29
  9    1     _41503_    sg13g2_a221oi_1   1392.0   602.9       0      56      85

Result
------

::

  check_clones: PASS: 1185 registers drive lane loads, at most 8 lanes each (limit 8), 35 copies (build/flow/results/ihp-sg13g2/psync/clip/6_final.odb)
