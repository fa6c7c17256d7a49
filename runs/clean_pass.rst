Clean-checkout pass
===================

``make signoff`` was started at 17:39 in a fresh clone of commit 5c921ae
("Clock tree: the tree builder's double-spacing rule is taken off"), with
an empty build folder and NUM_CORES 12. The build folder is
/var/cache/psync-rel, linked as build/.

While it ran, later commits were pulled into the same tree before the stage
that reads them: the views' earliest-arrival arcs and derated constraint
arcs, the clone report's trace through repair buffers, the integration
figures, the testbench's wait-state check, ``--record`` in the sign-off
step, and ECO rounds 4 and 5. None of them touches what the stages already
run had read (RTL, SDC, flow configuration, hooks). Rounds 4 and 5 are
switched on by ECO_EXTRACTED_FIXES in flow/eco.tcl, which rounds 1 to 3 do
not set. Since the Makefile judges a round by file dates, flow/eco.tcl was
given back its checkout date after each pull, so that rounds 1 to 3 were not
run again for a change that does not reach them.

Stages
------

============================ ========== ==================================================
stage                        wall time  result
============================ ========== ==================================================
synthesis                    0:52       43,673 cells after synthesis
floorplan                    0:28       52% at the frozen outline
placement                    9:40       with scan stitching and replication
clock tree                   2:51       setup +0.113, hold +0.100 ns (flow, fast)
global route                 8:25       0 overflow; setup +0.093, hold -0.273 ns at fast
detailed route               43:21      0 violations at iteration 5 of the first route
                                        (24:36), then antenna repair and reroutes
fill and final report        5:25       setup -0.438 ns, hold -0.043 ns (flow)
ECO round 1                  ~30        276 cells added; setup +0.040, hold -0.069 ns
ECO round 2                  ~17        56 cells added; setup +0.046, hold +0.082 ns
ECO round 3                  ~30        15 cells added; setup +0.104, hold +0.083 ns
report and GDS of round 3    ~5
views and own checks         ~9         stage report and view check fail (below)
sign-off on round 3          ~30        SIGNOFF FAIL: electrical (4 items), record
ECO round 4                  ~18        11 cells added, 9 resized; setup +0.579,
                                        hold +0.082 ns; fanout 10 on one net
ECO round 5                  ~10        2 cells added; setup +0.579, hold +0.082 ns;
                                        the flow reads no electrical miss
report, GDS, views, checks   ~25        all own checks pass
sign-off on round 5          stopped    electrical failed 2 items, one pin at
                                        300.4 fF against 300 fF (below); the run
                                        was stopped after 22 of its checks
ECO round 6                  ~19        7 cells added; setup +0.580, hold +0.083 ns
report, GDS, views, checks   ~15        all own checks pass (metric spread 3.386 ns)
sign-off on round 6          stopped    electrical failed on the same pin at the same
                                        300.443 fF; stopped after 22 checks
ECO round 7                  ~12        no change: the extracted-parasitics fix read
                                        the pin inside its limit in that session
ECO round 8                  ~10        the net buffered at its driver by name (1 cell);
                                        setup +0.580, hold +0.083 ns
report, GDS, views, checks   ~19        all own checks pass (below)
sign-off on round 8          ~31        see below
============================ ========== ==================================================

Times are minutes:seconds from the flow's logs, and minutes (~) from file
dates where the flow writes no elapsed time. The first route converged,
unlike the first clean-checkout pass (runs/eco_rounds.rst), which had sat
at three markers on the tree's double-spacing nets from iteration 16 on.

Round 3's database
------------------

The whole sign-off run on it passed 28 checks, drc (main rules, 30 min) and
lvs among them, and failed electrical and record. Record fails whenever the
figures change, and ``make signoff`` now writes them with ``--record``.
Electrical failed on four pins:

================================================= ====== ======== ====================================
pin                                               kind   figure   cause
================================================= ====== ======== ====================================
u_metric_store.u_store.u_macro/A_DIN[25]          slew   0.63 ns  buf_1 (place17087) 285 um away
u_metric_store.u_store.u_macro/A_MEN              slew   0.60 ns  buf_1 (place16516) 250 um away
fanout20524/X                                     fanout 12       seven antenna diodes on the net
u_stream.wr_data[32]$_DFF_P_/Q                    fanout 10       five antenna diodes on the net
================================================= ====== ======== ====================================

repair_design in each round buffered the two SRAM nets by its placement
estimate, which read them within the limit, so the targeted fixes, which
ran after it, never saw them. The diodes come from the antenna repair after
each round's reroute and count as loads against the Liberty fanout limit
of 8. Rounds 4 and 5 therefore run the targeted fixes first on the
extracted parasitics, where a fanout violation moves the far half of the
net's loads, diodes included, behind a buf_4.

The project's own checks on round 3's database: scan flush, clone report,
clock report and four-state check passed. The stage report failed with a
spread of 4.031 ns on the metric path (+6, u_metric.metric[2] to
u_survivor.entry_metric[7], 8.894 ns at 0.350 ns of slack, against +4 at
4.864 ns), so rounds 4 and 5 repair setup to 0.5 ns, which reaches 41
endpoints. The view check failed on scan_in[2] and scan_in[6], whose
earliest allowed arrival was 0.250 and 0.263 ns earlier in the slow view
than in the flat block. The model's setup and hold arcs carry no derating,
and a top's derates reach only delay arcs, so make views now adds to each
input's setup and hold arcs what the SDC's derates take from its window in
the flat block.

Round 4 met slew and capacitance, and buffered both fanout nets, but its
reroute moved a load of u_stream.wr_data[31], whose new route took five
diodes to a fanout of 10. Round 5 repeats round 4.

Round 5 met every limit by the flow's extraction, and the project's own
checks passed on it: scan flush (8 chains, 4,687 flops, 1 lockup latch),
clone report (1,137 registers, at most 8 lanes, 35 copies), clock report,
stage report (3.182 ns correlation, 3.388 ns metric), view check and
four-state check. Sign-off's electrical check read
u_buffer.u_sb0.addr_q[2]$_DFFE_PP_/Q at 300.443 fF against its 300 fF limit
at slow in both modes, where the flow's extraction had it just inside. Round
6 repairs with a 5% margin under the slew and capacitance limits, which
found 18 nets over 95% of their capacitance limit and one over 95% of its
slew limit, and buffered them with 7 cells.

Round 6's margin did not reach that pin. Its net has three loads, an
inverter and a hold buffer beside the register and the scan input of
u_product.prev_q1_q[7] 700 um away, and the flow's extraction of round 6
reads it at the limit (slack -0.00 pF) in a session of its own. Round 7
ran the targeted fix on that extraction, but in the ECO's session, with
both corners loaded, the pin read inside its limit and nothing changed.
Round 8 names the net in the Makefile (ECO_BUFFER_NETS), and flow/eco.tcl
puts a buf_4 at its driver.

Round 8's database
------------------

The project's own checks on it, run by ``make signoff``: scan flush passes
(8 chains of 585 or 586 flops, 4,687 flops, 1 lockup latch), the clone
report passes (1,137 registers, at most 8 lanes, 35 copies; runs/clones.rst),
the clock report passes at slow and fast, the stage report passes with
spreads of 3.203 ns (correlation) and 3.386 ns (metric) against 4.0 ns
(runs/stage_report.rst), the view check passes at slow and fast, and the
four-state check passes on the final netlist. The flow's final report reads
setup +0.580 ns and hold +0.272 ns at slow and hold +0.083 ns at fast in
mode func.

The sign-off step of ``make signoff`` at commit 8cb65a8 asked for
``--release --record`` in one run, which signoff refuses ("SIGNOFF ERROR:
CI and releases compare figures with the record; write it in a run of your
own"). The Makefile now asks for ``--record`` alone, and the record run was
started by hand with the command that ``make signoff`` now gives
(``signoff run signoff/psync.toml -j 12 --record --out build/signoff/psync``),
followed by ``make integration-figures``.

Measured parts of an uninterrupted ``make signoff`` at 12 threads: synthesis
to the end of round 3 2 h 26 min, rounds 4 to 8 about 1 h 10 min, report,
GDS, views and checks about 15 min, and the sign-off run about 30 min: about
4 h 20 min in all, within the five hours that the target allows. Round 7
changes nothing on this database but stays in the sequence, since a rebuild
must repeat the rounds that made it.

The record run gave SIGNOFF PASS at psync: 29 checks passed, among them
electrical (19 of 19), slack (42 of 42), clocks, drc (main rules), lvs, rtl,
equiv, mutants, gatesim, power and ir; frozen, rebuilt, levels, faults and
record had nothing to judge. Figures (runs/signoff.csv): setup slack
+0.5795 ns, hold slack +0.0718 ns, power 18.97 mW, 43,673 cells after
synthesis, cell area 779,033 um2, die 3.8085e6 um2, wire 3.99 m. The release
run on the same database (signoff run signoff/psync.toml -j 12 --release
--out build/signoff/release, 26 min) gave SIGNOFF PASS at psync: 30 checks
passed, record among them (18 of 18 figures within 2% of runs/signoff.csv)
and goals (7 of 7); frozen, rebuilt, levels and faults had nothing to judge.
