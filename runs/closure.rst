Closure pass at the frozen outline
==================================

The closure pass rebuilt the block from the changed RTL (specification,
changes since freeze) at the frozen outline, with the flow timing the view
that sign-off times (runs/correlation.rst). It ran on this machine with
NUM_CORES 8 from an empty flow folder, commit "Repair at global routing
runs once, in the hook" for the routing stages.

Stage wall times
----------------

============================== =========== =========================================
stage                          wall time   note
============================== =========== =========================================
synthesis, floorplan, place    13 min 33 s 52.04% at the floorplan, check_floorplan 0 misses
clock tree and repair          3 min 37 s  1,529 hold buffers
global route and repair        10 min 55 s 0 overflow, 4.89 m, antennas repaired with a margin
detailed route                 1 h 44 min  21,084 violations after iteration 0, 0 after 13, two antenna rounds
finish (fill, GDS, report)     6 min
timing ECO                     see below
============================== =========== =========================================

Three earlier attempts at the global-route stage failed and were stopped
(about 55 min in all): repair after the antenna diodes stopped with
EST-0104 (inconsistent parasitics state), and hold repair on global routes
stalled twice at iteration 120 for over ten minutes on
u_buffer.u_sb0.addr_q[7]/SCD (-0.251 ns), once with the scan controls free
and once held. The cause was found on the saved global-route database: the
clock leaf clkbuf_leaf_47_clk_core_regs sat at y = 1,202 um, 160 um south of
its eight flops next to SB0, and the long leaf net delayed their clock by
0.82 ns at fast. Seven such leaves near SB0 were 131 to 194 um from their
flops. The flow now moves every register-tree leaf that lies over 60 um from
its flops to their centre (flow/hooks/clock_leaves.tcl, after the tree and
in the ECO) and repairs hold at the tree and in the ECO only.

Antennas
--------

With a margin of 30% at global routing, repair found 512 nets, inserted 278
jumpers and 380 diodes and left none. After the first detailed route the
router's antenna repair still inserted 172 diodes (189 in the full pass),
then 45 on 14 nets, and a third check found none: two rerouting rounds
against five in the full pass. The margin did not remove the first round,
so the antennas that the detailed routes make are not those that global
routing sees. The detailed route took 1 h 44 min against 2 h 04 min, most of
it in iterations 0 to 2, where 8,481 of the 12,956 violations of iteration
0 that were not rechecks were Metal2 shorts and spacing at the 52% outline.

Figures of the routed database
------------------------------

The flow's final report times the functional mode with sign-off's
parasitics (corner SPEFs scaled 1.12 and 0.88, 20 ohm vias):

=============================== ========== ========== ==========
view                            setup slow hold fast  source
=============================== ========== ========== ==========
flow, after the tree            +0.113     +0.100     4_1_cts.log
flow, global routes             +0.065     -0.340     5_1_grt.log (hold not repaired there)
flow, routed and extracted      -1.553     -0.023     6_report.log
=============================== ========== ========== ==========

The worst path after routing is the AHB read register, u_ahb.acc_addr[2] to
u_regs.acc_rdata[23]: an a221oi_1 in the read multiplexer drives 185 fF with
a 3.6 ns slew (2.83 ns of delay), and a nor2_1 in the decode 159 fF. Both
are long routes behind single-strength gates that the repair at global
routing saw shorter. The next class is the result registers' clock gate
enable (u_regs.u_result_gate, -0.61 ns), a chain of eight buf_1 from the
drain select across the array.

Timing ECO
----------

make eco (flow/eco.tcl, 8 threads, about 57 min, plus 6 min for the report and GDS)
read the corner SPEFs of the final report, moved the seven clock leaves
next to SB0 onto their flops, repaired design rules, setup in the functional
view and hold with the scan controls free, and rerouted 680 nets: 337 cells
added, 33 resized. The router converged in one pass (1,649 violations after
iteration 0, then 23, then 0) and two antenna rounds (43 nets and 60 diodes,
then 2).

Sign-off
--------

A whole sign-off run on the routed database before the ECO (signoff run,
-j 6, 33 min) passed lock, design, size, structure, crossings, placement,
antenna, grid, bench, parasitics, power (19.0 mW), coverage, corners,
gatesim, constrained, exceptions, sdc, macros, routing, ir (0.10%, 1.14 mV),
drc (main rules, 30 min), equiv, lvs, rtl and mutants. The netlist-to-RTL
comparison passes after the RTL changes since freeze; it now rests 4 of
17,413 points (the two low address bits of the AHB handshake) on random
cycles. It failed:

========================= ================================= ==============================
check                     before the ECO (sign-off)         after the ECO (sign-off)
========================= ================================= ==============================
setup, func, slow         -1.553 ns, 56 endpoints           +0.094 ns, met
hold, func and shift      -0.023 ns at fast, 8 endpoints    -0.073 ns at slow, 1 endpoint
slew, slow                160 pins                          8 pins (SRAM A_DIN of T3)
capacitance, slow         89 pins                           21 pins
fanout                    1 pin (16 on a clock root)        1 pin, the same
clock-pin slew, typ       191.3 ps, 3 pins                  190.4 ps, 2 pins
========================= ================================= ==============================

The run after the ECO was limited to slack, electrical and clocks
(signoff run --only slack,electrical,clocks, 3 min 37 s). The flow's final
report on the same database gave +0.094 ns setup at slow and -0.073 ns and
-0.009 ns hold at slow and fast, equal to sign-off's figures to the
picosecond, as it was before the ECO (-1.553 and -0.023 ns).

The own checks on the routed database before the ECO passed: scan flush
(8 chains, 4,687 flops, 1 lockup latch), clone report (at most 8 lanes, 35
copies), four-state check on the routed netlist (scan_out known after reset),
stage report (3.093 ns correlation, 3.422 ns metric at slow with sign-off's
parasitics). They have not been run on the ECO's database.

Open
----

The misses after this ECO were taken up by two more ECO rounds
(runs/eco_rounds.rst), which also records the stopped clean-checkout pass.
