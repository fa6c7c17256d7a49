Release 1.4
===========

Release 1.4 is psync at 16 lanes with the AHB slave's reset rule of commit
6fd747a: a data phase that the slave owns while rst_ahb_n is low is answered
with the two-cycle ERROR inside the reset, from two flops without reset
(reset_resp_q, reset_ready_q) that load only while the reset is asserted,
so a master that holds no transfer gets no ERROR after the release
(psync specification, Clocks and resets; design review S5). The rest of the
function is release 1.3's, and the clip flags are added, as before, by the
metal-only ECO on the base's final database.

Function
--------

At commit 6fd747a, with the testbench of the lock that checks for an ERROR
with no transfer of the master's in its data phase:

* ``signoff run signoff/psync.toml --only lock,design,bench``: 15 of 15 bench
  items pass at 16 lanes; the same with signoff/psync32.toml passes 16 of 16
  at 32 lanes, and with signoff/psync_clip.toml 16 of 16 on the patched RTL.
* On the RTL of commit 3254e5e (release 1.3's) the same bench fails all
  eleven runs on that check, first at 612.3 ns (``ERROR response with no
  transfer of the master's in the data phase``).
* ``make xcheck-tied`` (HREADY tied to HREADYOUT, the data phase flop and the
  two new flops forced to 0, then to 1, the rest unknown): XCHECK PASS in
  both; ``make xcheck`` and ``make xcheck-bad`` as before.
* ``signoff run --only coverage,mutants``: 99.8% of lines, 98.6% of
  branches, mutants 28 of 30 and 16 of 20.
* The synthesized netlist written without attributes has sha256 9c42c100
  (flow/psync.netlist.sha256, ``make netlist-hash``).

Base flow
---------

``make eco NUM_CORES=7`` from a clean clone of commit 6fd747a into an empty
build folder, from 21:41:47 UTC, beside psync32's run at 8 threads.

=============================== ========= ===================================
stage                           time      result
=============================== ========= ===================================
synthesis, floorplan            0:25/0:16
placement, spares, stitching    4:09      8 chains, 4,771 flops, 1 lockup
                                          latch
clock tree and repair           1:23      setup +0.186 ns, hold +0.100 ns
                                          (func, fast)
global route                    3:51      no overflow, 5.18 m; setup
                                          -0.094 ns, hold -0.000 ns
detailed route                  23:14     0 violations, 4.38 m
fill, finish report             2:40      setup -2.011 ns, hold -0.152 ns
=============================== ========= ===================================

The finish report ended at 22:18, 36 min after the start.

Timing ECO
----------

Each round repairs on extracted parasitics, reroutes, extracts again and
applies the stop rule (setup at least 0.5 ns at slow, hold met, no slew,
capacitance or fanout pin over its limit, no router violation or antenna).

======= ============ ============ ======== ===== ===== ======= ======= =========
round   estimate ns  setup ns     hold ns  slew  cap   added   resized ended
======= ============ ============ ======== ===== ===== ======= ======= =========
1       +0.543       -1.075       -0.047   22    22    642     57      22:31:38
2       +0.398       -0.243       -0.031   0     0     87      8       22:39:57
3       +0.561       +0.230       -0.042   0     1     52      6       22:50:48
4       +0.574       +0.482       +0.053   0     1     12      1       22:58:30
5       +0.574       +0.574       -0.017   0     0     7       1       23:03:13
6       +0.574       +0.574       -0.001   0     0     3       0       23:07:49
7       +0.574       +0.574       +0.048   0     0     4       0       23:50:59
======= ============ ============ ======== ===== ===== ======= ======= =========

Hold is at fast; every round ended with 0 router violations, no antenna net
and no fanout pin over 8 logic loads. The stage then allowed six rounds and
stopped (``eco: FAIL: figures not met after 6 rounds``): rounds 5 and 6 met
setup and every electrical figure and missed hold by 17 and 1 ps, on
u_buffer.u_pb.addr_q[1]/D and then addr_q[6]/SCD, each reroute moving the
path. Round 4 was promoted first (``make eco-promote ECO_ROUND=4``), and
``make -o eco signoff-base`` on it read SIGNOFF FAIL on electrical alone
(28 checks passed): u_buffer.u_sb1.din_q[7]/Q at 351.2 fF against 300 at
slow, the capacitance pin that the round's own figures counted.

Commit 02f3f82 lets psync's ECO take eight rounds and adds ECO_RESUME, which
keeps rounds whose results are there and whose decision is not met. ``make
eco ECO_RESUME=6 NUM_CORES=7`` at commit 4fb02ea, from 23:43:31, kept rounds
1 to 6 and ran round 7, which met the stop rule (``eco_decide: met: setup
0.574 ns, hold 0.048 ns (fast) 0.145 ns (slow)``) and became the variant
eco. A clean checkout's ``make signoff`` runs rounds 1 to 8 in one stage; it
was not run so here, and rounds 1 to 6 were not run a second time.

Base sign-off
-------------

``make -o eco signoff-base NUM_CORES=4`` at commit 4fb02ea, beside the clip
ECO, ended 00:18:37: SIGNOFF PASS, 29 checks passed (frozen, rebuilt,
levels, faults and record not applicable). Every own check of the target
passed: views and their check, scan flush (8 chains, 4,771 flops and the
lockup latch), clones (1,185 registers, at most 8 lanes, 35 copies), clock
report at both corners, stage report (2.918 ns over the six stages after
the SRAM read, limit 4.0 ns), four-state check on the view netlist, spare
report, gate duty, power tables and hold cells. Release 1.3's figures are
from its base (runs/release_1_3.rst).

============================ ============== ============== =====================
figure                       base of 1.3    base of 1.4    note
============================ ============== ============== =====================
setup, func slow             +0.520 ns      +0.574 ns
hold, func fast              +0.067 ns      +0.048 ns
hold, shift fast             +0.086 ns      +0.069 ns
setup func typ / fast        +2.041/+2.813  +2.055/+2.866
power at the workload        7.37 mW        7.27 mW        goal 12.0 mW
clock network / registers    4.15 / 2.60    4.06 / 2.61    sign-off classes
cell area                    765,827 um2    759,889 um2
cells after synthesis        43,413         43,491
clk_core insertion slow      3,240 ps       3,237 ps       sign-off mean
skew among flops slow        981 ps         1,237 ps       make clock-report
port_skew                    0.291 ns       0.302 ns       limit 0.5 ns
clock slew                   94 ps          97 ps          limit 150 ps
IR drop                      0.051%         0.048%         limit 3%
wire length                  4.29 m         4.39 m
mutants (all / control)      28/30, 16/20   28/30, 16/20   limit 26/30, 14/20
============================ ============== ============== =====================

The worst paths are in runs/worst_paths_base_1_4.rst.

Clip ECO
--------

``make -o eco signoff-clip NUM_CORES=3`` on round 4, at commit 6fd747a,
failed in the clip stage's own report (``clip_report: FAIL``):
metric_capture went to spare_x4y2_sdfrbp_1_1 (1385 758 um), between its D
gate and its Q loads, 575 um from its D gate metric_gate_1
(spare_x5y1_a21oi_1_0, 1673 471 um), which drove the wire with a tap
arriving at 11.65 ns, and the new path read -0.920 ns at slow. Commit
4fb02ea places a spare flop by the points of its D net alone once any is
known.

On the release's base, ``make -o eco signoff-clip NUM_CORES=3`` at commit
4fb02ea (the clip stage in the same tree, then the target) ended 00:41:04.
The stage mapped 18 patch cells, 5 repeaters and no delay cell onto spares
and changed 70 nets (metric_capture on spare_x5y1_sdfrbp_1_0 at 1665 459
um); its first route left 3 nets over the antenna rule, and antenna round 1
took net18999 and two scan nets of spare flops up to Metal3 only: 0 router
violations, 0 antenna nets. The clip report: new paths at +0.529 ns setup
and +0.191 ns hold at worst; design setup +0.359 ns at slow.

Sign-off: ``SIGNOFF PASS psync_clip: 30 passed; not applicable: rebuilt,
levels, faults, record``. antenna 1 of 1, frozen 9 of 9 (no cell added,
removed, moved or resized), goals 12 of 12; setup +0.359 ns, hold +0.048
ns (func, fast) and +0.069 ns (shift, fast), power 7.270 mW, clock slew
97.4 ps, port skew 0.302 ns, IR drop 0.048%, drc 0, lvs, equiv, gatesim,
rtl and mutants (28 of 30, 17 of 20) pass. Every own check of the target
passed on the clip database (views, scan flush, clones, clock report,
stage report, view check, four-state check, spare report, integration
figures, power table: 7.343 mW, the spare cells at 0.306 mW).

The worst setup path of the clip database runs from
u_sequencer.drain_select[5] through its fanout buffer (175.7 fF on the
register's Q) to u_metric.a_q_q[3] (runs/worst_paths_clip_1_4.rst); the base
reads +0.574 ns on its own worst path.

Release runs
------------

On the same databases, in the same tree at commit 4fb02ea, ``signoff run
--release`` then gave, both at ``-j 4`` beside psync32's sign-off target,
00:53 to 01:13 UTC:

- base (signoff/psync.toml, --out build/signoff/psync_release): SIGNOFF
  PASS, 30 checks passed (frozen, rebuilt, levels and faults not
  applicable), record 18 of 18, goals 8 of 8.
- release 1.4, the clip ECO on the base (signoff/psync_clip.toml, --out
  build/signoff/psync_clip_release): SIGNOFF PASS, 31 checks passed
  (rebuilt, levels and faults not applicable), frozen 9 of 9, record 18 of
  18, goals 12 of 12.

The routed layout of the clip database is runs/release_1_4_routed.png.

Release 1.4 is therefore signed off with its clip flags: the base from
commit 6fd747a with the timing ECO of 4fb02ea (round 7), and the clip ECO of
commit 4fb02ea on it.
