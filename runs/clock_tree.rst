Clock tree
==========

The full pass built the tree with clusters of 8 sinks and repeaters every
100 um, all sg13g2_buf_16. Its clock report on the tree-built database
(estimated parasitics, slow corner) gave a mean clk_core insertion of
2,485 ps and 436 ps of skew among flops, and sign-off put 11.5 of the
workload's 18.7 mW in the clock network.

Where the skew comes from
-------------------------

Grouping every clk_core flop by the clock gate above it (arrival of the
rising edge at slow, estimated parasitics, trial placement at the frozen
outline) shows that each gated subtree is tight, 10 to 40 ps across its
flops, while the subtrees sit at different depths:

============================== ====== =========== ==========
subtree                        flops  mean ns     spread ps
============================== ====== =========== ==========
u_table.g_bank_gate[0]         113    2.124       93
u_product.u_gate_c             64     2.225       18
u_product.u_gate_a             258    2.358       159
u_lanes, 32 gates              48     2.373-2.751 14-53
u_survivor.u_gate              224    2.589       148
u_regs.u_ctrl_gate             9      2.780       1
ungated flops                  1,418  2.469       504
============================== ====== =========== ==========

The tree builder clusters the 52 gates and SRAM clock pins as macro sinks
in groups of four over up to 1,729 um and pads the register tree with delay
buffers at the root to meet them, which balances the two trees only
coarsely. The ungated register tree itself spans 0.5 ns.

The lanes' accumulator and shadow registers are placed by bit, not by lane:
each of the 16 lanes' 48 accumulator flops spreads over 200 to 460 um in each
direction across the central channel (x 630 to 1,400 um, y 460 to 1,020 um),
since every bit of a lane shares the broadcast product bit and the drain
multiplexer bit with the same bit of the other lanes. Each lane gate's
subtree therefore spans that area, and its upper nets are long; one such net
in lane 11 broke the clock-pin slew limit in the full pass.

Trials on one placement
-----------------------

The tree was built three times on the same placed database (trial placement
at the frozen outline), each followed by the clock report:

==================================================== ============ ========== =========
settings                                             insertion ps skew ps    fast skew
==================================================== ============ ========== =========
clusters of 8, repeaters every 100 um (flow)         2,087-2,653  566        313
as above, buf_8 and buf_16, 50 um diameter, balanced 2,087-2,653  566        313
as above, repeaters every 200 um                     1,989-2,629  640        381
==================================================== ============ ========== =========

The buffer list, the cluster diameter and level balancing built the same
tree, and the builder kept sg13g2_buf_16 as the sink buffer. Repeaters every
200 um took 80 ps off the mean insertion and added 74 ps of skew, so the flow
keeps 100 um. Balancing the gated subtrees needs a tree built by hand from
the gates' placement (their own trunk and taps), which has not been tried.

Release 1.1
-----------

Release 1.1 builds the tree with buf_4 leaf drivers and a buf_8 trunk, root
and padding, without the double-spacing rule (tree E of runs/power.rst,
where the six trees tried on one placement are compared). The clock
gates of the release stop all but 313 clk_core registers for most of the
workload. Figures on the tree-built database (estimated parasitics) and on
the final database (extracted) of each release's clean pass; clock network
power is the power table's on the tree-built database and sign-off's on the
final one:

=========================== ============ ============ ============ ============
figure                      1.0, tree    1.1, tree    1.0, final   1.1, final
=========================== ============ ============ ============ ============
clk_core insertion, slow    2,598 ps     3,037 ps     2,618 ps     3,115 ps
skew among flops, slow      662 ps       838 ps       -            1,086 ps
clk_core insertion, fast    1,311 ps     1,428 ps     1,165 ps     1,274 ps
skew among flops, fast      364 ps       335 ps       -            473 ps
clock-tree cells            1,684        1,656        1,686        1,674
in every clk_core cycle     572          277          573          282
hold cells                  1,520        1,244        1,702        1,611
setup, func slow            +0.113 ns    +0.031 ns    +0.580 ns    +0.504 ns
hold, func fast             +0.100 ns    +0.099 ns    +0.083 ns    +0.075 ns
clock network power         11.6 mW      3.4 mW       11.79 mW     3.62 mW
=========================== ============ ============ ============ ============

Insertion is the mean clock arrival at the clk_core flops (the clock
report's at the tree, sign-off's mean arrival at the final). Release 1.0's
final skew was not recorded.

The slower buf_8 trunk and the padding that the builder adds to meet the
gated subtrees raise the insertion and the skew at slow. The skew leaves
+0.504 ns of setup at sign-off, and the release has fewer hold cells than
release 1.0 (1,244 against 1,520 at the tree), the saving on SRAM inputs,
register data inputs and the logic ahead of them (runs/power.rst). One scan port register under a
gated subtree arrived 0.642 ns ahead of the mean, over the 0.5 ns that
sign-off allows (runs/release_1_1.rst).
