ECO rounds 2 and 3, and the clean-checkout pass
===============================================

The closure pass (runs/closure.rst) left, after its timing ECO, one hold
endpoint, 8 slew, 21 capacitance and 1 fanout pin and two clock pins over
the clock-slew limit (sign-off --only slack,electrical,clocks on the ECO's
database). Each was traced on that database with the sign-off view of the
parasitics (corner SPEFs scaled 1.12 and 0.88, read in OpenROAD with the
functional SDC):

========================================= ==================================================
miss                                      cause found
========================================= ==================================================
slew 1.10 ns on T3 A_DIN[45] and [13]     one sg13g2_dlygate4sd3_1 (a hold delay cell) drives
                                          both inputs, 430 um apart, 0.129 pF of wire
capacitance on fanout18378/X, 355 fF      a buf_1 whose eight loads include one scan input
                                          (lane 10 acc_q_q[19]/SCD) 430 um away
capacitance on SRAM A_DOUT, 64 fF limit   the output runs 250 um to its mux without a buffer
capacitance on register outputs           flops and repair buffers with single-strength
                                          outputs on long nets (u_table.code[*], shadow_*)
fanout 16 on clkbuf_0_u_table.clk_element the tree builder's root buffer of the element clock
clock-pin slew on u_stream.count_q[1]     a level-6 register-tree buffer drives four far sinks
and u_pb.din_q[46]                        (flops and leaves 150 to 265 um away) directly
hold on u_sb0.din_q[6] to A_DIN[6]        repaired on estimates before the moved leaves'
                                          nets were extracted
========================================= ==================================================

repair_design in the ECO had left the same pins over (its own count after
repair: 8 slew, 16 capacitance), so flow/hooks/electrical.tcl adds targeted
repairs after it: a buf_16 at the far sinks of a clock net whose register
clock pins are over 0.15 ns at slow, a twin of a clock buffer with more than
eight sinks on the same input net (no added level), and a buf_4 at the
driver of every net still over its slew, capacitance or fanout limit at
slow (an SRAM output gets it at its pin). The ECO now starts incremental
global routing before any edit, so that every net created by the repair or
by these edits gets a guide, and estimates changed nets from placement:
estimating them from the stored guides stopped repair on an ECO'd database
with RSZ-0074 (a moved cell's guide reached 2 of 3 pins).

Failed attempts on the way, each stopped at its first error:

* insert_buffer stops with a floating-point fault in the detailed placer
  (dpl::Opendp::pointOffMacro) on the routed block; the buffers are now made
  in the database and legalized by the ECO's detailed placement.
* With incremental global routing started after the edits, the nets that
  only the targeted edits had created got no guide and stayed unrouted
  ("the design has unrouted nets" after 51 min).
* Round 3's first start stopped on a net-name clash with round 2's buffers.

Rounds
------

Round 2 (variant eco2, from the closure ECO's database and its extracted
corner SPEFs, commit "ECO: global routing goes incremental before the
repair", 6 threads, 51 min): repair_design fixed 5 slew, 2 fanout and 20
capacitance pins with 10 buffers; four clock nets got a buf_16 at their far
sinks, the element clock root got its twin, 18 nets got a buf_4; hold
repair found 27 endpoints. 103 nets were rerouted, 58 cells added. The
router converged in each pass (1,335 violations, then 0; two antenna rounds
with 6 and 1 diodes).

================================ =========== ============ ==========================
figure                           before      after (flow) after (sign-off)
================================ =========== ============ ==========================
setup, func, slow                +0.094      +0.179       +0.179 ns
hold, fast                       -0.009      -0.060       -0.060 ns, 2 endpoints (SCD)
hold, slow                       -0.073      +0.085       met
slew pins, slow                  8           0            0
capacitance pins, slow           21          2            2 (worst 334.2 fF)
fanout                           3           1            0
clocks check                     2 pins      -            PASS (16 of 16)
================================ =========== ============ ==========================

The sign-off run was signoff run --only slack,electrical,clocks on the
round's 6_1_fill.odb (3 min 21 s). The two hold misses are scan paths in
PB: u_product.re_rows_q[16] to u_buffer.u_pb.din_q[23]/SCD, whose capture
clock now passes the new buf_16 (0.11 ns) that took four leaves of
clknet_6_6_0; the repair had seen them on placement estimates.

Round 3 (variant eco3, from round 2's database and SPEFs, commit "ECO in
three rounds", 10 threads, 20 min, plus 5 min for the final report and GDS):
repair_design fixed 1 fanout and 2 capacitance pins with 2 buffers, one
register output got a buf_4, hold repair found 15 endpoints and added 4
delay cells; 26 nets were rerouted and 14 cells added. The router converged
in each pass (396 violations, then 0; one antenna round with 1 diode).

================================ =========== ============ ==========================
figure                           before      after (flow) after (sign-off)
================================ =========== ============ ==========================
setup, func, slow                +0.179      +0.078       +0.078 ns
hold, fast                       -0.060      +0.059       +0.045 ns, worst of all
hold, slow                       +0.085      +0.211       met
slew pins, slow                  0           0            0
capacitance pins, slow           2           0            0
fanout                           1           1            0
================================ =========== ============ ==========================

The flow's "after" figures are those of its final report (6_report.log:
func slow setup +0.078, hold +0.211; func fast hold +0.059). The fanout
that the flow still counts is fanout20615/X, a buffer that round 3's
repair_design inserted.

A rebuild from the committed files runs all three rounds with the current
script. The databases here were made by three scripts: round 1 by the
closure pass's (commit "Repair at global routing runs once, in the hook"),
round 2 at commit "ECO: global routing goes incremental before the repair",
which also put a buf_16 on the SRAM clock net of SB0 and PB, and round 3 at
commit "ECO in three rounds", which leaves SRAM clock pins alone.

Clean-checkout pass (stopped)
-----------------------------

make signoff was started with NUM_CORES 8 in a fresh clone of commit "List
the view check's miss at slow in signoff/pending", into an empty build
folder, to time the whole target and to run the leaf move after the tree in
a full pass for the first time.

* Synthesis to the tree took 13 min (synthesis 55 s, placement 9 min, tree
  2 min 56 s). After the tree, seven register-tree leaves next to SB0 were
  moved 131 to 194 um onto their flops (FLW-0301); setup +0.113 ns, hold
  +0.100 ns at the tree.
* Global routing stopped with GRT-0116 after 30 extra iterations: one gcell
  between SB0 and PB (597.6, 864.0 um) one track over on Metal5 at an
  adjustment of 0.15, with Metal5 15% used over the die. The moved leaves
  and their nets sit there. Metal5 now gives up 0.10 (flow/hooks/
  pre_global_route.tcl, commit "Global routing leaves 90% of Metal5"), and
  global routing was restarted from the tree's database: 0 overflow in
  11 min 7 s, setup +0.072 ns and hold +0.049 ns at slow, -0.199 ns at fast
  (hold is not repaired there), antennas repaired to 0 with a 30% margin.
* Detailed routing went from 20,506 violations after iteration 0 to 119
  after iteration 3 (52 min, against 12,956 that were not rechecks and 1 h
  44 min to 0 in the closure pass), but then stayed at 7 and 3 from
  iteration 13 to 19. It was stopped after 1 h 48 min, since it would not
  have finished the routing, the ECO rounds and sign-off in the time left
  in this session.
* The last markers, read afterwards from the router's report of iteration
  15 (5_route_drc.rpt-15.rpt in that build): all seven lay on clock nets
  that carry the tree builder's double-spacing rule CTS_NDR_0: Metal2
  spacing and short between the level-1 net of lane 11's shadow clock and
  its neighbours (1035 to 1036, 717 um), a Metal2 spacing on lane 5's, and
  two Metal4 shorts of lane 2's shadow-clock net with a VSS stripe (1004,
  718 and 733 um). The rule (218 nets, double spacing, default widths) is
  now taken off after the tree (flow/hooks/post_cts.tcl), since it carries
  no width and the router could not place those nets within it.

So make signoff has still not run in one piece. Its measured parts add up
to about 13 + 11 + 110 (detailed route, closure pass) + 6 (finish) + 3 x 55
(ECO rounds) + 15 (views and checks) + 35 (sign-off) minutes, about 5 h 55
min at 8 threads, over the five hours that the target allows.

Own checks on the final database
--------------------------------

Run on build/flow/results/ihp-sg13g2/psync/eco3/6_final.odb and the views
that make views (2 min 11 s) wrote from it:

=============== ====== ===============================================================
check           result figures
=============== ====== ===============================================================
scan-flush      pass   8 chains, 4,687 flops and 1 lockup latch shifted in shift mode
check-clones    FAIL   u_sequencer.drain_select[8] counted in 11 lanes (0,3-6,8-11,
                       14-15; 51 loads, 895 um); every other register at most 8 lanes
clock-report    pass   every SRAM clock pin reached, slow and fast
stage-report    pass   spread 3.842 ns (correlation, worst stage +5 table code to lane
                       accumulator, 8.722 ns) and 3.466 ns (metric, worst +6 metric to
                       survivor entry, 8.589 ns) at slow, limit 4.0 ns
check-views     FAIL   LEF passes; ahb_hreadyout and ahb_hresp earliest arrival in the
                       Liberty views +0.876/+0.853 ns (slow) and +0.296/+0.297 ns
                       (fast) later than the flat block; latest arrivals within 0.01 ns
xcheck          pass   the final netlist (build/views/psync.v): no control output
                       unknown after reset, scan_out included
=============== ====== ===============================================================

The clone report's miss is new on this database. On the closure pass's
routed database drain_select[8]'s merged drain-mux gates all shared one lane,
and the register counted in that lane alone; on round 3's database its loads
went from 42 to 51 and the merged gates no longer share one lane under the
report's rules. Its fanout tree through buffers, inverters and delay cells
was listed on both databases (OpenROAD, 60 pins each) and is the same cell
for cell and pin for pin, so no load was added: the lanes that the rules
give its merged gates changed with the ECO rounds' buffers on neighbouring
nets. Which buffer, and whether the rule or the design should answer it,
was not settled in this session. The view check's miss was
there on the full pass's database too (+0.58/+0.53 ns at slow).

Sign-off on the final database
------------------------------

signoff run signoff/psync.toml -j 10 on round 3's database (29 min 27 s):
29 checks passed, among them lock, design, size, structure, placement,
bench, grid, crossings, antenna, coverage, parasitics, electrical (19 of
19), slack (42 of 42), corners, gatesim, clocks (16 of 16), constrained,
exceptions, sdc, power, macros, routing, equiv, mutants, ir, rtl, lvs and
drc (main rules). Figures: setup_slack_ns 0.07766, hold_slack_ns 0.045225,
power_mw 19.01, synth_cells 43,673, cell_area_um2 780,530, die_area_um2
3.8085e+06, wire_length_um 4.0707e+06, timed endpoints 16,357. It failed
only record, since runs/signoff.csv still held the full pass's figures
(setup -0.50972 ns, die 4.0209e+06 um2) and four figures it did not list.
A first start of that run had failed slack, electrical and clocks only on
the signoff/pending rows that nothing failed under any more; the rows were
removed.

The run was then repeated with --record (signoff run signoff/psync.toml -j 12
--record, 29 min 16 s), which wrote the figures to runs/signoff.csv: SIGNOFF PASS
at psync, 29 checks passed (record not applicable), the figures equal to
the run before.
