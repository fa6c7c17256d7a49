Lane loads of replicated registers
==================================

Database ``build/flow/results/ihp-sg13g2/psync/clip/6_final.odb``, written 2026-12-27 18:33
(md5 78d80e2ebe14).
Checked by scripts/check_clones.tcl at commit 3582304.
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
``u_product.prod_i\[0\]$_DFF_P_``           8     0-7       16    537
``u_product.prod_i\[0\]$_DFF_P__copy1``     8     8-15      17    542
``u_product.prod_i\[10\]$_DFF_P_``          8     0-7       16    718
``u_product.prod_i\[10\]$_DFF_P__copy1``    8     8-15      16    719
``u_product.prod_i\[11\]$_DFF_P_``          8     0-7       16    692
``u_product.prod_i\[11\]$_DFF_P__copy1``    8     8-15      16    701
``u_product.prod_i\[12\]$_DFF_P_``          8     0-7       16    675
``u_product.prod_i\[12\]$_DFF_P__copy1``    8     8-15      16    658
``u_product.prod_i\[13\]$_DFF_P_``          8     0-7       17    546
``u_product.prod_i\[13\]$_DFF_P__copy1``    8     8-15      17    501
``u_product.prod_i\[14\]$_DFF_P_``          8     0-7       16    474
``u_product.prod_i\[14\]$_DFF_P__copy1``    8     8-15      16    462
``u_product.prod_i\[15\]$_DFF_P_``          8     0-7       16    397
``u_product.prod_i\[15\]$_DFF_P__copy1``    8     8-15      17    362
``u_product.prod_i\[1\]$_DFF_P_``           8     0-7       16    570
``u_product.prod_i\[1\]$_DFF_P__copy1``     8     8-15      16    536
``u_product.prod_i\[2\]$_DFF_P_``           8     0-7       16    557
``u_product.prod_i\[2\]$_DFF_P__copy1``     8     8-15      16    527
``u_product.prod_i\[3\]$_DFF_P_``           8     0-7       16    600
``u_product.prod_i\[3\]$_DFF_P__copy1``     8     8-15      16    586
``u_product.prod_i\[4\]$_DFF_P_``           8     0-7       16    633
``u_product.prod_i\[4\]$_DFF_P__copy1``     8     8-15      16    612
``u_product.prod_i\[5\]$_DFF_P_``           8     0-7       16    668
``u_product.prod_i\[5\]$_DFF_P__copy1``     8     8-15      16    642
``u_product.prod_i\[6\]$_DFF_P_``           8     0-7       16    687
``u_product.prod_i\[6\]$_DFF_P__copy1``     8     8-15      16    684
``u_product.prod_i\[7\]$_DFF_P_``           8     0-7       16    737
``u_product.prod_i\[7\]$_DFF_P__copy1``     8     8-15      16    759
``u_product.prod_i\[8\]$_DFF_P_``           8     0-7       16    744
``u_product.prod_i\[8\]$_DFF_P__copy1``     8     8-15      16    723
``u_product.prod_i\[9\]$_DFF_P_``           8     0-7       16    723
``u_product.prod_i\[9\]$_DFF_P__copy1``     8     8-15      16    725
``u_product.prod_q\[0\]$_DFF_P_``           8     0-7       16    538
``u_product.prod_q\[0\]$_DFF_P__copy1``     8     8-15      16    532
``u_product.prod_q\[10\]$_DFF_P_``          8     0-7       16    718
``u_product.prod_q\[10\]$_DFF_P__copy1``    8     8-15      16    704
``u_product.prod_q\[11\]$_DFF_P_``          8     0-7       16    701
``u_product.prod_q\[11\]$_DFF_P__copy1``    8     8-15      16    690
``u_product.prod_q\[12\]$_DFF_P_``          8     0-7       16    674
``u_product.prod_q\[12\]$_DFF_P__copy1``    8     8-15      16    647
``u_product.prod_q\[13\]$_DFF_P_``          8     0-7       16    552
``u_product.prod_q\[13\]$_DFF_P__copy1``    8     8-15      16    491
``u_product.prod_q\[14\]$_DFF_P_``          8     0-7       16    474
``u_product.prod_q\[14\]$_DFF_P__copy1``    8     8-15      16    444
``u_product.prod_q\[15\]$_DFF_P_``          8     0-7       16    399
``u_product.prod_q\[15\]$_DFF_P__copy1``    8     8-15      16    369
``u_product.prod_q\[1\]$_DFF_P_``           8     0-7       16    574
``u_product.prod_q\[1\]$_DFF_P__copy1``     8     8-15      16    529
``u_product.prod_q\[2\]$_DFF_P_``           8     0-7       16    561
``u_product.prod_q\[2\]$_DFF_P__copy1``     8     8-15      17    531
``u_product.prod_q\[3\]$_DFF_P_``           8     0-7       16    608
``u_product.prod_q\[3\]$_DFF_P__copy1``     8     8-15      16    579
``u_product.prod_q\[4\]$_DFF_P_``           8     0-7       16    638
``u_product.prod_q\[4\]$_DFF_P__copy1``     8     8-15      16    616
``u_product.prod_q\[5\]$_DFF_P_``           8     0-7       16    676
``u_product.prod_q\[5\]$_DFF_P__copy1``     8     8-15      16    644
``u_product.prod_q\[6\]$_DFF_P_``           8     0-7       16    687
``u_product.prod_q\[6\]$_DFF_P__copy1``     8     8-15      16    673
``u_product.prod_q\[7\]$_DFF_P_``           8     0-7       17    739
``u_product.prod_q\[7\]$_DFF_P__copy1``     8     8-15      16    753
``u_product.prod_q\[8\]$_DFF_P_``           8     0-7       17    750
``u_product.prod_q\[8\]$_DFF_P__copy1``     8     8-15      16    715
``u_product.prod_q\[9\]$_DFF_P_``           8     0-7       16    731
``u_product.prod_q\[9\]$_DFF_P__copy1``     8     8-15      18    727
``u_sequencer.lane_clear$_DFF_PN0_``        8     8-15      384   1310
``u_sequencer.lane_clear$_DFF_PN0__copy1``  8     0-7       386   1401
``u_sequencer.lane_step$_DFF_PN0_``         8     8-15      9     116
``u_sequencer.lane_step$_DFF_PN0__copy1``   8     0-7       8     103
``u_sequencer.shadow_load$_DFF_PN0_``       8     0-7       30    332
``u_sequencer.shadow_load$_DFF_PN0__copy1`` 8     8-15      8     294
=========================================== ===== ========= ===== =======

Other registers
---------------

Registers by the number of lanes that they drive:

===== =========
lanes registers
===== =========
8     70
4     1
1     1130
===== =========

Registers that drive more than one lane and are neither copies nor originals:

========================================== ===== ========== ===== =======
register                                   lanes lane list  loads span um
========================================== ===== ========== ===== =======
``u_sequencer.acc_shift\[0\]$_DFFE_PN0P_`` 4     9,11,13,15 90    148
========================================== ===== ========== ===== =======

Merged drain-mux gates
----------------------

16 registers drive drain-mux gates merged across lanes. Counted on
every lane that such a gate touches, they reach up to 12 lanes. The merged
gates are sg13g2_a221oi_1.

The cells of the lanes are placed bit by bit across a shared array of
634-1496, 395-973 um (x, y; 1440 um in half perimeter), so each
lane's outline covers much of it. The table gives for each register its own
lane, its mux-leg loads, the lanes counted before the shared lane is taken,
the lanes its merged gates share, the half perimeter of its mux-leg loads
and of its own lane's cells, the furthest merged gate's distance outside
the own lane's outline, and the furthest merged gate's distance from the
nearest cell of its own lane that drives it (x plus y, um).

============================================== ==== ===== ============ ==================== ======== ======= ========== =========
register                                       lane loads lanes before merged with          loads um lane um outside um driver um
============================================== ==== ===== ============ ==================== ======== ======= ========== =========
``u_sequencer.drain_select\[0\]$_DFFE_PN0P_``  0    48    11           1-4,6-8,11,14-15     948      982     4          112
``u_sequencer.drain_select\[10\]$_DFFE_PN0P_`` 10   48    11           1,3,7-9,11-15        1016     1063    9          127
``u_sequencer.drain_select\[11\]$_DFFE_PN0P_`` 11   48    10           0-1,3,5-6,8,10,13-14 1072     1097    7          87
``u_sequencer.drain_select\[12\]$_DFFE_PN0P_`` 12   48    12           2-7,9-10,13-15       939      1066    0          149
``u_sequencer.drain_select\[13\]$_DFFE_PN0P_`` 13   48    9            3,5,8-12,15          900      938     1          208
``u_sequencer.drain_select\[14\]$_DFFE_PN0P_`` 14   48    11           0-2,5,7-12           1040     1057    37         118
``u_sequencer.drain_select\[15\]$_DFFE_PN0P_`` 15   48    10           0-1,4-5,8-10,12-13   877      832     46         106
``u_sequencer.drain_select\[1\]$_DFFE_PN0P_``  1    48    9            0,2,5,7,10-11,14-15  954      968     39         265
``u_sequencer.drain_select\[2\]$_DFFE_PN0P_``  2    48    8            0-1,3-4,6,12,14      1035     1121    23         284
``u_sequencer.drain_select\[3\]$_DFFE_PN0P_``  3    48    12           0,2,4-8,10-13        1009     1069    42         141
``u_sequencer.drain_select\[4\]$_DFFE_PN0P_``  4    48    11           0,2-3,5-9,12,15      954      1053    0          163
``u_sequencer.drain_select\[5\]$_DFFE_PN0P_``  5    48    11           1,3-4,6,9,11-15      1004     974     4          67
``u_sequencer.drain_select\[6\]$_DFFE_PN0P_``  6    48    11           0,2-5,7-9,11-12      1105     1277    0          191
``u_sequencer.drain_select\[7\]$_DFFE_PN0P_``  7    48    9            0-1,3-4,6,10,12,14   1050     1188    0          206
``u_sequencer.drain_select\[8\]$_DFFE_PN0P_``  8    48    10           0,3-4,6,10-11,13-15  931      975     86         200
``u_sequencer.drain_select\[9\]$_DFFE_PN0P_``  9    48    9            4-6,10,12-15         997      1050    0          114
============================================== ==== ===== ============ ==================== ======== ======= ========== =========

29 of 298 merged gates lie outside their own lane's outline, the
furthest by 86 um. No merged gate is further than 284 um from the
nearest cell of its own lane that drives it, or 284 um from that of the
other lane. Each lies within 159 um of a driving cell of one of its
two lanes.

Every merged gate lies within 100 um of the outline of the lane that its
register serves, and the mux-leg loads of a register span at most
5% more than the cells of its lane. The merged gates
therefore add no reach outside the lane that each register serves, and
call for no copy.

Every merged gate, with its own lane, the lane it is merged with, its
centre, its distance outside the own lane's outline and its distance from
the nearest driving cell of each of the two lanes (um, -1 where a buffer
stands between):

::

  lane with  gate       cell                   x       y outside     own   other
  0    6     _41173_    sg13g2_a221oi_1    989.3   489.5       0     112      47
  0    8     _41158_    sg13g2_a221oi_1   1068.5   493.3       0      17     200
  0    7     _41106_    sg13g2_a221oi_1   1119.4   493.3       0     102      52
  0    15    _41009_    sg13g2_a221oi_1   1125.6   485.7       4      99      -1
  0    14    _42506_    sg13g2_a221oi_1    924.0   875.1       0      87      61
  0    7     _42491_    sg13g2_a221oi_1    811.7   875.1       0      14     125
  0    3     _42336_    sg13g2_a221oi_1    893.8   897.8       0      12     129
  0    8     _42321_    sg13g2_a221oi_1    941.8   844.8       0      23     103
  0    6     _41765_    sg13g2_a221oi_1    886.6   765.5       0      35      85
  0    1     _41701_    sg13g2_a221oi_1    956.2   727.6       0      67      58
  0    2     _41601_    sg13g2_a221oi_1    815.5   659.6       0      12     155
  0    8     _41468_    sg13g2_a221oi_1    817.0   584.0       0      13     118
  0    1     _42406_    sg13g2_a221oi_1    985.4   905.3       0     106     265
  0    4     _42280_    sg13g2_a221oi_1   1201.9   856.2       0      76       9
  0    4     _42258_    sg13g2_a221oi_1   1175.5   837.3       0      12      41
  0    1     _41737_    sg13g2_a221oi_1    987.4   742.8       0     102      22
  0    1     _42047_    sg13g2_a221oi_1   1271.0   636.9       0      26      15
  0    11    _42025_    sg13g2_a221oi_1   1280.2   636.9       0      94      84
  0    7     _41866_    sg13g2_a221oi_1   1273.9   561.3       0       9       6
  10   14    _41723_    sg13g2_a221oi_1    828.5   731.4       0      33      37
  10   7     _41636_    sg13g2_a221oi_1    811.2   674.7       0      34      25
  10   12    _41596_    sg13g2_a221oi_1    906.7   648.3       0     127       5
  10   8     _41560_    sg13g2_a221oi_1    793.4   633.1       0      11     100
  10   3     _41336_    sg13g2_a221oi_1    916.3   550.0       0      13      10
  10   9     _41686_    sg13g2_a221oi_1    855.8   708.8       0      73      11
  10   15    _41256_    sg13g2_a221oi_1    990.7   519.8       0      34       6
  10   3     _41037_    sg13g2_a221oi_1    975.4   474.4       0      28      19
  10   12    _41760_    sg13g2_a221oi_1    964.3   757.9       0      72       9
  10   11    _42136_    sg13g2_a221oi_1   1191.4   731.4       0       6       7
  10   1     _42197_    sg13g2_a221oi_1   1216.8   788.1       0      30       6
  10   15    _42029_    sg13g2_a221oi_1   1285.0   648.3       0      37      56
  10   15    _41911_    sg13g2_a221oi_1   1343.0   644.5       8      15      12
  10   14    _41874_    sg13g2_a221oi_1   1344.5   606.7       9      17     118
  10   9     _42433_    sg13g2_a221oi_1    850.6   875.1       0      56      26
  10   3     _42458_    sg13g2_a221oi_1    895.7   905.3       0      59     141
  10   11    _42402_    sg13g2_a221oi_1    960.0   905.3       0      17      61
  10   13    _42349_    sg13g2_a221oi_1    982.1   928.0       0      12     208
  11   3     _42483_    sg13g2_a221oi_1    891.8   909.1       0      10     131
  11   13    _42507_    sg13g2_a221oi_1   1002.2   935.5       0      35      34
  11   1     _42427_    sg13g2_a221oi_1   1004.2   946.9       0      33     182
  11   10    _42402_    sg13g2_a221oi_1    960.0   905.3       0      61      17
  11   13    _42170_    sg13g2_a221oi_1   1213.4   769.2       0      20      46
  11   10    _42136_    sg13g2_a221oi_1   1191.4   731.4       0       7       6
  11   14    _41797_    sg13g2_a221oi_1    930.7   788.1       0      87      27
  11   3     _42230_    sg13g2_a221oi_1   1109.3   788.1       0      83      15
  11   14    _42055_    sg13g2_a221oi_1   1333.0   633.1       0      17       7
  11   6     _41993_    sg13g2_a221oi_1   1405.9   584.0       7      33     117
  11   0     _42025_    sg13g2_a221oi_1   1280.2   636.9       0      84      94
  11   8     _41947_    sg13g2_a221oi_1   1324.8   587.8       0      24     152
  11   3     _41826_    sg13g2_a221oi_1    815.0   791.9       0      10      32
  11   14    _41696_    sg13g2_a221oi_1    839.5   720.1       0      23      29
  11   6     _41564_    sg13g2_a221oi_1    845.3   629.4       0      11      96
  11   5     _41461_    sg13g2_a221oi_1   1008.0   587.8       0      68      -1
  11   3     _41374_    sg13g2_a221oi_1    942.7   538.6       0      14      22
  11   8     _41262_    sg13g2_a221oi_1    864.0   527.3       0       7      22
  11   13    _41177_    sg13g2_a221oi_1   1147.7   489.5       0      -1      21
  12   5     _42423_    sg13g2_a221oi_1   1008.5   943.1       0      20      18
  12   13    _42374_    sg13g2_a221oi_1   1014.2   943.1       0       8     122
  12   2     _42250_    sg13g2_a221oi_1   1172.2   841.0       0      16      68
  12   7     _42394_    sg13g2_a221oi_1    972.5   894.0       0      11     203
  12   5     _42106_    sg13g2_a221oi_1   1280.2   678.5       0       6      10
  12   6     _42043_    sg13g2_a221oi_1   1324.3   625.6       0      14     191
  12   2     _41989_    sg13g2_a221oi_1   1293.6   602.9       0     130      25
  12   9     _41955_    sg13g2_a221oi_1   1357.4   538.6       0      76      28
  12   14    _41915_    sg13g2_a221oi_1   1365.6   534.9       0     103      12
  12   15    _41044_    sg13g2_a221oi_1   1237.9   474.4       0     149      26
  12   4     _41823_    sg13g2_a221oi_1    968.2   784.4       0       4      11
  12   10    _41760_    sg13g2_a221oi_1    964.3   757.9       0       9      72
  12   10    _41596_    sg13g2_a221oi_1    906.7   648.3       0       5     127
  12   3     _41526_    sg13g2_a221oi_1    920.6   629.4       0      11      82
  13   11    _42507_    sg13g2_a221oi_1   1002.2   935.5       0      34      35
  13   12    _42374_    sg13g2_a221oi_1   1014.2   943.1       0     122       8
  13   10    _42349_    sg13g2_a221oi_1    982.1   928.0       0     208      12
  13   5     _41793_    sg13g2_a221oi_1    972.0   784.4       0      28      43
  13   3     _41622_    sg13g2_a221oi_1    944.6   674.7       0      11     105
  13   9     _42276_    sg13g2_a221oi_1   1209.6   856.2       0      26     114
  13   15    _42222_    sg13g2_a221oi_1   1252.8   814.6       0      13      36
  13   11    _42170_    sg13g2_a221oi_1   1213.4   769.2       0      46      20
  13   15    _42102_    sg13g2_a221oi_1   1266.2   701.2       0      16       9
  13   5     _41315_    sg13g2_a221oi_1   1071.8   512.2       0      15      20
  13   9     _41234_    sg13g2_a221oi_1   1198.6   466.8       0      29      32
  13   11    _41177_    sg13g2_a221oi_1   1147.7   489.5       0      21      -1
  13   3     _41112_    sg13g2_a221oi_1   1061.8   489.5       0      -1      34
  13   15    _41870_    sg13g2_a221oi_1   1333.0   671.0       0      21      16
  13   15    _42051_    sg13g2_a221oi_1   1285.4   686.1       0      13      18
  13   15    _41852_    sg13g2_a221oi_1   1336.8   633.1       1      30      68
  13   8     _41981_    sg13g2_a221oi_1   1237.0   621.8       0      78      52
  14   2     _41849_    sg13g2_a221oi_1   1318.6   584.0       0     112      11
  14   8     _41815_    sg13g2_a221oi_1    805.0   791.9      37      88     113
  14   10    _41723_    sg13g2_a221oi_1    828.5   731.4      14      37      33
  14   7     _41556_    sg13g2_a221oi_1    869.8   633.1       0       9     138
  14   11    _41696_    sg13g2_a221oi_1    839.5   720.1       3      29      23
  14   8     _41659_    sg13g2_a221oi_1    817.4   693.6      25      55      30
  14   1     _41369_    sg13g2_a221oi_1   1036.8   538.6       0       8      33
  14   1     _41230_    sg13g2_a221oi_1   1198.1   481.9       0      21      30
  14   1     _41144_    sg13g2_a221oi_1   1187.0   478.2       0      55      49
  14   1     _41093_    sg13g2_a221oi_1   1197.1   474.4       0      21     106
  14   2     _41059_    sg13g2_a221oi_1   1158.2   463.1       0     112      -1
  14   11    _42055_    sg13g2_a221oi_1   1333.0   633.1       0       7      17
  14   12    _41915_    sg13g2_a221oi_1   1365.6   534.9       0      12     103
  14   10    _41874_    sg13g2_a221oi_1   1344.5   606.7       0     118      17
  14   0     _42506_    sg13g2_a221oi_1    924.0   875.1       0      61      87
  14   8     _42487_    sg13g2_a221oi_1    935.5   837.3       0       7     100
  14   2     _42454_    sg13g2_a221oi_1    921.1   860.0       0      21     260
  14   9     _42366_    sg13g2_a221oi_1    940.3   871.3       0       9      12
  14   11    _41797_    sg13g2_a221oi_1    930.7   788.1       0      27      87
  14   5     _42286_    sg13g2_a221oi_1   1082.9   867.5       0       4      18
  14   9     _42254_    sg13g2_a221oi_1   1097.3   844.8       0      31      13
  14   1     _42218_    sg13g2_a221oi_1   1185.6   810.8       0      30      54
  14   8     _42201_    sg13g2_a221oi_1   1104.0   761.7       0      11      17
  15   13    _41852_    sg13g2_a221oi_1   1336.8   633.1       0      68      30
  15   13    _42222_    sg13g2_a221oi_1   1252.8   814.6       0      36      13
  15   13    _42102_    sg13g2_a221oi_1   1266.2   701.2       0       9      16
  15   13    _42051_    sg13g2_a221oi_1   1285.4   686.1       0      18      13
  15   10    _42029_    sg13g2_a221oi_1   1285.0   648.3       0      56      37
  15   1     _41951_    sg13g2_a221oi_1   1387.2   621.8       3      63      49
  15   10    _41911_    sg13g2_a221oi_1   1343.0   644.5       0      12      15
  15   13    _41870_    sg13g2_a221oi_1   1333.0   671.0       0      16      21
  15   8     _42398_    sg13g2_a221oi_1    988.8   856.2       0      53     102
  15   9     _41827_    sg13g2_a221oi_1   1003.2   788.1       0      41      11
  15   4     _41730_    sg13g2_a221oi_1    941.3   727.6      46     104      15
  15   9     _41586_    sg13g2_a221oi_1    948.5   663.4      39     106      14
  15   1     _41536_    sg13g2_a221oi_1    984.0   633.1       3      75      -1
  15   9     _41365_    sg13g2_a221oi_1    974.9   538.6      12      33      18
  15   1     _41328_    sg13g2_a221oi_1   1060.8   538.6       0      12      17
  15   10    _41256_    sg13g2_a221oi_1    990.7   519.8       0       6      34
  15   4     _41225_    sg13g2_a221oi_1   1196.6   478.2       0      14      83
  15   9     _41151_    sg13g2_a221oi_1   1169.8   478.2       0       9      24
  15   5     _41123_    sg13g2_a221oi_1   1145.8   493.3       0      11      16
  15   12    _41044_    sg13g2_a221oi_1   1237.9   474.4       0      26     149
  15   0     _41009_    sg13g2_a221oi_1   1125.6   485.7       0      -1      99
  1    2     _42514_    sg13g2_a221oi_1   1028.6   897.8       0      59     284
  1    5     _42450_    sg13g2_a221oi_1   1083.4   939.3       0      23      28
  1    11    _42427_    sg13g2_a221oi_1   1004.2   946.9       0     182      33
  1    0     _42406_    sg13g2_a221oi_1    985.4   905.3       0     265     106
  1    2     _42345_    sg13g2_a221oi_1   1042.1   897.8       0     154     224
  1    5     _42246_    sg13g2_a221oi_1   1167.8   841.0       0      59      40
  1    14    _42218_    sg13g2_a221oi_1   1185.6   810.8       0      54      30
  1    10    _42197_    sg13g2_a221oi_1   1216.8   788.1       0       6      30
  1    7     _42166_    sg13g2_a221oi_1   1209.6   765.5       0      41      26
  1    7     _41789_    sg13g2_a221oi_1    940.8   780.6      39      85      52
  1    0     _41737_    sg13g2_a221oi_1    987.4   742.8       0      22     102
  1    0     _41701_    sg13g2_a221oi_1    956.2   727.6      24      58      67
  1    5     _41590_    sg13g2_a221oi_1   1004.6   659.6       0      27       9
  1    15    _41536_    sg13g2_a221oi_1    984.0   633.1       0      -1      75
  1    14    _41369_    sg13g2_a221oi_1   1036.8   538.6       0      33       8
  1    15    _41328_    sg13g2_a221oi_1   1060.8   538.6       0      17      12
  1    14    _41230_    sg13g2_a221oi_1   1198.1   481.9      15      30      21
  1    14    _41144_    sg13g2_a221oi_1   1187.0   478.2      19      49      55
  1    14    _41093_    sg13g2_a221oi_1   1197.1   474.4      23     106      21
  1    5     _41021_    sg13g2_a221oi_1   1216.8   500.9       0      55      37
  1    0     _42047_    sg13g2_a221oi_1   1271.0   636.9       0      15      26
  1    15    _41951_    sg13g2_a221oi_1   1387.2   621.8       0      49      63
  2    0     _41601_    sg13g2_a221oi_1    815.5   659.6       0     155      12
  2    6     _41632_    sg13g2_a221oi_1    807.4   667.2       0     141     116
  2    4     _41666_    sg13g2_a221oi_1    931.2   689.9       0      52       5
  2    14    _42454_    sg13g2_a221oi_1    921.1   860.0       0     260      21
  2    4     _41769_    sg13g2_a221oi_1    894.7   754.1       0      67      32
  2    6     _41117_    sg13g2_a221oi_1   1073.3   455.5       0     155      39
  2    14    _41059_    sg13g2_a221oi_1   1158.2   463.1       0      -1     112
  2    1     _42514_    sg13g2_a221oi_1   1028.6   897.8      23     284      59
  2    1     _42345_    sg13g2_a221oi_1   1042.1   897.8      23     224     154
  2    12    _42250_    sg13g2_a221oi_1   1172.2   841.0       0      68      16
  2    3     _42130_    sg13g2_a221oi_1   1171.2   712.5       0      89      11
  2    12    _41989_    sg13g2_a221oi_1   1293.6   602.9       0      25     130
  2    3     _41903_    sg13g2_a221oi_1   1251.4   587.8       0      31      11
  2    4     _41862_    sg13g2_a221oi_1   1333.0   591.6      20      20     146
  2    14    _41849_    sg13g2_a221oi_1   1318.6   584.0       6      11     112
  3    11    _42483_    sg13g2_a221oi_1    891.8   909.1       0     131      10
  3    10    _42458_    sg13g2_a221oi_1    895.7   905.3       0     141      59
  3    0     _42336_    sg13g2_a221oi_1    893.8   897.8       0     129      12
  3    11    _41826_    sg13g2_a221oi_1    815.0   791.9       0      32      10
  3    8     _41773_    sg13g2_a221oi_1    801.6   765.5       0      19      24
  3    13    _41622_    sg13g2_a221oi_1    944.6   674.7       0     105      11
  3    4     _41568_    sg13g2_a221oi_1    915.4   640.7       0      69      41
  3    12    _41526_    sg13g2_a221oi_1    920.6   629.4       0      82      11
  3    7     _41454_    sg13g2_a221oi_1    890.4   584.0       0      17      10
  3    11    _41374_    sg13g2_a221oi_1    942.7   538.6       0      22      14
  3    10    _41336_    sg13g2_a221oi_1    916.3   550.0       0      10      13
  3    10    _41037_    sg13g2_a221oi_1    975.4   474.4       0      19      28
  3    5     _42033_    sg13g2_a221oi_1   1294.1   652.0      42      76      63
  3    5     _41985_    sg13g2_a221oi_1   1290.2   652.0      38      77      67
  3    2     _41903_    sg13g2_a221oi_1   1251.4   587.8       0      11      31
  3    11    _42230_    sg13g2_a221oi_1   1109.3   788.1       0      15      83
  3    6     _42158_    sg13g2_a221oi_1   1108.8   739.0       0      18      29
  3    2     _42130_    sg13g2_a221oi_1   1171.2   712.5       0      11      89
  3    7     _42098_    sg13g2_a221oi_1   1165.9   678.5       0      16      15
  3    5     _41219_    sg13g2_a221oi_1   1117.9   500.9       0      -1       8
  3    13    _41112_    sg13g2_a221oi_1   1061.8   489.5       0      34      -1
  4    6     _41845_    sg13g2_a221oi_1   1333.0   584.0       0     163     159
  4    7     _42037_    sg13g2_a221oi_1   1296.0   584.0       0     152      11
  4    15    _41225_    sg13g2_a221oi_1   1196.6   478.2       0      83      14
  4    7     _41169_    sg13g2_a221oi_1   1155.8   489.5       0     125      49
  4    6     _41015_    sg13g2_a221oi_1   1162.6   463.1       0      -1      31
  4    6     _41907_    sg13g2_a221oi_1   1406.4   572.7       0      25     119
  4    2     _41862_    sg13g2_a221oi_1   1333.0   591.6       0     146      20
  4    6     _42479_    sg13g2_a221oi_1    920.2   848.6       0      22      11
  4    7     _42370_    sg13g2_a221oi_1    958.6   894.0       0      17     206
  4    12    _41823_    sg13g2_a221oi_1    968.2   784.4       0      11       4
  4    2     _41769_    sg13g2_a221oi_1    894.7   754.1       0      32      67
  4    0     _42280_    sg13g2_a221oi_1   1201.9   856.2       0       9      76
  4    0     _42258_    sg13g2_a221oi_1   1175.5   837.3       0      41      12
  4    15    _41730_    sg13g2_a221oi_1    941.3   727.6       0      15     104
  4    5     _41626_    sg13g2_a221oi_1    962.9   667.2       0      11      31
  4    3     _41568_    sg13g2_a221oi_1    915.4   640.7       0      41      69
  4    7     _41521_    sg13g2_a221oi_1    906.2   614.2       0      11     164
  4    9     _41448_    sg13g2_a221oi_1   1005.6   576.5       0      10      67
  4    2     _41666_    sg13g2_a221oi_1    931.2   689.9       0       5      52
  4    8     _41322_    sg13g2_a221oi_1   1062.2   531.1       0      29     183
  4    5     _41247_    sg13g2_a221oi_1   1195.2   531.1       0      72      46
  5    3     _41985_    sg13g2_a221oi_1   1290.2   652.0       0      67      77
  5    3     _42033_    sg13g2_a221oi_1   1294.1   652.0       0      63      76
  5    12    _42106_    sg13g2_a221oi_1   1280.2   678.5       0      10       6
  5    13    _41793_    sg13g2_a221oi_1    972.0   784.4       0      43      28
  5    4     _41626_    sg13g2_a221oi_1    962.9   667.2       0      31      11
  5    1     _41590_    sg13g2_a221oi_1   1004.6   659.6       0       9      27
  5    11    _41461_    sg13g2_a221oi_1   1008.0   587.8       0      -1      68
  5    13    _41315_    sg13g2_a221oi_1   1071.8   512.2       0      20      15
  5    3     _41219_    sg13g2_a221oi_1   1117.9   500.9       0       8      -1
  5    15    _41123_    sg13g2_a221oi_1   1145.8   493.3       4      16      11
  5    1     _42450_    sg13g2_a221oi_1   1083.4   939.3       0      28      23
  5    12    _42423_    sg13g2_a221oi_1   1008.5   943.1       0      18      20
  5    14    _42286_    sg13g2_a221oi_1   1082.9   867.5       0      18       4
  5    1     _42246_    sg13g2_a221oi_1   1167.8   841.0       0      40      59
  5    6     _42226_    sg13g2_a221oi_1   1181.8   810.8       0      46      72
  5    9     _42162_    sg13g2_a221oi_1   1207.2   761.7       0      62      73
  5    4     _41247_    sg13g2_a221oi_1   1195.2   531.1       0      46      72
  5    1     _41021_    sg13g2_a221oi_1   1216.8   500.9       0      37      55
  6    12    _42043_    sg13g2_a221oi_1   1324.3   625.6       0     191      14
  6    4     _41845_    sg13g2_a221oi_1   1333.0   584.0       0     159     163
  6    4     _42479_    sg13g2_a221oi_1    920.2   848.6       0      11      22
  6    8     _42462_    sg13g2_a221oi_1    805.0   871.3       0      57      18
  6    8     _42378_    sg13g2_a221oi_1    790.6   871.3       0      87      48
  6    8     _41801_    sg13g2_a221oi_1    793.9   788.1       0     105      73
  6    0     _41765_    sg13g2_a221oi_1    886.6   765.5       0      85      35
  6    2     _41632_    sg13g2_a221oi_1    807.4   667.2       0     116     141
  6    5     _42226_    sg13g2_a221oi_1   1181.8   810.8       0      72      46
  6    3     _42158_    sg13g2_a221oi_1   1108.8   739.0       0      29      18
  6    7     _42126_    sg13g2_a221oi_1   1176.0   708.8       0      13      10
  6    9     _42094_    sg13g2_a221oi_1   1176.0   693.6       0      26       8
  6    11    _41564_    sg13g2_a221oi_1    845.3   629.4       0      96      11
  6    8     _41531_    sg13g2_a221oi_1    845.3   621.8       0      95     151
  6    8     _41051_    sg13g2_a221oi_1   1041.6   474.4       0      17     139
  6    0     _41173_    sg13g2_a221oi_1    989.3   489.5       0      47     112
  6    7     _41136_    sg13g2_a221oi_1   1139.0   459.3       0     126      23
  6    2     _41117_    sg13g2_a221oi_1   1073.3   455.5       0      39     155
  6    4     _41015_    sg13g2_a221oi_1   1162.6   463.1       0      31      -1
  6    11    _41993_    sg13g2_a221oi_1   1405.9   584.0       0     117      33
  6    4     _41907_    sg13g2_a221oi_1   1406.4   572.7       0     119      25
  7    12    _42394_    sg13g2_a221oi_1    972.5   894.0       0     203      11
  7    4     _42370_    sg13g2_a221oi_1    958.6   894.0       0     206      17
  7    1     _42166_    sg13g2_a221oi_1   1209.6   765.5       0      26      41
  7    0     _42491_    sg13g2_a221oi_1    811.7   875.1       0     125      14
  7    6     _42126_    sg13g2_a221oi_1   1176.0   708.8       0      10      13
  7    4     _42037_    sg13g2_a221oi_1   1296.0   584.0       0      11     152
  7    0     _41866_    sg13g2_a221oi_1   1273.9   561.3       0       6       9
  7    3     _42098_    sg13g2_a221oi_1   1165.9   678.5       0      15      16
  7    1     _41789_    sg13g2_a221oi_1    940.8   780.6       0      52      85
  7    10    _41636_    sg13g2_a221oi_1    811.2   674.7       0      25      34
  7    14    _41556_    sg13g2_a221oi_1    869.8   633.1       0     138       9
  7    4     _41521_    sg13g2_a221oi_1    906.2   614.2       0     164      11
  7    3     _41454_    sg13g2_a221oi_1    890.4   584.0       0      10      17
  7    4     _41169_    sg13g2_a221oi_1   1155.8   489.5       0      49     125
  7    6     _41136_    sg13g2_a221oi_1   1139.0   459.3       0      23     126
  7    0     _41106_    sg13g2_a221oi_1   1119.4   493.3       0      52     102
  8    14    _41815_    sg13g2_a221oi_1    805.0   791.9       0     113      88
  8    6     _41801_    sg13g2_a221oi_1    793.9   788.1       0      73     105
  8    3     _41773_    sg13g2_a221oi_1    801.6   765.5       0      24      19
  8    10    _41560_    sg13g2_a221oi_1    793.4   633.1       0     100      11
  8    14    _41659_    sg13g2_a221oi_1    817.4   693.6       0      30      55
  8    6     _41531_    sg13g2_a221oi_1    845.3   621.8       0     151      95
  8    0     _41468_    sg13g2_a221oi_1    817.0   584.0       0     118      13
  8    4     _41322_    sg13g2_a221oi_1   1062.2   531.1       0     183      29
  8    11    _41262_    sg13g2_a221oi_1    864.0   527.3       0      22       7
  8    0     _41158_    sg13g2_a221oi_1   1068.5   493.3       0     200      17
  8    6     _41051_    sg13g2_a221oi_1   1041.6   474.4       0     139      17
  8    14    _42487_    sg13g2_a221oi_1    935.5   837.3       0     100       7
  8    15    _42398_    sg13g2_a221oi_1    988.8   856.2       0     102      53
  8    0     _42321_    sg13g2_a221oi_1    941.8   844.8       0     103      23
  8    14    _42201_    sg13g2_a221oi_1   1104.0   761.7       0      17      11
  8    6     _42462_    sg13g2_a221oi_1    805.0   871.3       4      18      57
  8    6     _42378_    sg13g2_a221oi_1    790.6   871.3       4      48      87
  8    13    _41981_    sg13g2_a221oi_1   1237.0   621.8       0      52      78
  8    11    _41947_    sg13g2_a221oi_1   1324.8   587.8      86     152      24
  9    4     _41448_    sg13g2_a221oi_1   1005.6   576.5       0      67      10
  9    15    _41365_    sg13g2_a221oi_1    974.9   538.6       0      18      33
  9    15    _41151_    sg13g2_a221oi_1   1169.8   478.2       0      24       9
  9    13    _41234_    sg13g2_a221oi_1   1198.6   466.8       0      32      29
  9    12    _41955_    sg13g2_a221oi_1   1357.4   538.6       0      28      76
  9    10    _42433_    sg13g2_a221oi_1    850.6   875.1       0      26      56
  9    14    _42366_    sg13g2_a221oi_1    940.3   871.3       0      12       9
  9    15    _41827_    sg13g2_a221oi_1   1003.2   788.1       0      11      41
  9    10    _41686_    sg13g2_a221oi_1    855.8   708.8       0      11      73
  9    15    _41586_    sg13g2_a221oi_1    948.5   663.4       0      14     106
  9    13    _42276_    sg13g2_a221oi_1   1209.6   856.2       0     114      26
  9    14    _42254_    sg13g2_a221oi_1   1097.3   844.8       0      13      31
  9    5     _42162_    sg13g2_a221oi_1   1207.2   761.7       0      73      62
  9    6     _42094_    sg13g2_a221oi_1   1176.0   693.6       0       8      26

Result
------

::

  check_clones: PASS: 1201 registers drive lane loads, at most 8 lanes each (limit 8), 35 copies (build/flow/results/ihp-sg13g2/psync/clip/6_final.odb)
