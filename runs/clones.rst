Lane loads of replicated registers
==================================

Database ``build/flow/results/ihp-sg13g2/psync/eco8/6_final.odb``, written 2026-12-24 22:33
(md5 2ff0cb4474df).
Checked by scripts/check_clones.tcl at commit 8cb65a8.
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
``u_product.prod_i\[0\]$_DFF_P_``           8     0-7       16    629
``u_product.prod_i\[0\]$_DFF_P__copy1``     8     8-15      16    652
``u_product.prod_i\[10\]$_DFF_P_``          8     0-7       16    671
``u_product.prod_i\[10\]$_DFF_P__copy1``    8     8-15      16    707
``u_product.prod_i\[11\]$_DFF_P_``          8     0-7       16    700
``u_product.prod_i\[11\]$_DFF_P__copy1``    8     8-15      16    707
``u_product.prod_i\[12\]$_DFF_P_``          8     0-7       16    697
``u_product.prod_i\[12\]$_DFF_P__copy1``    8     8-15      16    713
``u_product.prod_i\[13\]$_DFF_P_``          8     0-7       16    677
``u_product.prod_i\[13\]$_DFF_P__copy1``    8     8-15      16    695
``u_product.prod_i\[14\]$_DFF_P_``          8     0-7       16    655
``u_product.prod_i\[14\]$_DFF_P__copy1``    8     8-15      16    688
``u_product.prod_i\[15\]$_DFF_P_``          8     0-7       16    624
``u_product.prod_i\[15\]$_DFF_P__copy1``    8     8-15      16    629
``u_product.prod_i\[1\]$_DFF_P_``           8     0-7       16    639
``u_product.prod_i\[1\]$_DFF_P__copy1``     8     8-15      16    670
``u_product.prod_i\[2\]$_DFF_P_``           8     0-7       16    723
``u_product.prod_i\[2\]$_DFF_P__copy1``     8     8-15      16    743
``u_product.prod_i\[3\]$_DFF_P_``           8     0-7       16    726
``u_product.prod_i\[3\]$_DFF_P__copy1``     8     8-15      16    737
``u_product.prod_i\[4\]$_DFF_P_``           8     0-7       16    740
``u_product.prod_i\[4\]$_DFF_P__copy1``     8     8-15      16    766
``u_product.prod_i\[5\]$_DFF_P_``           8     0-7       16    748
``u_product.prod_i\[5\]$_DFF_P__copy1``     8     8-15      16    772
``u_product.prod_i\[6\]$_DFF_P_``           8     0-7       16    761
``u_product.prod_i\[6\]$_DFF_P__copy1``     8     8-15      16    795
``u_product.prod_i\[7\]$_DFF_P_``           8     0-7       16    720
``u_product.prod_i\[7\]$_DFF_P__copy1``     8     8-15      16    756
``u_product.prod_i\[8\]$_DFF_P_``           8     0-7       16    734
``u_product.prod_i\[8\]$_DFF_P__copy1``     8     8-15      16    765
``u_product.prod_i\[9\]$_DFF_P_``           8     0-7       16    652
``u_product.prod_i\[9\]$_DFF_P__copy1``     8     8-15      16    694
``u_product.prod_q\[0\]$_DFF_P_``           8     0-7       16    648
``u_product.prod_q\[0\]$_DFF_P__copy1``     8     8-15      16    656
``u_product.prod_q\[10\]$_DFF_P_``          8     0-7       16    671
``u_product.prod_q\[10\]$_DFF_P__copy1``    8     8-15      16    685
``u_product.prod_q\[11\]$_DFF_P_``          8     0-7       16    699
``u_product.prod_q\[11\]$_DFF_P__copy1``    8     8-15      17    710
``u_product.prod_q\[12\]$_DFF_P_``          8     0-7       16    691
``u_product.prod_q\[12\]$_DFF_P__copy1``    8     8-15      16    718
``u_product.prod_q\[13\]$_DFF_P_``          8     0-7       16    680
``u_product.prod_q\[13\]$_DFF_P__copy1``    8     8-15      16    700
``u_product.prod_q\[14\]$_DFF_P_``          8     0-7       16    654
``u_product.prod_q\[14\]$_DFF_P__copy1``    8     8-15      16    682
``u_product.prod_q\[15\]$_DFF_P_``          8     0-7       16    628
``u_product.prod_q\[15\]$_DFF_P__copy1``    8     8-15      16    630
``u_product.prod_q\[1\]$_DFF_P_``           8     0-7       16    631
``u_product.prod_q\[1\]$_DFF_P__copy1``     8     8-15      16    667
``u_product.prod_q\[2\]$_DFF_P_``           8     0-7       16    719
``u_product.prod_q\[2\]$_DFF_P__copy1``     8     8-15      16    746
``u_product.prod_q\[3\]$_DFF_P_``           8     0-7       16    722
``u_product.prod_q\[3\]$_DFF_P__copy1``     8     8-15      16    746
``u_product.prod_q\[4\]$_DFF_P_``           8     0-7       16    744
``u_product.prod_q\[4\]$_DFF_P__copy1``     8     8-15      16    764
``u_product.prod_q\[5\]$_DFF_P_``           8     0-7       16    756
``u_product.prod_q\[5\]$_DFF_P__copy1``     8     8-15      16    776
``u_product.prod_q\[6\]$_DFF_P_``           8     0-7       16    764
``u_product.prod_q\[6\]$_DFF_P__copy1``     8     8-15      16    805
``u_product.prod_q\[7\]$_DFF_P_``           8     0-7       16    723
``u_product.prod_q\[7\]$_DFF_P__copy1``     8     8-15      16    761
``u_product.prod_q\[8\]$_DFF_P_``           8     0-7       16    738
``u_product.prod_q\[8\]$_DFF_P__copy1``     8     8-15      16    771
``u_product.prod_q\[9\]$_DFF_P_``           8     0-7       16    659
``u_product.prod_q\[9\]$_DFF_P__copy1``     8     8-15      16    693
``u_sequencer.lane_clear$_DFF_PN0_``        8     8-15      384   1315
``u_sequencer.lane_clear$_DFF_PN0__copy1``  8     0-7       385   1315
``u_sequencer.lane_step$_DFF_PN0_``         8     0-7       9     125
``u_sequencer.lane_step$_DFF_PN0__copy1``   8     8-15      8     126
``u_sequencer.shadow_load$_DFF_PN0_``       8     8-15      16    429
``u_sequencer.shadow_load$_DFF_PN0__copy1`` 8     0-7       11    364
=========================================== ===== ========= ===== =======

Other registers
---------------

Registers by the number of lanes that they drive:

===== =========
lanes registers
===== =========
8     70
3     1
1     1066
===== =========

Registers that drive more than one lane and are neither copies nor originals:

========================================== ===== ========= ===== =======
register                                   lanes lane list loads span um
========================================== ===== ========= ===== =======
``u_sequencer.acc_shift\[0\]$_DFFE_PN0P_`` 3     6,8,15    82    97
========================================== ===== ========= ===== =======

Merged drain-mux gates
----------------------

16 registers drive drain-mux gates merged across lanes. Counted on
every lane that such a gate touches, they reach up to 11 lanes. The merged
gates are sg13g2_a221oi_1.

The cells of the lanes are placed bit by bit across a shared array of
643-1442, 429-992 um (x, y; 1363 um in half perimeter), so each
lane's outline covers much of it. The table gives for each register its own
lane, its mux-leg loads, the lanes counted before the shared lane is taken,
the lanes its merged gates share, the half perimeter of its mux-leg loads
and of its own lane's cells, the furthest merged gate's distance outside
the own lane's outline, and the furthest merged gate's distance from the
nearest cell of its own lane that drives it (x plus y, um).

============================================== ==== ===== ============ =================== ======== ======= ========== =========
register                                       lane loads lanes before merged with         loads um lane um outside um driver um
============================================== ==== ===== ============ =================== ======== ======= ========== =========
``u_sequencer.drain_select\[0\]$_DFFE_PN0P_``  0    48    11           1-4,6-8,11,13-14    887      851     108        186
``u_sequencer.drain_select\[10\]$_DFFE_PN0P_`` 10   48    10           1-3,5-8,14-15       846      814     94         148
``u_sequencer.drain_select\[11\]$_DFFE_PN0P_`` 11   48    9            0,2-3,5,8-9,12,14   891      991     8          183
``u_sequencer.drain_select\[12\]$_DFFE_PN0P_`` 12   48    10           1-3,5,7,9,11,13-14  801      812     111        199
``u_sequencer.drain_select\[13\]$_DFFE_PN0P_`` 13   48    9            0-1,3,5-7,9,12      918      845     192        222
``u_sequencer.drain_select\[14\]$_DFFE_PN0P_`` 14   48    11           0,3-4,7-12,15       831      873     83         179
``u_sequencer.drain_select\[15\]$_DFFE_PN0P_`` 15   48    10           1,3-4,6-10,14       886      948     4          121
``u_sequencer.drain_select\[1\]$_DFFE_PN0P_``  1    48    9            0,2,4,6,10,12-13,15 779      848     34         198
``u_sequencer.drain_select\[2\]$_DFFE_PN0P_``  2    48    8            0-1,3,9-12          881      854     128        226
``u_sequencer.drain_select\[3\]$_DFFE_PN0P_``  3    48    11           0,2,5,8,10-15       916      944     18         178
``u_sequencer.drain_select\[4\]$_DFFE_PN0P_``  4    48    8            0-1,5,8-9,14-15     886      990     19         181
``u_sequencer.drain_select\[5\]$_DFFE_PN0P_``  5    48    11           3-4,6-13            857      922     8          131
``u_sequencer.drain_select\[6\]$_DFFE_PN0P_``  6    48    10           0-1,5,7-10,13,15    869      908     26         146
``u_sequencer.drain_select\[7\]$_DFFE_PN0P_``  7    48    9            0,5-6,10,12-15      839      946     8          150
``u_sequencer.drain_select\[8\]$_DFFE_PN0P_``  8    48    11           0,3-6,9-11,14-15    895      928     10         43
``u_sequencer.drain_select\[9\]$_DFFE_PN0P_``  9    48    11           2,4-6,8,11-15       888      880     0          143
============================================== ==== ===== ============ =================== ======== ======= ========== =========

49 of 234 merged gates lie outside their own lane's outline, the
furthest by 192 um. No merged gate is further than 226 um from the
nearest cell of its own lane that drives it, or 226 um from that of the
other lane. Each lies within 148 um of a driving cell of one of its
two lanes.

The merged gates of ``u_sequencer.drain_select\[0\]$_DFFE_PN0P_``, ``u_sequencer.drain_select\[12\]$_DFFE_PN0P_``, ``u_sequencer.drain_select\[13\]$_DFFE_PN0P_``, ``u_sequencer.drain_select\[2\]$_DFFE_PN0P_`` lie more than 100 um outside their own
lane. Each of these registers would need a copy placed among those gates
that drives them alone, as the replication stage does for lanes.

Every merged gate, with its own lane, the lane it is merged with, its
centre, its distance outside the own lane's outline and its distance from
the nearest driving cell of each of the two lanes (um, -1 where a buffer
stands between):

::

  lane with  gate       cell                   x       y outside     own   other
  0    13    _41444_    sg13g2_a221oi_1   1035.4   531.1       0      20     157
  0    2     _42314_    sg13g2_a221oi_1    764.2   655.8       0      28      28
  0    11    _42205_    sg13g2_a221oi_1    794.9   606.7       0      77      14
  0    3     _42168_    sg13g2_a221oi_1    812.6   644.5       0      85       7
  0    4     _42223_    sg13g2_a221oi_1   1034.4   599.1       0     186       9
  0    8     _41513_    sg13g2_a221oi_1   1196.6   553.8     108     171      17
  0    7     _42559_    sg13g2_a221oi_1    846.2   878.9       0     157      12
  0    14    _42663_    sg13g2_a221oi_1    952.3   924.2      30     135      -1
  0    1     _41839_    sg13g2_a221oi_1    949.4   780.6       0      18      10
  0    11    _42002_    sg13g2_a221oi_1   1168.8   867.5      81      84      70
  0    6     _41789_    sg13g2_a221oi_1   1085.8   765.5       0      47     146
  0    4     _41751_    sg13g2_a221oi_1   1049.8   754.1       0      12     181
  10   8     _41793_    sg13g2_a221oi_1   1322.4   761.7       0      25      22
  10   6     _42659_    sg13g2_a221oi_1    978.7   935.5      58     106      34
  10   3     _42614_    sg13g2_a221oi_1    942.7   958.2      94     124     115
  10   2     _42547_    sg13g2_a221oi_1    977.8   912.9      59      79     177
  10   3     _42459_    sg13g2_a221oi_1    984.5   810.8      52     132     178
  10   6     _42400_    sg13g2_a221oi_1   1073.8   746.5       0      44      28
  10   14    _42377_    sg13g2_a221oi_1   1095.4   712.5       0      18      36
  10   7     _42355_    sg13g2_a221oi_1    983.5   701.2      53      62     150
  10   5     _42493_    sg13g2_a221oi_1   1123.7   886.4       0      11       6
  10   6     _42034_    sg13g2_a221oi_1   1223.5   894.0       0      35      15
  10   14    _41554_    sg13g2_a221oi_1   1319.5   599.1       0      23      69
  10   6     _41508_    sg13g2_a221oi_1   1313.3   542.4       0      14      46
  10   8     _41372_    sg13g2_a221oi_1   1315.2   557.5       0       8      18
  10   8     _41276_    sg13g2_a221oi_1   1318.6   527.3       0      40      11
  10   1     _42227_    sg13g2_a221oi_1   1030.1   610.5       7     100     125
  10   15    _42213_    sg13g2_a221oi_1   1128.5   599.1       0      65     121
  10   5     _42160_    sg13g2_a221oi_1   1027.7   621.8       9     148      25
  10   15    _41450_    sg13g2_a221oi_1   1230.2   531.1       0     119      27
  10   3     _41338_    sg13g2_a221oi_1   1209.6   516.0       0     142      65
  10   2     _41165_    sg13g2_a221oi_1   1225.4   542.4       0      82     213
  10   6     _41733_    sg13g2_a221oi_1   1277.3   723.9       0      51      20
  11   0     _42002_    sg13g2_a221oi_1   1168.8   867.5       0      70      84
  11   2     _41901_    sg13g2_a221oi_1   1165.9   825.9       0      10      69
  11   9     _41874_    sg13g2_a221oi_1   1229.3   803.2       8      12      31
  11   8     _41256_    sg13g2_a221oi_1   1199.0   519.8       0      12      39
  11   5     _42640_    sg13g2_a221oi_1    880.8   950.7       0      44      33
  11   8     _42604_    sg13g2_a221oi_1    949.0   962.0       0     183      18
  11   2     _42584_    sg13g2_a221oi_1    788.2   916.6       0      43      81
  11   3     _42551_    sg13g2_a221oi_1    840.5   943.1       0      73       9
  11   12    _42529_    sg13g2_a221oi_1    848.6   841.0       0      31      96
  11   0     _42205_    sg13g2_a221oi_1    794.9   606.7       0      14      77
  11   14    _42081_    sg13g2_a221oi_1   1117.9   587.8       0     151      -1
  11   5     _41649_    sg13g2_a221oi_1   1172.6   671.0       0      12      20
  12   3     _41179_    sg13g2_a221oi_1   1188.0   553.8     111     195      92
  12   7     _42073_    sg13g2_a221oi_1    835.7   568.9       0     107      21
  12   9     _42232_    sg13g2_a221oi_1    968.6   587.8       0     139      32
  12   13    _41321_    sg13g2_a221oi_1   1009.0   512.2       0      33     165
  12   2     _41262_    sg13g2_a221oi_1   1033.4   519.8       0      52      11
  12   5     _42723_    sg13g2_a221oi_1    855.4   894.0       0      48       8
  12   1     _42588_    sg13g2_a221oi_1    835.7   875.1       0      54      61
  12   11    _42529_    sg13g2_a221oi_1    848.6   841.0       0      96      31
  12   2     _42433_    sg13g2_a221oi_1    862.1   765.5       0      31      71
  12   9     _42369_    sg13g2_a221oi_1    969.1   708.8       0     199      41
  12   14    _42351_    sg13g2_a221oi_1    988.8   689.9       0     148     166
  13   9     _42555_    sg13g2_a221oi_1    994.6   901.5      15     222      21
  13   7     _42489_    sg13g2_a221oi_1    857.3   822.1       0     105      19
  13   1     _41994_    sg13g2_a221oi_1   1017.1   829.7       0      27       8
  13   1     _41906_    sg13g2_a221oi_1   1054.6   818.4       0      31       5
  13   12    _41321_    sg13g2_a221oi_1   1009.0   512.2       0     165      33
  13   3     _42343_    sg13g2_a221oi_1    851.5   682.3       0     150      11
  13   0     _41444_    sg13g2_a221oi_1   1035.4   531.1       0     157      20
  13   5     _41834_    sg13g2_a221oi_1   1108.8   773.0      26      34       9
  13   5     _41797_    sg13g2_a221oi_1   1102.1   761.7      19      82      11
  13   5     _41721_    sg13g2_a221oi_1   1095.4   727.6      12      16      23
  13   3     _42085_    sg13g2_a221oi_1    848.2   576.5       0     131      16
  13   6     _41640_    sg13g2_a221oi_1   1274.9   674.7     192     205      11
  14   0     _42663_    sg13g2_a221oi_1    952.3   924.2      82      -1     135
  14   15    _42636_    sg13g2_a221oi_1    951.4   954.5      83     112      22
  14   4     _42497_    sg13g2_a221oi_1   1024.8   878.9      10      94      11
  14   8     _42463_    sg13g2_a221oi_1    981.6   814.6      53     133       9
  14   8     _42410_    sg13g2_a221oi_1    981.6   735.2      53      58       7
  14   10    _42377_    sg13g2_a221oi_1   1095.4   712.5       0      36      18
  14   12    _42351_    sg13g2_a221oi_1    988.8   689.9      46     166     148
  14   9     _41757_    sg13g2_a221oi_1   1274.4   746.5       0      90       6
  14   10    _41554_    sg13g2_a221oi_1   1319.5   599.1       0      69      23
  14   8     _41311_    sg13g2_a221oi_1   1315.7   534.9       0      84      11
  14   11    _42081_    sg13g2_a221oi_1   1117.9   587.8       0      -1     151
  14   9     _41503_    sg13g2_a221oi_1   1239.4   557.5       0     156      11
  14   9     _41454_    sg13g2_a221oi_1   1239.4   531.1       0     179      66
  14   7     _41329_    sg13g2_a221oi_1   1208.2   527.3       0     167      27
  14   3     _41249_    sg13g2_a221oi_1   1211.0   523.5       0     162      80
  14   7     _41725_    sg13g2_a221oi_1   1192.8   712.5       0      28      48
  15   4     _42669_    sg13g2_a221oi_1    943.7   954.5       0      31      27
  15   14    _42636_    sg13g2_a221oi_1    951.4   954.5       0      22     112
  15   3     _42501_    sg13g2_a221oi_1    898.1   882.6       0      17      65
  15   3     _42441_    sg13g2_a221oi_1    841.4   765.5       0      20      14
  15   4     _42404_    sg13g2_a221oi_1    950.9   742.8       0      52      36
  15   6     _42373_    sg13g2_a221oi_1    965.3   708.8       0      60      84
  15   4     _41990_    sg13g2_a221oi_1   1267.7   871.3       4      18      40
  15   8     _41895_    sg13g2_a221oi_1   1217.8   825.9       0      11      17
  15   1     _41803_    sg13g2_a221oi_1   1213.9   761.7       0       9     122
  15   9     _42322_    sg13g2_a221oi_1    970.6   644.5       0      20     143
  15   10    _41450_    sg13g2_a221oi_1   1230.2   531.1       0      27     119
  15   7     _41315_    sg13g2_a221oi_1   1201.4   523.5       0      28      32
  15   9     _41282_    sg13g2_a221oi_1   1256.2   516.0       0      22      58
  15   10    _42213_    sg13g2_a221oi_1   1128.5   599.1       0     121      65
  15   9     _41658_    sg13g2_a221oi_1   1221.1   686.1       0      21      18
  1    15    _41803_    sg13g2_a221oi_1   1213.9   761.7      34     122       9
  1    6     _42129_    sg13g2_a221oi_1    976.8   561.3       0     170      20
  1    4     _42164_    sg13g2_a221oi_1   1048.3   621.8       0     198       8
  1    2     _41334_    sg13g2_a221oi_1   1061.3   512.2       0      64      24
  1    4     _42632_    sg13g2_a221oi_1    972.5   875.1       4     118      74
  1    13    _41994_    sg13g2_a221oi_1   1017.1   829.7       0       8      27
  1    13    _41906_    sg13g2_a221oi_1   1054.6   818.4       0       5      31
  1    12    _42588_    sg13g2_a221oi_1    835.7   875.1       4      61      54
  1    4     _42521_    sg13g2_a221oi_1    943.2   822.1       0     103     102
  1    0     _41839_    sg13g2_a221oi_1    949.4   780.6       0      10      18
  1    6     _41268_    sg13g2_a221oi_1   1213.9   504.6      34      68     112
  1    10    _42227_    sg13g2_a221oi_1   1030.1   610.5       0     125     100
  2    0     _42314_    sg13g2_a221oi_1    764.2   655.8       0      28      28
  2    3     _42217_    sg13g2_a221oi_1    829.0   618.0       0     100      11
  2    9     _42608_    sg13g2_a221oi_1    945.6   916.6       0     226      11
  2    10    _42547_    sg13g2_a221oi_1    977.8   912.9       0     177      79
  2    11    _42584_    sg13g2_a221oi_1    788.2   916.6       0      81      43
  2    11    _41901_    sg13g2_a221oi_1   1165.9   825.9      69      69      10
  2    12    _42433_    sg13g2_a221oi_1    862.1   765.5       0      71      31
  2    1     _41334_    sg13g2_a221oi_1   1061.3   512.2       0      24      64
  2    3     _41288_    sg13g2_a221oi_1   1072.3   512.2       0      24      26
  2    12    _41262_    sg13g2_a221oi_1   1033.4   519.8       0      11      52
  2    3     _41546_    sg13g2_a221oi_1   1134.7   606.7      37      90      31
  2    10    _41165_    sg13g2_a221oi_1   1225.4   542.4     128     213      82
  3    10    _42614_    sg13g2_a221oi_1    942.7   958.2       0     115     124
  3    11    _42551_    sg13g2_a221oi_1    840.5   943.1       0       9      73
  3    15    _42501_    sg13g2_a221oi_1    898.1   882.6       0      65      17
  3    10    _42459_    sg13g2_a221oi_1    984.5   810.8       0     178     132
  3    15    _42441_    sg13g2_a221oi_1    841.4   765.5       0      14      20
  3    13    _42343_    sg13g2_a221oi_1    851.5   682.3       0      11     150
  3    2     _42217_    sg13g2_a221oi_1    829.0   618.0       0      11     100
  3    0     _42168_    sg13g2_a221oi_1    812.6   644.5       0       7      85
  3    5     _41367_    sg13g2_a221oi_1   1138.1   504.6       0      23      60
  3    10    _41338_    sg13g2_a221oi_1   1209.6   516.0       4      65     142
  3    2     _41288_    sg13g2_a221oi_1   1072.3   512.2       0      26      24
  3    14    _41249_    sg13g2_a221oi_1   1211.0   523.5       5      80     162
  3    13    _42085_    sg13g2_a221oi_1    848.2   576.5       0      16     131
  3    2     _41546_    sg13g2_a221oi_1   1134.7   606.7       0      31      90
  3    8     _41664_    sg13g2_a221oi_1   1223.5   689.9      18      19       9
  3    12    _41179_    sg13g2_a221oi_1   1188.0   553.8       0      92     195
  4    0     _42223_    sg13g2_a221oi_1   1034.4   599.1       0       9     186
  4    5     _42209_    sg13g2_a221oi_1   1021.0   610.5       0      21     131
  4    15    _42669_    sg13g2_a221oi_1    943.7   954.5      18      27      31
  4    14    _42497_    sg13g2_a221oi_1   1024.8   878.9       0      11      94
  4    9     _42473_    sg13g2_a221oi_1   1011.8   803.2       0      38      10
  4    1     _42632_    sg13g2_a221oi_1    972.5   875.1       0      74     118
  4    1     _42521_    sg13g2_a221oi_1    943.2   822.1      19     102     103
  4    15    _42404_    sg13g2_a221oi_1    950.9   742.8      11      36      52
  4    5     _42310_    sg13g2_a221oi_1    952.8   667.2       9      96      23
  4    0     _41751_    sg13g2_a221oi_1   1049.8   754.1       0     181      12
  4    15    _41990_    sg13g2_a221oi_1   1267.7   871.3       0      40      18
  4    8     _41729_    sg13g2_a221oi_1   1250.9   712.5       0      29      11
  4    9     _41695_    sg13g2_a221oi_1   1267.2   689.9       0      19      14
  4    1     _42164_    sg13g2_a221oi_1   1048.3   621.8       0       8     198
  5    9     _42125_    sg13g2_a221oi_1   1146.7   580.2       0      83      17
  5    8     _41460_    sg13g2_a221oi_1   1226.4   538.6       0      16      25
  5    3     _41367_    sg13g2_a221oi_1   1138.1   504.6       0      60      23
  5    6     _41306_    sg13g2_a221oi_1   1254.7   500.9       8      61      49
  5    7     _42429_    sg13g2_a221oi_1    927.8   765.5       0      12     115
  5    4     _42310_    sg13g2_a221oi_1    952.8   667.2       0      23      96
  5    10    _42160_    sg13g2_a221oi_1   1027.7   621.8       0      25     148
  5    6     _41998_    sg13g2_a221oi_1   1164.5   867.5       0      15      11
  5    7     _41890_    sg13g2_a221oi_1   1166.4   818.4       0      11      40
  5    12    _42723_    sg13g2_a221oi_1    855.4   894.0       0       8      48
  5    11    _42640_    sg13g2_a221oi_1    880.8   950.7       0      33      44
  5    10    _42493_    sg13g2_a221oi_1   1123.7   886.4       0       6      11
  5    13    _41834_    sg13g2_a221oi_1   1108.8   773.0       0       9      34
  5    13    _41797_    sg13g2_a221oi_1   1102.1   761.7       0      11      82
  5    13    _41721_    sg13g2_a221oi_1   1095.4   727.6       0      23      16
  5    4     _42209_    sg13g2_a221oi_1   1021.0   610.5       0     131      21
  5    11    _41649_    sg13g2_a221oi_1   1172.6   671.0       0      20      12
  6    15    _42373_    sg13g2_a221oi_1    965.3   708.8      12      84      60
  6    7     _42318_    sg13g2_a221oi_1    951.4   663.4      26      35     110
  6    1     _42129_    sg13g2_a221oi_1    976.8   561.3       0      20     170
  6    10    _41508_    sg13g2_a221oi_1   1313.3   542.4       0      46      14
  6    8     _41564_    sg13g2_a221oi_1   1223.0   610.5       0      79      43
  6    5     _41306_    sg13g2_a221oi_1   1254.7   500.9       0      49      61
  6    1     _41268_    sg13g2_a221oi_1   1213.9   504.6       0     112      68
  6    9     _42077_    sg13g2_a221oi_1   1089.6   565.1       0      38      14
  6    8     _42715_    sg13g2_a221oi_1   1162.6   924.2       0      11      23
  6    10    _42659_    sg13g2_a221oi_1    978.7   935.5       0      34     106
  6    8     _42644_    sg13g2_a221oi_1    977.8   950.7       0      22      36
  6    10    _42034_    sg13g2_a221oi_1   1223.5   894.0       0      15      35
  6    5     _41998_    sg13g2_a221oi_1   1164.5   867.5       0      11      15
  6    10    _42400_    sg13g2_a221oi_1   1073.8   746.5       0      28      44
  6    0     _41789_    sg13g2_a221oi_1   1085.8   765.5       0     146      47
  6    10    _41733_    sg13g2_a221oi_1   1277.3   723.9       0      20      51
  6    13    _41640_    sg13g2_a221oi_1   1274.9   674.7       0      11     205
  7    14    _41329_    sg13g2_a221oi_1   1208.2   527.3       8      27     167
  7    15    _41315_    sg13g2_a221oi_1   1201.4   523.5       5      32      28
  7    5     _41890_    sg13g2_a221oi_1   1166.4   818.4       0      40      11
  7    14    _41725_    sg13g2_a221oi_1   1192.8   712.5       0      48      28
  7    0     _42559_    sg13g2_a221oi_1    846.2   878.9       0      12     157
  7    13    _42489_    sg13g2_a221oi_1    857.3   822.1       0      19     105
  7    5     _42429_    sg13g2_a221oi_1    927.8   765.5       0     115      12
  7    6     _42318_    sg13g2_a221oi_1    951.4   663.4       0     110      35
  7    10    _42355_    sg13g2_a221oi_1    983.5   701.2       0     150      62
  7    12    _42073_    sg13g2_a221oi_1    835.7   568.9       0      21     107
  8    6     _42644_    sg13g2_a221oi_1    977.8   950.7       0      36      22
  8    11    _42604_    sg13g2_a221oi_1    949.0   962.0       0      18     183
  8    14    _42463_    sg13g2_a221oi_1    981.6   814.6       0       9     133
  8    9     _42437_    sg13g2_a221oi_1    999.8   780.6       0      14      12
  8    14    _42410_    sg13g2_a221oi_1    981.6   735.2       0       7      58
  8    9     _42347_    sg13g2_a221oi_1    979.7   686.1       0      12      66
  8    6     _42715_    sg13g2_a221oi_1   1162.6   924.2       0      23      11
  8    15    _41895_    sg13g2_a221oi_1   1217.8   825.9       0      17      11
  8    10    _41793_    sg13g2_a221oi_1   1322.4   761.7      10      22      25
  8    4     _41729_    sg13g2_a221oi_1   1250.9   712.5       0      11      29
  8    3     _41664_    sg13g2_a221oi_1   1223.5   689.9       0       9      19
  8    6     _41564_    sg13g2_a221oi_1   1223.0   610.5       0      43      79
  8    0     _41513_    sg13g2_a221oi_1   1196.6   553.8       0      17     171
  8    5     _41460_    sg13g2_a221oi_1   1226.4   538.6       0      25      16
  8    11    _41256_    sg13g2_a221oi_1   1199.0   519.8       0      39      12
  8    10    _41372_    sg13g2_a221oi_1   1315.2   557.5       2      18       8
  8    9     _41342_    sg13g2_a221oi_1   1317.1   516.0       4      15      33
  8    14    _41311_    sg13g2_a221oi_1   1315.7   534.9       3      11      84
  8    10    _41276_    sg13g2_a221oi_1   1318.6   527.3       6      11      40
  9    4     _42473_    sg13g2_a221oi_1   1011.8   803.2       0      10      38
  9    8     _42437_    sg13g2_a221oi_1    999.8   780.6       0      12      14
  9    2     _42608_    sg13g2_a221oi_1    945.6   916.6       0      11     226
  9    13    _42555_    sg13g2_a221oi_1    994.6   901.5       0      21     222
  9    11    _41874_    sg13g2_a221oi_1   1229.3   803.2       0      31      12
  9    14    _41757_    sg13g2_a221oi_1   1274.4   746.5       0       6      90
  9    4     _41695_    sg13g2_a221oi_1   1267.2   689.9       0      14      19
  9    15    _41658_    sg13g2_a221oi_1   1221.1   686.1       0      18      21
  9    12    _42369_    sg13g2_a221oi_1    969.1   708.8       0      41     199
  9    8     _42347_    sg13g2_a221oi_1    979.7   686.1       0      66      12
  9    15    _42322_    sg13g2_a221oi_1    970.6   644.5       0     143      20
  9    12    _42232_    sg13g2_a221oi_1    968.6   587.8       0      32     139
  9    5     _42125_    sg13g2_a221oi_1   1146.7   580.2       0      17      83
  9    6     _42077_    sg13g2_a221oi_1   1089.6   565.1       0      14      38
  9    14    _41503_    sg13g2_a221oi_1   1239.4   557.5       0      11     156
  9    14    _41454_    sg13g2_a221oi_1   1239.4   531.1       0      66     179
  9    8     _41342_    sg13g2_a221oi_1   1317.1   516.0       0      33      15
  9    15    _41282_    sg13g2_a221oi_1   1256.2   516.0       0      58      22

Result
------

::

  check_clones: PASS: 1137 registers drive lane loads, at most 8 lanes each (limit 8), 35 copies (build/flow/results/ihp-sg13g2/psync/eco8/6_final.odb)
