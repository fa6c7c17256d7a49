Power recovery
==============

Release 1.0 was signed off at 18.97 mW on the workload (typical corner, mode
func, activity of the whole ``test=workload`` run on the final netlist,
sign-off's power check). The specification's goal for release 1.1 is
12.0 mW at the same outline, clocks and latencies.

The tables below come from ``make power-table`` (scripts/power_table.tcl and
scripts/power_table.py). It reads a database, the typical Liberty views and
sign-off's activity of a workload run, and works the clock network's
activity out again from the clock ports: a tree buffer passes its input's
activity on, and a clock gate passes on its own activity in the run, or the
duty of its enable measured on the RTL workload (``make gate-duty``) where
the run lacks the gate. On release 1.0's final database with sign-off's
extracted typical parasitics it gives 19.13 mW against sign-off's 18.97 mW
(clock network 11.86 against 11.79 mW), so its figures are estimates within
about 1%.

Release 1.0
-----------

On the final database of release 1.0 (clean-checkout pass, eco8) with the
activity and parasitics of its sign-off record run:

====================================== ====== ====== =====
class                                  cells  mW     share
====================================== ====== ====== =====
clock tree, clock in every cycle       573    11.163 58.4%
registers, clock in every cycle        1,412  5.727  29.9%
registers behind a gate, or on clk_ahb 3,276  0.853  4.5%
clock tree, behind a gate or clk_ahb   1,113  0.701  3.7%
logic (with fill and decap cells)      -      0.492  2.6%
SRAM macros                            8      0.083  0.4%
clock gates                            49     0.080  0.4%
hold delay cells                       1,702  0.027  0.1%
====================================== ====== ====== =====

Every tree cell that runs in every cycle is an sg13g2_buf_16 (483 cells,
11.01 mW), apart from 90 small inverters and buffers of 0.15 mW. The builder
took buf_16 as its sink, trunk and padding buffer. By level from the clock
port, the cells in every cycle split as follows:

================================= ===== ======
part of the tree                  cells mW
================================= ===== ======
levels 0 to 16 (trunk, padding)   137   3.001
level 17                          35    0.816
level 18                          66    2.346
level 19 (leaf drivers)           242   4.629
levels 20 and 21                  93    0.371
================================= ===== ======

By kind, the 573 cells are 228 leaf drivers (4.69 mW), 155 trunk buffers
(4.44 mW), 70 latency padding buffers (1.45 mW) and 120 dummy loads
(0.58 mW). The padding lengthens the register tree to the insertion delay of
the gated subtrees and SRAM clocks, which the builder balances at the root.

Registers by the clock gate above them, with the share of the workload's
clk_core cycles in which the gate is open (duty):

====================================== ===== ===== ========= =====
clock gate (or port)                   gates duty  registers mW
====================================== ===== ===== ========= =====
clk_core, no gate                            1.000 1,412     5.727
u_lanes.g_lane[*].u_lane.u_gate_acc    16    0.031 768       0.239
clk_ahb, no gate                             0.500 96        0.192
u_table.g_bank_gate[*].u_gate          4     0.042 448       0.122
u_product.u_gate_a                     1     0.038 258       0.110
u_lanes.g_lane[*].u_lane.u_gate_shadow 16    0.001 768       0.040
u_table.u_gate_element                 1     0.038 64        0.037
u_product.u_gate_c                     1     0.038 64        0.037
u_product.u_gate_b                     1     0.038 52        0.024
u_metric.g_gate[*].u_gate              4     0.010 198       0.021
u_regs.u_read_gate                     1     0.095 32        0.014
u_survivor.u_gate                      1     0.009 224       0.009
u_metric.u_gate1                       1     0.010 36        0.005
u_regs.u_result_gate                   1     0.000 258       0.002
u_regs.u_ctrl_gate                     1     0.000 9         0.000
====================================== ===== ===== ========= =====

The 1,412 ungated clk_core registers, about 4 uW each in their own clock
pins, and the tree that clocks them in every cycle make up 16.9 of the
19.1 mW. The existing gates already stop their registers for 96 to 99% of
the workload, and their subtrees cost 0.70 mW. Sign-off's instance table
splits the ungated registers by unit: u_sequencer 359, u_buffer 330 (the
three symbol buffer wrappers), u_energy 285, u_stream 168, u_ahb 90 (core
side), u_metric_store 67, u_result 36, u_metric 29, u_table 23, u_regs 22.

Two causes follow, and each change is made at its cause: the tree's cell
sizes, and the registers that are clocked while their unit is idle.

Clock tree sizes
----------------

The tree was built six times on release 1.0's placed database (3_place.odb
of the clean-checkout pass), each followed by the flow's post-tree repair,
the clock report and the power table (estimated parasitics). Insertion and
skew are among clk_core flops at slow and fast; hold cells are those the
post-tree repair inserted.

============================================== ===== ===== ============= =========== ===== ======
tree                                           total clock slow ins.     fast ins.   hold  setup
                                               mW    mW    / skew ps     / skew ps   cells ns
============================================== ===== ===== ============= =========== ===== ======
release 1.0 (buf_16 everywhere)                18.69 11.60 2,598 / 662   1,311 / 364 1,520 +0.113
A: buf_2 leaves, buf_8 trunk, buf_16 root      13.90 6.93  3,571 / 1,414 1,698 / 648 1,948 +0.152
B: buf_4 leaves, buf_8 trunk, buf_16 root      14.11 7.04  3,160 / 1,059 1,514 / 473 1,730 +0.216
C: buf_2 leaves, buf_16 trunk                  15.45 8.43  3,394 / 1,123 1,649 / 504 1,753 +0.229
D: B with each gate at its sinks' centre       14.12 7.05  3,138 / 1,040 1,508 / 470 1,853 +0.053
E: buf_4 leaves, buf_8 trunk, root and padding 13.14 6.01  3,054 / 1,165 1,443 / 479 1,628 +0.385
F: B with padding derated to 0.5               14.11 7.04  as B          as B        1,730 +0.216
============================================== ===== ===== ============= =========== ===== ======

The padding buffers are the root buffer's type, so a buf_8 root (E) takes
0.9 mW off B. Leaves of buf_2 (A) save 0.2 mW against buf_4 but add 350 ps
of skew and 220 hold cells, since eight clock pins and their wire are a
heavy load for them. A buf_16 trunk (C) costs 1.4 mW more than buf_8 for no
gain in skew. The flow builds E. Its skew is about 500 ps above release
1.0's at slow: the buf_8 trunk is slower, and the builder's padding evens
out less of the difference between the gated subtrees and the register tree.

Moving each of the 49 gates to the centre of its sinks before the tree (D, a
pre-tree hook that moved them 10,979 um in all) shortened no subtree enough
to change the padding, lost 0.16 ns of setup slack on the enable paths that
the moves lengthened and added 123 hold cells, so it was not kept.

On the placed database of the gated RTL (trial pass below), each lane's 48
accumulator flops span a mean half-perimeter of 1,028 um, against 1,481 um
for all 1,536 of them, while one bit of the 16 lanes spans 454 um. The
placer puts the lanes by bit because each bit shares its broadcast product
bit and its drain multiplexer bit with the same bit of the other lanes.
Grouping a lane's registers would shorten its gate's subtree, but each of
the 48 bit groups would then reach all 16 lane regions, about three times
its present span, on the single-cycle accumulate path. The lane gates run
in 3% of the workload's cycles, and their registers and subtrees cost under
0.5 mW, so grouping was not tried.

In E the cells that run in every cycle cost 5.5 mW: 228 buf_4 leaf drivers
(2.20 mW), 153 buf_8 trunk buffers (2.15 mW), 80 buf_8 padding buffers
(0.89 mW) and 122 dummy loads (0.24 mW). With 5.65 mW in the ungated
registers as well, the tree alone cannot reach 12.0 mW.

Clock gates
-----------

The registers that were clocked in every cycle while their unit idled got
gates in the RTL, each at its cause (doc/specification.rst, changes since
freeze, and doc/units.rst list every gate with its enable). ORFS synthesis
then counts 310 clk_core flops on the free clock against 1,412: u_stream's
168 (the forward pipeline, which moves in every cycle), u_sequencer's 78
(phase, read generator and pipeline flags, case PR1), u_table's bank select
pipeline and u_buffer's select and request history (case PR3), and a few
single flops. The gates' enable duty on the RTL workload (``make
gate-duty``) is 0.7% for the energy unit, 3.8% for the sequencer datapath,
0.5 to 3.3% for the symbol buffer macros and 2.4% for the metric store.

On the trial pass of the gated RTL (commit 9ee8d34, 8 threads) with tree E,
the power table at the tree (estimated parasitics, release 1.0's activity
for the logic and the RTL duty for the new gates) gives 6.21 mW:

================================ ===== =====
class                            cells mW
================================ ===== =====
clock tree, every clk_core cycle 277   2.784
registers, every clk_core cycle  313   1.264
registers, gated or clk_ahb      4,383 0.973
clock tree, gated or clk_ahb     1,379 0.505
logic                            -     0.496
clock gates                      60    0.096
SRAM macros                      8     0.076
hold delay cells                 1,244 0.019
================================ ===== =====

The tree inserted 144 padding buffers, and the post-tree repair 1,244 hold
cells against 1,520 in release 1.0. Insertion among clk_core flops is 3,037
ps mean with 838 ps of skew at slow and 1,428 ps with 335 ps at fast. Setup
slack after the tree's repair is +0.031 ns at slow, and global route leaves
+0.028 ns at slow and -0.005 ns of hold at fast (release 1.0: +0.093 and
-0.273 ns), with no overflow.

Hold cells by the endpoint their chain ends on (``make hold-cells``):

==================== ============ ============ ============
endpoint             release 1.0  tree E on    gated RTL,
                     (1,520)      release 1.0  tree E
                                  (1,628)      (1,244)
==================== ============ ============ ============
SRAM inputs          293          272          121
register scan data   790          906          825
register data        129          139          59
logic ahead of them  308          311          239
==================== ============ ============ ============

Contrary to the review's expectation (case PR5), half of the hold cells are
on scan data inputs: in shift mode every gate is open and each chain hops
between subtrees whose insertion differs by up to the skew, so the shift
paths, with 50 ps of hold uncertainty, take most of them. The gated RTL
has 121 cells on SRAM inputs against 272 with the same tree. Its buffer and
metric store wrapper registers now share their macro's gate and subtree.

Release 1.1
-----------

Sign-off's power check on the final database gives 6.50 mW in the first
pass of release 1.1 (commit 79d4983) and 6.53 mW in its release pass
(commit 0cb1d42, runs/release_1_1.rst), against 18.97 mW for release 1.0:

==================== =========== =========== ============
sign-off class       release 1.0 1.1, first  1.1, release
                     mW          pass, mW    pass, mW
==================== =========== =========== ============
clock network        11.79       3.62        3.65
registers            6.58        2.29        2.29
logic                0.51        0.51        0.51
SRAM macros          0.09        0.08        0.08
total                18.97       6.50        6.53
internal             14.42       4.42        4.47
switching            4.53        2.07        2.05
leakage              0.015       0.014       0.014
==================== =========== =========== ============

The power table on the first pass's final database, with sign-off's
activity and typical parasitics (``make power-table``, as ``make signoff``
runs it), gives 6.56 mW (6.60 mW on the release pass's, with 288 tree cells
in every cycle at 3.063 mW):

================================ ========== =========== ========== ===========
class                            cells, 1.0 mW, 1.0     cells, 1.1 mW, 1.1
================================ ========== =========== ========== ===========
clock tree, every clk_core cycle 573        11.163      282        3.056
registers, every clk_core cycle  1,412      5.727       313        1.281
registers, gated or clk_ahb      3,276      0.853       4,383      1.014
clock tree, gated or clk_ahb     1,113      0.701       1,392      0.516
logic                            -          0.492       -          0.493
clock gates                      49         0.080       60         0.096
SRAM macros                      8          0.083       8          0.076
hold delay cells                 1,702      0.027       1,611      0.029
total                                       19.126                 6.560
================================ ========== =========== ========== ===========

Of the 282 tree cells that run in every cycle, 111 are latency padding
(1.18 mW), 59 trunk buffers (1.01 mW), 72 leaf drivers (0.68 mW), 35 dummy
loads (0.07 mW) and 5 buffers that the ECO added on clock nets (0.12 mW).
By cell, they are 176 buf_8, 74 buf_4, 5 buf_16 and 27 inverters; the gated
subtrees hold 1,013 buf_8, 215 buf_4 and 12 buf_16. The padding is now the
largest part: it delays the register tree to the insertion delay of the
gated subtrees and SRAM clocks, and every cycle passes through it.

The new gates and their duty on the workload:

=============================== ===== ========= =====
clock gate                      duty  registers mW
=============================== ===== ========= =====
u_sequencer.u_gate_engine       0.038 278       0.051
u_buffer.u_gate_sb0             0.033 108       0.041
u_ahb.u_gate_request            0.048 49        0.026
u_energy.u_gate_energy          0.007 283       0.018
u_metric_store.u_gate_store     0.024 64        0.008
u_ahb.u_gate_response           0.048 33        0.007
u_buffer.u_gate_pb              0.006 108       0.007
u_buffer.u_gate_sb1             0.005 108       0.006
u_result.u_gate_beat            0.000 36        0.000
u_metric.u_gate_recip           0.000 24        0.000
u_regs.u_gate_dropped           0.000 16        0.000
=============================== ===== ========= =====

The 313 registers left on the free clock (1.28 mW) are u_stream's forward
pipeline, u_sequencer's control, the table's bank select pipeline and the
request history of the memory gates, each kept there by the specification
or a review case.

A tree built by hand from the gates' placement and padding in cells of
smaller input capacitance than buf_8 were tried afterwards on the placement
of commit 0cb1d42 (runs/clock_tree.rst, trials of release 1.1's
placement): the hand trunk saved 0.38 mW at the tree but left 120 port
registers over 0.5 ns from the mean, and buf_2 padding saved 0.46 mW for
204 ps more skew at slow. Neither is in the release.
