Release 2.1: psync32 with the core reset at the SRAM pin registers
===================================================================

Release 2.1 is psync32, the 32-lane derivative, with release 1.3's core
reset: the core takes rst_core_n as data through u_core_sync, so that every
input of the SRAM wrappers' pin registers changes only at a clk_core edge
(design review S4). Its flow is release 2.0's with the timing ECO fixes of
release 1.3 (logic loads only in the fanout count, one buffer per net and
pass) and a new clock slew stage on the routed database (flow/clock_slew.tcl,
design review CT31 to CT36).

How it ran
----------

- ``git clone`` of commit e84dbfd into /work/p32, build linked to an empty
  /var/cache/psync-p32, ``make psync32-signoff NUM_CORES=12`` from 16:55
  UTC. The flow reached the end of its timing ECO at 18:04 (1 h 09 min).
- The timing ECO ran its six rounds and none met the stop rule of +0.5 ns
  setup: rounds 2 to 6 ended at +0.450, +0.377, +0.450, +0.377 and +0.450
  ns, with every electrical pin clean from round 3 on, so the stage failed
  as it is written to. In rounds 3 to 6 each repair sizes the same path,
  into u_regs.acc_rdata[19]/D, to +0.50 ns on its estimates (round 5's
  repair table ends at +0.502 ns there), and each reroute gives +0.377 or
  +0.450 ns in turn.
- ``make DESIGN=psync32 eco-promote ECO_ROUND=4`` made round 4 the variant
  eco (setup +0.450 ns, hold +0.100 ns at fast, no electrical pin, 0
  router violations, 0 antenna nets), and ``make -o eco DESIGN=psync32
  NUM_CORES=12 signoff-psync32`` ran the sign-off target on it at e84dbfd
  (18:05 to 18:28): SIGNOFF OPEN, 28 checks passed, clocks open with 9 of
  6,527 clock pins over 150 ps at typical (worst 271.43 ps at
  scan_lockup_0/GATE_N), every own check passing.
- The clock slew stage (commit a9e31b5) then ran on round 4's database in
  the same tree, and ``make -o eco DESIGN=psync32 NUM_CORES=9
  signoff-psync32`` at a9e31b5 ran the target on its result from 19:05:
  clocks passed every slew item, and failed only on the pending row of the
  slew, under which nothing failed any more. The row was dropped (commit
  f0469ac), and ``make -o eco DESIGN=psync32 NUM_CORES=12 signoff-psync32``
  at f0469ac ran the target again in the same tree, 19:28 to 19:49 UTC,
  exit status 0 (see Sign-off).
- ``signoff run signoff/psync32.toml --release -j 12 --out
  build/signoff/psync32_release`` then ran on the same database in the
  same tree from 19:49 UTC (see Release run).

Stage times
-----------

================================= ==========
stage (12 threads)                time
================================= ==========
sources, synthesis, floorplan     about 1 min (yosys 0:42)
global placement (with skip-io)   3:12
resize, detailed placement        0:40
tree step                         2:33
global route                      3:36
detailed route and antennas       18:26
fill, final report, GDS           2:52
ECO rounds 1 to 6                 about 10, 7, 6, 4, 4 and 4 min
clock slew stage (6 threads)      16 min with its final report and GDS
================================= ==========

Figures
-------

Setup at slow and hold are the flow's figures (placement parasitics at the
tree step, global routes after it, extraction from the routed database on).

=============================== ================= =================
figure                          release 2.0       release 2.1
=============================== ================= =================
tree step setup / hold ns       +0.210 / +0.099   +0.040 / +0.096
hold cells at the tree step     994               944
global route setup ns           -0.011            +0.047
global route hold ns (fast)     -0.061            +0.042
global route overflow           0                 0
routed setup ns                 -0.136            -0.460
routed hold ns (fast / slow)    -0.106 / -0.055   +0.036 / +0.201
routed slew / cap / fanout pins 29 / 47 / 70      5 / 32 / 0
ECO round 1 after               +0.174            +0.368
ECO last round after            +0.481 (round 3)  +0.450 (round 4)
hold after the ECO ns (fast)    +0.066            +0.100
=============================== ================= =================

The routed pins are the ECO's count before round 1 (within 0.5% of the
slew and capacitance limits, over the fanout limit of 8 counting logic
loads, both corners). Round 1 added 256 cells and resized 19, rounds 2 to
4 added 34, 5 and 2.

Clock slew stage
----------------

On round 4's database, with the timing ECO's extraction at typical, 26
clock pins on 11 nets were over the stage's target of 130 ps, 9 of them
over sign-off's 150 ps. Each net got one sg13g2_buf_8:

============================================= ======= ====== ===========
net                                           worst   sinks  buffer from
                                              ps      moved  its driver
============================================= ======= ====== ===========
clknet_4_12_0_clk_ahb (scan lockup latch)     272.2   1 of 7 578 um
clknet_3_4_0_u_energy.u_gate_energy.gclk      196.7   1 of 6 560 um
clk_ahb (port net)                            160.7   2 of 2 at the pin
clknet_4_0__leaf_u_table...gclk_regs          153.1   4 of 7 393 um
clkgate_buf_1_net (PB's gate)                 151.7   2 of 2 129 um
clknet_4_15__leaf_u_regs.result_clk           147.5   1 of 4 326 um
u_buffer.u_gate_sb1.gclk                      146.6   1 of 2 26 um
clknet_2_0_1_u_energy.u_gate_energy.gclk      145.2   1 of 3 562 um
u_buffer.u_gate_sb0.gclk                      145.0   1 of 2 24 um
u_metric_store.store_clk                      136.9   1 of 2 7 um
clknet_3_5_0_u_energy.u_gate_energy.gclk      130.4   2 of 6 424 um
============================================= ======= ====== ===========

The reroute changed 22 nets, the antenna repair added 6 diodes, and the
router ended with 0 violations and 0 antenna nets. In a session of its own
on the result (typical views, the stage's extraction) the slowest clock pin
is 143.3 ps, clkbuf_leaf_43_u_energy.u_gate_energy.gclk/A. The clock report
at slow gives 587 ps of skew among clk_core flops (585 ps before the stage)
and the SRAM leads of design review CT12.

Sign-off
--------

``signoff run signoff/psync32.toml --record -j 12`` (--out
build/signoff/psync32) in ``make -o eco DESIGN=psync32 signoff-psync32`` at
commit f0469ac, on the clock slew stage's database: ``SIGNOFF PASS
psync32: 29 passed; not applicable: frozen, rebuilt, levels, faults,
record``. lock, design, size, structure, bench, coverage, mutants (28 of
30, 17 of 20), gatesim, equiv, rtl, crossings, placement, macros, grid,
routing, antenna, power, ir, drc, lvs, corners, parasitics, slack,
electrical, sdc, constrained, clocks (16 of 16), exceptions and goals (10
of 10, the frozen outline included) pass. The run wrote its 16 figures to
runs/signoff.csv.

=============================== ===================================
figure                          release 2.1
=============================== ===================================
setup (func, slow)              +0.458 ns
hold (func and shift, fast)     +0.075 ns
clock slew at typical           104.39 ps at worst, 0 of 6,527 clock
                                pins over 150 ps
clk_core skew (slow)            588 ps
port skew                       0.342 ns
power at the workload           7.554 mW (clock network 4.343 mW)
static IR drop                  0.038%
cells after synthesis           95,007 (45,147 logic, 6,327 registers)
cell area                       994,796 um2
wire length                     4.93 m
hold cells at the tree step     944
=============================== ===================================

Own checks of the target, all PASS: scan flush (8 chains, 6,526 flops and
1 lockup latch shifted in shift mode), clones (2,381 registers drive lane
loads, at most 8 lanes each, 113 copies; runs/psync32_2_1_clones.rst),
clock report at slow and fast (every SRAM clock pin reached, with the SRAM
leads of design review CT12), stage report (correlation path 2.392 ns over
the stages after the SRAM read, 2.817 ns with the reads; metric path 2.105
ns; limit 4.0 ns; runs/psync32_2_1_stages.rst), views check (LEF, slow and
fast Liberty against the flat block, within 0.04 ns on every compared
port), four-state check on the views' netlist (HREADY from a default
slave), spare report (43 groups, 688 spares and 172 tie cells, 13,263 um2,
none in use). The power table (make power-table with the sign-off run's
activity and parasitics) gives 7.627 mW, with the spare cells at 0.367 mW.

Release run
-----------

``signoff run signoff/psync32.toml --release -j 12 --out
build/signoff/psync32_release``, on the same database in the same tree,
19:49 to 20:03 UTC: ``SIGNOFF PASS psync32: 30 passed; not applicable:
frozen, rebuilt, levels, faults``, with record 18 of 18 and goals 10 of
10.

The routed layout is runs/psync32_2_1_routed.png.

Not done
--------

- The timing ECO does not meet its own stop rule on psync32: the path into
  u_regs.acc_rdata[19] alternates between +0.377 and +0.450 ns, so a clean
  checkout's ``make psync32-signoff`` stops after six rounds and needs
  ``make eco-promote`` before its sign-off target.
- The clock slew stage buffers each net once; a net that stays over the
  target after it would need another run of the stage by hand.
