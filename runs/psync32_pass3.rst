psync32 third pass: clean checkout at commit 821397e
====================================================

The third pass is the first ``make psync32-signoff`` from a clean checkout
into an empty build folder. Its configuration adds to the second pass the
SRAM clock offset (runs/psync32_sram_offset.rst) and has no clock slew
step. It did not reach SIGNOFF PASS: the timing ECO stopped short of its
stop rule, and its third round crashed.

How it ran
----------

- ``git clone`` of commit 821397e into /work/rel3, build linked to an empty
  /var/cache/psync-rel3, ``make NUM_CORES=12 psync32-signoff`` from 18:55 to
  21:10 UTC. The first attempt at commit 8616542 stopped in synthesis
  without psync32's sources (build/psync32/design.json): the flow's later
  stages did not depend on the sources step. Commit 821397e chains
  psync32's cts, route and final targets to the stage before.
- The ECO's round 3 ended in a segmentation fault of openroad inside
  ``repair_timing -setup`` after 3 min (6_0_eco.log of eco_round3, after
  EST-0026 warnings on rebuffer nets of that round), so make stopped.
- ``make DESIGN=psync32 eco-promote ECO_ROUND=2`` made round 2 the variant
  eco, and ``make -o eco DESIGN=psync32 NUM_CORES=12 signoff-psync32`` ran
  the views, the own checks and the sign-off run on it from 22:26 UTC.

Stage times
-----------

================================= ==========
stage (12 threads)                time
================================= ==========
sources, synthesis, floorplan     about 2 min
global placement (with skip-io)   5:53
resize, detailed placement        1:21
tree step                         4:10
global route                      10:25
detailed route and antennas       51:38 (router 1,734 s)
final report                      5:50
ECO round 1                       31 min
ECO round 2                       18 min
ECO round 3                       crashed after 3 min
================================= ==========

From the clean checkout to the end of ECO round 2 took 2 h 15 min.

Figures
-------

Setup at slow and hold are the flow's figures (placement parasitics at the
tree step, global routes after it, extraction from the routed database on).

=============================== ================= =================
figure                          second pass       third pass
=============================== ================= =================
tree step setup / hold ns       +0.132 / +0.100   +0.179 / +0.100
hold cells at the tree step     1,241             1,062
global route setup ns           -0.038            -0.384
global route hold ns (fast)     -0.035            -0.102
global route overflow           0                 0
routed setup ns                 -0.343            -0.704
drop, global route to routed    0.305             0.320
routed slew / cap / fanout pins 32 / 46 / 50      40 / 48 / 78
ECO round 1 estimate / after    - / +0.310        +0.165 / -0.052
ECO round 2 estimate / after    - / +0.445        +0.339 / +0.125
ECO round 3                     +0.445            crashed
hold after the ECO ns (fast)    +0.069            +0.082
=============================== ================= =================

The tree step and global route are the same as trial offreg2 of
runs/psync32_sram_offset.rst to the last digit, though offreg2 ran at 6
threads.

The SRAM offset did what it was for. The worst path of the second pass,
table bank 2's read stage, is no longer near the top. What stops the ECO
now is the product unit's sum stage: after round 2 the worst path ends at
u_product.re_sum_q[25], whose last gate (an xnor2_1) drives 0.15 pF and
takes 1.51 ns (report_checks on round 2's extraction). The sum registers
stand north of PB (y 1,096 to 1,183 um) and their adders south of it (y
816 to 873 um), so the wire goes round PB's east end. The ECO repairs new
nets on placement estimates, which draw that wire straight across the
macro, so each round lands about 0.21 ns under its own estimate (0.217 in
round 1, 0.214 in round 2), and the rebuffering in round 3 crashed.

Sign-off
--------

``make -o eco DESIGN=psync32 NUM_CORES=12 signoff-psync32`` on the promoted
round 2 ended with every own check passing and ``SIGNOFF OPEN psync32 (not
signed off): 28 passed; open: clocks``:

- slack, electrical, corners, exceptions, crossings, drc, lvs, antenna,
  equiv, gatesim, mutants, ir, power, routing and goals 10 of 10 (the
  frozen outline included) pass; setup +0.125 ns at slow
  (u_product.re_sum_q[25]), hold +0.082 ns at fast, no slew or capacitance
  pin over its limit, power 7.707 mW against 12.0 mW;
- clocks is open on its pending row: 56 of 6,526 clock pins over 150 ps
  at typical, worst 332.28 ps (u_buffer.u_pb.din_q[1]/CLK), against 49 and
  340.49 ps in the second pass;
- scan flush (8 chains of 815 or 816 flops, 6,525 flops), clones (2,402
  registers, 114 copies), clock report, stage report (correlation path
  spread 2.361 ns, metric path 2.158 ns, limit 4.0 ns), views check,
  four-state check, spare report, power table and integration figures
  pass or are written.

Clock report on the extracted views' parasitics: skew among clk_core flops
898.7 ps at slow and 337.1 ps at fast (second pass 839.5 and 368.9 ps),
insertion 2.68 to 3.57 ns at slow. The SRAM clock pins sit -465 to -3 ps
from the flops' mean at slow (second pass -258 to +312 ps): banks 0 and 2
and SB0 lead by 456 to 465 ps, while PB, the metric store and bank 3 sit
within 29 ps of the mean, since their branches cross a macro or repeat a
long wire. The stage report's SRAM read edge of the table banks now has
+0.548 ns (bank 2).

Power at the workload (make power-table, 7.778 mW in all): clock tree on
every cycle 3.825 mW, registers on every cycle 1.414 mW, gated registers
0.858 mW, gated clock tree 0.553 mW, logic 0.529 mW, spare cells 0.367
mW, clock gates 0.144 mW, SRAM macros 0.076 mW, 1,257 hold delay cells
0.011 mW.

Worst paths: runs/worst_paths_psync32_pass3.rst. The routed layout of the
promoted database (make DESIGN=psync32 routed-picture in the clean
checkout) is runs/psync32_pass3_routed.png. runs/signoff.csv holds
this run's --record figures.

Open
----

- The ECO's stop rule (0.5 ns) is not met, and round 3 crashed in the
  tool. The sum stage's wire round PB is the cause; a placement that keeps
  the product unit on one side of PB, or an ECO whose estimate follows the
  way round, is the fix to try.
- Clock slew at typical: this pass has no slew step. The crossing step
  (cross5 in runs/psync32_clock_slew.rst) is in flow/psync32.mk after this
  pass and has not been routed.
- No ``signoff run --release`` was run on this database.
