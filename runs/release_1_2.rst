Release 1.2
===========

Release 1.2 is built from commit d3e9c73. ``make signoff`` ran from a clean
checkout of that commit into an empty build folder at 12 threads, with
nothing pulled into the tree or touched while it ran (19:23:39 to 23:59:23
UTC, 4 h 36 min for the whole target, exit status 0; the base's release
run shared the machine from 22:52, see below). Both of its sign-off runs
passed:

- base (signoff/psync.toml, ``signoff run --record -j 12``, --out
  build/signoff/psync): SIGNOFF PASS, 29 checks passed (frozen, rebuilt,
  levels, faults and record not applicable);
- release 1.2, the clip ECO on the base's final database
  (signoff/psync_clip.toml, ``signoff run --record -j 12``, --out
  build/signoff/psync_clip): SIGNOFF PASS, 30 checks passed (rebuilt,
  levels, faults and record not applicable).

Every own check of the target passed on both databases (views, scan flush,
clones, clock report, stage report, view check, four-state check, spare
report; for the base also gate duty, power tables and hold cells; for the
ECO the integration figures and its power table). Neither record run
changed runs/signoff.csv, since their figures equal the development pass's
recorded below. On the same databases, in the same tree, ``signoff run
--release`` then gave:

- base: SIGNOFF PASS, 30 checks passed, record 18 of 18, goals 8 of 8
  (--out build/signoff/psync_release, ``-j 3`` beside the target's ECO
  stage, 22:52 to 23:44, 52 min);
- release 1.2: SIGNOFF PASS, 31 checks passed, frozen 9 of 9, record 18
  of 18, goals 12 of 12 (--out build/signoff/psync_clip_release, ``-j 12``,
  00:01 to 00:35, 33 min).

Power by class at the workload (sign-off's power check, typical corner,
mode func, activity of the whole workload run on each final netlist):

=================== ============ ============ ===============================
class               base mW      ECO mW       note
=================== ============ ============ ===============================
clock network       4.200        4.201
registers           2.597        2.598
logic               0.521        0.521
macros              0.079        0.079
internal/switching  4.975/2.408  4.975/2.409
leakage             0.014        0.014
total               7.397        7.398        goal 12.0 mW; release 1.1 6.53
=================== ============ ============ ===============================

The power tables of the pass (make power-table; base 7.469 mW, ECO 7.470
mW, estimates of the same workload) give the spare cells 0.306 mW in both,
4.1% of the total, and agree class by class to the printed 0.001 mW: the patch runs on spares
that the base already holds and clocks.

The pass rebuilt the development pass's databases bit for bit: the clock
tree database (md5 467cedc3) and the ECO's final database and DEF (md5
6df013de and 78f66118) equal those of the development tree, so every figure
of the development pass below is also the release's.

Stage times of the release pass (12 threads, from the flow's log files):

=============================== ========= ===================================
stage                           time      result
=============================== ========= ===================================
synthesis, floorplan            1:14/0:50 43,629 cells
placement, spares, stitching    13:09     36 spare groups, 8 chains
clock tree and repair           3:42      setup +0.171 ns, hold +0.100 ns
global route                    11:26     no overflow; setup -0.258 ns
detailed route                  49:30     0 violations
fill, finish report, GDS        7:04      setup -1.132 ns, hold -0.062 ns
timing ECO round 1              30:23     setup -0.103 ns, hold -0.036 ns
timing ECO round 2              23:05     setup +0.488 ns, hold -0.065 ns
timing ECO round 3              14:52     +0.573 ns, hold +0.087 ns: met
ECO report and GDS              5:32
base views, own checks,         51:07     SIGNOFF PASS, 29 checks
sign-off, power tables
clip synthesis and taps         2:01
clip ECO (flow/clip_eco.tcl)    7:27      17 patch cells, 2 repeaters,
                                          1 delay cell, 62 nets changed
new-path report, final report,  7:48
GDS
ECO views, own checks,          46:28     SIGNOFF PASS, 30 checks
sign-off, integration, power
=============================== ========= ===================================

Development pass
----------------

The development pass built the same base and ECO before the release. The
base flow ran in the development tree at 12 threads with the inputs of
commit a6873ad (later commits change no file that the base flow reads):
placement from 13:18:53 UTC, the timing ECO met at 15:49, 2 h 30 min, with
synthesis and floorplan from a first start at 13:01 that stopped in the
placement check on 1,152 unconnected supply pins of the dont_touch spares
(global_connect skips dont_touch cells; flow/spares.tcl now connects them
first). ``make signoff-base`` (views, own checks, ``signoff run --record``
at ``-j 6``) then ran beside the first ECO attempt.

Spare cells
-----------

flow/spares.tcl places 36 groups after global placement and before scan
stitching: 29 on a 300 um grid over the standard-cell area (11 grid points
fall on macros or their 40 um halo and are dropped) and one at the median
of each of seven units (register file, AHB slave, sequencer, product unit,
metric unit, survivor list, result unit). Each group has the planned mix of
14 cells and 4 tie cells, since a tie net may drive at most 8 inputs. The
gates and ties are dont_touch; the flops are not, because a dont_touch flop
stops the tree builder.

=========================== ======= ===============================
cell                        spares  note
=========================== ======= ===============================
sg13g2_sdfrbp_1             72      clk_core, clk_ahb at the AHB slave;
                                    on the eight scan chains
sg13g2_nand2_1, nor2_1,     72 each
inv_1
sg13g2_mux2_1, xor2_1,      36 each
a21oi_1, o21ai_1, buf_2,
dlygate4sd3_1
tie cells (tiehi, tielo)    144     RESET_B and NAND inputs high,
                                    the rest low
=========================== ======= ===============================

The 504 spares and 144 ties take 10,190 um2, 1.3% of the base's cell area
(760,758 um2), and are 1.2% of the 43,629 cells after synthesis
(build/checks/base/spares.rst of scripts/spare_report.tcl lists every
group with its place). The scan chains hold 4,767 flops, 72 more than
release 1.1, balanced at 596 and 595.

Base against release 1.1
------------------------

Sign-off record run of the base (build/signoff/psync): SIGNOFF PASS, 29
checks passed (frozen, rebuilt, levels, faults and record not applicable).
Release 1.1 figures are from its release pass (runs/release_1_1.rst).

============================ ============== ============== =====================
figure                       release 1.1    base of 1.2    note
============================ ============== ============== =====================
setup, func slow             +0.527 ns      +0.571 ns      scan_in[0] to a SCD
hold, func fast              +0.088 ns      +0.087 ns      sb0 din to the macro
hold (removal), shift fast   +0.048 ns      +0.014 ns      rst_core_n to
                                                           u_core_reset.sync_q
setup func typ / fast        +2.003/+2.816  +2.044/+2.835
hold func slow / typ         +0.290/+0.167  +0.262/+0.156
hold shift slow / typ        +0.241/+0.117  +0.127/+0.053
power at the workload        6.53 mW        7.40 mW        goal 12.0 mW
clock network / registers    3.65 / 2.29    4.20 / 2.60    sign-off classes
cell area                    748,037 um2    760,758 um2
clk_core insertion slow      3,139 ps       3,151 ps       sign-off mean
skew among flops slow/fast   1,394/627 ps   1,214/557 ps   make clock-report
port_skew                    0.290 ns       0.338 ns       limit 0.5 ns
clock slew                   109 ps         100 ps         limit 150 ps
IR drop                      0.050%         0.060%         limit 3%
hold cells at the tree       1,300          1,259          make hold-cells
wire length                  4.08 m         4.22 m
============================ ============== ============== =====================

The power table of the base (make power-table on the final database with
the sign-off run's activity and parasitics, 7.47 mW) gives the spare cells
0.306 mW, all of it in the 72 spare flops' own clock pins, and the
every-cycle part of the tree grows from 288 cells and 3.06 mW to 354 cells
and 3.64 mW. The spares thus cost about 0.9 mW against the plan's 0.35 mW,
most of it in the free-clock leaves that now reach 72 more sinks spread
over the die. The removal slack of the core reset synchronizer in shift
mode at fast is down to 14 ps; it is met, and it is the one figure of the
base that is thin.

Own checks on the base, all passing (make signoff-base): scan flush of 8
chains, 4,767 flops and the lockup latch; 1,203 registers at most 8 lanes,
35 copies; clock report at both corners; stage report (correlation spread
2.537 ns, metric 3.121 ns, limit 4.0 ns); views and their check at slow and
fast; four-state check on the view netlist; spare report.

Stage times of the base (12 threads, the machine shared with the mock ECO
trials until 14:40):

=============================== ========= ===================================
stage                           time      result
=============================== ========= ===================================
synthesis, floorplan            0:44/0:27 43,629 cells, same netlist as 1.1
placement, spares, stitching    10:01     check_placed: 0 misses
clock tree and repair           2:47      setup +0.171 ns, hold +0.100 ns
global route                    9:49      no overflow; setup -0.258 ns
detailed route                  50:43     0 violations after 2 antenna rounds
finish                          ~6        setup -1.132 ns, hold -0.062 ns
timing ECO round 1              25:10     651 cells added, 46 resized;
                                          setup -0.103 ns, hold -0.036 ns
timing ECO round 2              21:13     125 added, 11 resized; +0.488 ns
timing ECO round 3              18:01     109 added; +0.573 ns, hold
                                          +0.087 ns: met
ECO report and GDS              6:14
views, own checks, sign-off     49:51     SIGNOFF PASS (-j 6)
=============================== ========= ===================================

The clip ECO
------------

The gate-level patch (eco/clip_gates.v) has 4 sdfrbp_1, 4 nor2_1, 3
a21oi_1, 2 nand2_1, 2 inv_1 and 2 mux2_1 on 15 tap nets of the base, each
proved by scripts/eco_taps.py on the base's synthesized netlist together
with the patch's flop inputs and read-data outputs. flow/clip_eco.tcl maps
each patch cell onto a free spare of its type, joins each tap at the net of
its buffer tree nearest the load that has room under the fanout limit (or
moves one load of a full net behind a spare buffer), adds spare buffers
every 400 um, checks hold at fast on placement estimates and puts a spare
delay cell where it is short, and reroutes the changed nets incrementally.
It then writes flow variant clip, whose final report and GDS are the flow's
own steps. Four attempts ran on the base's final database; the fourth is
kept (commit e030098).

Attempt 1 (commit 5ae8911, 8 threads) put each unit's patch cells into its
own spare group: 17 patch cells, 12 repeaters, 74 nets changed, 0 router
violations, 1 antenna net. Its sign-off record run got SIGNOFF FAIL, 29
checks passed, on antenna alone: ``1 nets break an antenna rule:
drain_valid on Metal4 at u_metric.u_gate1.u_cell/GATE (ratio 203.47, at
most 200.00)``. Frozen (9 of 9), equiv against the resynthesized patched
RTL, rtl, goals 12 of 12, slack 42 of 42, DRC and LVS passed. The patch's
inverter of drain_valid stood in the metric unit's group, 460 um from the
net's driver, and the base net took the whole stub.

Attempt 2 (commit b94498d) put a spare buffer next to the driver of every
tap more than 150 um from its load, and let a repeater be any free buffer
that brings the wire nearer its load. The ECO stage failed on 4 antenna
nets: drain_valid unchanged, since the buffers near its driver went to the
prod_load and pass_first taps first; two repeater nets of about 300 and
540 um into the small input of a spare buffer (ratios 210.52 and 286.08);
and u_sequencer.plan_lane_q[27], a base net that the router rebuilt
(475.23).

Attempt 3 (not committed) kept repeaters within reach, with a spare delay
cell as second choice, and tried repair_antennas -jumper_only. Its mapping
stopped before routing: no spare buffer or delay cell within 400 um between
the product unit and the register file, since three wires of about 1 mm
(prod_load and pass_first from the sequencer to the product unit, the
product capture to the register file) crossed the same row of groups, each
of which has one buf_2 and one delay cell. On attempt 1's routed database,
repair_antennas -jumper_only with a new detailed_route left drain_valid as
it was.

Attempt 4 (commit e030098, 12 threads) maps each patch cell onto the free
spare nearest the taps and the already placed patch cells on its nets. The
gates that read the load enable and the pass flag then stand next to the
sequencer, so only the product's saturation crosses the die, and the
drain_valid inverter stands about 110 um from its driver. 17 patch cells, 2 split
buffers, 2 repeaters and 1 hold delay cell on spares (22 spares in use), 62
nets changed; the ECO took 10 min to a routed database with 0 router
violations and 0 antenna nets. New paths on the extracted ECO
(flow/clip_report.tcl, scan controls held):

=============================== ======== ======== ======== ========
endpoint (spare)                setup    setup    hold     hold
                                slow     fast     slow     fast
=============================== ======== ======== ======== ========
product capture (x4y2)          +3.184   +7.229   +1.356   +0.448
metric capture (metric group)   +0.705   +6.507   +2.170   +0.709
prod_clipped sticky (regs)      +5.217   +8.129   +1.305   +0.410
acc_clipped sticky (regs)       +5.533   +8.264   +1.155   +0.378
u_regs read data bit 4 D        +1.168   +6.566   +1.535   +0.522
u_regs read data bit 5 D        +1.225   +6.602   +1.022   +0.301
=============================== ======== ======== ======== ========

Its sign-off record run (signoff/psync_clip.toml, ``-j 12``, --out
build/signoff/psync_clip): SIGNOFF PASS, 30 checks passed
(rebuilt, levels, faults and record not applicable). Frozen: cells added
0, removed 0, resized 0, moved 0; 76 nets rerouted; ports, pins,
pin order, outline, base layers and TopMetal1, TopVia1, TopMetal2 and
TopVia2 unchanged. The equivalence check proves the ECO's netlist against the
resynthesized patched RTL.

============ ======= ==================== ====================
mode         corner  setup base / ECO     hold base / ECO
============ ======= ==================== ====================
func         slow    +0.571 / +0.555      +0.262 / +0.263
func         typ     +2.044 / +2.044      +0.156 / +0.157
func         fast    +2.835 / +2.836      +0.087 / +0.087
shift        slow    +17.420 / +17.420    +0.127 / +0.129
shift        typ     +17.989 / +17.989    +0.053 / +0.054
shift        fast    +18.307 / +18.307    +0.014 / +0.015
============ ======= ==================== ====================

Power at the workload is 7.40 mW against the base's 7.40 mW (clock
network 4.20, registers 2.60, logic 0.52, macros 0.08 mW);
port skew 0.337 ns, clock slew 100 ps, IR drop 0.059%.

Masks (make layer-changes, the ECO's DEF against the base's; elements are
wire segments and vias of nets):

=========== ========== ======= =======
layer       elements   removed added
=========== ========== ======= =======
Metal1            5754       3      11
Via1            166855      71     112
Metal2          259164     333     369
Via2            150768     152     275
Metal3          116095     141     337
Via3             31214      20     112
Metal4           24950      15     107
Via4             26268       0      36
Metal5           16767       0      26
TopVia1           7742       0       0
TopMetal1           63       0       0
=========== ========== ======= =======

The patch changes nine masks (Metal1 to Metal5, Via1 to Via4) on 76 nets;
on Metal5 and Via4 it only adds. runs/spares.png shows the groups, the 22
spares in use and their nets, and runs/spares.rst lists every connection.
The own checks on the ECO's database passed (make signoff-clip): scan flush
(8 chains, 4,767 flops, the four used spare flops still on their chains),
clones (1,203 registers, 35 copies), clock report, stage report, views and
their check against the ECO's own database, four-state check, spare report.

The spare mix held for this patch only because its gates stand next to
their taps. One buf_2 and one delay cell a group leave little for a patch
with several long wires, so a later base should carry more buffers.

Records
-------

The worst setup and hold paths of the base's sign-off run are excerpted in
runs/worst_paths_base_1_2.rst, and those of the ECO's in
runs/worst_paths_clip_1_2.rst, both from the development pass's runs, on
the databases that the release pass rebuilt bit for bit; the release pass's
sign-off runs report the same worst slacks. runs/signoff.csv holds both
configurations' figures, which both passes' record runs left unchanged. make clip-bench-bad ran on
the patches of eco/ as they stand since commit 70a8671: the patched RTL
passes all 12 runs, and each of the 9 deliberate bugs is caught
(prod_first_load and read_next_value by test=clip alone); it is not part
of make signoff and did not run in the release pass.
