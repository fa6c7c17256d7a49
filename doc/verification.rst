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
cases             cases saturate, silent, faint and tie_halves, the second and
                  fourth with PA first
busy              case offset; symbols and refused accesses during a search,
                  dropped count, res_ready low for 3,000 cycles, a CTRL change
                  during a search, a core reset in mid-search, a search through
                  an AHB reset
race              case ties; a table write in the cycle before the start, in the
                  start cycle and in the first cycles of the search (DR8); a
                  long SA or PA symbol whose first beat meets the start, each
                  type bisected to the first dropped cycle, and never stored
                  by its beats after the search
core_reset        seeds 1 and 2; the core reset swept over a register read (DR1)
                  and a table write (DR3), access during and after the reset
ahb_reset         seeds 1 and 2; the AHB reset swept over a table write (DR2),
                  a new address in the cycle after the reset, transfers during
                  and after the reset
both              both resets over a table write, released together or apart,
                  and in mid-search
bus               unsupported sizes and addresses, metric store writes,
                  read-only registers, IDLE and BUSY, HSEL and HREADY low
readback          case typical; reset values, every CTRL bit set and cleared,
                  every register after a search and after writes to the
                  read-only ones; 192 table probes written and read in both
                  polarities; 32 metric store probes; then reads back to back
                  through six pulses each of the AHB reset, the core reset and
                  both, in mid-traffic, and a second search after the core
                  resets
================= =============================================================

The table probes are the first and last word, rows 341 and 682, and every row
with one address bit set or one cleared, in all four banks and both halves.
Every probe is written before any is read, so that a stuck or shorted address
bit shows as two probes that read one word. The metric store probes are words
0, 767, 768 and 1023 and the words with one address bit set, or one cleared
from 767 or 1023. Words 768 to 1023 are never written, so their first read
sets the value that every later read must return.

In the reset pulses of the readback run, a transfer taken while the AHB
side's copy of the core reset is low must get the two-cycle ERROR. The copy
rises two clk_ahb edges after the core's own synchronizer releases, which is
up to two clk_core edges after rst_core_n, and a transfer taken a clk_ahb
cycle after the later bound must get OKAY. Every OKAY carries the value from
before the reset (AHB reset) or the reset value (core reset), and a read in
flight when the core reset asserts may not end with OKAY after the AHB side
has seen it. A read that the bus takes during the AHB reset, with HREADY
raised for it, must get ERROR, and none is taken otherwise until HREADYOUT
rises.

A monitor on the AHB ports counts the data phase of every transfer from the
first AHB reset on. It sorts the transfers into register reads and writes,
table reads and writes, metric store reads, ERROR responses, IDLE or BUSY,
and transfers taken during or in flight at an AHB reset. At the end of each
run it prints the least and the most cycles of each kind, and it fails the
run when an OKAY transfer takes longer than the bound given in psync
interface, section AHB-Lite. The plusarg +okay_limit lowers the bound: the
bus run with +okay_limit=8 fails on the table writes that take 9 cycles.

The forwarded stream is compared with the input of three cycles earlier in
every cycle of every run. The two internal latencies, buffer read to lane
accumulator (5 cycles) and drain select to survivor insert (6 cycles), are
held by assertions in the RTL, which Verilator evaluates in every bench run.
The testbench cannot check them itself, because signoff's design check fails
a bench that refers to a signal inside the design. The mutant check runs the
RTL without its assertions, so a mutant that changes these latencies alone
is caught only when a port changes.

Core reset at the SRAM pin registers
------------------------------------

Each SRAM wrapper asserts, in every RTL bench run, that its read, write,
hold, address, data and mask inputs change only in the time step of a
rising clk_core edge (pin_change_check, on ``$realtime``, mode func). The
core reset reaches those inputs only through u_core_sync, which takes
rst_core_n as data, so the check holds while the bench resets the core at
its own phases: the sweeps of the core_reset run over a register read and a
table write, the resets in mid-search of the busy, both and readback runs,
and the reset at each run's random start.

On a scratch copy of the RTL whose u_core_sync clears at once, as the core
reset did before, every run of the bench fails on pin_change_check at its
first core reset (core_reset, busy, ahb_reset, both and workload were run
on it at 16 lanes). At 32 lanes the same copy of psync32's top, built by
scripts/bench_build.sh with the sources of build/psync32 (release 2.1's
tree, Verilator seed 1), fails core_reset, busy and both on pin_change_check
in u_buffer.u_sb0 at 489 ns, the first core reset, and the same three runs
pass on the RTL. The bench's own table and result checks do not fail on
that copy, because a zero-delay simulation never loads an incoherent access,
so the assertion is what shows the fault in simulation. On the RTL every run
of the bench passes at 16 lanes, and at 32 lanes in CI's psync32 function
step.

Clock-gating bench
------------------

A second bench of the same top, tb/psync_gating_tb.sv, drives the cycles in
which a clock gate with a late or narrow enable would drop an edge: the start
of a search while busy is still low, the last pass of each phase, and the
first memory reads after busy falls. It follows the main bench's clocks, bus
master and random start. Its cases last_offset, last_group, strong and weak
share one table, so each run loads it once. The case generator fails if two
of them share a reciprocal or metric store word 0 or 767, or if the first
two partial entries of strong do not outrank every partial entry of weak, so
a start that keeps the previous list, reciprocal or shifts changes the
result.

signoff runs this bench under ``[[extra_bench]]`` in the coverage and mutant
checks. The bench check runs the main bench alone.

=========== ===================================================================
run         content
=========== ===================================================================
searches    after the table load, rst_core_n alone for 80 ns and then case
            last_offset as the first search since power-up (PA at +2, cell 755
            of lane group 47 at f1); strong, then weak with its SA symbol
            starting in the cycle after strong's last beat and its CTRL written
            while strong runs; strong again, rst_core_n for 80 ns, weak with
            both symbols stored and the search started by the CTRL write, then
            last_group (f2 = +2, cell 754 of lane group 47 at offset index 1)
            from the cycle after weak's last beat
turnaround  metric store words 0 and 767 and table word 3455 (low half), each
            read at the end of a search whose last beat is moved one cycle
            later per search until the read is refused
=========== ===================================================================

Every search is checked beat by beat against the model, and STATUS and
ENERGY are read and the next search's CTRL written while it runs. The
searches run also reads STATUS, SEARCHES and the result registers after
every search but the one before the second core reset, and all 768 metric
store words after last_offset, the first weak and last_group.

In the turnaround run the read that is served when the last beat comes one
cycle earlier than in a refused read is the first read served after busy
falls. It and every other served read must return the model's value. After
each search the bench reads another word of the same memory (the store word
of the first survivor, or table word 3072) and the searches rotate over three
cases, so a read that skips the macro or its capture returns a different
value. On the RTL the first served read has its last beat two clk_core edges
after the first clk_core edge that follows its address phase, for all three
words, and each sweep takes three searches.

Each run was shown to fail on a scratch copy of the RTL with one change:

======================================================= ============ ==================================================
change                                                  run          first failing check
======================================================= ============ ==================================================
start term removed from the survivor list clear         searches     strong after last_offset, then weak after
                                                                     strong and weak after the core reset (beat 2
                                                                     holds a cell of an earlier search)
start term removed from the reciprocal load             searches     first search, beat 0 (PA result)
shadow load dropped when no read follows it             searches     first search, beat 0 (f1 -2 instead of +2)
the same, in the partial pass alone                     searches     last_group after weak, beat 1 (cell 754 lost)
                                                                     and metric store words 752 to 767
store macro clock gated by its request alone            both         first search, metric store word 0; turnaround,
                                                                     the first read of word 0
store read dropped while busy one cycle late is high    turnaround   word 0, the read in the first cycle after busy
                                                                     falls returns the settling read's word; the
                                                                     searches run passes
table bank clock without the capture cycle              both         turnaround, table word 3455 reads a stale word
======================================================= ============ ==================================================

With the survivor list clear removed, the first search since power-up still
passes, because the list then holds the power-up contents. The search after
the core reset is the one that shows it.

Other checks
------------

============================ ===================================================
check                        content
============================ ===================================================
model/test_model.py          hand-worked products, narrowing, insert rule,
                             reciprocal, PA decision, beat packing and the
                             order of tied survivors at 16 and 32 lanes, and
                             every case at 32 lanes against results_32.hex
scripts/xcheck.sh            Icarus from an all-X state: every control output
                             known after both resets, on the RTL or a netlist,
                             with HREADY from a default slave (make xcheck) or
                             tied to HREADYOUT from power-up (make
                             xcheck-tied, see below)
scripts/scan_flush.sh        runs and a walking one through all eight chains of
                             a placed or routed database in Verilator
scripts/check_clones.tcl     no register drives loads in more than eight lanes
scripts/clock_report.tcl     insertion delay, skew, SRAM clock pins and the
                             spread of the port registers against the mean
scripts/stage_report.tcl     worst delay of every stage of both arithmetic
                             paths and their spread
scripts/check_floorplan.tcl  outline, macros, halos, pins, layers, chains
scripts/check_placed.tcl     constraints, macros and supplies after placement
scripts/netlist_hash.sh      the synthesized netlist, written without
                             attributes, has release 1.2's sha256
============================ ===================================================

Each of these is shown to fail on a bad input by a Makefile target
(xcheck-bad, scan-flush-bad, check-clones-bad, clock-report-bad,
check-floorplan-bad, check-placed-bad, netlist-hash-bad) or by the CI step
stages_bad.

Mutants that survive
--------------------

signoff's mutant check passes its bars with 28 of 30 mutants over all
modules and 17 of 20 in control logic caught (``signoff run`` with ``--only
lock,design,bench,coverage,mutants`` on the RTL at 16 lanes, with the
readback run and the symbol races in the bench). The same five mutants
survive as before those tests were added. At 32 lanes, where the same five
survived, each was simulated with every output port logged over all runs,
and none changed a port in any run.

In the record run of the clean-checkout pass (runs/clean_pass.rst), with the
AHB wait-state check in the bench, the check caught 29 of 30 over all
modules and 17 of 20 in control logic. Four of the five below survived
there (the stream's frozen flag, the table's engine_d2_q, the sequencer's
lane_kind_q load and the energy unit's PA pending flag); the clock gate
mutant was not drawn in that run.

With the clock gates of release 1.1, ``make ci`` and the sign-off record
run of the release 1.1 pass (runs/release_1_1.rst) each caught 29 of 30
over all modules and 16 of 20 in control logic, by the main bench alone.
The survivors are the four above that survived before (the stream's frozen
flag, the table's engine_d2_q, the sequencer's lane_kind_q load and the
energy unit's PA pending flag) and one new one: u_energy.step_q without its
reset. The divider's step counter is read only while divide_q is high,
divide_q is reset, and every divide starts with energy_ready_q, which loads
the counter with 0, so the lost reset reaches no output; the runs that
reset the core in mid-search (busy, both) were the tests tried. The
clock-gating bench does not count toward the figure that binds at a
release.

========================================= ===================================== =====================================
mutant                                    why no port changes                   test tried
========================================= ===================================== =====================================
psync_clock_gate: lane 8 accumulator      The gate then runs in every           A bench assertion that lane 8's
gate's test enable inverted               functional cycle. The steps of a pass accumulator clock pulses only with a
                                          are back to back, the first step      step of an enabled lane. It fails on
                                          clears the accumulator and a disabled the RTL with the accumulator gates'
                                          lane is never drained, so only power  test enable inverted and passes on
                                          changes.                              the RTL as written, but signoff's
                                                                                design check rejects a bench that
                                                                                refers to signals inside the design
                                                                                (bench/inside), and the mutant check
                                                                                simulates a flattened netlist in
                                                                                which that path does not exist.
psync_stream: frozen stuck at 0 in        A search needs both stored flags, and race: a long SA and a long PA symbol
'frozen | last_beat'                      the first beat of a new preamble      whose first beat is bisected to the
                                          symbol lowers the flag of its own     first cycle in which it is dropped,
                                          type in the same cycle, so no symbol  with beats running on past the end of
                                          is being stored when the freeze       the search.
                                          begins.
psync_table: engine_d2_q stuck at 1       The element and code registers then   race: table writes in the cycles
                                          load in every cycle. The reads of a   before and at the search start.
                                          pass are back to back, and the first  readback: table reads between
                                          code of a pass is discarded by the    searches.
                                          lane clear.
psync_sequencer: lane_kind_q loaded on    The pass kind changes only while the  busy and both: a core reset in mid-
every cycle but the first read            engine waits between phases, when the search and a new search after it.
                                          sampled value is the same.            race: a new symbol's first beat in
                                                                                the last cycle before and the first
                                                                                cycle after the search start.
psync_energy: divide completion no longer The flag is read only when a PA       race: a long PA symbol whose first
clears the PA pending flag                divide completes. Every PA divide     beat falls within the reciprocal of
                                          follows the last beat of a PA symbol, the PA symbol before it.
                                          which sets the flag, and the first
                                          beat of a new PA symbol clears it in
                                          both designs.
========================================= ===================================== =====================================

Every survivor but the first is redundant in the states that the design can
reach. The first changes only power, which the bench cannot see at the
ports.

Release 1.2 bench
-----------------

The clip flags of release 1.2 are checked by the testbench with eco/tb.patch
applied to a copy (scripts/clip_sources.sh), against the reference model
with eco/model.patch, which gives the expected STATUS[5:4] of every search.
Every STATUS read of the existing runs and every search end compares the two
bits with the model, and the base's cases get their expected flags in the
copy. The run ``clip`` adds the cases of eco/cases, which all share one
table:

================ ===== =====================================================
case             flags content
================ ===== =====================================================
clip_boundary    00    a product saturates only across a pass boundary
clip_product     01    an accumulated product saturates, no accumulator
clip_accumulator 10    an accumulator saturates, no product
clip_both        11    both, with the last product and the last drained lane
                       saturated
clip_none        00    shifts at which no narrowing can saturate
================ ===== =====================================================

The run also starts clip_none right after clip_both (both bits 0 from the
start clear on), asserts a core reset right after a clipped search (0 after
the release and after the next search), writes STATUS, asserts the AHB reset
alone, and polls STATUS every 18 core cycles over 18 searches, so that some
read is taken in the cycle in which each bit sets. The polled values must
rise once and stay.

make clip-bench-bad runs the whole release 1.2 bench on the patched RTL and
then on each deliberate bug of eco/bad: the product flag counting the first
load of a pass, a capture holding a level on the load's gated clock (product
and metric), no start clear, no core reset, the two bits swapped, a read
returning the next value, a STATUS write that clears, and an AHB reset that
clears. Some run must fail for each.

At 32 lanes
-----------

The testbench takes LANES from the define PSYNC_LANES (16 without it), prints
it as FIGURE lanes and reads the expected beats of each case from
results_32.hex at 32 lanes and from results.hex at 16. The patched bench reads
its cases from build/psync32/src at 32 lanes and from build/clip/src at 16.
Nothing else in the bench depends on the lane count. The waits for the result
beats (20,000 cycles) hold at both counts, and the resets placed in mid-search
fall at most about 3,100 cycles after the last subcarrier, inside the shortest
32-lane search (3,270 cycles, with one full pass).

The case tie_halves gives beats 315, 300 at 16 lanes and 300, 315 at 32.
make psync32-expect-bad runs the 32-lane cases run on a copy whose
results_32.hex of tie_halves holds the 16-lane beats, and the run must fail
on result beats 1 and 2. make psync32-bench-bad runs the release 1.2 bench
and every deliberate bug of eco/bad on the 32-lane sources in build/psync32,
built with PSYNC_LANES=32 as sign-off builds them, and some run must fail for
each bug.

``signoff run signoff/psync32.toml --only lock,design,bench,coverage,mutants``
on the sources of commit 88ffbeb (build/signoff/psync32_function) passes all
five checks: the workload prints FIGURE search_cycles 3990 and FIGURE lanes
32, the runs reach 99.8% of the lines and 98.6% of the branches, and the
mutant check catches 29 of 30 over all modules and 16 of 20 in control logic.
The survivors are the stream's frozen flag, the table's engine_d2_q, the
energy unit's step counter without its reset, the sequencer's lane_kind_q
load and the energy unit's PA pending flag: the four of the table above other
than the clock gate's, and the step counter of release 1.1, with the reasons
and tests tried given there.

Known weaknesses
----------------

* A read multiplexer that ORs the capture pulse into a clip bit shows the
  bit one edge earlier and is not caught: neither the ports nor the
  specification fix the latency from a search start to a product load, and
  the bench may not refer to signals inside the design.
* The clip flags are not compared after searches that a reset or a symbol
  race cuts short, whose results are unknown until the next search.
* No run shows that a clock gate stays closed while its unit is idle. The
  gates change only power, and the bench may not refer to signals inside the
  design, so the first mutant above survives.
* The readback run uses the clock phase of seed 1 only, since the bench has
  11 of the 12 runs that signoff allows.
* The bench's clocks keep one phase in each run, and its master leaves at
  least one cycle between transfers. No run reaches the worst-case wait
  states, so the longest OKAY data phase measured is two cycles below the
  bound that the bench enforces, and a memory access two cycles slower
  would still pass.
* The flop that records an AHB address phase has no reset, as the design
  requires, and neither have the two flops that answer it inside the AHB
  reset. With HREADY tied to HREADYOUT from power-up, an unknown start of
  them stays unknown in a four-state simulation, since every clk_ahb edge
  then sees an unknown HREADY. ``make xcheck-tied`` therefore runs twice on
  the RTL, with the three flops forced to 0 and then to 1 until the AHB
  reset asserts and every other flop unknown; both runs pass (at 6fd747a,
  13 transfers answered, 3 with ERROR). It cannot run on a netlist, whose
  flop names differ. ``make xcheck`` drives HREADY high outside data
  phases, as an interconnect's default slave does, and passes from an
  all-unknown start.
* The testbench checks HREADYOUT during the AHB reset and the ERROR after
  it at the clock phases and reset times of its eleven runs. No test
  asserts the AHB reset at every phase of clk_ahb, so the rule that the
  master sees a whole first ERROR cycle before the second, whatever the
  phase of the assertion, rests on the RTL's structure: both flops load
  only while the reset is asserted.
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
* signoff's bench check runs the main bench alone. The clock-gating bench
  runs only in the coverage and mutant checks, so in CI a failure of it shows
  through the mutant check, which needs every run to pass with no mutant
  on.
* The clock-gating bench keeps the clock phase of seed 1 in both runs. It
  also passed with seeds 2 and 3, which are not among its runs.
* Lane group 47 at f1 is not the last pass of a phase, so a shadow load lost
  only at the end of the partial pass shows in case last_group alone.
* A missed clear of the survivor list does not show in the first search
  after power-up, whose list holds the power-up contents.
* No bench assertion ties a gate's enable to the loads and clears below it,
  because the bench may not refer to signals inside the design. Such
  assertions belong in the RTL.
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
