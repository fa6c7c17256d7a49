psync32 first full pass
=======================

The first pass of psync32 from placement to its sign-off run, on the
outline that psync32's RTL freeze fixes (core 5,167 sites by 436 rows,
2,480.16 x 1,648.08 um; die 2,495.52 x 1,663.20 um, 4.150 mm2). It ends
with SIGNOFF FAIL on slack, clocks and electrical; 26 checks pass, among
them drc, lvs, antenna, equiv, gatesim, crossings, ir and goals (power
9.121 mW against 12.0). The timing ECO's first round made setup worse,
and the pass was taken on from that round for time.

How it ran
----------

- Placement: cand4's placed database (runs/psync32_floorplan.rst, flow
  inputs of commit b731793). Clock tree: variant cts4, the flow's tree step
  on it at 4 threads with the settings of commit 7b388b8, which has no
  clock balancing. Both were copied into the flow variant psync32.
- ``make DESIGN=psync32 NUM_CORES=12 eco`` at commit 7b388b8, from 06:33
  UTC: global route, detailed route, finish and the timing ECO's first
  round. The ECO shared the machine with the balanced trial below (8
  threads). The run was stopped at 09:00 as round 2 began, since the
  round's figures missed the stop rule by far and there was no time for
  more rounds in this session.
- ``make DESIGN=psync32 eco-promote ECO_ROUND=1`` (commit c45cda5) made
  round 1 the variant eco and wrote its misses to eco/NOT_MET; then ``make
  -o eco DESIGN=psync32 NUM_CORES=8 signoff-psync32`` at commit c45cda5
  ran the views, the own checks, the four-state check, the spare report,
  ``signoff run signoff/psync32.toml --record -j 8`` and
  the hold cells. Its power table stopped on a missing POWER_DB argument
  of the target (fixed in the Makefile since) and was run by hand with the
  same inputs.

Stage times (flow logs): global route 12:19, detailed route with three
antenna rounds 1:00:34, fill 0:07, final report 6:25, GDS 0:23, ECO round
1 about 58 min; the sign-off target 09:10 to 10:05 UTC, of which the
sign-off run about 41 min at 8 jobs (its drc check ended 2,444 s in).

Timing by stage
---------------

Setup at slow and hold at fast in the flow's own figures (functional
view; placement parasitics up to the tree, global-route estimates at
global route, the flow's extraction after routing):

==================== ========= ========= ========= ==========================
stage                setup ns  TNS ns    hold ns   note
==================== ========= ========= ========= ==========================
clock tree (cts4)    +0.128    0         +0.099    after the tree's repair
global route         +0.053    0         -0.295    after repair, before diodes
global route final   -0.102    -0.444    -0.295    after antenna diodes
finish (routed)      -1.684    -21.32    -0.313    hold -0.473 at slow
ECO round 1 estimate -1.094    -5.38     +0.100    before its reroute
ECO round 1          -5.297    -25.29    -0.484    after reroute, extracted
sign-off             -5.297    -25.29    -0.484    hold -0.589 at slow
==================== ========= ========= ========= ==========================

Routed against global route. The routed setup is 1.58 ns below global
route's final figure, against an aim of 0.3 ns (release 1.2 lost 0.87 ns
from -0.26 to -1.13). The worst routed path (sta on the flow's slow
extraction of 6_final.odb, -1.869 ns with the sign-off SDC) runs
u_product.im_rows_q[27] to u_product.im_sum_q[24]: an sg13g2_o21ai_1 drives
0.161 pF to a repair buffer 700 um away (1.905 ns) and an sg13g2_xnor2_1
drives 0.242 pF over 340 um into the sum register (2.352 ns, 3.06 ns of
slew at its D pin). The product unit's 52 sum registers sit at y 1,096 to
1,183 um, behind its gate b, and its adders at y 816 to 873 um; the cells
are where placement put them (same positions in 3_place.odb). Weak gates
on long wires were valued far lower by the estimates than by extraction;
the pre-ECO database holds 102 slew and 109 capacitance violations.

The timing ECO, round 1
-----------------------

flow/eco.tcl's round on the routed database added 1,033 cells, resized 154
and removed none (reports eco_cells.txt): 295 hold delay cells, 348
psync_eco buffers (286 sg13g2_buf_4, 49 sg13g2_buf_16, 13 sg13g2_buf_8; 181
nets buffered on extracted parasitics, 36 clock nets split, 133 more
after repair), 322 rebuffer cells of repair_timing (291 sg13g2_buf_1), 56
antenna diodes, 10 other repair buffers (7 wire, 2 fanout, 1 load_slew)
and 2 twins of clock buffers. Release 1.2's ECO added about 885 over
three rounds.

Its estimate read -1.094 ns, stalled on u_product.re_sum_q[22] for over
1,200 iterations. After legalization and reroute the round read -5.297 ns:
the worst path now runs through 78 rebuffer cells in series (from
u_product.re_rows_q[31] to u_product.re_sum_q[14]), which repair placed at
one spot and legalization, with the unchanged cells locked, spread over
92 x 276 um with 2,889 um of wire between them. Hold, +0.100 ns at fast in
the estimate, read -0.484 ns after the reroute, on scan inputs of the
sequencer (runs/worst_paths_psync32_pass1.rst).

Clock tree
----------

Skew among clk_core flops (scripts/clock_report.tcl):

=============================== ============ ============ ==================
database                        slow ps      fast ps      parasitics
=============================== ============ ============ ==================
cts4, tree step                 1,295        549          placement estimate
routed, before the ECO          1,602        810          flow's extraction
after ECO round 1               2,202        1,203        views' extraction
balanced trial, routed          978          445          flow's extraction
=============================== ============ ============ ==================

After the ECO the latest flop, a free-running one at 5,289 ps, sits
behind a clock net that the round split. Sign-off's clock_skew_ns is
2.202 ns and its insertion 3.880 ns at slow; port registers stay within
0.257 ns of the mean (limit 0.5). The aim of 0.5 ns at slow is not met.

Balanced trial (variant psync32 of a second tree, not signed off). The
flow with the clock balancing of commit fea852f (runs/psync32_clock.rst,
bal2's tree copied in) ran from global route at 8 threads beside this pass
and was stopped before its ECO: global route final -0.738 ns (hold -0.348
at fast, 0 overflow), routed -1.056 ns (hold -0.295 at fast, -0.549 at
slow), 0.318 ns between them. Its routed skew is 978 ps at slow and 445 ps
at fast. With the same placement, only the tree differs.

ECO trial on the balanced tree
------------------------------

One ECO round on the balanced trial's routed database (``make
DESIGN=psync32 NUM_CORES=6 eco-stage ECO_ROUNDS=1 ECO_SETTINGS="SETUP_SLACK_MARGIN=0.5
ECO_DESIGN_MARGIN=5 ECO_CHECK_MARGIN=0.5 ECO_CHAIN_LIMIT=4"`` in a clone of
commit fea852f with flow/eco.tcl's chain removal of the commit of this
record; 10:15 to 11:19 UTC, beside a CI run). After the setup repair,
166 rebuffer cells in 6 chains of more than 4 were removed and setup was
repaired again by sizing alone:

========================= =========== =========== =========== ===========
figure                    before      estimate    after       pass 1
========================= =========== =========== =========== ===========
setup at slow, ns         -1.056      -0.005      -0.182      -5.297
hold at fast, ns          -0.295      +0.100      -0.633      -0.484
hold at slow, ns          -0.549      +0.110      -0.803      -0.589
slew/cap/fanout pins      152/121/48  50/72/0     9/15/12     4/8/6
router violations         0           -           0           0
========================= =========== =========== =========== ===========

(pass 1: round 1 of the first pass, after its reroute.) The round added
966 cells and resized 244. Setup now stays within 0.18 ns of the
estimate; hold is lost in the reroute again, by more than in pass 1, and
the round misses the stop rule. Not signed off; the stop rule's hold and
electrical misses need the next rounds.

Own checks on the promoted database
-----------------------------------

- scan flush: PASS, 8 chains of 817 or 818 flops, 6,540 flops and one
  lockup latch shifted in shift mode;
- clones: PASS, 2,417 registers drive lane loads, at most 8 lanes each,
  129 copies (build report of the run);
- clock report: PASS at slow and fast, every SRAM clock pin reached;
- stage report: FAIL, the correlation path spreads 6.492 ns over its four
  stages after the SRAM read against 4.0: the product's sum stage takes
  13.795 ns (-5.297 ns) through the rebuffer chain; the metric path spreads
  2.206 ns (PASS);
- view check: PASS (abstract, fast and slow views against the flat block);
- four-state check: PASS on the views' netlist;
- spare report: 43 groups, 688 spares, 172 tie cells, 13,263 um2, none in
  use.

Hold cells of the tree step (make hold-cells on cts4's 4_cts.odb): 2,063,
of which 1,183 end on scan data pins and 364 on SRAM A_DIN.

Sign-off
--------

``signoff run signoff/psync32.toml --record -j 8``: SIGNOFF FAIL, 26
passed; failed slack, clocks and electrical; frozen, rebuilt, levels,
faults and record not applicable (record wrote 16 figures to
runs/signoff.csv). Misses:

- slack: setup -5.297 ns at slow (16 of 13,904 endpoints); hold -0.589 ns
  at slow, -0.533 at typ, -0.484 at fast, on scan inputs of the sequencer;
  removal -0.008 ns at fast in shift mode, rst_core_n to the reset
  synchronizer's first stage (2 of 638 endpoints);
- clocks: slew 685.6 ps against 150 at typ on 2 of 6,541 clock pins,
  worst u_metric.scaled_q[8]/CLK;
- electrical: 4 slew pins at slow (worst 4.001 ns against 2.507, on the
  rebuffer chain's path) and 8 capacitance pins at slow, 1 at typ (worst
  fanout27485/X 332.2 fF against 300).

Each stands in signoff/pending under a psync32 key, with its figure. The
stage report's miss is an own check's and is listed in the README: the
locked pending list admits rows of NAME:CHECK form only, and a trial
early run with a row of another key failed the lock check.

Figures: 3,990 search cycles at 32 lanes, 95,337 cells at synthesis,
45,321 logic cells in the design check, cell area 1,046,618 um2 (2.455
mm2 with the macros), 5.33 M um of wire, 22,066 timed endpoints, DRC 0,
LVS clean, IR drop 0.79 mV.

Power at the workload (sign-off, typical corner, func): 9.121 mW against
the goal of 12.0 mW; clock network 5.80 mW, internal 6.23 mW, leakage
0.019 mW. The power table of the same activity and parasitics (make
power-table) gives 9.206 mW, of which the clock cells that toggle every
clk_core cycle 5.155 mW (495 cells), spare cells 0.366 mW (4.0%) and
hold delay cells 0.023 mW.

Pictures: runs/psync32_routed.png (make DESIGN=psync32 routed-picture on
the promoted database). Worst paths: runs/worst_paths_psync32_pass1.rst.

Next
----

- The ECO: the chain removal (ECO_CHAIN_LIMIT) keeps setup near its
  estimate in the trial above; hold, lost in every reroute, needs its own
  margin or a repair on the rerouted database.
- The product unit: keep its adders with their sum registers (a region,
  or a maximum wire length in the repair at global route), so that the
  routed timing stays near global route's.
- The tree: the balancing of commit fea852f halves the routed skew;
  the late lane gates remain.
- More ECO rounds than this session allowed.
