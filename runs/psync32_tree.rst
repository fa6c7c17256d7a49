psync32 clock tree: padding, late gates and insertion
=====================================================

All trials start from cand4's placed database (runs/psync32_floorplan.rst)
and run the flow's tree step in a variant of their own, at one thread each
(three at a time), with the settings of flow/psync32.mk unless the table
says otherwise. Figures come from scripts/clock_report.tcl at slow, fast and
typical (placement parasitics, the platform's estimates) and from
scripts/hold_cells.tcl on the step's database (4_1_cts.odb). The setup and
hold figures are the post-tree hook's after its repair (setup at slow, hold
at fast, flow/rc.tcl). bal2 is the balanced tree of runs/psync32_clock.rst,
reported again with the same scripts.

What sets the insertion
-----------------------

The tree builder splits clk_core into a tree for the 93 clock-gate and
macro pins and a tree for the 444 free flops, builds each as an H-tree
from the middle of its sinks, and then pads every branch with delay
buffers (sg13g2_buf_8) until they meet its own estimate of the latest
branch (4_1_cts.log of bal2):

::

  [INFO CTS-0098] Clock net "clk_core"
  [INFO CTS-0099]  Sinks 93
  [INFO CTS-0102]  Path depth 6 - 7
  [INFO CTS-0098] Clock net "clk_core_regs"
  [INFO CTS-0099]  Sinks 508
  [INFO CTS-0102]  Path depth 14 - 15
  [INFO CTS-0207]  Dummy loads inserted 64
  [INFO CTS-0098] Clock net "u_sequencer.engine_clk"
  [INFO CTS-0102]  Path depth 10 - 11
  [INFO CTS-0033] Balancing latency for clock clk_core
  [INFO CTS-0036]  inserted 223 delay buffers

In the database (cts4, arrival at slow with flow/rc.tcl, late edge) a free
flop sits 27 or 28 cells below the pin: 12 delay buffers about 90 um apart
carry the clock from the clk_core pin on the north edge to the register
tree's root at the middle of the core (1.7 ns), and 15 levels of the
register H-tree (sg13g2_buf_8, 140 ps and up to 210 um a level, leaves
sg13g2_buf_4) take it to the corners (2.0 to 2.2 ns). The lane gate of
lane 3 (accumulators) hangs 27 cells deep, of which 19 are delay buffers in
three runs between the macro tree's buffers, and its 48 flops arrive at
4.54 ns. The tree has 1,649 tree buffers (buf_8), 361 leaves (buf_4), 223
delay buffers and 283 dummy loads.

Taking out the delay buffers' own stage delay from each flop's arrival
leaves what the tree needs without padding:

============================== ====== ============== ============ =======
subtree                        flops  arrival ns     unpadded ns  padding
============================== ====== ============== ============ =======
u_sequencer.u_gate_engine      321    3.70 to 4.11   3.18 to 3.59 5
u_table.g_bank_gate[3]         112    3.21 to 3.47   3.21 to 3.47 0
u_metric_store.u_gate_store    64     3.95 to 4.16   3.20 to 3.41 6
free flops                     444    3.76 to 4.15   2.24 to 2.64 12
64 lane gates                  3,072  3.95 to 4.54   2.17 to 2.46 12 to 19
============================== ====== ============== ============ =======

So the insertion of 3.7 to 4.2 ns is padding to a latency that the builder
overestimates by about 0.5 ns, on top of 2.1 ns of H-tree. The deepest
unpadded path is the sequencer's gated tree (321 flops spread over the
core, 1,625 um mean sink wire), then table bank 3 and the metric store.
The lane gates come out late because the builder pads their clock pins to
the free flops' latency and does not count the three or four levels below
each gate. The settings themselves bind little. The builder works to the
kit's Liberty limit (max_transition 2.5 ns), not to the 150 ps of
sign-off, so the slew limit adds no level. No tree net has more than 8
sinks (clusters of 8 within 50 um). The builder sees no layers
(``Number of static layers: 0``, no NDR, the clock wire of flow/rc.tcl).
It divides the buffer distance by twice its wire unit of 18.9 um, so
100 um becomes 2 units and 200 um 5, and its trunk buffers stand 150 to
210 um apart at 100 um. The
SRAM clock pins sit -173 to +97 ps from the flops' mean in bal2, each with
its own gate's registers.

Fix
---

The post-tree hook (flow/hooks/post_cts.tcl, psync32 only) now takes
padding out before the balancing of runs/psync32_clock.rst:

- ``psync_lift_clock`` (flow/hooks/clock_balance.tcl) bypasses delay
  buffers above clock gates and above free flops, widest first, where every
  flop and SRAM below stays no more than CLOCK_LIFT_MARGIN under the floor
  (the latest arrival with all such padding out), the sinks then lie
  within CLOCK_LIFT_REACH (200 um) of the driver above and that driver
  keeps at most 8 sinks. Delay buffers below a gate stay, so an SRAM
  moves with its own registers.
- ``psync_lift_gates`` moves a gate whose flops are still later than the
  latest free flop to another tree net above the gates within 200 um, with
  fewer than 8 sinks, whose arrival lands the gate's latest flop closest
  to that of the free flops.
- The balancing then adds whole buffers in front of the groups that are
  more than its window early, as before.

Two steps serve the slew limit. ``psync_repeat_clock_root`` puts a
sg13g2_buf_8 every CLOCK_ROOT_SPACING um (200) between the clk_core pin
and every sink of the pin's net further away, before the lift, so that
the lift and the balancing measure the final root. After the lift, tree
nets with a pin over CLOCK_SLEW_LIMIT at slow get their driver sized up
to sg13g2_buf_16 (``psync_size_clock_tree_slew``), or with
CLOCK_SLEW_FIX=buffer their sinks over 100 um from the driver moved
behind a new buffer (``psync_fix_clock_tree_slew``).

The reduction of insertion at the builder is the buffer distance:
CLOCK_BUFFER_DISTANCE (flow/config.mk, 100 unless the configuration sets
it) of 200 um cuts the register tree from 14-15 levels to 9-10, the
sequencer's gated tree from 10-11 to 7-8 and the macro tree from 6-7 to
4-5, and the builder's padding from 223 to 195 delay buffers.

Trials
------

Each trial copies 3_place.odb, 3_place.sdc, clock_period.txt and the
objects folder of variant psync32 into build/psync32/flow/{results,objects}
/ihp-sg13g2/psync/VARIANT and runs::

  make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/psync32.mk WORK_HOME=$PWD/build/psync32/flow \
    FLOW_VARIANT=VARIANT NUM_CORES=1 SETTINGS do-4_1_cts
  DB=build/psync32/flow/results/ihp-sg13g2/psync/VARIANT/4_1_cts.odb
  CLOCK_DB=$DB CLOCK_CORNER=slow openroad -no_init -exit -threads 1 scripts/clock_report.tcl
  (the same at fast and typ)
  make hold-cells HOLD_DB=$DB CHECK_THREADS=1
  make DESIGN=psync32 power-table POWER_DB=$DB POWER_NAME=VARIANT CHECK_THREADS=1 \
    POWER_ACTIVITY=<psync32 sign-off run>/activity/activity.tcl

SETTINGS are given on the command line against flow/psync32.mk. Its
settings now are those of tree9: CLOCK_BUFFER_DISTANCE=200,
CLOCK_LIFT_REACH=200, CLOCK_LIFT_MARGIN=270, CLOCK_LIFT_FREE=1,
CLOCK_ROOT_SPACING=200 and CLOCK_SLEW_LIMIT=0.15. The earlier trials ran
with the code and settings of their time: tree1 to tree5 had no root
chain, slew step or fanout split (CLOCK_ROOT_SPACING= CLOCK_SLEW_LIMIT=),
tree1 to tree3 had a buffer distance of 100 um and no gate move, and
tree2 a margin of 65 ps.

===== ==================================== =========== ============= ================ ============== ===== ===============
run   settings                             out, moved, slow range ps skew slow / fast tree repeaters hold  setup / hold ns
                                           added                     / typ ps         (um2)          cells
===== ==================================== =========== ============= ================ ============== ===== ===============
bal2  balancing alone (commit fea852f)     0, 0, 138   3,665-4,231   566 / 306 / 384  2,622 (53,440) 2,034 +0.061 / +0.099
tree1 CLOCK_LIFT_FREE=0                    15, -, 35   3,514-4,081   568 / 336 / 410  2,504 (51,591) 2,051 +0.142 / +0.099
tree2 lift, margin 65                      69, -, 23   3,297-3,796   499 / 333 / 403  2,438 (50,143) 1,852 +0.120 / +0.099
tree3 CLOCK_LIFT_MARGIN=270                80, -, 22   3,110-3,606   496 / 327 / 395  2,426 (49,869) 1,818 +0.129 / +0.099
tree5 as tree3, CLOCK_BUFFER_DISTANCE=200  83, 2, 14   2,727-3,186   460 / 375 / 420  2,095 (42,043) 1,505 +0.064 / +0.099
tree6 as tree5, root chain, far flop clock 78, 1, 350  3,209-3,763   554 / 313 / 378  2,478 (48,835) 1,685 +0.077 / +0.097
      pins behind buf_16
tree7 as tree5, root chain,                78, 1, 453  3,236-3,888   652 / 388 / 502  2,609 (50,184) 1,856 +0.073 / +0.099
      CLOCK_SLEW_FIX=buffer
tree8 as tree5, root chain, drivers sized  78, 1, 1    2,813-3,295   481 / 298 / 351  2,092 (43,486) 1,577 +0.089 / +0.098
tree9 as tree8, fanout split               78, 1, 1    2,813-3,295   481 / 298 / 351  2,093 (43,531) 1,577 +0.089 / +0.098
===== ==================================== =========== ============= ================ ============== ===== ===============

"Out, moved, added" counts the delay buffers that the lift took out, the
gates it moved and the buffers that the balancing added. Ranges and skew
are among the 6,442 clk_core flops in the clock report (platform
parasitics); the hook's own measure (flow/rc.tcl) reads 40 to 150 ps
higher. Tree repeaters count every buffer and inverter below the clk_core
pin, the builder's 283 dummy loads included. tree4 (tree3 with the gate
move) moved no gate on the 100 um tree and was stopped before its repair.
tree6 called the timing ECO's ``psync_fix_clock_slew 0.15 100`` from
flow/hooks/electrical.tcl, which the hook no longer calls.

tree9 is tree8 with SB1's 16-sink net split, and its settings are the
flow's now. Against bal2 it has 481 ps of skew at slow (aim 500 ps),
insertion of 2.81 to 3.29 ns instead of 3.67 to 4.23 ns, 530 fewer tree
repeaters, 457 fewer hold cells and 1.65 mW less clock power. Its SRAM
clock pins sit -191 ps (table bank 1) to +123 ps (metric store) from the
flops' mean, each with its own gate's registers.

Hold cells after the tree step's repair, by the endpoint their chain ends
on (make hold-cells):

================== ===== ===== ===== =====
endpoint           bal2  tree3 tree5 tree9
================== ===== ===== ===== =====
register SCD       1,154 1,036 823   815
SRAM A_DIN         370   369   325   325
logic              271   205   221   213
register D         194   158   92    178
SRAM A_ADDR        24    30    25    29
SRAM A_BM          14    14    13    12
SRAM A_WEN, A_REN  6     6     6     5
clock gate GATE    1     0     0     0
total              2,034 1,818 1,505 1,577
================== ===== ===== ===== =====

The shorter tree leaves less of the 5% derate on the diverging branches
of launch and capture clocks, so fewer scan shift paths need a delay at
fast. The power table on the psync32 sign-off run's activity (placement
parasitics) gives:

================================ ======== ======== ========
figure                           bal2     tree5    tree9
================================ ======== ======== ========
clock tree in every cycle        5.426 mW 3.626 mW 3.851 mW
clock tree, gated or clk_ahb     0.538 mW 0.459 mW 0.466 mW
cells in every cycle             627      368      365
whole workload                   9.388 mW 7.501 mW 7.734 mW
================================ ======== ======== ========

In tree5 the lane gates of lanes 3 and 6 hang on the leaf net
clknet_leaf_1 with no delay buffer left above them: their clock pins
arrive at 2.56 ns (late edge, flow/rc.tcl) at depth 14, against 3.95 and
3.84 ns at depth 27 and 26 in bal2. The free flops are 19 to 20 cells
deep (28 to 30 in bal2), the builder's delay buffers fall from 223 to 112
and the balancing adds 14 buffers instead of 138.

Slew and fanout
---------------

The kit's fanout limit holds on every tree net at 100 um (8 sinks at
most). At 200 um the builder leaves 16 sinks on the top net of SB1's gated
tree (clknet_0_u_buffer.u_gate_sb1.gclk_regs in tree5 to tree8), so the
hook now splits any tree buffer with more than 8 sinks in two on its input
net (``psync_split_clock_fanout``, tree9).

The slew limit is not met at the tree step, in bal2 either. Pins of the
clk_core tree over 150 ps, from the clock report's walk of the tree:

======= ===== ===== ===== =============================================
run     slow  fast  typ   worst pins (slow)
======= ===== ===== ===== =============================================
bal2    155   63    91    delaybuf_47/A 519 ps, clkbuf_regs_5/A 514 ps,
                          clkbuf_0_clk_core/A 453 ps
tree5   182   63    86    delaybuf_120/A 595 ps, clkbuf_regs_1/A 595 ps
tree6   92    25    39    delaybuf_120/A 595 ps, clkbuf_regs_1/A 595 ps
tree7   64    12    17    psync_eco_buf_7/A 523 ps, clkbuf_regs_5/A 518 ps
tree8   78    41    47    delaybuf_120/A 595 ps, clkbuf_regs_1/A 595 ps
tree9   78    41    47    as tree8
======= ===== ===== ===== =============================================

Three kinds of net break it. The wire from the clk_core pin to the
builder's root buffers (about 1 mm, driven by the SDC's sg13g2_buf_4) is
cured by the root chain (5 x sg13g2_buf_8 over 1,050 um). The padding and
register-root nets of the builder (delaybuf_120, delaybuf_38 and the
clkbuf_regs roots, one driver to several roots up to 400 um apart) keep
their slew when the driver is sized, since the wire dominates. The leaves
of table bank 3's gated tree, which the builder gave no leaf buffers, put
300 to 330 ps on the din_q capture flops along the bank's pin edge.
Buffering the far sinks of every slow net (tree7) meets most of these but
adds a level on the latest paths: the balancing then added 453 buffers and
the skew rose to 652 ps. Sizing (tree8) keeps the skew.

Not done
--------

The late lane gates needed no move of their own: once the padding above
them was out, only the sequencer's gate (and in tree5 the product unit's
first gate) was still later than the free flops, and ``psync_lift_gates``
moved it to a delay net nearer the root. The balancing's grouping of free
flops still breaks at the builder's dummy loads (an inverter without an
output net is not a pure free subtree), so free flops are balanced leaf by
leaf. The slew limit is not met at the tree step (above), and nothing here
was routed: the figures are placement estimates with the platform's
parasitics, which differ from the hook's (flow/rc.tcl) by 40 to 150 ps per
group. Clock power is from the placed database on the sign-off run's
activity of the psync32 first pass.
