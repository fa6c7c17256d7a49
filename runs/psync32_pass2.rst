psync32 second pass
===================

The second pass of psync32 takes the closure changes of its first pass's
misses into the flow and runs it from synthesis: estimates on parasitics
fitted to the routed extraction (runs/psync32_rc.rst), global placement
without the routability mode (runs/psync32_runtime.rst), scan chains by
clock gate within 300 um windows and reset removal repaired in the flow
(runs/psync32_hold.rst), the tree step that takes the builder's padding out
above late gates (runs/psync32_tree.rst), and a timing ECO that moves and
splits no clock net, removes rebuffer chains of more than four cells and
repairs antennas on its global routes.

How it ran
----------

- ``make DESIGN=psync32 NUM_CORES=12 place`` at commit 5615c63 (with the
  metric reports of commit e4419d3 skipped from the resize stage on), into
  an empty build folder, 12:44 to 13:09 UTC.
- Tree step and global route at commit e4419d3, whose tree step has the
  balancing alone (variant r14bal, kept for comparison), then again at
  commit da7f349 with the new tree step (variant psync32).
- ``make DESIGN=psync32 NUM_CORES=12 final`` and ``eco`` from 13:50 UTC.

Placement
---------

Placed setup +0.302 ns at slow (scripts/placed_timing.tcl, on the fitted
parasitics; cand4 read +0.190 ns on rc.tcl). Scan: 8 chains of 815 or 816
flops, 6,525 scan flops. The floorplan check passes.

Tree step and global route
--------------------------

Both trees on the same placed database. Setup at slow and hold at fast are
the flow's figures (placement parasitics at the tree, global routes after
it); skew and insertion are scripts/clock_report.tcl at slow and fast on
the tree step's database, hold cells scripts/hold_cells.tcl.

============================== ================== ==================
figure                         r14bal (bal2 tree) psync32 (new tree)
============================== ================== ==================
tree step, setup / hold ns     +0.104 / +0.100    +0.132 / +0.100
skew slow / fast ps            561 / 262          515 / 208
insertion at slow ns           3.76 to 4.32       2.71 to 3.22
SRAM offsets at slow ps        -266 to -67        -182 to +13
hold cells                     1,509              1,241
hold cells on SCD              557                361
global route before repair     -3.285             -4.381
global route after repair      +0.037             +0.050
global route final, setup ns   -0.477             -0.038
global route final, hold ns    -0.115 (fast)      -0.035 (fast)
global route overflow          0                  0
============================== ================== ==================

The first pass had 2,063 hold cells (1,183 on SCD) at its tree step and
read -0.102 ns at global route on rc.tcl, which the fitted parasitics put
at -1.465 ns (runs/psync32_rc.rst). The repair at global route now sees
the long Metal5 wires at their extracted load: before repair the estimate
reads -4.381 ns, and repair takes it to +0.050 ns.

ECO trial with the clock nets fixed
-----------------------------------

Before this pass, one ECO round ran on the balanced trial's routed
database (runs/psync32_full_pass.rst) with ECO_CLOCK_FIXED and
ECO_CHAIN_LIMIT=4 at 4 threads (12:18 to 14:02 UTC, commit 8ea1e9e with
the ECO changes of 5615c63): 926 cells added, 266 resized, 180 rebuffer
cells in 6 chains removed.

========================== =========== =========== ===========
figure                     before      estimate    after
========================== =========== =========== ===========
setup at slow, ns          -1.056      -0.073      +0.170
hold at fast, ns           -0.295      +0.100      +0.038
hold at slow, ns           -0.549      +0.110      +0.116
slew/cap/fanout pins       152/121/48  50/72/2     0/10/12
router violations          0           -           0
========================== =========== =========== ===========

With no clock net moved or split, hold stays met through the reroute (the
same round with 36 clock nets split ended at -0.633 ns at fast). The round
misses the stop rule on setup under 0.5 ns, 10 capacitance pins within the
margin and 12 fanout pins, one of them a bank 3 clock buffer of fanout 9
that the round now leaves to the tree step.

Routed
------

Detailed route took 59:07 at 12 threads with three antenna rounds (56, 6
and 1 antenna nets found after each route), 0 violations, 1 antenna net
left to the ECO. The flow's extraction of the routed database, as the ECO
reads it (eco before, both corners, slew and capacitance counted from 0.5%
under their limits):

============================== ============== ==============
figure                         first pass     second pass
============================== ============== ==============
global route final, setup ns   -0.102         -0.038
routed setup at slow, ns       -1.684         -0.343
routed below global route, ns  1.582          0.305
routed hold fast / slow, ns    -0.313 / -0.473 -0.036 / -0.089
slew / cap / fanout pins       102 / 109 / -  32 / 46 / 50
============================== ============== ==============

(The first pass's slew and capacitance counts are sign-off's electrical
pins of that database at slow.) With the fitted parasitics the routed
setup falls 0.305 ns below global route's, against the aim of 0.3 ns.

The clock tree did not keep its estimate. scripts/clock_report.tcl on the
routed database with the flow's slow and fast SPEF: skew among clk_core
flops 839 ps at slow and 371 ps at fast (515 and 208 ps at the tree
step), insertion 2.63 to 3.47 ns at slow, and 251 tree pins over 150 ps at
slow (33 at the tree step). The worst tree nets are long wires behind
weak drivers: the metric store's clock gate (sg13g2_slgcp_1, the kit's one
size) drives 793 um, of which 601 um on Metal1 and Metal2, to a padding
buffer 420 um away (1,001 ps at its input at slow); table bank 3's gate
drives 442 um (763 ps); and one product clock branch, a buf_8, drives
1,573 um to 5 leaf buffers (466 ps). The tree step's estimate of these
nets was far shorter than their routes, and nothing in the tree step
buffers a gate's output.

Timing ECO
----------

Round 1 (``make DESIGN=psync32 NUM_CORES=12 eco`` at commit c2931e5,
15:21 to 16:00 UTC, 38 min): 91 nets buffered on extracted parasitics, 45
more after repair_design, 153 rebuffer cells in 5 chains of more than four
removed, setup repaired again by sizing; 334 cells added and 208 resized
in all, 984 nets rerouted, two detailed routes (22 antenna nets after the
first), 0 router violations and 0 antenna nets after them.

========================== =========== =========== ===========
figure                     before      estimate    after
========================== =========== =========== ===========
setup at slow, ns          -0.343      -0.101      +0.310
hold at fast, ns           -0.036      +0.100      +0.054
hold at slow, ns           -0.089      +0.152      +0.154
slew/cap/fanout pins       32/46/50    16/26/0     4/1/8
router violations          0           -           0
========================== =========== =========== ===========

The round lands 0.41 ns above its own estimate in setup and 0.046 ns below
it in hold at fast. It misses the stop rule on setup under 0.5 ns, 4 slew
pins (u_product.re_negations_q[6]/D and its driving cells), one
capacitance pin within the margin (u_metric.lane2_q[1]/Q) and four
fanout pins, two of them buffers that the round itself added
(psync_eco_buf_85 and _88).

Rounds 2 and 3 (16:01 to 16:21 and 16:21 to 16:31 UTC):

========================== =========== =========== ===========
figure                     round 1     round 2     round 3
========================== =========== =========== ===========
cells added / resized      334 / 208   34 / 11     3 / 2
nets rerouted              984         88          14
estimate setup / hold ns   -0.101/+0.100 +0.441/+0.100 +0.445/+0.100
after setup at slow, ns    +0.310      +0.445      +0.445
after hold fast / slow, ns +0.054/+0.154 +0.069/+0.153 +0.069/+0.153
slew/cap/fanout pins       4/1/8       0/1/0       0/0/0
minutes                    38          20          14
========================== =========== =========== ===========

After round 3 only the stop rule's setup margin is missed, by 0.055 ns:
the worst endpoint is u_table.u_bank2.rdata[53], the register that takes
bank 2's read data, and repair_timing finds nothing to size on it (0.445 ns
in every iteration of round 3), since the path is the macro's access time
behind its clock offset. A fourth round would repeat round 3, so the stage
was stopped as round 4 began, and ``make DESIGN=psync32 eco-promote
ECO_ROUND=3`` made round 3 the variant eco (eco/NOT_MET: setup 0.445 ns at
slow under 0.5). From a routed start at -0.343 ns the ECO met every other
figure of the stop rule in three rounds, strung no rebuffer chain after
round 1, and kept hold through each reroute.

Sign-off
--------

``make -o eco DESIGN=psync32 NUM_CORES=12 signoff-psync32`` at commit
c2931e5, 16:40 to 17:32 UTC, on the promoted round 3. Own checks:

- scan flush: PASS, 8 chains of 815 or 816 flops, 6,525 flops and one
  lockup latch shifted in shift mode;
- clones: PASS, 2,402 registers drive lane loads, at most 8 lanes each,
  114 copies (runs/psync32_clones_pass2.rst);
- clock report: PASS at slow and fast, every SRAM clock pin reached; skew
  among clk_core flops 839.5 ps at slow and 368.9 ps at fast, insertion
  2.63 to 3.47 ns at slow, SRAM clock pins -258 to +312 ps from the flops'
  mean at slow;
- stage report: PASS, the correlation path spreads 1.645 ns over its four
  stages after the SRAM read and the metric path 2.107 ns (first pass
  6.492 ns, FAIL);
- view check: PASS (abstract, slow and fast views against the flat
  block); four-state check: PASS on the views' netlist;
- spare report, power table, hold cells and integration figures
  (runs/psync32_integration.rst) written.

``signoff run signoff/psync32.toml --record -j 12`` (35 min): SIGNOFF
FAIL, 26 checks passed, among them drc, lvs, antenna, equiv, gatesim,
routing, ir, power, mutants and goals 10 of 10 (the frozen outline
included). Slack and electrical failed only on pending rows of the first
pass under which nothing failed any more: setup +0.445 ns at slow, hold
+0.069 ns, removal met, no slew or capacitance pin over its limit. Clocks
stayed open on its pending row, with a new figure: 340.49 ps against 150 at
typical on 49 of 6,526 clock pins, worst u_buffer.u_pb.rdata[30]/CLK (the
first pass had 2 pins at 685.6 ps, after the ECO split clock nets).
signoff/pending now holds that row alone for psync32, and ``signoff run
signoff/psync32.toml --only slack,electrical,clocks`` on the same database
then reads slack and electrical PASS and clocks OPEN.

============================== ============== ==============
figure (sign-off)              first pass     second pass
============================== ============== ==============
setup at slow, ns              -5.297         +0.445
hold (worst corner), ns        -0.589         +0.069
removal, shift, fast, ns       -0.008         met
clock pins over 150 ps at typ  2 (685.6 ps)   49 (340.5 ps)
slew / capacitance pins        4 / 8          0 / 0
skew at slow, ps               2,202          839
power at the workload, mW      9.121          7.711
stage spread, correlation ns   6.492          1.645
cell area, um2                 1,046,618      1,013,090
cells added by the ECO         1,033          371
============================== ============== ==============

Power at the workload is 7.711 mW against the goal of 12.0 mW; the power
table of the same activity and parasitics gives 7.783 mW, of which the
clock tree that switches every clk_core cycle 3.820 mW (364 cells, 5.155
mW in the first pass), spare cells 0.367 mW and hold delay cells 0.014
mW. Worst paths: runs/worst_paths_psync32_pass2.rst; routed picture:
runs/psync32_pass2_routed.png. The worst setup path
is table bank 2's read into u_table.u_bank2.rdata[53]: the macro is
clocked at 2.954 ns and its capture register at 2.675 ns, so the access
time of 7.703 ns leaves +0.445 ns.

Not signed off: the clock pins over 150 ps, and the skew aim of 0.5 ns.
The timing ECO's own stop rule was not met on setup (0.445 ns against its
0.5 ns margin). This pass was built stage by stage in one build folder
from synthesis, not by one ``make psync32-signoff`` from a clean checkout,
and no ``--release`` run was made.

Stage times
-----------

Wall time at 12 threads: synthesis to detailed placement with its checks
25 min (12:44 to 13:09 UTC), tree step 6 min, global route 13 min,
detailed route 59 min with its three antenna rounds, fill and final report
10 min, ECO rounds 38, 20 and 14 min, promotion 8 min, the sign-off target
52 min (its sign-off run 35 min at 12 jobs, of which drc 2,100 s). From
placement to the end of the sign-off target that is about 4 h 5 min of
running stages, not counting the stopped and repeated runs of this
record; a fourth ECO round would have repeated the third.
