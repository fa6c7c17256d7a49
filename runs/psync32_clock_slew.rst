psync32 clock slew: macro crossings and clock gate outputs
==========================================================

Sign-off checks every clk_core pin against 150 ps of slew at the typical
corner, and the timing ECO leaves clock nets alone (ECO_CLOCK_FIXED), so
the tree step must meet the limit on the routes that follow it. The
second pass met it on its own estimate (33 tree pins over 150 ps at slow,
placement parasitics of flow/rc_psync32.tcl) and missed it after routing
by a wide margin (251 pins at slow and 64 at fast on the routed
extraction, skew 839 ps at slow against 515 ps estimated).

All figures below come from the second pass's placed database
(3_place.odb of variant psync32) and the flow's tree step and global
route in a variant of their own. Tree pins are every input pin on a
clk_core tree net (repeater inputs, gate and register clock pins, SRAM
clock pins); sink pins are those that are not repeater inputs.

Calibration
-----------

scripts/clock_report.tcl with CLOCK_ROUTES=global on the second pass's
5_1_grt.odb against the same report on 6_final.odb with the flow's
extraction:

================================ ============= ==========
figure                           global routes extracted
================================ ============= ==========
tree pins over 150 ps, slow      237           251
tree pins over 150 ps, fast      51            64
tree pins over 150 ps, typ       82 (49 sinks) -
skew among flops, slow / fast    747 / 343 ps  839 / 371 ps
insertion at slow                2.71-3.45 ns  2.63-3.47 ns
store_clk, delaybuf_53/A, slow   885 ps        1,001 ps
bank 3 gate, delaybuf_35/A, slow 712 ps        763 ps
product leaf net 4_13, slow      412 ps        466 ps
================================ ============= ==========

The estimate from global routes reads 5 to 15% under the extraction on
the worst nets and finds the same nets, so it is used to judge the trials.
There is no typical extraction. The placement estimate on the same
database finds 9 tree nets over 150 ps at slow, the global routes 49: it
reads 100 ps on clknet_4_13__leaf_u_product.clk_a, whose global route is
412 ps.

Cause
-----

The nets that break the limit are clock wires that cross a macro from
south to north. The macros block Metal1 to Metal4, Metal5 is horizontal,
and the flow routes no higher, so the router takes such a wire round the
macro's nearer side. The placement estimate draws it straight across.
Driver and sinks from the global routes of the second pass (um):

================================== ================= ================== ========================
net                                driver            sinks              global route
================================== ================= ================== ========================
delaynet_113_clk_core              (316, 1091)       (314, 875)         Metal5 683, Metal4 198
clknet_4_13__leaf_u_product.clk_a  (510, 875)        4 at y 947-1140    Metal5 1,230, Metal4 421
u_metric_store.store_clk           gate (2190, 1045) (2203, 622)        Metal2 467, Metal1 222
================================== ================= ================== ========================

The ping-pong buffer (u_buffer.u_pb, x 10 to 607, y 918 to 1037) sits on
the west edge, so a crossing there goes round its east end, up to 1,250 um
for a 220 um step. The metric store (x 2031 to 2448, y 665 to 1002) does
the same to its own gate's net. Two of the worst nets are also clock gate
outputs (sg13g2_slgcp_1, the kit's only size) that drive long wires: the
metric store gate (885 ps at slow) and table bank 3's gate (712 ps). The
tree step's slew sizing cannot help either kind, since it sizes only
buffers and the wire dominates. 127 sinks of the second pass's tree lie
on a way round a macro.

Fix
---

``psync_repeat_clock_nets`` (flow/hooks/clock_balance.tcl) runs after the
lift and ahead of the slew sizing, the fanout split and the balancing, so
that the balancing measures the repeaters. Lengths are taken along the way
round the macros, not straight:

- a clock gate whose sinks lie over CLOCK_GATE_REACH (50 um) away, or are
  over 120 ps at slow on the placement estimate, gets a sg13g2_buf_8 at its
  output that takes all of its sinks (8 gates on this placement);
- sinks of any tree net over CLOCK_NET_REACH (400 um) from the driver are
  grouped into clusters of 400 um, and each cluster gets one sg13g2_buf_8
  halfway along the way from the driver (67 repeaters), moved out of any
  macro and its halo. Repeaters are not repeated again.

CLOCK_ROUTING_LAYERS (flow/hooks/pre_global_route.tcl) keeps clock nets on
the named layers at global route. The three settings are not in
flow/psync32.mk: every trial with the gate and wire repeaters lost setup at
global route (t5 -0.613 ns against the second pass's -0.038 ns, see Not
done), and the second pass ran without them.

Trials
------

Settings against flow/psync32.mk as it was. "Layers" is
CLOCK_ROUTING_LAYERS=Metal3-Metal5. Tree step figures are the hook's log;
global route figures the clock report on 5_1_grt.odb with CLOCK_ROUTES=global.
Setup is the hook's final figure at global route (slow), hold at fast.

===== ============================ ============ ================ =============== ========== ============ ============== ======= ===============
run   settings                     tree step:   global route:    skew slow /     insertion  hold cells   tree repeaters over-   setup / hold ns
                                   pins slow,   pins slow / fast fast ps         slow ns    (tree step)  (um2)          flow    (global route)
                                   skew ps      / typ (sinks)
===== ============================ ============ ================ =============== ========== ============ ============== ======= ===============
pass2 second pass as it ran        33, 515      237 / 51 / 82    747 / 343       2.71-3.45  1,241        2,161 (43,930) 0       -0.038 / -0.035
                                                (49)
t1    pass2's tree, layers         33, 515      275 / 50 / 76    986 / 445       2.75-3.74  1,241        2,161 (43,930) 0       +0.044 / -0.074
                                                (47)
t2    chains, straight, 250 um     -            -                -               2.88-3.61  1,226        -              -       -
t3    gate repeaters, layers       24, 526      270 / 42 / 75    799 / 370       2.75-3.55  1,236        2,175 (44,206) 0       -0.778 / -0.066
                                                (58)
t4    chains round macros, 300 um  -            -                -               3.14-3.94  1,553        -              -       -
t5    gates, 400 um, layers        14, 599      154 / 7 / 11     641 / 296       2.97-3.62  1,163        2,338 (47,089) 0       -0.613 / +0.007
                                                (6)
t6    as t5, also ahead of the     14, 571      134 / 7 / 15     652 / 299       3.11-3.76  1,238        2,305 (46,764) 0       -0.342 / -0.052
      lift, no layers                           (10)
t5nl  as t5, no layers             14, 599      109 / 9 / 19     784 / 368       2.93-3.71  1,163        2,338 (47,089) 0       -0.789 / -0.039
                                                (14)
===== ============================ ============ ================ =============== ========== ============ ============== ======= ===============

t5 is the best of the routed trials: on the global routes it leaves 11
tree pins over 150 ps at typical (6 of them register clock pins) against
82, 154 at slow against 237 and 7 at fast against 51, with 641 ps of skew
at slow against 747. The price is 177 tree repeaters (3,159 um2) and
insertion 0.17 to 0.26 ns later, with 78 fewer hold cells. Its databases
are build/psync32/flow/results/ihp-sg13g2/psync/t5single400/4_cts.odb and
5_1_grt.odb.

Tree step pins and skew are the clock report on 4_cts.odb (placement
parasitics, slow). For t2 and t4 the insertion is the hook's own range of
clk_core flops at slow after its balancing (flow/rc_psync32.tcl); they
were not routed.

- t2 and t4 took every far sink behind a chain of repeaters, one every
  reach, t2 with straight lengths and t4 along the way round. Far sinks
  gained up to three levels, the balancing padded the rest of the tree up
  to them (182 and 610 buffers) and the latest flop moved from 3.22 to 3.61
  and 3.94 ns at slow (hook's estimate), so neither was routed.
- t1 (layers alone on the second pass's tree) routes the gate outputs on
  Metal3 and Metal4 instead of Metal1 and Metal2, which is longer and of
  higher capacitance on this outline: 275 pins at slow and 986 ps of skew,
  with the metric store's SRAM 327 ps after the mean. Once the gates drive
  a repeater beside them (t5 against t5nl), the layers pay: 11 pins over
  150 ps at typical against 19, and 641 ps of skew at slow against 784.
- t6 also ran the repeaters ahead of the lift, so that the lift would see
  them. The lift then took 85 delay buffers out instead of 102 and the
  latest flop came later (3.64 against 3.49 ns).

Crossings split at their own level
----------------------------------

The repeaters of t3 to t6 put one more level on the far sinks, so every
one of those trials made some subtree late, and the balancing, which only
delays, could not follow (t5 and t6). A fourth and a fifth attempt took
each crossing apart without adding a level. The trials below start from
the second pass's placed database with commit 8616542's configuration
(SRAM clock offset included), 3 threads, and are read on the global
routes as above.

The listing of every tree net over 150 ps at typical on offreg2's global
routes (the configuration of the clean-checkout pass, without any slew
step) gives 23 nets with 76 pins: 13 of them cross PB or the metric store
(PB's gated register leaves, whose buffers stand north of PB with sinks on
both sides, the product unit's clk_a leaves and PB's macro branch), 5 are
clock gate outputs over 100 um (the metric store's at 568 ps, bank 3's at
400 ps, bank 1's, SB0's and SB1's), 4 are the energy unit's gated tree,
whose flops are spread over the core, and 1 is a register tree net with a
single far sink.

``psync_split_clock_crossings`` (flow/hooks/clock_balance.tcl,
CLOCK_CROSSING_DETOUR and CLOCK_CROSSING_GATE_REACH, not set in
flow/psync32.mk) takes tree nets deepest first. A sink is across when its
way round the macros is over the detour longer than the straight line. A
buffer with sinks on both sides is cloned: the clone, fed from the
buffer's input net, stands at the centre of the sinks across and takes
them, so they keep their level and the long wire moves one level up with
one buffer load on it. Taken deepest first, a crossing climbs until it
reaches a net that holds it alone. A buffer whose sinks are all across
moves to them. A clock gate, which is not cloned, gets a sg13g2_buf_16
beside it for its sinks across or over the gate reach. The SRAM offset
step then keeps a bypass from leaving a gate driving past the gate reach.

======== ============================ ============== =============== ========== =========== ======== =====================
run      settings                     typ pins       setup / hold ns skew slow  insertion   hold     notes
                                      (nets)         (slow, fast)    / fast ps  slow ns     cells
======== ============================ ============== =============== ========== =========== ======== =====================
offreg2  no slew step                 76 (23)        -0.384 / -0.102 798 / 299  2.71-3.51   1,062    clean-checkout pass
cross    detour 100 um, gate buffer   15 (8)         -0.003 / -0.129 1,365 / -  3.10-4.46   1,041    PB's clones moved
         (buf_8) for across sinks                    (hold -0.348                                    beside PB, gate
                                                     at slow)                                        drives 546 um
cross2   as cross, clones cleared of  11 (6)         -0.152 / -0.024 590 / -    2.71-3.30   1,075    18 balancing
         the macro only, gate reach                                                                  buffers
         150 um
cross3   as cross2, gate reach 60 um, 5 (3)          -0.189 / -0.073 592 / 261  2.71-3.30   1,075    bank 3 read +0.25 ns
         gate buffer buf_16, offset
         bypass within the gate reach
cross5   as cross3, the register step 9 (3)          -0.225 / +0.004 584 / 241  2.71-3.29   1,075    bank 3 read +0.50 ns,
         delays where the macro's                    (hold +0.171                                    taken into
         branch leaves the registers                 at slow)                                        flow/psync32.mk
cross6   as cross5, gate reach 40 um, 7 (4)          -0.010 / -0.080 707 / 331  2.71-3.42   1,015    one clone for sinks
         sinks over 600 um across                                                                    760 um apart
         (CLOCK_CROSSING_FAR=600)
======== ============================ ============== =============== ========== =========== ======== =====================

The cross trial cloned 31 buffers, moved 18 and buffered 3 gates. Its
clones for PB's southern registers were pushed sideways out of PB's halo
to x 652 um, which left PB's gate driving 546 um (888 ps at typical) and
its subtree 1.2 ns late, so the balancing added 246 buffers. cross2 clears
clones out of the macro body only and lets detailed placement legalize
them. In cross3 the pins left over 150 ps at typical are the energy unit's
two long gated-tree nets (259 and 166 ps, buf_16 drivers with sinks 300 to
1,100 um apart) and SB1's gate output (154 ps over 56 um). At fast 2 tree
pins are over 150 ps, at slow 153 (237 in the second pass).

cross3 also moves the SRAM leads: PB now leads its registers by 18 ps at
slow and bank 3 by 33 ps (its registers came 300 ps earlier), so bank 3's
read stage has +0.25 ns at global route against +0.39 ns in offreg2. Bank
3's wrapper registers stand 200 to 500 um west of its macro's pins (x 1,209
to 1,541 um against a pin edge from 1,700 um), which is what leaves its
read stage short.

In cross3 the register step found no net to delay on bank 3: the gate
buffer had taken both the registers' subtree and the macro's branch, and
the step looked for the fork at the gate's output. It now walks up from
the macro to the first net with other sinks (cross4 was stopped once its
log showed this; cross5 is the fixed step). In cross5 bank 3's registers
take two sg13g2_buf_4 and its macro leads them by 292 ps at slow, and every
1024-word read stage has +0.48 ns or more at global route. Hold is met at
both corners at global route, for the first time on psync32.

cross6 also took sinks over 600 um from their driver as across, for the
energy unit's long nets, and put all of a net's far sinks on one clone at
their centre: one clone took sinks at (425, 1,162) and (417, 399) um and
read 256 ps, and skew rose to 707 ps. Far sinks would need clusters of
their own, which were not written.

cross5's settings (CLOCK_CROSSING_DETOUR=100, CLOCK_CROSSING_GATE_REACH=60)
are in flow/psync32.mk after the clean-checkout pass at commit 821397e,
which ran without any slew step (runs/psync32_pass3.rst). None of the
crossing trials was routed in detail.

On the fourth pass's placement (sums at their adders)
-----------------------------------------------------

The fourth pass's placement (trial prodC of runs/psync32_product.rst,
which the pass rebuilt to the last digit at global route) with cross5's
tree step leaves 11 tree pins over 150 ps at typical on the global routes
(worst 348 ps), on seven nets round PB: the energy unit's gated tree
(clknet_1_0_1, a buf_8 at (664, 833) um with sinks at y 856 to 1,106 um,
and clknet_3_6_0, a buf_16 with one sink 1,600 um east of the rest), the
sequencer's engine clock, the register tree (clknet_5_6_0), a builder's
delay buffer (delaybuf_146), clknet_2_1_0 and SB1's gate. Trial slew12
sized every tree driver over 120 ps at slow to a buf_16 instead of over
150 ps (CLOCK_SLEW_LIMIT=0.12; 74 of 84 nets against 22 of 29): 10 pins
over 150 ps at typical (worst 261 ps), skew 511 ps on the global routes at
slow, but setup -0.819 ns at global route against -0.011 ns. Not taken.
The nets left cross PB or its halo between sinks north and south of the
macro after the crossing step, since the SRAM offset and the balancing
that run after it add and rewire tree buffers. Trial crosslast ran the
crossing step once more after the balancing (a hook change for the trial
only, not kept): it cloned 1 driver, moved 9 and buffered 4 gates, and
left 12 pins over 150 ps at typical (worst 331 ps, the energy unit's
clknet_1_0_1 again, whose sinks the step does not take as across), skew
555 ps, setup -0.208 ns and hold -0.056 ns at fast at global route. Not
taken.

Not done
--------

Setup at global route is worse with the gate and wire repeaters (t3,
t5, t6) than without (pass2, t1). In t5 the worst clk_core path (report
on the global routes at slow, -0.85 ns on this script's settings) runs
from u_buffer.sel_capture_q[1], clocked at 3.56 ns, to
u_product.re_rows_q[7], clocked at 3.23 ns through clkwire_buf_7 and
clkwire_buf_22. The ping-pong buffer's registers and SRAM (+310 ps from
the mean at slow) are the late side of the tree now, since their nets
cross PB and gained a repeater, and the balancing only delays early
groups. Bringing PB's subtree forward (its own branch from the root
chain, or PB's registers kept on one side of the macro) was not tried.

Nothing here was routed in detail or extracted. The remaining pins over
150 ps at typical are PB's gated register leaves whose single repeater
still drives over 500 um round PB, and the lane gates' first nets of 8
sinks read 150 to 168 ps at slow and under 150 ps at typical.

Commands
--------

::

  V=t5single400; B=build/psync32/flow; S=/work/main/build/psync32/flow
  for d in results logs objects reports; do mkdir -p $B/$d/ihp-sg13g2/psync/$V; done
  cp $S/results/ihp-sg13g2/psync/psync32/{3_place.odb,3_place.sdc,clock_period.txt} $B/results/ihp-sg13g2/psync/$V/
  cp -r $S/objects/ihp-sg13g2/psync/psync32/. $B/objects/ihp-sg13g2/psync/$V/
  make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/psync32.mk WORK_HOME=$PWD/$B \
    FLOW_VARIANT=$V NUM_CORES=1 do-4_1_cts do-4_cts
  make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/psync32.mk WORK_HOME=$PWD/$B \
    FLOW_VARIANT=$V NUM_CORES=2 do-5_1_grt
  CLOCK_DB=$B/results/ihp-sg13g2/psync/$V/5_1_grt.odb CLOCK_ROUTES=global CLOCK_CORNER=typ \
    ESTIMATE_RC=$PWD/flow/rc_psync32.tcl openroad -no_init -exit -threads 1 scripts/clock_report.tcl

(the same at slow and fast). The trials gave their settings on the make
command line (t5: CLOCK_NET_REACH=400 CLOCK_GATE_REACH=50
CLOCK_ROUTING_LAYERS=Metal3-Metal5), which flow/psync32.mk does not set. For t1
the second pass's 4_cts.odb and 4_cts.sdc were copied and only the global
route was run, and t5nl is t5's tree step routed again without the layers.

