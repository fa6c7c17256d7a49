Release 2.0: psync32, fourth pass at commit 4ba9f72
===================================================

Release 2.0 is psync32, built from commit 4ba9f72 by the fourth pass, the
second ``make psync32-signoff`` from a clean checkout into an empty build
folder. **It is not signed off**: its sign-off run reads SIGNOFF OPEN,
with clock slew at typical over 150 ps on 8 of 6,526 clock pins (worst
208.78 ps) as the one open item, and the timing ECO did not meet its own
stop rule in three rounds, so round 3 was promoted by hand. Every other
check of sign-off and every own check passes.

The pass Its configuration adds to the third
pass the crossing step of the tree (trial cross5 of
runs/psync32_clock_slew.rst), setup repair without the buffer-removal move
in the timing ECO (runs/psync32_eco_crash.rst) and the product unit's sum
registers placed at their adders (trial prodC of runs/psync32_product.rst).

How it ran
----------

- ``git clone`` of commit 4ba9f72 into /work/rel5, build linked to an empty
  /var/cache/psync-rel5, ``make NUM_CORES=12 psync32-signoff`` from 01:46
  UTC. The flow matched trial prodC to the last digit up to global route.
- The timing ECO ran three rounds (03:16 to 04:21). None met the stop rule:
  round 3 ended at +0.481 ns against the rule's 0.5 ns, with one fanout pin
  over the limit (see below). Round 4 was stopped after two minutes, at
  04:23, since the fanout pin had come back after every reroute and the
  rule's three rounds were spent.
- ``make DESIGN=psync32 eco-promote ECO_ROUND=3`` made round 3 the variant
  eco (its misses in eco/NOT_MET beside the database), and ``make -o eco
  DESIGN=psync32 NUM_CORES=12 signoff-psync32`` ran the views, the own
  checks, the four-state check, the spare report, ``signoff run
  signoff/psync32.toml -j 12 --record``, the power table, the hold cells
  and the integration figures on it, from 04:23 to 05:23 UTC, exit status
  0 (the promotion's final report and GDS included).
- ``signoff run signoff/psync32.toml --release -j 12 --out
  build/signoff/psync32_release`` then ran on the same database in the same
  tree from 05:23 UTC (see Release run).

Stage times
-----------

================================= ==========
stage (12 threads)                time
================================= ==========
sources, synthesis, floorplan     about 2 min (yosys 1:16)
global placement (with skip-io)   6:45
resize, detailed placement        1:36
tree step                         5:46
global route                      10:39
detailed route and antennas       56:30
fill, final report, GDS           5:30
ECO round 1                       28 min
ECO round 2                       19 min
ECO round 3                       18 min
promotion: final report and GDS   about 5 min
views, own checks, sign-off run,  55 min (sign-off run 38 min at 12
power table, integration          jobs, its drc check 2,277 s)
================================= ==========

From the clean checkout to the end of ECO round 3 took 2 h 35 min
(01:46 to 04:21 UTC).

Figures
-------

Setup at slow and hold are the flow's figures (placement parasitics at the
tree step, global routes after it, extraction from the routed database on).

=============================== ================= =================
figure                          third pass        fourth pass
=============================== ================= =================
tree step setup / hold ns       +0.179 / +0.100   +0.210 / +0.099
hold cells at the tree step     1,062             994
global route setup ns           -0.384            -0.011
global route hold ns (fast)     -0.102            -0.061
global route overflow           0                 0
routed setup ns                 -0.704            -0.136
drop, global route to routed    0.320             0.125
routed hold ns (fast / slow)    -0.052 / -        -0.106 / -0.055
routed slew / cap / fanout pins 40 / 48 / 78      29 / 47 / 70
ECO round 1 estimate / after    +0.165 / -0.052   +0.500 / +0.174
ECO round 2 estimate / after    +0.339 / +0.125   +0.503 / +0.446
ECO round 3 estimate / after    crashed           +0.507 / +0.481
hold after the ECO ns (fast)    +0.082            +0.066
=============================== ================= =================

The routed pins are the ECO's count before round 1 (within 0.5% of the
slew and capacitance limits, over the fanout limit of 8, both corners).

The routed database lost 0.125 ns against global route (aim 0.3 ns), and
rounds 2 and 3 landed within 0.06 and 0.03 ns of their own estimates
(round 1: 0.33 ns, its 886 rerouted nets). The sum stage that stopped the
third pass is gone from the worst paths.

The fanout pin: rebuffer28756/X (a buf_2 of round 2's setup repair in the
metric unit) drives net28755, to which the reroute's antenna repair
attached 9 antenna diodes beside its 5 loads, so the net counts 14 input
pins against the limit of 8. Each round buffers the net's loads below 8
before routing (FLW-0318 in the round's log: psync_eco_buf_144 in round
3), and each reroute's antenna repair puts diodes on it again. The ECO's
own count takes the diodes as fanout.

Sign-off
--------

``signoff run signoff/psync32.toml --record -j 12`` (--out
build/signoff/psync32) on the promoted round 3: ``SIGNOFF OPEN psync32
(not signed off): 28 passed; open: clocks; not applicable: frozen,
rebuilt, levels, faults, record``. lock, design, size, structure, bench,
coverage, mutants, gatesim, equiv, rtl, crossings, placement, macros,
grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack,
electrical, sdc, constrained, exceptions and goals (10 of 10, the frozen
outline included) pass. clocks passes 14 of its 16 items; the two open
items are slew at typ_1p20V_25C in modes func and shift: 8 of 6,526 clock
pins over 150 ps, worst 208.78 ps at u_stream.relay_data_q[43]/CLK. The
run wrote its 16 figures to runs/signoff.csv.

Own checks of the target, all PASS: scan flush (8 chains, 6,525 flops and
1 lockup latch shifted in shift mode), clones (2,402 registers drive lane
loads, at most 8 lanes each, 114 copies; runs/psync32_2_0_clones.rst),
clock report at slow and fast (every SRAM clock pin reached), stage report
(correlation path 0.856 ns over the stages after the SRAM read, 2.274 ns
with the reads; metric path 2.300 ns; limit 4.0 ns;
runs/psync32_2_0_stages.rst), views check (LEF, slow and fast Liberty
against the flat block), four-state check on the views' netlist, spare
report (43 groups, 688 spares and 172 tie cells, 13,263 um2, none in
use).

Before and after
----------------

The first pass is runs/psync32_full_pass.rst (commit 7b388b8, promoted ECO
round 1, SIGNOFF FAIL); the third pass is runs/psync32_pass3.rst (commit
821397e, promoted ECO round 2, SIGNOFF OPEN). Sign-off figures unless the
row says otherwise.

=================================== ============== ============== ==============
figure                              first pass     third pass     release 2.0
=================================== ============== ============== ==============
verdict                             FAIL           OPEN (clocks)  OPEN (clocks)
setup, func slow, ns                -5.297         +0.125         +0.481
hold, func fast, ns                 -0.484         +0.082         +0.066
hold, func slow, ns                 -0.589         +0.129         +0.265
hold, shift fast, ns                -0.008         +0.082         +0.100
                                    (removal)
clock pins over 150 ps at typ       2 (685.6 ps)   56 (332.28 ps) 8 (208.78 ps)
slew / capacitance pins             4 / 8          0 / 0          0 / 0
stage spread, ns (corr. / metric)   6.492 / -      2.361 / 2.158  0.856 / 2.300
routed drop from global route, ns   1.58           0.320          0.125
clk_core skew among flops, ps       2,202 (slow)   899 / 337      756 / 374
                                                   (slow / fast)  (slow / fast)
clk_core insertion (mean), ns slow  3.880          2.951          3.263
power at the workload, mW           9.121          7.707          7.835
wire, m                             -              5.14           5.15
=================================== ============== ============== ==============

The first pass's skew and insertion are sign-off's clock_skew_ns and
clock_latency_ns; the later passes' skew is the clock report's among
clk_core flops on the views' extracted parasitics (sign-off's
clock_skew_ns of release 2.0: 0.757 ns, port_skew_ns 0.436 ns).

Power by class
--------------

Sign-off's power check (typical corner, mode func, activity of the
workload run on the final netlist): 7.835 mW against the goal of 12.0 mW;
internal 5.246, switching 2.571, leakage 0.018 mW; clock network 4.596,
registers 2.643, logic 0.517, SRAM macros 0.078 mW.

The power table of the same activity and parasitics (make power-table,
7.909 mW in all, build/psync32/power/psync32.rst):

================================ ====== ===== =====
class                            cells  mW    share
================================ ====== ===== =====
clock tree, every clk_core cycle 400    3.960 50.1%
registers, every clk_core cycle  345    1.416 17.9%
registers, gated or clk_ahb      6095   0.863 10.9%
clock tree, gated or clk_ahb     1844   0.551 7.0%
logic                            406980 0.523 6.6%
spare cells                      860    0.367 4.6%
clock gates                      92     0.143 1.8%
SRAM macros                      8      0.076 1.0%
hold delay cells                 1208   0.009 0.1%
================================ ====== ===== =====

(The table's logic row counts the cells of the flow's database with its
fill and tap cells.) Hold cells at the tree step, by the endpoint their
chain ends on (make hold-cells on 4_cts.odb, 994 in all): register SCD
338, SRAM A_DIN 300, logic 265, register D 69, SRAM A_ADDR 12, SRAM A_BM
6, SRAM A_WEN 2, SRAM A_REN 1, register RESET_B 1.

Worst paths
-----------

runs/worst_paths_psync32_2_0.rst (make worst-paths on the sign-off run).
The worst setup path (+0.481 ns) runs from u_buffer.sel_capture_q[1]
through the buffer's read selection into the compression tree to
u_product.re_rows_q[9]; its last gate, an xnor2_1, drives 104 fF into a
buf_8 (1.07 ns). The product's sum stage, the third pass's worst, now has
1.088 ns of slack (stage report, edge +3).

Routed picture: runs/psync32_2_0_routed.png (make DESIGN=psync32
routed-picture).

Release run
-----------

``signoff run signoff/psync32.toml --release -j 12 --out
build/signoff/psync32_release`` on the same database, after the record
run, from 05:23 to 06:00 UTC (37 min, beside CI at 3 cores from 05:27):
``SIGNOFF FAIL psync32 (not signed off): 29 passed; failed: clocks; not
applicable: frozen, rebuilt, levels, faults``. record passes 18 of 18
(the figures of the record run), goals 10 of 10 (the frozen outline and
power), and every other check passes as in the record run; clocks fails
on the same two slew items (8 of 6,526 pins, worst 208.78 ps), since a
release run admits no pending row.

Open
----

- Clock slew at typical: 8 of 6,526 clock pins over 150 ps (worst 208.78
  ps), the pending row ``psync32:clocks:slew/*``. On the global routes the
  tree's nets round PB read up to 348 ps (runs/psync32_clock_slew.rst,
  section on the fourth pass's placement); the ECO leaves clock nets to
  the tree step (ECO_CLOCK_FIXED). The attempts that missed it are in that
  record (t5, t6, slewlift, cross5, slew12, crosslast).
- The ECO's stop rule was not met in three rounds: +0.481 ns against 0.5
  ns of setup margin, and one fanout pin (rebuffer28756/X) that the
  reroute's antenna repair takes over the limit of 8 with 9 diodes. Sign-off
  passes slack and electrical on the same database. So ``make
  psync32-signoff`` from a clean checkout does not run through by itself:
  the pass needed ``make eco-promote``.
- Skew among clk_core flops is 756 ps at slow (clock report; sign-off 0.757
  ns) against the aim of 0.5 ns.
- Run time: clean checkout to the end of the ECO's third round 2 h 35 min,
  to the end of the sign-off target 3 h 37 min (with the promotion).
