Verification
============

The top-level testbench (tb/psync_tb.sv) is self-checking and compares every
result beat, register and metric store word bit for bit with the vectors
that the reference model (model/psync_model.py) writes into tests/cases.
Checkers of the forwarded stream (every cycle, three cycles late), of the
result beats (held until taken) and of the two-cycle ERROR response are on in
every run. Every run starts from random inputs and then asserts both resets
for their minimum length.

Runs
----

================= =============================================================
run               content
================= =============================================================
workload          table load, SA and PA symbols with gaps, the nine beats, the
                  registers and all 768 metric store words (case typical);
                  prints FIGURE search_cycles and FIGURE lanes
cases             cases saturate, silent and faint, one with PA first
busy              case offset; symbols and refused accesses during a search,
                  dropped count, res_ready low for 3,000 cycles, a CTRL change
                  during a search, a core reset in mid-search, a search through
                  an AHB reset
race              case ties; a table write in the cycle before the start, in the
                  start cycle and in the first cycles of the search (DR8)
core_reset        seeds 1 and 2; the core reset swept over a register read (DR1)
                  and a table write (DR3), access during and after the reset
ahb_reset         seeds 1 and 2; the AHB reset swept over a table write (DR2),
                  a new address in the cycle after the reset, transfers during
                  and after the reset
both              both resets over a table write, released together or apart,
                  and in mid-search
bus               unsupported sizes and addresses, metric store writes,
                  read-only registers, IDLE and BUSY, HSEL and HREADY low
================= =============================================================

The RTL holds the two fixed latencies by assertions: buffer read to lane
accumulator (5 cycles) and drain select to survivor insert (6 cycles).

Other checks
------------

============================ ===================================================
check                        content
============================ ===================================================
model/test_model.py          hand-worked products, narrowing, insert rule,
                             reciprocal, PA decision and beat packing
scripts/xcheck.sh            Icarus from an all-X state: every control output
                             known after both resets, on the RTL or a netlist
scripts/scan_flush.sh        runs and a walking one through all eight chains of
                             a placed or routed database in Verilator
scripts/check_clones.tcl     no register drives loads in more than eight lanes
scripts/clock_report.tcl     insertion delay, skew, SRAM clock pins and the
                             spread of the port registers against the mean
scripts/stage_report.tcl     worst delay of every stage of both arithmetic
                             paths and their spread
scripts/check_floorplan.tcl  outline, macros, halos, pins, layers, chains
scripts/check_placed.tcl     constraints, macros and supplies after placement
============================ ===================================================

Each of these is shown to fail on a bad input by a Makefile target
(xcheck-bad, scan-flush-bad, check-clones-bad, clock-report-bad,
check-floorplan-bad, check-placed-bad) or by the CI step stages_bad.

Mutants that survive
--------------------

signoff's mutant check passes its bars (28 of 30 over all modules and 17 of
20 in control logic caught, CI run of ``make ci`` at 16 lanes). The five
mutants below survive. At 32 lanes, where the same five survived, each was
simulated with every output port logged over all runs, and none changed a
port in any run.

========================================= =====================================
mutant                                    why no port changes
========================================= =====================================
psync_clock_gate: lane 8 accumulator      the gate then runs every cycle in
gate's test enable inverted               functional mode; steps of a pass are
                                          back to back and the first step clears
                                          the accumulator, and a disabled lane is
                                          never drained
psync_stream: frozen stuck at 0 in        a search needs both stored flags, and a
'frozen | last_beat'                      symbol being stored has already cleared
                                          its own, so the lost clear never matters
psync_table: engine_d2_q stuck at 1       the element and code registers then
                                          load every cycle; reads of a pass are
                                          back to back and the first code is
                                          discarded by the lane clear
psync_sequencer: lane_kind_q loaded on    the pass kind changes only while the
every cycle but the first read            engine waits, so the sampled value is
                                          the same
psync_energy: divide completion no        the flag is read only when a PA divide
longer clears the PA pending flag         completes, and each new PA symbol's
                                          start has already cleared it
========================================= =====================================

Known weaknesses
----------------

* The flop that records an AHB address phase taken during the AHB reset has
  no reset, as the design requires. With HREADY tied to HREADYOUT through
  the whole power-up reset it keeps its unknown power-up value, so the
  four-state check drives HREADY high outside data phases, as an
  interconnect's default slave does.
* No committed case has two survivors of one table group in different lane
  halves with equal full metrics, where the 16-lane pass order decides the
  final order. The model follows the 16-lane order, and the RTL matched it
  on every case.
* The case generator uses floating-point noise before quantization. The
  files were identical under both installed Python versions.
* The reset values of CTRL (prod_shift 8, acc_shift 4) saturate the
  accumulators on a strong input (amplitude about 700). The cases write
  their own shifts.
* Synthesis merged the drain-select gates of pairs of lanes into one cell.
  Counted on every lane that such a gate touches, 16 drain-select registers
  reach 9 to 14 lanes; counted on the lane common to all of a register's
  gates, as the replication stage and scripts/check_clones.tcl do, each
  reaches one.
* The scan flush is a zero-delay simulation: it shows the order and
  connection of the chains and the lockup latch, not their timing.
* The SRAMs' fast Liberty views are characterized at -55 C, the cells' at
  -40 C.
* On the routed netlist the four-state check fails: every scan_out bit stays
  unknown after reset, because each chain ends on a flop without reset. The
  functional control outputs are known from the release
  (runs/full_pass.rst).
* The guard in the shift SDC that stops when no scan input heads a clk_ahb
  chain has not been seen to fail on a bad database.
* signoff's netlist-to-RTL comparison finds 17 registers and 144 SRAM mask
  inputs that differ, where synthesis removed registers that the RTL keeps
  (signoff/pending). The bench passes on the synthesized and the routed
  netlists.
