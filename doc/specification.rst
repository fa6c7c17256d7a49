psync specification
===================

psync finds the serving cell of a terminal modem in the IEEE 802.16m advanced
preambles. It stores one SA-preamble symbol and one PA-preamble symbol taken
from the FFT output, correlates them against sequence tables that firmware
loads over AHB-Lite, and returns the PA result (carrier class, bandwidth and
integer frequency offset) and the eight strongest cell IDs on a valid/ready
port. The FFT stream is forwarded east unchanged with a fixed latency of three
cycles.

The block is hardened flat on IHP SG13G2 and runs at 100 MHz (clk_core) with
a 50 MHz AHB-Lite clock (clk_ahb) that is asynchronous to it. Ports,
registers and the outcome of every conflict are given in the interface
description. This document gives the function bit for bit, the pipeline, the
memories, the clocks and resets, and the floorplan.

Input stream
------------

A symbol is 512 beats in increasing subcarrier order. ``fft_first`` marks
subcarrier 0, ``fft_valid`` qualifies each beat, and the stream has no
backpressure. Beats with ``fft_valid`` low are gaps and are not counted.
``fft_data`` holds two antennas, 12-bit two's complement each:

========== =====================
bits       field
========== =====================
11:0       antenna 0, I
23:12      antenna 0, Q
35:24      antenna 1, I
47:36      antenna 1, Q
========== =====================

``fft_type`` is sampled with ``fft_first`` and holds for the symbol:

======= ====================
code    symbol
======= ====================
2'b01   SA-preamble
2'b10   PA-preamble
2'b00   other, not stored
2'b11   other, not stored
======= ====================

A preamble symbol is stored when its 512 beats arrive with no new
``fft_first`` in between. A new ``fft_first`` before the 512th beat abandons
the symbol, and beats after the 512th are ignored until the next
``fft_first``. Starting to store a symbol clears the stored flag of its type.
Every beat, stored or not, leaves on ``fwd_*`` exactly three cycles after it
entered, and core reset holds ``fwd_valid`` low.

Symbol buffer
-------------

Three 256x48 macros hold the symbols, one subcarrier k per word:

========= ============================ ==================
macro     content                      address
========= ============================ ==================
SB0       SA symbol, k = 0 to 255      k
SB1       SA symbol, k = 256 to 511    k - 256
PB        PA symbol, k = 128 to 383    k - 128
========= ============================ ==================

PA subcarriers outside 128 to 383 are not stored.

Sequence table
--------------

Four 1024x64 macros (T0 to T3) form a table of 4096 words of 64 bits. The
bank is word address bits 11:10 and the row is bits 9:0. Each word holds one
2-bit QPSK phase index c (the element is j^c) for each of 32 sequences, with
sequence i in bits 2i+1:2i.

* SA-preamble: 768 cell IDs in three segments n = 0 to 2. Group g (0 to 23)
  holds IDs 256n + 32b + i with n = g div 8, b = g mod 8 and i = 0 to 31.
  Element m (0 to 143) of group g is word 144g + m.
* PA-preamble: eight sequences p = 0 to 7. Element m (0 to 123) is word
  3584 + m, sequence p in bits 2p+1:2p. Bits 63:16 of these words are not
  read.

Words 3456 to 3583 and 3708 to 4095 are not read by the engine. The table is
loaded over AHB-Lite. Its content survives both resets.

Subcarrier maps
---------------

The SA-preamble of segment n uses every third subcarrier and steps over DC:

  sa(n, m) = 40 + n + 3m + [m >= 72],  m = 0 to 143

The PA-preamble uses every second subcarrier and steps over DC:

  pa(m) = 132 + 2m + [m >= 62],  m = 0 to 123

[x] is 1 when x holds and 0 otherwise. With an integer frequency offset f
(-2 to +2) element m is read from subcarrier sa(n, m) + f or pa(m) + f, which
always lies in the stored range.

Arithmetic
----------

Every narrowing is an arithmetic right shift (truncation towards minus
infinity) followed by saturation to the target range. sat16 clamps to -32768
to 32767, and usat16 clamps to 0 to 65535.

Differential product
~~~~~~~~~~~~~~~~~~~~

Two consecutive reads Y[m] and Y[m+1] at offset f give one product, summed
over both antennas a:

  Re D(m) = sum over a of I_a[m+1] I_a[m] + Q_a[m+1] Q_a[m]

  Im D(m) = sum over a of Q_a[m+1] I_a[m] - I_a[m+1] Q_a[m]

D is exact in 26 bits. The product register holds

  P(m) = sat16(D(m) >>> prod_shift)

for I and Q separately, with prod_shift from CTRL (0 to 15). A pass of L
reads gives L - 1 products.

Lane accumulation
~~~~~~~~~~~~~~~~~

A lane reads its element e from bits 2j+1:2j of each table word in step with
the buffer read, where j is the sequence's place in the word (ID mod 32 for
an SA-preamble, p for a PA-preamble). With the differential code
d = (e[m+1] - e[m]) mod 4, the lane adds P(m) rotated by -d quarter turns:

===== ================
d     rotated product
===== ================
0     ( I,  Q)
1     ( Q, -I)
2     (-I, -Q)
3     (-Q,  I)
===== ================

The rotated value is 17 bits wide, since the negation of -32768 is kept. The
24-bit I and Q accumulators start at zero with each pass. At most 143
products of magnitude at most 2^15 are added, and 143 x 2^15 < 2^23, so the
accumulator can never overflow and has no saturation.

Metric
~~~~~~

A finished accumulator pair (A_I, A_Q) gives the metric

  a_I = sat16(A_I >>> acc_shift),  a_Q = sat16(A_Q >>> acc_shift)

  S = a_I^2 + a_Q^2  (32 bits, at most 2^31)

  s = usat16(S >> 15)

(s saturates only for a_I = a_Q = -32768.)

  M = usat16((s x R) >> 12)

with acc_shift from CTRL (0 to 15) and R the reciprocal energy of the symbol
that was correlated.

Symbol energy
~~~~~~~~~~~~~

While a preamble symbol is stored, its energy over all 512 beats and both
antennas is summed:

  E = sum over k and a of I_a[k]^2 + Q_a[k]^2  (34 bits)

When the symbol is complete a serial divider gives

  R = usat16(floor(2^40 / E)),  R = 65535 for E = 0

The symbol counts as stored only once R is ready, which takes at most 48
cycles. R_SA and R_PA are kept separately. Each changes only when a symbol of
its type counts as stored, and core reset clears both.

Search
------

A search starts when search is enabled (CTRL.enable), an SA and a PA symbol
are both stored with their reciprocals, the result port is idle and no
accepted AHB memory access is in progress. It uses the shifts that CTRL held
in the cycle it started. Clearing CTRL.enable stops no search that has
started. While it runs the buffer is frozen: preamble symbols
are forwarded but not stored, and STATUS.dropped counts each one whose
``fft_first`` arrives while busy. At the end both stored flags are cleared.

PA pass
~~~~~~~

For each offset f = -2, -1, 0, +1, +2 in this order, the pass reads the 124 PA
subcarriers pa(m) + f with table words 3584 + m. Lanes 0 to 7 correlate PA
sequences 0 to 7 and the other lanes are idle. Each offset gives eight
metrics M(p, f), normalized by R_PA.

* The PA result is the first largest M(p, f) in the order f, then p. It
  gives the PA index p*, the first offset f1 and the PA metric.
* The second offset f2 has the largest max over p of M(p, f) among the other
  four offsets, the lowest f on a tie.

With every PA metric at 0 this gives p* = 0, f1 = -2 and f2 = -1. PA metrics
are neither written to the metric store nor offered to the survivor lists.

The PA index gives the carrier class (bit 2) and the bandwidth code (bits
1:0) as the standard's PA-preamble table assigns them (IEEE 802.16m,
Advanced Air Interface, PA-Preamble).

SA partial pass
~~~~~~~~~~~~~~~

The engine has LANES lanes, 16 in the released block and 32 in the derivative
psync32 (define PSYNC_LANES = 32). A lane group is LANES consecutive IDs of
one table group: lane i of lane group h (0 to 768/LANES - 1) correlates ID
LANES x h + i, which belongs to table group (LANES x h) div 32. At 16 lanes a
lane group is half of a table group, and at 32 lanes it is the whole group.
For offset index o = 0 (f1), then o = 1 (f2), and for each lane group h in
increasing order, the lanes correlate the IDs of lane group h over elements
m = 0 to 48 (49 reads, 48 products) at subcarriers sa(n, m) + f_o, where n is
the segment of the IDs. The metrics, normalized by R_SA, are

* written to the metric store, word ID, bits 15:0 for o = 0 and 31:16 for
  o = 1, and
* offered to the survivor list as candidates (M, ID, o), in the order o, h,
  lane, which is the order of increasing ID at each offset.

Metric store words 768 to 1023 are never written by the engine and hold
whatever they held before. The order of the metric store writes is free, so
after a core reset in mid-search each half word holds its old or its new
value.

Survivor list
~~~~~~~~~~~~~

The list holds up to eight entries in non-increasing order of metric. A
candidate goes in right after the last entry whose metric is at least its
own, and a ninth entry falls off the end. An equal metric therefore never
displaces an earlier entry, and a candidate that ties the eighth entry is not
taken. A list with fewer than eight entries takes every candidate, so both
lists are always full at the end of their passes. Candidates are (ID, offset
index) pairs, so one cell ID can hold two entries, one at each offset.

SA full pass
~~~~~~~~~~~~

The eight partial survivors are taken in list order. The first one not yet
covered starts a pass with its lane group and offset index, and covers every
survivor of the same lane group and offset index. A pass reads elements m = 0 to
143 (144 reads, 143 products) with only the covered survivors' lanes enabled.
Its metrics go into a second survivor list, cleared at the start of the full
pass, in the order of the passes and, within a pass, of the lanes. The second
list is the result.

Survivors with equal full metrics thus keep their partial-list order when
they lie in different lane groups, and come out in lane order (increasing ID)
when they share one, so their order depends on LANES. Take the partial list
(ID 20, o = 0) then (ID 5, o = 0), with both full metrics at 65535. At 16
lanes the IDs are in lane groups 1 and 0, the pass of ID 20 comes first, and
beats 1 and 2 carry IDs 20 and 5. At 32 lanes both are in lane group 0, one
pass drains lane 5 before lane 20, and the beats carry IDs 5 and 20. Expected
results are made for the lanes built.

Results
-------

A search ends with nine beats on ``res_valid``/``res_data``, each held until
``res_ready`` takes it. The search stays busy until the last beat is taken.
The same words are kept in the registers PA_RESULT and SURVIVOR0 to
SURVIVOR7, which change when a search ends.

A search ends at the clk_core edge at which beat 0 is first offered. The
result registers, SEARCHES and STATUS.result valid change at that edge, and
both stored flags are cleared.

Beat 0 (PA result):

======= ==============================================
bits    field
======= ==============================================
31:28   beat number, 0
27      0
26:24   PA index p*
23      0
22:20   f1, two's complement
19      0
18:16   f2, two's complement
15:0    PA metric M(p*, f1)
======= ==============================================

Beats 1 to 8 (entry 0 to 7 of the final list):

======= ==============================================
bits    field
======= ==============================================
31:28   beat number, 1 to 8
27      0
26      offset index o (0: f1, 1: f2)
25:16   cell ID
15:0    full metric
======= ==============================================

Search time
~~~~~~~~~~~

================ ============================== =========
phase            work                           cycles
================ ============================== =========
PA               5 offsets x 124 reads          620
SA partial       2 x 48 lane groups x 49 reads  4,704
SA full          up to 8 passes x 144 reads     1,152
other            reciprocal, drains, beats      about 170
================ ============================== =========

A lane group's drain takes 16 cycles and overlaps the next group's reads, so
the partial length of 49 reads leaves the drain well hidden. The
testbench's workload run measures the time from the last subcarrier of the
later preamble symbol to the last result beat, with ``res_ready`` held high,
and prints it as FIGURE search_cycles, with FIGURE lanes beside it. The limit
is search_cycles - 150 x (32 - lanes) at most 4,600, which is about 7,000
cycles at 16 lanes.

Pipeline
--------

Every SRAM output is registered next to the macro before any logic. A
wrapper registers the address, data, mask and enables (none of them reset),
the macro reads on the next edge, and the capture register loads on the edge
after, so that read data is available three cycles after the request.

Correlation path, counted from the buffer macro's read edge:

==== =======================================================================
edge work
==== =======================================================================
+0   buffer read; table read two cycles later
+1   buffer capture
+2   buffer select, previous word, Booth partial products, first compression
+3   rest of compression, final add, antenna sum; table capture
+4   narrow into the product register copies; bank mux and element code
+5   lane rotate and accumulate
==== =======================================================================

Metric path, counted from the cycle in which a finished sum is selected onto
the drain bus:

==== =======================================================================
edge work
==== =======================================================================
+0   shadow selected onto the drain bus
+1   drain register, narrow to 16 bits
+2   squares: partial products and three compression levels
+3   rest of the compression, sum, narrow
+4   reciprocal multiply: partial products and two compression levels
+5   rest of compression, final add, narrow, saturate
+6   survivor insert, metric store write
==== =======================================================================

Buffer read to lane accumulator is 5 cycles (limit 7) and drain to survivor
list is 6 cycles (limit 8). Assertions in the RTL hold both. At the end of a
pass every lane moves its accumulator to a shadow register in one cycle and
clears it, and the shadows are then drained one lane per cycle, so the
shadow's wait is not part of the drain latency.

Clocks and resets
-----------------

=========== ========= ======= ==========================================
clock       frequency period  registers
=========== ========= ======= ==========================================
clk_core    100 MHz   10 ns   everything except the AHB slave
clk_ahb     50 MHz    20 ns   AHB slave, its half of the handshake
=========== ========= ======= ==========================================

Both resets are active low and may be asserted at any time. rst_ahb_n is
asserted asynchronously and released through two flops (psync_reset_sync) in
the clk_ahb domain. rst_core_n is taken as data by two clk_core flops
(psync_reset_sync without the asynchronous clear), so the core's synchronized
reset asserts at the second clk_core edge after rst_core_n falls and is
released at the second clk_core edge after it rises. clk_core must run during
a core reset. A second core synchronizer (psync_reset_sync with the
asynchronous clear) clears as soon as rst_core_n falls and is released at
the same edge. It holds ``fwd_valid``, ``fwd_first`` and ``res_valid`` low at
the ports, and the AHB side takes it through two clk_ahb flops. The AHB
side's copy therefore falls at the second clk_ahb edge after rst_core_n
falls and is released at the second clk_ahb edge after the core's
synchronized reset, which is released at the second clk_core edge after
rst_core_n rises. While that copy is low every transfer gets the ERROR
response.

Core reset clears the engine, the stored flags, the forward pipeline's valid,
the result port, the registers and the core half of the handshake. It does
not clear the macros' contents or the wrappers' pin registers: the wrappers
take the reset as data and turn their enables off at the next clock edge.
Every input of a wrapper's pin registers and of a macro clock gate changes
only at a clk_core edge, the reset included, so the pin registers load either
a whole access or none and static timing covers them as clk_core paths. A
table write in the cycle of a core reset may be lost and is never answered
OKAY.

AHB reset idles the slave and answers, inside the reset, each data phase
that the slave owns. The address, data and write flag registers of the
handshake have no reset and load only when the slave's state machine, which
the AHB reset clears, accepts a transfer. The flop that marks a data phase
as the slave's own has no reset either and loads with HREADY high, so it
holds a transfer in flight when the reset asserts, one taken during the
reset, or its power-up value. Until the synchronized release (the second
clk_ahb edge after rst_ahb_n rises) HREADYOUT and HRESP come from two more
flops without reset, which load only while the reset is asserted and are
therefore low when it asserts: an owned data phase gets HRESP high from the
next clk_ahb edge, whatever the phase of the assertion, and HREADYOUT high
one cycle later, so the master sees a whole first ERROR cycle before the
second, and HREADYOUT is high in no other cycle. Within the 80 ns minimum
reset the ERROR ends inside the reset, so after the release a master that
holds no transfer gets no ERROR, whatever the state at power-up: IDLE and
BUSY get the zero-wait OKAY. A transfer taken in the reset's last cycle is
answered with ERROR after the release; an ERROR whose first cycle ends at
the release edge gets its second cycle from the state machine. A transfer
in flight when rst_ahb_n falls, or taken during the AHB reset, is never
answered OKAY: a running master that keeps it gets the ERROR, and a master
reset with the slave has dropped it. The core finishes a request that it
has already seen from its own copy and drops the response.

Minimum reset length is 80 ns (4 clk_ahb cycles) for each reset. This covers
the two-flop synchronizers in both domains, a core access in flight (the core
acknowledges within three clk_core cycles of seeing its request for a
register and six for the table or the metric store) and the AHB side's view
of the core reset.

Timing budgets
~~~~~~~~~~~~~~

The setup uncertainty is 3% of the period (0.3 ns on clk_core, 0.6 ns on
clk_ahb) and the hold uncertainty 50 ps, with 5% derates early and late on
cells and nets. A clk_core stage therefore has about 8.4 ns for logic and
wire after clock-to-output and setup at the slow corner. The 1024-word
macros take 7.3 ns from clock to data at the slow corner and the 256-word
ones 5.3 ns, so every macro output goes straight into a capture register
next to the macro.

============== =========== ==========================================================
ports          budget      what is left inside the block
============== =========== ==========================================================
fft_*          4.0 ns in   about 5.7 ns into the input register at the west edge
fwd_*          4.0 ns out  about 5.7 ns from the output register at the east edge
res_*          5.5 ns      about 4.2 ns each way, registered at the east edge
ahb_*          9.0 ns      about 10.4 ns each way on clk_ahb
============== =========== ==========================================================

Port budgets count from the mean clock arrival at the block's registers. The
crossings between clk_core and clk_ahb and the paths from the reset inputs
are bounded by set_max_delay -ignore_clock_latency of 10 ns with their hold
checks false, and each is listed with its scheme in the func SDC.

Modes
-----

========= ======================================================
mode      setting
========= ======================================================
func      test_mode low, scan_en low, clk_core 100 MHz, clk_ahb 50 MHz
shift     test_mode and scan_en high, both clocks 25 MHz
========= ======================================================

In test mode the reset synchronizers are bypassed, every clock gate is
forced open and every macro's A_MEN is held low. Eight scan chains of mux-D
flops (sg13g2_sdfrbp_1) are inserted after synthesis. Each chain begins and
ends on a flop of the free clock, because scan_in and scan_out make those
flops port registers in mode func, whose clock must arrive within 0.5 ns of
the mean, and a gated subtree can arrive further from it.

Floorplan
---------

The block is a rectangle with its long side west to east, so that the FFT
stream enters on the west edge and the forwarded stream and results leave on
the east edge.

Outline
~~~~~~~

The outline was frozen at RTL freeze from the floorplan-stage design area of
the frozen netlist (1,948,865 um2, macros included) at a starting
utilization of 52%. The core is 4,942 sites of 0.48 um by 418 rows of
3.78 um, 2,372.16 x 1,580.04 um (3.748 mm2, 1.50:1), so that every macro lies
on the site and row grid inside the rows. The die adds 16 sites and 2 rows
on each side (7.68 um and 7.56 um), which hold the signal pins and keep the
routing tracks, which start at the die origin, on the cells' grid; the grid
needs no ring. The die is 2,387.52 x 1,595.16 um (3,808,476 um2).

The eight macros take 1.409 mm2: four 1024x64 banks of 784.48 x 336.46 um,
three 256x48 buffers of 596.48 x 118.78 um and the 1024x32 store of
416.64 x 336.46 um. scripts/check_floorplan.tcl holds the outline and the
utilization at the floorplan to 52% within half a point.

Macros
~~~~~~

========= =============== ======= ======= ======= =========
macro     instance        x um    y um    orient. pins face
========= =============== ======= ======= ======= =========
T0        u_table.u_bank0 640.32  1239.84 R0      south
T1        u_table.u_bank1 1584.96 1239.84 R0      south
T2        u_table.u_bank2 640.32  3.78    MX      north
T3        u_table.u_bank3 1584.96 3.78    MX      north
SB0       u_buffer.u_sb0  2.40    1459.08 R0      south
PB        u_buffer.u_pb   2.40    876.96  R0      south
SB1       u_buffer.u_sb1  2.40    3.78    MX      north
MS        u_metric_store  1915.20 623.70  R0      south
========= =============== ======= ======= ======= =========

The coordinates give each macro's lower left corner in the core. T1 and T3
lie 2.72 um inside the east edge, 160 um east of T0 and T2, and MS keeps
40 um from that edge, centred between the bank rows. The table banks form
two rows whose pin edges face the central channel of 899 um, in which the
lanes, the product datapath and the metric path are placed. Each macro has a 40 um halo, and narrow channels
between macros and the core edge are placement blockages.

Pins
~~~~

========================= ======= ==============================================
ports                     edge    place
========================= ======= ==============================================
fft_*                     west    mid-height, below PB's halo
fwd_*                     east    between MS and T1
res_*                     east    between T3 and MS
ahb_*, clk_*, rst_*       north   between T0 and T1
scan_*, test_mode         south   between T2 and T3
========================= ======= ==============================================

Signal pins are on Metal2 to Metal5, and signals route on Metal1 to Metal5.

Power grid
~~~~~~~~~~

VDD and VSS run as Metal1 rails (0.44 um) under TopMetal1 straps of 2.2 um at
a pitch of 75.6 um, which are the block's supply pins. Over each macro,
Metal5 straps of 2.0 um at a pitch of 40 um cross the macro's Metal4 pins
(VDD!, VDDARRAY!, VSS!) and join TopMetal1. TopMetal2 is left to the modem
top. The whole sign-off run on the routed database of the closure pass
measured a worst static drop of 1.14 mV (0.10%) at 19.0 mW
(runs/closure.rst), well inside the 3% limit, and the IR check also passes
on the final database, 1.48 mV on VSS (runs/integration.rst).

Sizes
-----

LANES is 16. The plan allows 16 or 32, chosen after the first synthesis to
come nearest to the estimate of 31,000 cells. ORFS synthesis (ABC area
script, flat) gave these counts, where logic cells exclude the buffers that
the flow removes at the floorplan:

====== =========== ============ ==============
LANES  all cells   buffers      logic cells
====== =========== ============ ==============
32     95,017      49,897       45,120
16     43,693      9,177        34,516
====== =========== ============ ==============

Both counts include the eight macros. 16 lanes come nearer, and the search
then takes about 6,500 cycles.

RTL freeze
----------

The RTL is frozen at 16 lanes from the full pass through routing, GDS and a
whole sign-off run (runs/full_pass.rst). Later RTL changes need a reason
from a report, a review or a failing test, and are listed below with it.

The frozen netlist gives a floorplan-stage design area of 1,948,865 um2,
macros included, from which the outline above was derived at 52.00% and
1.50:1 with the margin of 16 sites and 2 rows. The outline of the plan
(5,086 sites by 429 rows) was 69.12 um wider and 41.58 um taller, so T1, T3
and MS moved west and the upper row of macros moved south.

Changes since freeze
~~~~~~~~~~~~~~~~~~~~

The freeze was declared with the record of the full pass (commit "Record
the full pass"). One later commit changes rtl/, "RTL changes since freeze
from the sign-off run of the full pass", and it makes every change below.
The reasons come from the sign-off run on the timing ECO database of the
full pass (runs/full_pass.rst), where setup failed at slow and the
netlist-to-RTL comparison found 17 registers and 144 SRAM inputs that
differed, and from the registers that synthesis of the frozen RTL found
constant.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - unit
     - change
     - reason
   * - psync_regs
     - Read data is registered in u_regs next to its sources, and every
       access finishes one clk_core cycle later (register reads 1, memory
       reads 4 cycles after acc_valid).
     - Setup -0.510 ns at slow on u_ahb.acc_addr through the read
       multiplexer to u_ahb.response_rdata_q, whose sources span the die.
   * - psync_sram_256x48, psync_symbol_buffer
     - No byte mask register, A_BM tied high.
     - The mask was always all ones, so 144 flops were constant. Without
       reset they were unknown until the first access (the 144 A_BM
       differences).
   * - psync_metric
     - The reciprocal's constant row is formed from the registered digits,
       not registered.
     - Its upper bits and the top booth digit were constant (the 16
       unmatched reciprocal sum and carry registers).
   * - psync_metric, psync_product
     - Only the varying bits of the split compressor rows and of the
       negation sums are registered.
     - The compressor trees leave the other bits constant.
   * - psync_regs, psync_result
     - The zero bits of the result beat formats are ties.
     - Constant bits of result_q and of the output register.
   * - psync_sequencer
     - The PA flag and the last read index are decoded from the pass kind.
     - pass_kind_q[1] was merged by synthesis with last_index_q[7], and
       lane_kind_q[1] then differed in the comparison.
   * - psync_sequencer, psync_metric, psync
     - Lane numbers are $clog2(LANES) bits.
     - Bit 4 was never read at 16 lanes.

Synthesis then finds no constant register (ORFS synthesis: 4,652 flops and
43,681 cells against 4,622 and 43,693). doc/interface.rst gives the new read
latency.

Release 1.1 adds clock gates to lower the workload's power, which sign-off's
power run of release 1.0 put at 18.97 mW (typical corner) against 12.0 mW.
In that run 1,412 clk_core flops were clocked in every cycle, although the
engine is idle for most of the workload. The gates change no function,
latency or port, and the unit description lists each gate with its enable.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - unit
     - change
     - reason
   * - psync_symbol_buffer, psync_metric_store, psync_sram_256x48,
       psync_sram_1024x32
     - Each buffer macro and the metric store macro get their own gate,
       open with a request, for the two cycles after it and during core
       reset, as the table banks already had. The wrappers bring out their
       macro enable for the gate assertions.
     - 397 flops and four macro clocks ran in every cycle. A reset term in
       every enable keeps an asynchronous reset from clipping A_CLK under
       A_MEN.
   * - psync_energy, psync_sequencer, psync
     - One gate on the energy unit, enabled by a beat, its pipeline and the
       divider. One gate on the sequencer's datapath, enabled outside idle
       or by CTRL.enable with both symbols stored (symbols_stored, the AND
       of the two stored flags, a new output of psync_energy).
     - 561 flops that change only while a symbol arrives or a search runs.
       The enable of an engine gate must cover the start cycle from flops.
   * - psync_metric, psync_result, psync_regs, psync_ahb
     - Gates on the reciprocal register, the result beat registers, the
       dropped counter and the core half's request and response copies,
       each enabled by its load.
     - 158 flops with a load enable that were clocked in every cycle.

ORFS synthesis at 16 lanes then gives 4,660 flops and 60 gates, with 310
clk_core flops on the free clock (168 of them in the forward pipeline, which
moves in every cycle).

Release 1.2 keeps the RTL of release 1.1 and changes the layout in two steps.
The base adds spare cells to the layout of release 1.1, so that a late
functional fix needs new metal masks only. The clip flags STATUS[4] and
STATUS[5] (doc/interface.rst) are then added to that base's routed database by
a metal-only ECO, in which no cell is added, removed, moved or resized.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - unit
     - change
     - reason
   * - layout
     - Spare groups of 14 cells (2 sg13g2_sdfrbp_1, 2 nand2, 2 nor2, 2 inv,
       mux2, xor2, a21oi, o21ai, buf_2 and dlygate4sd3_1) stand on a 300 um
       grid over the standard-cell area, and one more group sits at each of
       the register file, the AHB slave, the sequencer, the product unit, the
       metric unit, the survivor list and the result unit. Inputs are tied,
       outputs are open, and the gates are dont_touch. The spare flops are
       clocked by the free clk_core (clk_ahb at the AHB slave) and are scan
       chain cells like every other flop.
     - A functional fix after the base is signed off can then be wired from
       nearby cells of every common kind, including flops and hold delay.
   * - psync_product, psync_sequencer
     - A flop on the free clock, with the core reset, takes a one-cycle pulse
       when the product register loads a product whose I or Q narrowing
       saturated, except the product of the first read of a pass. The
       sequencer brings out the flag of that read (data_first).
     - A capture that held a level on the load's gated clock would keep the
       last search's condition past the start clear and past a core reset.
   * - psync_metric
     - The same pulse flop for the a_I and a_Q narrowing of stage 1.
     - As above.
   * - psync_regs
     - Sticky prod_clipped_q and acc_clipped_q next to the STATUS read
       multiplexer, cleared with STATUS.result valid when busy rises.
     - Firmware raises prod_shift or acc_shift when a bit is set.

Derivative psync32
------------------

psync32 is psync at LANES = 32, with release 1.2's function (the clip flags
of STATUS included), the same ports, pin sides, clocks, modes, memories,
register map, latencies and limits, on an outline of its own. Its sources
are release 1.2's: scripts/clip_sources.sh 32 applies the patches of eco/
to copies of rtl/, tb/, model/ and the cases in build/psync32, and its
design description defines PSYNC_LANES = 32 for the RTL and the testbench.
The sign-off configuration is signoff/psync32.toml.

At 32 lanes a table word serves one lane group, so the SA partial pass takes
24 groups of 49 reads for each of the two offsets, and a group's 32-cycle
drain overlaps the next group's reads. The workload's search takes 3,990
cycles from the last preamble subcarrier to the last result beat, against
6,454 at 16 lanes. Tied survivors follow the lane-group rule above with
LANES = 32.

Synthesis gives 95,345 cells with the macros, of which 49,978 are buffers
on the nets that reach every lane, which the floorplan removes; the design
then starts with 45,331 cells and a floorplan-stage area of 2,137,247 um2,
and the first full pass ends with 65,915 cells (fill and antenna diodes
left out) after the tree, repair, copies, spares and its timing ECO
(runs/psync32_full_pass.rst). The outline is
frozen at psync32's RTL freeze: a core of 5,167 sites by 436 rows
(2,480.16 x 1,648.08 um, 52.29% at the floorplan, 1.505:1, the long side
west to east) inside a die of 2,495.52 x 1,663.20 um (4.150 mm2). It
keeps psync's topology, pin sides and macro orientations, with the channel
between the two table rows 68 um taller and the gaps between T0 and T1 and
between T2 and T3 widened to 268 um; flow/plan_psync32.tcl places the
macros by query.
