Release 2.2: psync32 with the AHB reset ERROR inside the reset
==============================================================

Release 2.2 is psync32, the 32-lane derivative, with release 1.4's AHB
slave: a data phase that the slave owns while rst_ahb_n is low is answered
with the two-cycle ERROR inside the reset (commit 6fd747a; psync
specification, Clocks and resets; design review S5). Its flow is release
2.1's, with the clock slew stage extended by commits 4fbffb1, e1b168e and
f5d7fec (design review CT37 to CT39).

How it ran
----------

- ``git clone`` of commit 6fd747a into /work/r22, build linked to an empty
  /var/cache/psync-r22, ``make psync32-signoff NUM_CORES=8`` from 21:41:47
  UTC, beside psync's run at 7 threads. The flow reached the end of its
  timing ECO at 23:10:59 (1 h 29 min).
- The timing ECO ran its six rounds and none met the stop rule. Setup ended
  at +0.011, +0.057, +0.274, +0.291, +0.274 and +0.296 ns, and every round
  counted 2 fanout pins: the clk_ahb tree's root clkbuf_0_clk_ahb drives
  its 16 level buffers itself at both corners. On this placement the
  clk_ahb register sinks lie within 160 um of each other (1,493 to 1,654 um
  by 1,510 to 1,646 um), the builder's level segments are too short to
  buffer, and the tree step splits wide buffers of clk_core only; the ECO
  leaves clock nets to the tree.
- ``make DESIGN=psync32 eco-promote ECO_ROUND=6`` at commit 4fbffb1 made
  round 6 the variant eco (setup +0.296 ns, hold +0.075 ns at fast, 0
  router violations, 0 antenna nets). The clock slew stage of 4fbffb1
  splits clock buffers over the fanout limit of 8 on their input net and
  gives far sinks one buffer per group; ``make -o eco DESIGN=psync32
  NUM_CORES=8 signoff-psync32`` at 4fbffb1 ran it and the sign-off target
  (23:24 to 23:57): SIGNOFF FAIL on parasitics alone, 28 checks passed
  (clocks, electrical, slack, lvs and drc among them), with
  spare_x5y3_low_2 at no or partial parasitics at every corner.
- That net's wire, from the base's detailed route, has a Metal2 path that
  ends, rather than starts, on the via stack at its tie cell's pin, and the
  extraction leaves that path and the four pins below it apart from the
  driver; LVS passes. Routed again on its guides, and again with Metal2 as
  its top layer, it came out the same (scratch runs of the stage). Commit
  e1b168e gives those four pins a tie cell of their own
  (CLOCK_SLEW_TIE_SPLIT). ``make -o eco DESIGN=psync32 NUM_CORES=7
  signoff-psync32`` at e1b168e ran the stage and the target again in the
  same tree from 00:56:23: SIGNOFF PASS, 29 checks, and ``signoff run
  --release`` on it SIGNOFF PASS, 30 checks; its spare report read 2
  spares in use, the two on the new tie net, which did not follow the
  spare groups' names.
- Commit f5d7fec names the new tie cell and net as the group's next
  (spare_x5y3_tielo_3 on spare_x5y3_low_3), and ``make -o eco
  DESIGN=psync32 NUM_CORES=12 signoff-psync32`` at f5d7fec ran the stage
  and the target again in the same tree, 01:43 to 02:11 UTC (see
  Sign-off); ``signoff run signoff/psync32.toml --release -j 12 --out
  build/signoff/psync32_release`` then ran on the same database in the
  same tree (see Release run).

Stage times
-----------

================================= ==========
stage (8 threads)                 time
================================= ==========
synthesis, floorplan              0:33 / 0:11
global placement (with skip-io)   3:22
resize, detailed placement        0:35
tree step                         2:04
global route                      3:30
detailed route and antennas       26:36
fill, final report, GDS           2:55
ECO rounds 1 to 6                 about 13, 9, 9, 5, 6 and 5 min
clock slew stage (12 threads)     7 min with its final report and GDS (4 min before them)
================================= ==========

Figures
-------

Setup at slow and hold are the flow's figures (placement parasitics at the
tree step, global routes after it, extraction from the routed database on).

=============================== ================= =================
figure                          release 2.1       release 2.2
=============================== ================= =================
tree step setup / hold ns       +0.040 / +0.096   +0.043 / +0.100
global route setup ns           +0.047            -0.863
global route hold ns (fast)     +0.042            -0.050
global route overflow           0                 0
routed setup ns                 -0.460            -0.431
routed hold ns (fast / slow)    +0.036 / +0.201   -0.057 / +0.114
routed slew / cap / fanout pins 5 / 32 / 0        15 / 37 / 2
ECO round 1 after               +0.368            +0.011
ECO last round after            +0.450 (round 4)  +0.296 (round 6)
hold after the ECO ns (fast)    +0.100            +0.075
=============================== ================= =================

At global route the setup repair reached -0.375 ns, and the antenna repair
after it (453 violations, then 355 jumpers, 380 and 30 diodes) left -0.863
ns; the routed database came out at -0.431 ns. Round 1 added 371 cells and
resized 44; rounds 2 to 4 added 22, 17 and 7, and rounds 5 and 6 none.

Clock slew stage
----------------

On round 6's database, with the timing ECO's extraction at typical, 37
clock pins on 16 nets were over the stage's target of 130 ps. The stage
put 18 sg13g2_buf_8 on them (two nets, whose far sinks lie on either side
of the driver, got one buffer per group), split three clk_ahb buffers over
8 sinks (clknet_4_0__leaf_clk_ahb with 9, the root clknet_0_clk_ahb with
17, then its twin with 9), and gave spare_x5y3_o21ai_1_0 and
spare_x5y3_dlygate4sd3_1_1 a tie cell of their own. The reroute changed 47
nets, and the router ended with 0 violations and 0 antenna nets. In a
scratch run of the same stage on the same round, a session of its own on
the result read 0 of 8,902 clock pins over 150 ps at typical (worst 143.8
ps) and no clock net over 8 sinks.

Sign-off
--------

``signoff run signoff/psync32.toml --record -j 12`` (--out
build/signoff/psync32) in ``make -o eco DESIGN=psync32 signoff-psync32`` at
commit f5d7fec, on the clock slew stage's database: ``SIGNOFF PASS
psync32: 29 passed; not applicable: frozen, rebuilt, levels, faults,
record``. lock, design, size, structure, bench, coverage, mutants (28 of
30, 17 of 20), gatesim, equiv, rtl, crossings, placement, macros, grid,
routing, antenna, power, ir, drc, lvs, corners, parasitics, slack,
electrical, sdc, constrained, clocks (16 of 16), exceptions and goals (10
of 10, the frozen outline included) pass. The run wrote its figures to
runs/signoff.csv. The figures equal those of the run at e1b168e.

=============================== =================== ===================
figure                          release 2.1         release 2.2
=============================== =================== ===================
setup (func, slow)              +0.458 ns           +0.296 ns
hold (func and shift, fast)     +0.075 ns           +0.009 ns
clock slew at typical           104.39 ps           125.81 ps, 0 of 6,527
                                                    clock pins over 150 ps
clk_core skew (slow)            588 ps              654 ps
port skew                       0.342 ns            0.245 ns
power at the workload           7.554 mW            7.554 mW (clock
                                                    network 4.318 mW)
static IR drop                  0.038%              0.041%
cells after synthesis           95,007              95,798 (45,517 logic,
                                                    6,329 registers)
cell area                       994,796 um2         1,007,119 um2
wire length                     4.93 m              5.09 m
=============================== =================== ===================

The worst setup path runs from u_ahb.acc_addr[2] to
u_regs.acc_rdata[4]; the worst hold path at fast, in both modes, is the
scan path from u_stream.count_q[6] into u_buffer.u_pb.addr_q[1]/SCD at
+0.0095 ns, whose capture clock comes later on PB's branch after the
clock slew stage buffered two of PB's clock nets
(runs/worst_paths_psync32_2_2.rst).

Own checks of the target, all PASS: scan flush (8 chains, 6,526 flops and
1 lockup latch shifted in shift mode), clones (2,395 registers drive lane
loads, at most 8 lanes each, 111 copies; runs/psync32_2_2_clones.rst),
clock report at slow and fast (every SRAM clock pin reached; at slow PB's
macro comes 2.7 ps after its earliest branch register, the metric store
leads by 79.5 ps, the symbol buffers by 336.4 and 151.2 ps and the table
banks by 274.0 to 342.3 ps), stage report (correlation path 1.909 ns over
the stages after the SRAM read, 2.738 ns with the reads; metric path 2.173
ns; limit 4.0 ns; runs/psync32_2_2_stages.rst), views check (LEF, slow and
fast Liberty against the flat block), four-state check on the views'
netlist (HREADY from a default slave), spare report (43 groups, 688 spares
and 173 tie cells, 13,270.5 um2, none in use). The power table (make
power-table with the sign-off run's activity and parasitics) gives 7.628
mW.

Release run
-----------

``signoff run signoff/psync32.toml --release -j 12 --out
build/signoff/psync32_release``, on the same database in the same tree at
commit f5d7fec, 02:11 to 02:26 UTC: ``SIGNOFF PASS psync32: 30 passed; not
applicable: frozen, rebuilt, levels, faults``, with record 18 of 18 and
goals 10 of 10. The release run on the database of e1b168e, before the
tie cell's renaming, had also read SIGNOFF PASS, 30 checks.

The routed layout is runs/psync32_2_2_routed.png.

Not done
--------

- The timing ECO does not meet its own stop rule on psync32: rounds 3 to 6
  end at +0.274 to +0.296 ns, and each counts the clk_ahb root's fanout,
  which the ECO leaves to the tree, so a clean checkout's ``make
  psync32-signoff`` stops after six rounds and needs ``make eco-promote``
  before its sign-off target. The tree step's fanout split walks clk_core
  only.
- The clock slew stage buffers each net once; a net that stays over the
  target after it would need another run of the stage by hand. Its tie
  split names the cells of this layout.
