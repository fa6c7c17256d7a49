Timing ECO as one converging stage
==================================

Release 1.0 needed eight fixed ECO rounds. Round 8 named
u_buffer.u_sb0.addr_q[2] in the Makefile because sign-off read its driver
at 300.443 fF against 300 fF at slow in both modes, while every ECO session
reported no capacitance violator. The gap was traced on the release
databases of rounds 5, 6 and 8 in OpenROAD sessions set up as the ECO sets
them up (both corners, the round's own scaled SPEFs, the functional SDC).

Cause
-----

The two extractions agree exactly. Sign-off extracts its own database with
the same rules, the same cut resistances and the same scaling (C_UNIT 1.12
at slow, 0.88 at fast) as the end of flow/eco.tcl. On round 8's database
the per-net totals of the ECO's eco_slow.spef and of sign-off's
slow_1p08V_125C.spef were compared for all 48,256 nets, and the largest
difference is 0. The limit is the same as well, the Liberty's 300 fF at
slow. The 20 pins closest to their capacitance limit on round 8's database
read the same to the sixth digit in the ECO's two-corner session and in a
single-scene session on sign-off's own database and SPEF, from A_DOUT[0] of
bank 2 (63.436 of 64 fF) and u_ahb.response_rdata_q[25] (298.883 fF) down
to fanout20295/X (288.635 fF).

The ECO session read the same figure and dropped it. On round 6's database
the sorted report at slow gives::

  Pin                                        Limit         Cap       Slack
  u_buffer.u_sb0.addr_q[2]$_DFFE_PP_/Q    0.300000    0.300443   -0.000443 (VIOLATED)
  u_table.u_bank2.u_macro/A_DOUT[0]       0.064000    0.063436    0.000564 (MET)
  u_ahb.response_rdata_q[25]$_DFFE_PP_/Q    0.300000    0.298883    0.001117 (MET)

but in the same session ``report_check_types -max_capacitance -violators
-scenes slow`` prints no pin, and ``sta::max_capacitance_violation_count``
returns 0. A session with one slow scene and no corner SPEF option gives
the same three results, so the scene setup is not the cause. OpenSTA
filters violators and counts them with its fuzzy comparison, which takes
any value under 1e-15 in SI units as zero. For capacitance that is 1 fF,
so an excess of 0.443 fF counts as met. Both the old violator list
(psync_violators, which fed psync_fix_electrical) and the figures of every
round (report_figures) relied on that filter, so rounds 5 to 7 reported
"max cap 0" on a net that sign-off failed. Sign-off compares the printed
capacitance with the limit and fails the pin.

The old violator list read the slow scene only, and the figures counted
over both scenes. At fast the closest pin (A_DOUT[0] of bank 2) keeps
about 10 fF of its limit, so the fast scene decides no capacitance pin on
round 6's database. The repair margin of round 6
(repair_design -cap_margin 5) did not reach the pin either. In the ECO,
repair_design judges nets from placement estimates
(est::set_parasitics_src placement), and its estimate of this net was not
measured.

Fix
---

psync_violators in flow/hooks/electrical.tcl now reads the limit and the
value of every pin from the sorted report (six digits, 400 pins per check)
and compares them itself at a given scene. Slew and capacitance count from
ECO_CHECK_MARGIN percent under the limit, and fanout counts over its limit.
The margin is 0.5%, which is 1.5 fF on the 300 fF register outputs and
therefore wider than the tool's 1 fF dead band, so the flow's own counts
agree with sign-off on those pins too. A report without its three sections,
or with 400 pins still inside the margin, stops the round. The targeted fix
and the figures of each round use it at both corners, and no net is named
anywhere.

The eight round targets are replaced by ``make eco`` (scripts/eco_stage.sh).
It runs flow/eco.tcl in variants eco_round1, eco_round2 and so on, each with
the same settings (setup margin 0.5 ns, repair margin 5%, check margin 0.5%),
until scripts/eco_decide.tcl finds the round's figures met. The round then
becomes the variant eco and gets the flow's final report and GDS. The stop
rule is given in the table below. Six rounds are allowed, and the stage
fails when the last round is not met. A round whose "eco after" lines are
missing or unreadable fails the stage at once. An md5 stamp of the routed
database, its SPEFs and router report, the ECO scripts, flow/config.mk and
the settings decides whether the stage runs again. ``make eco-decide-bad``
feeds the decision a round with hold at fast, one capacitance pin and one
antenna net left, and the same round without its timing line.

=============================== ==========================
figure after a round            stop rule
=============================== ==========================
setup WNS at slow               at least 0.5 ns
hold WNS at slow and fast       at least 0 ns
slew and capacitance pins       none within 0.5% of the limit, either corner
fanout pins                     none over the limit, either corner
router violations               0
antenna nets                    0
=============================== ==========================

Round on release data
---------------------

The stage was run in its own work folder with round 5's database of release
1.0 as its starting point (ECO_ROUNDS 2, 4 threads), which is where
sign-off first read 300.443 fF. Round 1's session counted what the old
session had not::

  eco before: setup wns 0.579 tns 0.000 (slow), hold wns 0.082 (fast) 0.272 (slow), max slew 0, max cap 2, max fanout 0
  [INFO FLW-0318] capacitance violation on u_buffer.u_sb0.addr_q[2]$_DFFE_PP_/Q: net u_buffer.u_sb0.addr_q\[2\] buffered by psync_eco_buf_52
  [INFO FLW-0318] capacitance violation on u_ahb.response_rdata_q[25]$_DFFE_PP_/Q: net u_ahb.response_rdata_q\[25\] buffered by psync_eco_buf_53

repair_design then buffered 19 nets within its 5% margin, hold repair added
one delay cell, 14 nets were rerouted, and two antenna diodes were added
(9 cells in all). The round took 34 min, and the router ended at 0
violations. The decision read::

  eco after: setup wns 0.580 tns 0.000 (slow), hold wns 0.083 (fast) 0.272 (slow), max slew 0, max cap 0, max fanout 0
  eco after: 0 router violations, 0 antenna nets
  eco_decide: met: setup 0.580 ns, hold 0.083 ns (fast) 0.272 ns (slow)

The round became the variant eco, and its final report reads setup
+0.580 ns and hold +0.272 ns at slow and hold +0.083 ns at fast in mode
func. A second ``make eco-stage`` with the same inputs, and again after the
date of flow/eco.tcl changed, skipped the stage from its stamp.

========================================= ============== =================
figure                                    release eco5   stage, round 1
========================================= ============== =================
capacitance pins, old count (slow)        0              -
capacitance pins at 0.5%, slow and fast   2              0
addr_q[2] driver at slow                  300.443 fF     buffered
closest register output at slow           300.443 fF     295.973 fF
setup WNS at slow                         +0.579 ns      +0.580 ns
hold WNS at fast                          +0.082 ns      +0.083 ns
router violations, antenna nets           0, 0           0, 0
========================================= ============== =================

The right-hand capacitance figures come from the result's 6_final.odb and
6_final_slow.spef in a session with the slow scene only, as sign-off reads
them.

Not run
-------

The stage has not run from a routed database of its own build, so the
number of rounds from the flow's finish to a met round is not known. The
new variant eco has not been through sign-off, and signoff/psync.toml still
names eco8. Why repair_design's placement estimate of addr_q[2] stayed
under 95% of the limit was not measured.
