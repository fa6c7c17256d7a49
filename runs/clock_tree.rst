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
the gates' placement (their own trunk and taps): see the trials of release
1.1's placement below.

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

======================== ======== ================ ======== ================
figure                   1.0 tree 1.1 tree, first  1.0      1.1 final, first
                                  / release pass   final    / release pass
======================== ======== ================ ======== ================
clk_core insertion, slow 2,598 ps 3,037 / 3,119 ps 2,618 ps 3,115 / 3,139 ps
skew among flops, slow   662 ps   838 / 894 ps     -        1,086 / 1,394 ps
clk_core insertion, fast 1,311 ps 1,428 / 1,462 ps 1,165 ps 1,274 / 1,284 ps
skew among flops, fast   364 ps   335 / 342 ps     -        473 / 627 ps
clock-tree cells         1,684    1,656 / 1,662    1,686    1,674 / 1,674
in every clk_core cycle  572      277 / 285        573      282 / 288
hold cells               1,520    1,244 / 1,300    1,702    1,611 / 1,699
setup, func slow         +0.113   +0.031 / +0.041  +0.580   +0.504 / +0.527
hold, func fast          +0.100   +0.099 / +0.093  +0.083   +0.075 / +0.088
clock network power      11.6 mW  3.4 / 3.5 mW     11.79 mW 3.62 / 3.65 mW
======================== ======== ================ ======== ================

Slack is in ns. The first pass is ``make signoff`` at commit 79d4983, the
release pass the same at 0cb1d42 (runs/release_1_1.rst); they differ in the
scan chains' ends only, which moves the placement and so the tree.

Insertion is the mean clock arrival at the clk_core flops (the clock
report's at the tree, sign-off's mean arrival at the final). Release 1.0's
final skew was not recorded.

The slower buf_8 trunk and the padding that the builder adds to meet the
gated subtrees raise the insertion and the skew at slow. The skew leaves
+0.527 ns of setup at sign-off in the release pass (+0.504 ns in the first),
and release 1.1 has fewer hold cells than release 1.0 at the tree (1,300 and
1,244 against 1,520), the saving on SRAM inputs, register data inputs and
the logic ahead of them (runs/power.rst). In the first pass one scan port
register under a gated subtree arrived 0.642 ns ahead of the mean, over the
0.5 ns that sign-off allows; in the release pass every chain begins and ends
on a free-clock flop and the port registers lie within 0.290 ns of the mean
(runs/release_1_1.rst). The release pass's larger final skew at slow comes
from one late leaf in lane 5 and the early symbol buffer subtree (runs/release_1_1.rst).

Trials on release 1.1's placement
---------------------------------

Three trees were tried on the placed database of commit 0cb1d42, which the
release pass at that commit rebuilt bit for bit up to the tree (4_cts.odb of
both has md5 74c86cc5c0d9). Each trial is the flow's own step with one hook
(flow/trials/, run by ``make trial TRIAL=NAME``, 3 threads, into
build/trials/NAME), and its figures come from the clock report, the port
register arrivals (scripts/port_registers.tcl) and the power table on the
activity of the release 1.1 pass's sign-off run. At the tree, parasitics are
estimated from placement; after global route, from the stored routes.
Setup and hold are the flow's own figures after its repair.

At the clock tree (``make trial`` with base-cts, hand-trunk, small-padding
and small-padding-inner):

================================ =========== =========== ============= =============
figure                           flow's tree hand trunk  small padding inner padding
================================ =========== =========== ============= =============
power, whole workload            6.310 mW    5.934 mW    5.841 mW      5.897 mW
clock tree in every cycle        2.850 mW    2.499 mW    2.386 mW      2.443 mW
cells in every cycle             285         214         285           285
gated and clk_ahb tree           0.531 mW    0.503 mW    0.525 mW      0.527 mW
clk_core insertion, slow         3,119 ps    2,797 ps    3,194 ps      3,182 ps
skew among flops, slow           894 ps      1,613 ps    1,098 ps      1,059 ps
clk_core insertion, fast         1,462 ps    1,324 ps    1,484 ps      1,480 ps
skew among flops, fast           342 ps      714 ps      408 ps        396 ps
hold cells                       1,300       1,142       1,378         1,351
setup, slow                      +0.041 ns   +0.708 ns   +0.003 ns     +0.009 ns
hold, fast                       +0.093 ns   +0.100 ns   +0.093 ns     +0.097 ns
port registers over 0.5 ns       0 of 246    120 of 246  0 of 246      0 of 246
worst port register              -0.279 ns   -1.053 ns   -0.305 ns     -0.294 ns
================================ =========== =========== ============= =============

Hand trunk (flow/trials/hand_trunk_pre_cts.tcl): an H-tree of 31
sg13g2_buf_8 from the core's centre to 16 taps, two repeaters from the
clk_core pin to the centre, every clk_core sink (313 free flops and the 60
clock gates) moved to the tap of its region, and the tree builder given the
16 tap nets, the 60 gated nets and clk_ahb. It takes the builder's latency
padding off the free register tree (a chain of buf_8 at its root; ten in
the release 1.1 pass's final database) and 71 cells off the every-cycle tree, for 0.38 mW. But the
builder balances neither one tap against another nor a gated branch against
the free flops beside it: 4,286 of the 4,599 clk_core flops sit behind gates,
whose gate and subtree add about 0.9 ns at slow, so the free flops, among
them many port registers (the stream's forward pipeline, the reset
synchronizer, the bank select pipeline), arrive 0.7 to 1.05 ns ahead of the
mean. 120 port registers are then over sign-off's 0.5 ns. The setup gain
(+0.708 ns) is the same imbalance read the other way: paths from free flops
into gated ones gain the late capture. To keep it, the free flops would need
about 0.8 ns of padding of their own, which is what the builder's root chain
gives them now; the trial was not taken further.

Small padding (flow/trials/small_padding_post_cts.tcl): 106 of the builder's
152 latency padding buffers (delaybuf_*, the root buffer's type, buf_8) that
drive a single load within 60 um are made sg13g2_buf_2 (input 2.6 fF against
8.6 fF), ahead of the flow's post-tree steps. The every-cycle tree costs
0.46 mW less. The builder counted its padding in buf_8 stages, and a buf_2
stage is slower on the same wire, so the chains now over-pad their
branches: skew rises 204 ps at slow and 66 ps at fast, setup falls to
+0.003 ns and 78 more hold cells go in. Keeping the last buffer of each
chain at buf_8 (inner padding, TRIAL_PADDING=inner: 89 swapped) still adds
165 ps of skew at slow for 0.41 mW, so the extra delay is in the buf_2
stages themselves, not in the drive of the chain's end. Sizing each chain
by its delay, with fewer stages, not cell for cell, is the next step, and
the first candidate for a later release; release 1.1 keeps the builder's
padding, since its pass had already started from committed files.

After global route (``make trial`` with base-grt and clock-layers), from the
flow's tree-built database:

================================ ============= ================
figure                           flow's layers clock Metal3-5
================================ ============= ================
power, whole workload            6.565 mW      6.581 mW
clock tree in every cycle        3.018 mW      3.036 mW
total wire                       4,874,421 um  4,828,521 um
overflow                         0             0
clk_core insertion, slow         3,220 ps      3,084 ps
skew among flops, slow           1,099 ps      1,046 ps
clk_core insertion, fast         1,494 ps      1,340 ps
skew among flops, fast           466 ps        486 ps
worst port register              -0.349 ns     -0.190 ns
setup, slow (after repair)       +0.025 ns     +0.060 ns
hold, fast (after repair)        -0.023 ns     -0.077 ns
================================ ============= ================

Clock layers (flow/trials/clock_layers_pre_grt.tcl): the clock nets kept to
Metal3 to Metal5 (set_routing_layers -clock), the signal nets as in the
flow. The total wire is 0.9% shorter and the clock arrives 136 ps sooner at
slow, which brings the earliest port register from -0.349 to -0.190 ns of
the mean; but the clock network did not get cheaper (0.016 mW more), since
the leaves still come down to Metal1 at every clock pin, and hold at fast is
54 ps worse after the global-route repair. For power, the aim of these
trials, it gains nothing, and the flow keeps the router's choice of layers
for the clock; the port-register margin it gives is noted for a later
release.
