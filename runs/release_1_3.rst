Release 1.3
===========

Release 1.3 is psync at 16 lanes with the core reset taken as data by
u_core_sync, so that every core flop, every macro clock gate and every input
of the SRAM wrappers' pin registers changes only at a clk_core edge
(psync specification, Clocks and resets; design review S4). u_core_reset
still clears at once and gates ``fwd_valid``, ``fwd_first`` and
``res_valid`` at the ports and gives the AHB side its view of the core
reset, so the ports behave as in release 1.2. The clip flags are added, as
in release 1.2, by the metal-only ECO on the base's final database.

Build
-----

The base flow ran from a clean clone of commit 37303f9 into an empty build
folder at 12 threads, from 11:54:53 UTC. Placement, tree, global route and
detailed route ended at 12:45:54 with the finish report. Three changes then
went in before the release's timing ECO, each in a commit of its own that
the base flow does not read (the base's synthesized netlist, floorplan,
placement, tree and routes are those of 37303f9):

* 222af45, clip ECO taps. The base's synthesis now splits the imaginary
  product's saturation into its negative and positive halves, as it already
  did the real one, so no net carries the inverted whole that the patch
  tapped (``eco_taps: FAIL: no tap for prod_im_saturated_n (no net with its
  signature)`` in CI). The patch takes both halves and ORs them in one more
  nor2_1 (prod_gate_4); 16 taps and 9 patch nets are proved on the
  synthesized netlist and the wrong tap is still rejected.
* 7a39252, the ECO's fanout count. On round 1 of the first ECO pass all
  21 fanout pins over 8 at fast were nets that the router's antenna repair
  had loaded with diodes (u_stream.wr_data[27]: 20 loads, 5 of them logic,
  15 sg13g2_antennanp). The ECO buffered them and the next reroute loaded
  them with diodes again. The ECO now counts logic loads only; the diodes'
  load stays under the slew and capacitance checks.
* 199369a, one buffer per net and pass. After a net's loads moved behind a
  new buffer, the net's other listed pins buffered the new buffer's net
  again. Round 3 of the second ECO pass so strung eight buf_4 next to one
  driver (psync_eco_buf_416 to 423 on net20355) and fell from +0.301 to
  -0.607 ns.

The timing ECO stage then ran again from round 1 on the base's final
database at commit 199369a.

Base flow
---------

=============================== ========= ===================================
stage                           time      result
=============================== ========= ===================================
synthesis, floorplan            0:34/0:24 netlist sha256 5e1cdc5d (make
                                          netlist-hash)
placement, spares, stitching    5:38      36 spare groups, 8 chains
clock tree and repair           1:58      setup +0.252 ns, hold +0.100 ns
                                          (func, fast)
global route                    11:35     no overflow, 5.21 m; setup
                                          -0.543 ns, hold +0.025 ns
detailed route                  26:07     0 violations, 4.34 m
fill, finish report             4:09      setup -2.656 ns, hold -0.079 ns
=============================== ========= ===================================

The routed database falls 2.1 ns below global route. Its worst path runs
from u_ahb.acc_addr[2] to u_regs.acc_rdata[23] through a nand3_1 that
drives 0.472 pF at a slew of 6.4 ns (4.64 ns of the path), and 178 slew
and 182 capacitance pins are over the ECO's margin before the ECO; the
ECO's first round buffers them.

The flow's own reports at the tree and after the finish also list
test_mode to ``res_valid`` (-2.38 ns at the tree). That path exists only in
the flow's free-scan view, where test_mode selects u_core_reset's bypass
into the new port gates; sign-off holds test_mode by case analysis, and the
flow's setup repair works in the functional view, so it changed nothing.
The SDC's exclusion of the same path to the AHB outputs does not yet name
these three ports.

Timing ECO
----------

Each round repairs on extracted parasitics, reroutes, extracts again and
applies the stop rule (setup at least 0.5 ns at slow, hold met, no slew,
capacitance or fanout pin over its limit, no router violation or antenna).

First pass (commit 37303f9's rule, stopped in round 2):

======= ============ ============ ======== ===== ===== ======= ========
round   estimate ns  setup ns     hold ns  slew  cap   fanout  antenna
======= ============ ============ ======== ===== ===== ======= ========
1       -0.145       +0.201       +0.023   4     8     42      1
======= ============ ============ ======== ===== ===== ======= ========

Second pass (fanout of logic loads, commit 7a39252, stopped in round 4):

======= ============ ============ ======== ===== ===== ======= ========
round   estimate ns  setup ns     hold ns  slew  cap   fanout  antenna
======= ============ ============ ======== ===== ===== ======= ========
1       -0.216       +0.152       +0.001   1     11    0       0
2       +0.504       +0.301       -0.038   18    15    0       0
3       +0.521       -0.607       +0.016   13    5     0       0
======= ============ ============ ======== ===== ===== ======= ========

Third pass (one buffer per net and pass, commit 199369a), the release's:

======= ============ ============ ======== ===== ===== ======= ======= =======
round   estimate ns  setup ns     hold ns  slew  cap   added   resized time
======= ============ ============ ======== ===== ===== ======= ======= =======
1       -0.061       +0.287       -0.143   1     10    973     93      22:45
2       +0.495       +0.398       -0.028   9     9     106     10      11:02
3       +0.496       -0.143       +0.067   0     2     170     3       6:14
4       +0.500       +0.337       +0.067   0     3     30      2       4:12
5       +0.530       +0.520       +0.067   0     0     5       2       3:56
======= ============ ============ ======== ===== ===== ======= ======= =======

Hold is at fast; every round ended with 0 router violations and no antenna
net, and no fanout pin over 8 logic loads. Round 5 met the stop rule
(``eco_decide: met: setup 0.520 ns, hold 0.067 ns (fast) 0.272 ns
(slow)``) and became the variant eco at 15:19 UTC, 55 min after the third
pass began at 14:24. The rounds'
misses after each reroute lie mostly on the long nets of the stream's
write data (u_stream.wr_data), which reach the three symbol buffer
macros and the energy unit and collect antenna diodes at every reroute,
and on the fanout buffers that the resizer's own repair puts on them,
which still count the diodes.

Base sign-off
-------------

``make signoff-base`` at commit 199369a (``signoff run signoff/psync.toml
--record -j 7``, beside the clip ECO): SIGNOFF PASS, 29 checks passed
(frozen, rebuilt, levels, faults and record not applicable). Every own
check of the target passed: views and their check at slow and fast, scan
flush (8 chains, 4,769 flops and the lockup latch), clones (1,201
registers, at most 8 lanes, 35 copies), clock report at both corners,
stage report (2.274 ns over the stages after the SRAM read, 2.742 ns over
six, limit 4.0 ns), four-state check on the view netlist, spare report,
gate duty, power tables and hold cells. Release 1.2's figures are from its
base (runs/release_1_2.rst).

============================ ============== ============== =====================
figure                       base of 1.2    base of 1.3    note
============================ ============== ============== =====================
setup, func slow             +0.571 ns      +0.520 ns      u_sequencer.uncovered_q
                                                           to pass_mask_q
hold, func fast              +0.087 ns      +0.067 ns
hold, shift fast             +0.014 ns      +0.086 ns      1.2: removal at
                                                           u_core_reset.sync_q
setup func typ / fast        +2.044/+2.835  +2.041/+2.813
power at the workload        7.40 mW        7.37 mW        goal 12.0 mW
clock network / registers    4.20 / 2.60    4.15 / 2.60    sign-off classes
cell area                    760,758 um2    765,827 um2
cells after synthesis        43,629         43,413
clk_core insertion slow      3,151 ps       3,240 ps       sign-off mean
skew among flops slow        1,214 ps       981 ps         make clock-report
port_skew                    0.338 ns       0.291 ns       limit 0.5 ns
clock slew                   100 ps         94 ps          limit 150 ps
IR drop                      0.060%         0.051%         limit 3%
hold cells at the tree       1,259          1,298          make hold-cells
wire length                  4.22 m         4.29 m
mutants (all / control)      29/30, 16/20   28/30, 16/20   limit 26/30, 14/20
============================ ============== ============== =====================

The worst paths are in runs/worst_paths_base_1_3.rst, the routed layout in
runs/release_1_3_routed.png. The power table of the base (make power-table
with the sign-off run's activity and parasitics) gives 7.445 mW, with the
spare cells at 0.306 mW as in release 1.2.

Clip ECO
--------

The clip ECO maps its 18 patch cells (one nor2_1 more than in release 1.2,
for the imaginary saturation's halves) and 3 repeaters onto spares and
changes 64 nets. Its first detailed route leaves three nets over the
antenna rule on Metal4: each reaches its driver only on Metal5, so a
gate's Metal4 wire stands alone when Metal4 is made.

============================= ====================================== =======
net                           pin                                    ratio
============================= ====================================== =======
spare_x4y3_sdfrbp_1_0_scan_q  hold19743/A (dlygate4sd3_1)            305.59
clip_prod_clipped_d           spare_x3y3_sdfrbp_1_1/D                211.19
u_regs.busy_q                 u_table.u_bank3.rdata[24]/SCD          342.90
============================= ====================================== =======

The cumulative ratio on Metal4 is at most 200, and a metal-only change adds
no diode. The attempts, each on the same base database:

* commit 199369a: the three nets (``clip after: 0 router violations, 3
  antenna nets``); the sign-off run was stopped after its antenna check
  failed.
* commit 982ffa0: up to three rounds of ``repair_antennas -jumper_only``
  after the reroute, each with a detailed route; no jumper was inserted
  (``clip: 3 jumper rounds, 3 antenna nets left``).
* commit 760c9ed: the jumper repair on the global routes before the
  detailed route found no violation there (GRT-0012, 0) and the detailed
  route then stopped in DRT-0206 (checkConnectivity error on drain_valid);
  taken back by 5798570. ``make signoff-clip`` at 5798570 read SIGNOFF FAIL
  on antenna alone (29 checks passed).
* In a scratch session on 5798570's clip database, the three nets' wires
  were destroyed, every guide above Metal4 moved to Metal3 and the router
  run with Metal4 as its top layer: 0 antenna nets, 0 router violations.
  Setting the top layer after a first detailed route in the same session
  did not take: two of the three nets again reached their drivers on
  Metal5 only. Capping every
  changed net at Metal4 before the first route moved the breaks to Metal3
  on two other nets (clip_prod_saturated, u_sequencer.read_first_q[5]).
* commit 9a00089: the clip stage routes as before and then runs antenna
  rounds, each a session of its own (flow/clip_antenna.tcl): the nets over
  the rule are routed again with the lowest layer they break it on as the
  top layer. Round 1 took the three nets up to Metal4 only: ``clip antenna
  round 1: 0 router violations, 0 antenna nets``. The clip report gives
  setup +0.511 ns and hold +0.067 ns (design), with the patch's own paths
  at +1.353 ns setup and +0.235 ns hold at worst.

``make signoff-clip NUM_CORES=8`` at commit 3582304 (the clip stage of
9a00089 at 3 threads in the same tree, 18:18 to 18:38 UTC, then the target
from 18:39), whose base is the release's base database: ``SIGNOFF PASS
psync_clip: 30 passed; not applicable: rebuilt, levels, faults, record``.
antenna 1 of 1, frozen 9 of 9 (no cell added, removed, moved or resized;
81 nets rerouted), goals 12 of 12; setup +0.511 ns, hold +0.067 ns (func,
fast) and +0.086 ns (shift, fast), power 7.377 mW, IR drop 0.051%, drc 0,
lvs, equiv, gatesim, rtl and mutants (28 of 30, 18 of 20) pass. Every own
check of the target passed on the clip database (views, scan flush,
clones, clock report with the SRAM leads, stage report, view check,
four-state check, spare report, integration figures, power table).

Release runs
------------

On the same databases, in the same tree at commit 3582304, ``signoff run
--release`` then gave, both at ``-j 3`` beside psync32's runs, from 19:02
UTC:

- base (signoff/psync.toml, --out build/signoff/psync_release): SIGNOFF
  PASS, 30 checks passed (frozen, rebuilt, levels and faults not
  applicable), record 18 of 18, goals 8 of 8; ended 19:25.
- release 1.3, the clip ECO on the base (signoff/psync_clip.toml, --out
  build/signoff/psync_clip_release): SIGNOFF PASS, 31 checks passed
  (rebuilt, levels and faults not applicable), frozen 9 of 9, record 18 of
  18, goals 12 of 12; ended 19:26.

Release 1.3 is therefore signed off with its clip flags: the base from
commit 37303f9 with the timing ECO of 199369a, and the clip ECO of commit
9a00089 on it.
