psync32 run time
================

psync32's first full pass took about six hours from placement to its
sign-off run: global placement 12 min, the tree step 6 min, global route
12 min, detailed route with its antenna rounds 61 min, the final report 6
min, about an hour for each timing ECO round and 41 min for the sign-off
run (runs/psync32_full_pass.rst). A release run must end within about
five hours at 12 threads, and CI within about 20 minutes. Each cut below
removes a cause found in the logs; none drops a step or a check.

Causes and cuts
---------------

Global placement's routability mode. In the first pass the timing-driven
global placement spent 539 s, of which the routability mode ran ten
inflation rounds in which the overflow rose from 572 to 645 before the
placer reverted to the snapshot at iteration 1,332 (3_3_place_gp.log).
With GPL_ROUTABILITY_DRIVEN=0 (trial gplnr, cand4's floorplan and flow, 3
threads) global placement took 282 s, the placed database routes globally
with 0 overflow at 5,723,719 um (cand4: 0 overflow, 5,856,544 um) and its
placed setup is +0.138 ns at slow (cand4 +0.190 ns). psync32 now places
without the mode.

The flow's metric reports. ORFS's report_metrics runs at every stage
(report_checks -unconstrained, report_clock_min_period with port paths and
more) and takes about two minutes at this size: the resize stage's own work
was 31 s of 3:27 and detailed placement's about a minute of 3:13. No step
or check reads these reports, so psync32 sets SKIP_REPORT_METRICS=1. In the
second pass the two stages took 0:38 and 1:04.

Make overhead. Every step of the flow is a make call of its own, and each
took 24 s before its step began, against 2.4 s for psync: psync32.mk
exported its source list as a recursive variable whose value ran python,
so make ran python again for every command it started. The list is now
expanded once (the same value, checked by its md5).

The ECO's antenna rounds. Round 1 of the ECO on the balanced trial (4
threads) ran the detailed router three times, once for the route and twice
for antenna repair, and every run repeats pin access over the whole die
(8:58 of cpu time 35:38 in one run); the round took 104 min. A repair of
antennas on the global routes of the rerouted nets ahead of the detailed
route (repair_antennas -ratio_margin 30 after global_route -end_incremental,
commit 31ff1a9) was tried in round 1 of the second pass: it found 19
antenna nets and inserted 31 diodes, and the detailed route that followed
started from 74,366 violations (shorts on every layer, 30,926 on Metal1)
and stood at 73,967 after three iterations, where the same round without
it had started from 10,993 on the balanced trial. The round was stopped
after 17 min and the repair taken out again (commit of this record); the
antenna rounds after the detailed route stay. A test of the repair alone
on a routed database, without the detailed route after it, had not shown
this.

CI. The function checks of psync32 ran at 3 jobs beside the flow's global
placement at NUM_CORES - 4 threads, and at NUM_CORES=8 they set the run
time (2,376 s of 2,388 s). Global placement uses under two cores however
many it gets (171 % of cpu at 12 threads), so CI now gives it 4 threads
and the function checks the rest of NUM_CORES.

Measured
--------

============================== ============== ==============================
stage                          first pass     second pass (12 threads)
============================== ============== ==============================
synthesis to floorplan         -              7 min 34 s (wall)
global placement stage         12:01          7:22
resize                         2:59           0:38
detailed placement             3:30           1:04
tree step                      5:38           5:23
global route                   12:19          11:53
============================== ============== ==============================

CI on a clean clone of commit d5d3fc2 with NUM_CORES=12, beside the second
pass's global route and detailed route (12 threads) and an ECO trial (4
threads): 19 steps passed in 1,672 s. The function checks ended after 835
s of checks (bench 178, coverage 164, mutants 493 s); the path through
psync32's global placement (1,233 s) and the checks on its database set the
time. Commit f7a863e removes the 22 s of make overhead from each of the
flow's steps in it: CI on a clean clone of commit 8b3b70e, beside the
second pass's detailed route at 12 threads, passed its 19 steps in 1,051 s
(17 min 31 s). psync32's global placement with its checks took 759 s (was
1,233 s), the function checks 935 s of checks (bench 195, coverage 193,
mutants 544 s), and the floorplan check 6 s (was 44 s).

CI on a clean clone of commit 6eee320, alone on the machine: 19 steps
passed in 791 s (13 min 11 s); psync32's global placement with its checks
532 s, the function checks' step 775 s.
