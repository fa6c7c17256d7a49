# psync

psync is the IEEE 802.16m advanced-preamble cell search and superframe
synchronizer of a terminal modem. It stores one SA-preamble and one
PA-preamble symbol from the FFT, correlates them against sequence tables that
firmware loads over AHB-Lite, and returns the carrier class, bandwidth and
integer frequency offset with the eight strongest cell IDs. The FFT stream is
forwarded east with a fixed latency of three cycles. The block is hardened
flat on IHP SG13G2 at 100 MHz with eight SRAM macros.

![routed layout](runs/release_1_4_routed.png)

**Status: release 1.4 is signed off, with its clip ECO.** Release 1.4 is
release 1.3's function with the AHB slave's reset rule of commit 6fd747a: a
data phase that the slave owns while rst_ahb_n is low (in flight at the
assertion, taken during the reset, or the data phase flop's power-up value)
is answered with the two-cycle ERROR inside the reset, so a master that
holds no transfer gets no ERROR after the release, and HREADYOUT is high
during the reset only in the second cycle of such an ERROR. The base flow
ran from a clean checkout of commit 6fd747a into an empty build folder at 7
threads (36 min to the finish report). Its timing ECO stopped after six
rounds with hold missed by 1 ps at fast; commit 02f3f82 lets psync's ECO
take eight rounds and go on from a stopped run, and round 7 (`make eco
ECO_RESUME=6` at commit 4fb02ea) met the stop rule. `make signoff-base` at
commit 4fb02ea got SIGNOFF PASS for the base (signoff/psync.toml, 29
checks: setup +0.574 ns, hold +0.048 ns, power 7.27 mW against 12.0 mW),
with every own check passing. The metal-only clip ECO that adds the STATUS
clip flags (`make clip-eco`) maps its 18 patch cells and 5 repeaters onto
spares, each spare flop by the gate that drives its D (commit 4fb02ea), and
its antenna round takes the three nets that its first route leaves over the
antenna rule up to Metal3 only. `make signoff-clip` at commit 4fb02ea got
SIGNOFF PASS (signoff/psync_clip.toml, 30 checks: antenna, frozen 9 of 9,
goals 12 of 12, setup +0.359 ns, hold +0.048 ns, 7.27 mW), with every own
check passing, and `signoff run --release` on the same databases got SIGNOFF PASS for the
base (30 checks, record 18 of 18) and for the clip ECO (31 checks, frozen 9
of 9, record 18 of 18), all in runs/release_1_4.rst.

Release 1.3 (commits 37303f9, 199369a and 3582304, runs/release_1_3.rst)
was the signed-off release before it, with SIGNOFF PASS of `signoff run
--release` on its base and clip ECO. Its AHB slave kept an owned data phase
through the reset and answered it after the release, and `make signoff` at
this commit no longer rebuilds it.

**Release 2.2 (psync32) is signed off.** Release 2.2 is psync32, the same
block at 32 lanes, with release 1.4's AHB slave (runs/release_2_2.rst).
`make psync32-signoff` from a clean checkout of commit 6fd747a into an
empty build folder at 8 threads reached the end of its timing ECO in 1 h
29 min; its rounds 3 to 6 ended at +0.274 to +0.296 ns against the stop
rule's 0.5 ns, and every round counted two fanout pins on the clk_ahb
tree's root, which drives its 16 level buffers itself, so round 6 was
promoted (`make DESIGN=psync32 eco-promote ECO_ROUND=6`). The clock slew
stage now also splits clock buffers over the fanout limit of 8 and gives
far sinks on either side of a driver a buffer each (commit 4fbffb1), and
gives the spare cells under a tie net that the extraction splits a tie cell
of their own (commits e1b168e and f5d7fec). `make -o eco DESIGN=psync32
signoff-psync32` at commit f5d7fec on its result got SIGNOFF PASS
(signoff/psync32.toml, 29 checks: setup +0.296 ns, hold +0.009 ns, clock slew 125.81 ps at
worst, power 7.554 mW against 12.0 mW, goals 10 of 10), with every own check
passing, and `signoff run --release` on the same database got SIGNOFF PASS (30
checks, record 18 of 18).
Release 2.1 (commits e84dbfd and f0469ac, runs/release_2_1.rst) was psync32
with release 1.3's AHB slave, signed off with a release run.

**psync32's passes.** psync32 is the same block at 32 lanes with
release 1.2's function (the clip flags included) on an outline of its own,
so that the search meets 4,600 cycles directly. psync's synthesized
netlist, written without attributes, keeps release 1.4's sha256 (make
netlist-hash, in CI). psync32 is built from psync's sources,
eco/ applied to copies in build/psync32 with PSYNC_LANES=32, by `make
DESIGN=psync32 ...` and `make psync32-signoff`, against
signoff/psync32.toml, which includes the locked psync32 limits. At commit
88ffbeb `signoff run signoff/psync32.toml --only
lock,design,bench,coverage,mutants` passes: the workload searches in 3,990
cycles at 32 lanes (goal 4,600), coverage reaches 99.8% of lines and 98.6%
of branches, and the mutant check catches 29 of 30 and 16 of 20. Every
deliberate bug of eco/bad is caught at 32 lanes. Synthesis gives 95,345
cells, 45,331 after the floorplan removes ABC's buffers
(runs/psync32_synthesis.rst). Of the floorplan candidates taken through
placement and global route (runs/psync32_floorplan.rst), cand4 (commit
b731793: four 8-lane columns for global placement, the bank-row selections
in bands at the pin edges, the chains in band order) routes with no
overflow, its placed setup is +0.190 ns at slow, and every lane-wide
register is copied down to 8 lanes (129 copies of 43 registers,
runs/psync32_clones.rst). psync32's RTL and outline are frozen: a core of
5,167 sites by 436 rows (2,480.16 x 1,648.08 um, 52.29%) in a die of
2,495.52 x 1,663.20 um. Its first full pass (runs/psync32_full_pass.rst)
ended with SIGNOFF FAIL on slack, clocks and electrical: routed setup fell
1.58 ns below global route's, and the timing ECO's first round took it to
-5.297 ns by stringing 78 rebuffer cells along one product path.

The second pass (runs/psync32_pass2.rst, commit c2931e5, 12 threads, from
synthesis in one build folder) runs the flow with the closure changes of
that pass's misses: estimates on layer parasitics fitted to the routed
extraction (flow/rc_psync32.tcl, runs/psync32_rc.rst), global placement
without the routability mode, scan chains ordered by clock gate, reset
removal repaired in the flow (runs/psync32_hold.rst), a tree step that
takes the builder's padding out above late gates (runs/psync32_tree.rst,
reviewed in doc/design_review.rst), and an ECO that leaves clock nets to
the tree and removes rebuffer chains. Global route reads -0.038 ns and the
routed database -0.343 ns (0.305 ns apart, against 1.58 ns in the first
pass). Three ECO rounds met every figure of the ECO's stop rule but its
setup margin (+0.445 ns against 0.5, on table bank 2's read path, which
sizing cannot change), and round 3 was promoted. `signoff run
signoff/psync32.toml --record` on it: setup +0.445 ns, hold +0.069 ns,
removal met, no slew or capacitance pin over its limit, power 7.711 mW
against 12.0 mW, drc, lvs, equiv, gatesim, mutants and goals 10 of 10
(the frozen outline included) pass, and every own check passes (stage
spread 1.645 ns). It is not signed off: 49 of 6,526 clock pins are over
150 ps at typical (worst 340.49 ps), the one psync32 row left in
signoff/pending, and the skew among clk_core flops is 839 ps at slow
against an aim of 0.5 ns. The run's verdict read FAIL because the first
pass's pending rows had nothing left under them; they are removed.

The third pass (runs/psync32_pass3.rst) is the first `make
psync32-signoff` from a clean checkout (commit 821397e, 12 threads). It
adds the SRAM clock offset of the design review (each SRAM clock ahead of
its own registers, runs/psync32_sram_offset.rst), which takes bank 2's read
stage from +0.07 to +0.52 ns at global route. Global route reads -0.384 ns
and the routed database -0.704 ns (0.320 ns apart). ECO rounds 1 and 2
ended at -0.052 and +0.125 ns, each about 0.21 ns under its own estimate,
on the product unit's sum stage, whose wire goes round PB; round 3 ended
in a segmentation fault of openroad in its setup repair, so make stopped,
and round 2 was promoted for the sign-off run. The sign-off run on it reads SIGNOFF OPEN,
not signed off: setup +0.125 ns, hold +0.082 ns, no slew or capacitance
pin over its limit, power 7.707 mW, drc, lvs, equiv, gatesim, mutants and
goals 10 of 10 pass and every own check passes, and clock slew is open on
56 clock pins (worst 332.28 ps at typical), the one psync32 row in
signoff/pending. Skew among clk_core flops is 899 ps at slow. No `signoff
run --release` has been made on it. A tree step that splits clock wires
crossing a macro at their own level (runs/psync32_clock_slew.rst) is in
flow/psync32.mk since that pass and leaves 9 clock pins over 150 ps on the
global routes of the same placement, with hold met at both corners there.

The fourth pass is release 2.0 (runs/release_2_0.rst, commit 4ba9f72). It
adds the crossing split, the ECO's setup repair without the buffer-removal
move in which round 3 of the third pass crashed
(runs/psync32_eco_crash.rst), and the product unit's sum registers placed
at their adders after global placement (runs/psync32_product.rst, trial
prodC). Global route reads -0.011 ns, the routed database -0.136 ns (0.125
ns apart), and ECO rounds 1 to 3 +0.174, +0.446 and +0.481 ns, rounds 2
and 3 within 0.06 ns of their own estimates.

The fifth pass is release 2.1 (runs/release_2_1.rst, commit e84dbfd and the
clock slew stage of a9e31b5). Global route reads +0.047 ns with no
overflow, the routed database -0.460 ns, and detailed routing took 18 min.

The sixth pass is release 2.2 (runs/release_2_2.rst, commit 6fd747a and
the clock slew stage of f5d7fec). Global route reads -0.863 ns with no
overflow, after its antenna repair (-0.375 ns before it), the routed
database -0.431 ns, and detailed routing took 27 min at 8 threads.

Release 1.1 is built from commit 0cb1d42:
`make signoff` from a clean checkout of that commit into an empty build
folder (12 threads, 3 h 05 min for the whole target), then, on the same
database, `signoff run --record` at commit c6d2e59 (SIGNOFF PASS, 29
checks) and `signoff run --release` at commit 3128c93 (SIGNOFF PASS, 30 checks, record 18 of 18 and goals 8 of 8, 26 min)
(runs/release_1_1.rst). Those commits add to 0cb1d42 the emptied
signoff/pending, the records, and the clock-tree trials' scripts and make
targets, none of which the flow reads. The sign-off run inside `make
signoff` failed only because signoff/pending still held the row of the item
that this pass closed: port registers near the mean clock, where a scan
port register was 0.642 ns ahead of the mean in the first pass of release
1.1 (commit 79d4983) and the worst is now 0.290 ns against 0.5 ns, since
every scan chain begins and ends on a free-clock flop. The workload power goal of release 1.1 is met: 6.53 mW
against 12.0 mW, from 18.97 mW in release 1.0 (runs/power.rst). Every
project check passes on the release 1.1 database. Nothing is open in
signoff/pending.

Release 1.0 is signed off: SIGNOFF PASS at psync with the release bars, on
the database that `make signoff` built at commit 8cb65a8; commit bedfd0a
records those runs (runs/clean_pass.rst), and `make signoff` at bedfd0a
rebuilds the same database.

DRC runs the kit's main rules only, as a release of over 10,000 cells does:
the extra rules had not ended after 2 h 45 min on this die (runs/drc.rst),
and the density rules are left to the modem top, which fills the die.

Open, and known weaknesses:

- The flow's free-scan view times test_mode through u_core_reset's bypass
  into the port gates of fwd_valid, fwd_first and res_valid, where it
  cannot meet its budget (-2.38 ns at the tree of release 1.3). Sign-off
  holds test_mode by case analysis and the flow repairs setup in the
  functional view, so nothing acts on it, but the SDC's free-scan exclusion
  names only the AHB outputs.
- Release 1.4's timing ECO needed seven rounds: round 1 fell from +0.543
  ns estimated to -1.075 ns after its reroute, with 22 slew and 22
  capacitance pins on nets that collect antenna diodes, and rounds 5 and 6
  missed hold at fast by 17 and 1 ps, each reroute moving the path. The
  stage then allowed six rounds; rounds 1 to 6 and round 7 ran in two runs
  of the stage (ECO_RESUME), and a single run of eight rounds from a clean
  checkout has not been made (runs/release_1_4.rst).
- Release 1.4's clip database has less setup margin than its base: its
  worst path, from u_sequencer.drain_select[5] through a fanout buffer
  (175.7 fF on the register's Q) to u_metric.a_q_q[3], reads +0.359 ns,
  where the base's worst path reads +0.574 ns. Which of the clip ECO's
  changes slowed it has not been traced.

- psync32's clock skew among clk_core flops is 654 ps at slow on release
  2.2 against the plan's aim of 0.5 ns; the skew at the port registers,
  which sign-off bounds, is 0.245 ns against 0.5 ns.
- psync32's timing ECO does not meet its own stop rule: on release 2.2 its
  rounds 3 to 6 end at +0.274 to +0.296 ns against the rule's 0.5 ns, on
  the path from u_ahb.acc_addr[2] into u_regs.acc_rdata[4], and each
  counts the clk_ahb tree root's fanout, which the ECO leaves to the tree.
  `make psync32-signoff` from a clean checkout stops after six rounds, and
  the pass goes on by `make eco-promote` and `make -o eco DESIGN=psync32
  signoff-psync32`. The tree step splits wide buffers of clk_core only; the
  clock slew stage splits clk_ahb's.
- psync32's clock slew stage buffers each net once, and prints no slew
  figure of its own after the edit, since in its session the slews read
  after the new extraction kept values from before it (design review
  CT34); the clock report at typical and sign-off judge its result. Its
  tie split names the cells it mends (CLOCK_SLEW_TIE_SPLIT in the
  Makefile), so it serves this layout only.
- Hold at fast on release 2.2 is +0.009 ns, on the scan path from
  u_stream.count_q[6] into u_buffer.u_pb.addr_q[1]/SCD, whose capture clock
  comes later on PB's branch; the clock slew stage runs after the timing
  ECO's hold repair and put buffers on two of PB's clock nets.
- The SRAM leads that psync32's tree step sets are measured by the clock
  report but have no limit: on release 2.2 PB's macro comes 3 ps after its
  earliest branch register at slow and the metric store leads by 80 ps,
  against the step's aim of 300 ps; their read stages meet setup at
  sign-off (design review CT12).
- psync32: a placement region for the product unit's last stage stops
  timing-driven global placement in the resizer (RSZ-2008); without the
  timing-driven mode it meets global route but fails the stage report on
  the metric path, so the sum registers are moved to their adders instead
  (runs/psync32_product.rst). An antenna repair on the ECO's global routes
  left the detailed route at 74,366 violations and was taken out
  (runs/psync32_runtime.rst).
- psync's scan chains follow x alone within each clock domain (the sort
  meant to take horizontal bands in turn keeps x as its primary key), so
  consecutive flops can lie far apart vertically. Releases 1.2 and 1.3
  route and sign off with them.

- Release 1.2: one buf_2 and one delay cell a spare group leave little for
  a patch with several long wires (runs/release_1_2.rst); the spares cost
  about 0.9 mW at the workload against the plan's 0.35 mW, most
  of it in the free-clock leaves of the 72 spare flops; the base's removal
  slack of the core reset synchronizer in shift mode at fast is 14 ps.

- Mutants: 29 of 30 over all modules and 16 of 20 in control logic are
  caught; the survivors and the tests tried on them are in
  doc/verification.rst. The survivor u_energy.step_q without its reset is
  argued equivalent there, not proved.
- The post-route ECO stops at setup of at least 0.5 ns and repairs to
  0.5 ns, so a round can stop just short (0.456 ns in the release pass's
  round 2); it met in three rounds (runs/release_1_1.rst).
- Clock skew among clk_core flops is 1.39 ns at slow (one late leaf in
  lane 5, the early symbol buffer subtree); no limit binds it, and setup
  and hold are met with it.
- Buffer-size trials of the latency padding saved 0.41 to 0.46 mW at the
  tree but added 165 to 204 ps of skew; sizing the padding by delay is not
  done (runs/clock_tree.rst).

## Targets and results

Release 1.4 figures are from the sign-off runs of `make signoff-base` and
`make signoff-clip` at commit 4fb02ea on the base that the flow built from
commit 6fd747a, with the timing ECO's round 7 (runs/release_1_4.rst);
release 1.3's are in runs/release_1_3.rst. Release 2.2 (psync32) figures
are from the sign-off run of `make -o eco DESIGN=psync32 signoff-psync32`
at commit f5d7fec on the clock slew stage's database, whose timing ECO
round 6 came from `make psync32-signoff` from a clean checkout of 6fd747a
(runs/release_2_2.rst); release 2.1's and 2.0's are in
runs/release_2_1.rst and runs/release_2_0.rst.
Release 1.2 figures are from the sign-off runs of its release pass, `make
signoff` at commit d3e9c73 (runs/release_1_2.rst): the base's and the
ECO's; they equal the development pass's, whose databases the release
pass rebuilt bit for bit. Release
1.1 figures are from the sign-off record run on the database of
`make signoff` at commit 0cb1d42 (runs/release_1_1.rst, which also keeps the
first pass at 79d4983); release 1.0 figures are from the sign-off run on its
ECO round 8 database (runs/clean_pass.rst, commit 8cb65a8).

| target | limit | release 1.0 | release 1.1 | release 1.2 | release 1.4 (signed off: base and clip ECO) | release 2.2 (psync32, signed off) | run |
|---|---|---|---|---|---| --- |---|
| power at the workload | 12.0 mW (release 1.1) | 18.97 mW | 6.53 mW (clock network 3.65 mW) | base 7.40 mW; ECO 7.40 mW | base 7.27 mW (clock network 4.06 mW); ECO 7.27 mW | 7.554 mW (clock network 4.318 mW) | sign-off power, runs/power.rst |
| clk_core setup | 100 MHz at slow | +0.580 ns | +0.527 ns (func, slow) | base +0.571 ns; ECO +0.555 ns | base +0.574 ns; ECO +0.359 ns (func, slow) | +0.296 ns (func, slow) | sign-off slack |
| hold, func and shift | 0 at every corner | +0.072 ns | +0.048 ns (shift, fast) | base +0.014 ns (removal, shift, fast); ECO +0.015 ns | base and ECO +0.048 ns (func, fast); shift +0.069 ns | +0.009 ns (func and shift, fast) | sign-off slack |
| clk_ahb | 50 MHz, asynchronous | met | met | met | met | met | sign-off slack |
| port registers near the mean clock | 0.5 ns | met | 0.290 ns | 0.338 ns | 0.302 ns (base and ECO) | 0.245 ns | sign-off clocks |
| clock slew | 150 ps at typ | met | 109 ps | 100 ps | 97 ps (base and ECO) | 126 ps; 0 of 6,527 pins over 150 ps | sign-off clocks |
| search time | 4,600 + 150 x (32 - lanes) cycles | 6,454 at 16 lanes | 6,454 at 16 lanes (goal value 4,054) | 6,454 at 16 lanes | 6,454 at 16 lanes | 3,990 at 32 lanes (goal 4,600) | testbench workload |
| forwarded stream | at most 4 cycles, fixed | 3 cycles | 3 cycles, every beat checked | 3 cycles | 3 cycles, every beat checked | testbench, every run (bench passes) | testbench, every run |
| buffer read to lane accumulator | at most 7 cycles | 5 cycles | 5 cycles, RTL assertion | 5 cycles | RTL assertion (bench passes) | RTL assertion (bench passes) | testbench, every run |
| drain to survivor list | at most 8 cycles | 6 cycles | 6 cycles, RTL assertion | 6 cycles | RTL assertion (bench passes) | RTL assertion (bench passes) | testbench, every run |
| stage balance | spread at most 4.0 ns | 3.203 / 3.386 ns | 3.327 ns correlation, 3.205 ns metric | 2.537 ns correlation, 3.121 ns metric | 2.366 ns after the SRAM read, 2.918 ns over six stages | 1.909 ns correlation after the SRAM read, 2.173 ns metric | make stage-report |
| register replication | at most 8 lanes per register | 1,137 registers, 35 copies | 1,203 registers, 35 copies | 1,203 registers, 35 copies | 1,185 registers, 35 copies | 2,395 registers, 111 copies | runs/clones.rst |
| cells | about 31,000 | 43,673 | 43,629 after synthesis, 4,660 flops, 60 clock gates | 43,629 after synthesis; 504 spares and 144 ties | 43,491 after synthesis, 4,664 registers | 95,798 after synthesis, 45,517 logic cells, 6,329 registers | sign-off |
| starting utilization | 52% | 52.04% | frozen outline 2,387.52 x 1,595.16 um | frozen outline | frozen outline | frozen outline 2,495.52 x 1,663.20 um (goals 10 of 10) | check_floorplan |
| static IR drop | 3% per rail | 0.12% | 0.050% | 0.060% | 0.048% | 0.041% | sign-off ir |
| slew, capacitance, fanout | Liberty limits | met | electrical 19 of 19 | electrical 19 of 19 (base and ECO) | electrical 19 of 19 (base and ECO) | electrical 19 of 19 | sign-off |
| routing | no DRC, no antenna | met | router 0 violations, antenna passes | 0 violations, antenna passes (base and ECO) | 0 violations, antenna passes (base and ECO) | 0 violations, antenna passes | sign-off |
| DRC and LVS | clean | pass | pass (main rules; SRAMs as the kit's black boxes) | pass (base and ECO) | pass (base and ECO) | pass | sign-off |
| netlist against RTL | rtl and equiv pass | pass | pass | pass; ECO: equiv against the patched RTL passes | pass (rtl, equiv, gatesim); ECO: equiv against the patched RTL passes | pass (rtl, equiv, gatesim) | sign-off |
| four-state reset check | no control output unknown | pass | pass on the final netlist | pass (base and ECO) | pass on the views' netlist (default slave); on the RTL with HREADY tied to HREADYOUT from both forced starts (make xcheck-tied) | pass on the views' netlist | make xcheck |
| scan | every chain shifts | 8 chains, 4,687 flops | 8 chains, 4,695 flops, 1 lockup latch | 8 chains, 4,767 flops (base and ECO) | 8 chains, 4,771 flops, 1 lockup latch | 8 chains, 6,526 flops, 1 lockup latch | make scan-flush |
| hand-off views | agree with the flat block | pass | pass | pass (base and ECO) | pass (base and ECO) | pass | make check-views |
| mutants | 26 of 30, 14 of 20 | 29/30, 17/20 | 29/30, 16/20 | pass (base and patched sources) | base 28/30, 16/20; ECO 28/30, 17/20 | 28/30, 17/20 | sign-off mutants |
| sign-off | SIGNOFF PASS | PASS, 29 checks; release run PASS | PASS, 29 checks; release run PASS, 30 checks | base PASS, 29 checks, release run PASS, 30 checks; ECO PASS, 30 checks, release run PASS, 31 checks | base PASS, 29 checks, release run PASS, 30 checks; ECO PASS, 30 checks, release run PASS, 31 checks | PASS, 29 checks; release run PASS, 30 checks | sign-off |

The function checks' figures come from `make ci`. The SRAM timing rests on
the kit's Liberty views of the macros, whose fast view is characterized at
-55 C against the cells' -40 C.

CI runs psync32's function and flow through global placement, and of
psync only the netlist hash, the testbench without coverage and mutants,
the clip taps and the four-state checks. On a clean clone of commit
e1b168e at NUM_CORES=4, beside psync32's sign-off target, it passed its 20
steps in 10 min 18 s. On a clean clone of commit
8300eb0 at NUM_CORES=3, beside psync32's 12-thread sign-off run, it passed
its 19 steps in 10 min 14 s; at commit 5798570, beside release 1.3's clip
ECO and its sign-off run, in 11 min 52 s. On a clean clone of commit
6eee320, alone on the machine, it passed its 19 steps in 13 min 11 s
(791 s), and at commit a79187b in 16 min 21 s; at commits 4ba9f72 and
a51631f, with NUM_CORES=3 beside a 12-thread flow or sign-off run, in 21
min 32 s and 21 min 29 s; at commits 8b3b70e and c2931e5, each beside a 12-thread flow run
of psync32, in 17 min 31 s and 17 min 54 s (31 to 40 min before the cuts
of runs/psync32_runtime.rst). psync32's global placement with its checks
takes about 9 min at 4 threads, its function checks (about 13 min at 8
jobs) run beside it, and the steps on the placed database and psync's
steps take the rest. Out of CI, and run by `make
signoff` or by hand: psync's flow through global placement with its
`signoff run --early`, floorplan and stage checks; psync's coverage and
mutants; and the release 1.2 bench with coverage and mutants of
signoff/psync_clip.toml (`signoff run signoff/psync_clip.toml --only
lock,design,bench,coverage,mutants` after `make clip-sources`).

## Tools

The project needs the `signoff` command, which is the project's sign-off,
and OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD, Yosys (with
read_slang), the IHP SG13G2 kit in `$PDK_ROOT`, Verilator 5, Icarus Verilog,
KLayout and Python 3.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model self-checks, regenerated cases; for psync32 its sources, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff run --early` on the placed database, the floorplan and stage checks; for psync the netlist hash, `signoff run --only lock,design,bench`, the tap proofs of the clip ECO and the four-state check |
| `make synth`, `make floorplan`, `make gpl`, `make place` | the flow stages into build/flow |
| `make DESIGN=psync32 synth` (and every flow, view and check target) | the same for psync32, from its sources in build/psync32/src, into build/psync32 |
| `make psync32-signoff` | psync32 from a clean checkout through its timing ECO and clock slew stage, views, own checks, spare report, `signoff run --record` of signoff/psync32.toml and power table |
| `make DESIGN=psync32 clock-slew` | psync32's clock slew stage on the timing ECO's database: a buffer for each group of close sinks over 130 ps at typical on a clock net, clock buffers over 8 sinks split in two, and the tie nets named in CLOCK_SLEW_TIE_SPLIT split, into flow variant clock, which psync32's views, checks and sign-off read; redone when its inputs' md5 changes |
| `make psync32-sources` | release 1.2's sources at 32 lanes in build/psync32 (scripts/clip_sources.sh 32) |
| `make netlist-hash`, `make netlist-hash-bad` | the synthesized netlist, written without attributes, against the sha256 of release 1.4's in flow/psync.netlist.sha256; a netlist with one gate changed must fail |
| `make cts`, `make route`, `make final` | the later stages into build/flow |
| `make eco` | the timing ECO on the routed database: rounds until its figures are met (at most 8 for psync, 6 for psync32), the met round as flow variant eco; redone when its inputs' md5 changes; `ECO_RESUME=N` keeps rounds 1 to N of a run that stopped and goes on from there |
| `make eco-promote ECO_ROUND=N` | for a first pass: ECO round N becomes variant eco without meeting the stop rule, its misses in eco/NOT_MET; `make -o eco signoff-psync32` (or signoff-base) then goes on from it |
| `make views` | the hand-off views of VIEW_DB (the timing ECO's database unless given) into build/views |
| `make clip-sources`, `make clip-synth` | the release 1.2 RTL, model and testbench: the patches of eco/ applied to copies in build/clip, and the patched RTL synthesized for the equivalence check |
| `make clip-taps`, `make clip-taps-bad` | the nets of the base that the gate patch eco/clip_gates.v reads, each proved on the synthesized netlist; a wrong tap must fail |
| `make clip-eco` | the metal-only ECO of the clip flags on the base's final database, as flow variant clip: spares mapped, repeaters and delay cells from spares, changed nets rerouted, new paths timed (flow/clip_report.tcl); redone when its inputs' md5 changes |
| `make clip-bench-bad` | the release 1.2 testbench on the patched RTL, then on each deliberate bug of eco/bad, every one of which some run must catch (about 25 min) |
| `make psync32-bench-bad`, `make psync32-expect-bad` | the same on the 32-lane sources of build/psync32, built with PSYNC_LANES=32 (about 21 min); the 32-lane cases run against the 16-lane beats of tie_halves must fail |
| `make spare-report`, `make spare-picture`, `make layer-changes` | spare groups of SPARE_DB with the spares in use, their picture, and the ECO's wires and vias against the base layer by layer |
| `make signoff` | the base to GDS with its timing ECO, its views, own checks, spare report and `signoff run --record` of signoff/psync.toml, power tables and hold cells; then the clip ECO on its final database, the hand-off views of the ECO's database, the own checks on it and `signoff run --record` of signoff/psync_clip.toml, the integration figures and power table; names every check that failed |
| `make xcheck`, `make xcheck-tied` | four-state reset check in Icarus with HREADY from a default slave; the same twice on the RTL with HREADY tied to HREADYOUT from power-up, the AHB slave's data phase flop and its two reset ERROR flops starting at 0, then at 1, the rest unknown |
| `make scan-flush`, `make check-clones`, `make clock-report`, `make stage-report` | scan flush through all eight chains, lane copies (runs/clones.rst), clock insertion, skew and each SRAM's lead over its own branch registers, stage spread, on CHECK_DB |
| `make check-views` | reads the hand-off views back and compares their port timing with the flat block |
| `make integration-figures` | figures for the modem top from the final database, its views and its sign-off run (runs/integration.rst) |
| `make power-table`, `make gate-duty`, `make hold-cells` | power by class, clock-tree level and cell, and clock gate (build/power), gate enable duty on the RTL workload, hold cells by endpoint class |
| `make worst-paths` | excerpts of the worst setup path (func, slow) and hold paths (func and shift, fast) from a sign-off run's timing reports (runs/worst_paths.rst) |
| `make trial TRIAL=NAME` | a clock-tree trial of runs/clock_tree.rst (hand-trunk, small-padding, clock-layers, or base-cts and base-grt for the flow's own databases) into build/trials/NAME |
| `python3 model/gen_cases.py` | writes the testbench vectors into tests/cases |

## Contents

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the top-level testbench, the clock-gating bench, and the tops of the four-state check and the gate duty run |
| model/ | the bit-exact reference model and the case generator |
| tests/cases/ | vectors and bad inputs that the project writes |
| flow/ | ORFS configuration, SDC by mode, floorplan, pins, power grid, scan, replication, hooks; flow/trials/ holds the clock-tree trials' hooks, which the flow does not use |
| scripts/ | checks of the placed design, stage report, CI |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, units, integration notes, design review |
| runs/ | run table, run records, layout pictures |
