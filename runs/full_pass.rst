Full pass at 16 lanes
=====================

The pass rebuilt the 16-lane netlist from a clean build folder with
NUM_CORES 8 through placement, the clock tree, global and detailed routing,
fill and GDS (``make place``, ``make cts``, the flow's 5_1_grt and 5_2_route
targets, ``make final``), from commit "Set the global route's own layer
adjustments". The RTL is the one of the first pass.

============ ========== ===================================================
stage        elapsed    result
============ ========== ===================================================
floorplan    0:28       1,948,865 um2 design area, 49.2%
placement    10:02      2,084,308 um2 after detailed placement (53%)
clock tree   3:36       1,085 hold buffers, setup +0.023 ns slow
global route 15:17      0 overflow, 5.03 m, antennas 678 to 0 in 6 rounds
detail route 2:04:19    0 violations, 4.26 m, 334,591 vias
finish       4:28       2,178,909 um2 (55%), GDS 78 MB
============ ========== ===================================================

Clock tree
----------

With the same settings as the first pass the builder again split clk_core
into a macro tree and a register tree. After the SDC was sourced again and
timing was repaired, the flow read setup +0.023 ns and hold +0.172 ns at
slow, hold +0.097 ns at fast. The macros' clock pins arrived within -0.070
to +0.140 ns of the mean of the 1,414 port registers at slow (flow's
macro_clock report), and each table bank within 0.051 ns of its 112 gated
registers.

Global route
------------

The pre-global-route hook set its own layer adjustments (Metal1 0.9, Metal2
0.5, Metal3 0.4, Metal4 and Metal5 0.15), in place of the 0.3 that left the
first pass's detailed route with 29,941 violations after its first
iteration. The floorplan keeps 0.65 and 0.5 on Metal2 and Metal3, which only
steer the placer.

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal1           34474          9501           27.56%             0 /  0 /  0
  Metal2          333581        138661           41.57%             0 /  0 /  0
  Metal3          491444        171259           34.85%             0 /  0 /  0
  Metal4          577751        170964           29.59%             0 /  0 /  0
  Metal5          689779         85241           12.36%             0 /  0 /  0

Repair at global route met setup (+0.07 ns worst) and left hold 0.026 ns
inside its 0.1 ns margin. Antenna repair then put diodes on 678 nets, up to
ten on one net, and so undid part of the repair: the global-route report
lists 14 drivers over the fanout limit of 8 (u_stream.wr_data[37] drives
six loads and ten diodes), 19 pins over their slew limit and 13 over their
capacitance limit. The PB macro's address pins missed hold by 0.07 ns at
fast, behind a clock net that one buffer drives to both SB0 and PB
(delaynet_68_clk_core, 0.29 pF).

Detailed route
--------------

::

  [INFO DRT-0199]   Number of violations = 22430.
  [INFO DRT-0199]   Number of violations = 6939.
  [INFO DRT-0199]   Number of violations = 6283.
  [INFO DRT-0199]   Number of violations = 299.
  [INFO DRT-0199]   Number of violations = 24.
  ...
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 07:41:26, elapsed time = 01:07:27

The first route converged in eight iterations and 67 minutes. The router's
antenna check then found 165 nets, and five rounds of diodes and rerouting
(165, 11, 3, 2, 3 nets) took the stage to 2 hours 4 minutes, ending with 0
violations and 0 antenna nets.

============================== ==================== ====================
figure                         first pass           this pass
============================== ==================== ====================
violations after iteration 0   29,941               22,430
violations after iteration 1   19,922 (at 90%)      6,939
iteration 0 elapsed            25:45                13:29
final violations               not reached          0
============================== ==================== ====================

Finish
------

The flow's final report, on its own extraction with scan_en and test_mode
free, read:

::

  setup violation count 20        worst slack max -0.45
  hold violation count 7          worst slack min -0.07
  max slew violation count 40
  max fanout violation count 21
  max cap violation count 53

The worst setup path runs from u_ahb.acc_addr[7] through the register read
multiplexer to u_ahb.response_rdata_q[17], where one nand3b_1 drives 0.20 pF
with a slew of 2.69 ns. The worst hold path is a shift path from
u_table.u_bank2.din_q[36] into the scan input of a lane shadow register,
whose gated clock arrives 0.36 ns after the bank's. Both are repairs of the
kind that the diodes undid at global route, so they are left to the timing
ECO on the routed database.

Timing ECO
----------

``make eco`` (flow/eco.tcl, run with NUM_CORES 4) read the routed database
with the final report's SPEF, repaired on those parasitics, legalized only
new and resized cells, rerouted the 468 nets whose pins changed and wrote
the flow variant eco, whose GDS and final report are the flow's own steps.

::

  eco before: setup wns -0.446 tns -3.114 (slow), hold wns -0.069 (fast) -0.043 (slow), max slew 40, max cap 53, max fanout 21
  eco repaired: setup wns 0.076 tns 0.000 (slow), hold wns 0.100 (fast) 0.138 (slow), max slew 4, max cap 25, max fanout 0
  eco: 277 cells added, 7 resized, 0 removed
  eco after: setup wns -0.106 tns -0.330 (slow), hold wns 0.066 (fast) 0.150 (slow), max slew 3, max cap 28, max fanout 5
  eco after: 0 router violations, 0 antenna nets

Repair inserted 66 buffers for slew, capacitance and fanout and 68 hold
buffers. The reroute again needed diodes (41, 2 and 1 in three rounds),
which brought back five fanout misses, and the extracted result lost
0.18 ns of setup against the estimate. The ECO took about 1 hour 40 minutes, most
of it in four detailed routes of the whole design. A second round was not
run in this pass.

Sign-off
--------

The whole run (``signoff run signoff/psync.toml -j 8 --record``) was made on
the first routed database before the ECO. On the ECO's database every check
but drc, bench, coverage and mutants was run again (``--only``); bench,
coverage and mutants read only the RTL, which did not change, and pass in
CI.

============= =========================================== ===========================================
check         first routed database                       after the timing ECO
============= =========================================== ===========================================
slack         setup -1.349 ns (86 endpoints) slow;        setup -0.510 ns (65 endpoints) slow;
              hold -0.071 ns fast; shift hold -1.162 ns   every hold item passes
electrical    slew 113 pins, capacitance 99 pins (slow)   slew 48 pins, capacitance 70 pins (slow)
clocks        slew 337.9 ps at typ, 3 pins                slew 305.5 ps at typ, 3 pins
rtl           17 registers, 144 macro inputs differ       the same
drc           had not ended after two hours               not run
lvs           pass                                        pass
other checks  pass                                        pass
============= =========================================== ===========================================

The workload drew 18.7 mW after the ECO (11.5 mW of it in the clock
network), for a static drop of 1.09 mV (0.09%). The goals check needs the
bench's figures and so errors in a run without the bench.

The shift hold misses were scan inputs of clk_core chains timed against the
clk_ahb tree. The shift SDC now times each scan input against the clock of
the flop that heads its chain (commit "Time each scan input in shift
mode..."), and the ECO run read it.

Own checks
----------

================================ ========================= =========================
check                            first routed database     after the timing ECO
================================ ========================= =========================
scan flush, 8 chains             pass                      pass
clone report                     pass, at most 8 lanes     pass, at most 8 lanes
stage spread, correlation        3.580 ns                  3.381 ns
stage spread, metric             3.178 ns                  3.172 ns
clk_core insertion, slow         1,985 / 2,362 / 2,659 ps  1,982 / 2,363 / 2,639 ps
clk_core skew among flops, slow  674.4 ps                  657.7 ps
clk_core port register spread    225.2 ps (fail, 200)      225.5 ps (fail, 200)
clk_ahb port register spread     19.2 ps                   19.1 ps
four-state check, final netlist  fail, scan_out unknown    fail, scan_out unknown
================================ ========================= =========================

The clock and stage figures are at slow with the extracted SPEF of the
views. In the four-state check every scan_out bit stays unknown after reset,
because each chain ends on a flop without reset. The functional control
outputs are known from the release. The stage report's worst correlation
stage (+5, table code to lane accumulators) shows -0.122 ns of slack after
the ECO, inside the setup miss above.

Not run in this pass: the kit's DRC deck to its end, a second ECO round, and
the hand-off views' own timing check at the modem top.
