psync interface
===============

This document gives what is seen at psync's ports and registers. The
function behind them is in the specification, and the port list in the unit
description.

Forwarded stream
----------------

``fwd_valid``, ``fwd_first``, ``fwd_type`` and ``fwd_data`` repeat
``fft_valid``, ``fft_first``, ``fft_type`` and ``fft_data`` exactly three
clk_core cycles later, in every cycle, whatever the engine does. While core
reset is asserted and in the cycles after its release until the pipeline has
refilled, ``fwd_valid`` and ``fwd_first`` are low. ``fwd_type`` and
``fwd_data`` are not reset.

Result port
-----------

A search ends with nine beats on ``res_valid`` and ``res_data``. A beat is
taken in a cycle with ``res_valid`` and ``res_ready`` both high, and
``res_data`` holds until then. ``res_ready`` may stay low for any time: the
engine stays busy, stores no symbol and starts no search until the last beat
is taken. Core reset drops ``res_valid`` and discards the beats not taken.

AHB-Lite
--------

The slave supports single aligned 32-bit transfers. A transfer is taken in
an address phase with ``ahb_hsel``, ``ahb_htrans`` NONSEQ or SEQ and
``ahb_hready`` high. IDLE and BUSY get the zero-wait OKAY response, whatever
the state at power-up; during the AHB reset ``ahb_hreadyout`` is high only in
the second cycle of an ERROR (Resets). Each
access crosses to clk_core and back, so ``ahb_hreadyout`` is low for several
clk_ahb cycles. ERROR takes two cycles: ``ahb_hresp`` high with
``ahb_hreadyout`` low, then both high.

A transfer gets ERROR when

* ``ahb_hsize`` is not 3'b010 or ``ahb_haddr[1:0]`` is not 0,
* its address is outside the map, or an unmapped register offset,
* it writes the metric store,
* it reaches the table or the metric store while a search is busy,
* the AHB side's copy of the core's synchronized reset is low,
* the core reset asserts while it is in flight, unless the core completed it
  before the reset, in which case it may end OKAY within three clk_ahb
  cycles of the assertion,
* the AHB reset asserts while it is in flight, and the master still holds
  it, or
* it was taken while the AHB side itself was in reset.

Wait states
~~~~~~~~~~~

A data phase is counted in clk_ahb cycles, those with ``ahb_hreadyout`` low
plus the one in which it is high again. The derived figures hold at the
nominal periods (clk_core 10 ns, clk_ahb 20 ns) and at any phase between the
clocks.

The slave raises its request to the core at the address phase of a read,
and one cycle later for a write, because it first takes ``ahb_hwdata``. The
request waits while the acknowledge of the previous access is still high,
which is until the third cycle after that access's data phase ended. Two
clk_core flops synchronize the request, and the first may sample it up to
one clk_core cycle late. The core takes the access in the next cycle,
registers the read data and the completion in the cycle after, and raises
the acknowledge one cycle later. A table or metric store access adds three
clk_core cycles for the SRAM read and the capture of its output. The
acknowledge therefore rises at most 50 ns after the request for a register
and 80 ns for a memory. The first of two clk_ahb flops samples it at the
next clk_ahb edge after it rises, the slave loads the response at the edge after the
second flop, and the data phase ends one cycle later. A register access
ends exactly six cycles after its request, and a memory access seven or
eight, depending on the phase of the clocks.

In the table, the shortest case has a request that does not wait, and the
worst case is an address phase in the last cycle of the previous transfer.
The measured figures are the least and the most over all eleven runs of
``signoff run --only bench`` on the RTL of commit 6fd747a. The testbench leaves at least one
cycle between transfers and keeps one clock phase in each run, so it
reaches neither worst case.

========================== ========= ========== ========
transfer                   shortest  worst case measured
========================== ========= ========== ========
register read              6         9          6 to 8
register write             7         9          7 to 8
table read                 7         11         7 to 9
table write                8         11         8 to 9
metric store read          7         11         7 to 9
ERROR                      2         see below  2 to 9
IDLE or BUSY               1         1          1
across an AHB reset        see below see below  2 to 10
========================== ========= ========== ========

An ERROR that the slave decides itself (size, alignment, core in reset)
takes two cycles. One that the core decides takes one cycle more than a
register access. A transfer in flight when the AHB reset asserts, or taken
during it, gets its ERROR from the next clk_ahb edge, inside the reset, or
after the release when it is taken in the reset's last cycle. One in flight
when the core reset asserts ends as given under Resets, so its length
follows the reset. The testbench fails a run in which any OKAY transfer has
a data phase longer than 11 cycles.

Address map
~~~~~~~~~~~

=============== =============== ================================================
address         target          access
=============== =============== ================================================
0x0000-0x7FFF   table           word = haddr[14:3], haddr[2] selects bits 63:32
0x8000-0x8FFF   metric store    word = haddr[11:2], read only
0x9000-0x90FF   registers       below
0x9100-0xFFFF   none            ERROR
=============== =============== ================================================

Registers
~~~~~~~~~

Offsets from 0x9000. Writes to read-only registers are ignored and answered
OKAY. Core reset restores the reset values.

====== ============ ==== ========== ==============================================
offset name         type reset      fields
====== ============ ==== ========== ==============================================
0x00   CTRL         RW   0x00004800 [0] enable, [11:8] prod_shift, [15:12] acc_shift
0x04   STATUS       RO   0          [0] busy, [1] SA stored, [2] PA stored,
                                    [3] result valid, [4] prod clipped,
                                    [5] acc clipped, [31:16] dropped symbols
0x08   SEARCHES     RO   0          [15:0] searches completed, wraps
0x0C   ENERGY       RO   0          [15:0] R_SA, [31:16] R_PA
0x10   PA_RESULT    RO   0          result beat 0
0x20   SURVIVOR0    RO   0          result beat 1
...    ...          ...  ...        ...
0x3C   SURVIVOR7    RO   0          result beat 8
====== ============ ==== ========== ==============================================

Bits not listed read as 0. STATUS.result valid is set when a search ends and
cleared when the next one starts. STATUS.dropped saturates at 65535.

STATUS.prod clipped and STATUS.acc clipped exist from release 1.2 on and read
0 in releases 1.0 and 1.1. They tell firmware that prod_shift or acc_shift is
too small for the signal:

=============== ================================================================
bit             set by
=============== ================================================================
prod clipped    a product P(m) that a lane accumulates whose I or Q narrowing
                saturated; the product of the first read of a pass, which the
                lanes discard, never sets it
acc clipped     an a_I or a_Q of a drained lane whose narrowing saturated
=============== ================================================================

Each bit is sticky. It is set at the clk_core edge that follows the edge at
which the narrowed value loads (into the product register, or into the metric
unit's first stage), and reads 1 from then on. Both bits are
cleared in the cycle in which busy rises, together with STATUS.result valid,
and by core reset. They keep their value from the end of a search until the
next search starts. An AHB reset alone leaves them, and writes to STATUS
change nothing. A STATUS read whose read data is taken in the cycle in which a
bit is set returns the old value, and the next read returns 1.

Resets
------

Each reset is active low and may be asserted at any time, asynchronously to
both clocks. Either may be asserted alone, and both may be asserted together
in any order. The core takes rst_core_n through two clk_core flops, so its
synchronized reset asserts at the second clk_core edge after rst_core_n
falls and is released at the second clk_core edge after it rises, and
clk_core must run meanwhile. The AHB side takes the core's synchronized
reset through two clk_ahb flops from a synchronizer that clears at once, so
its copy falls at the second clk_ahb edge after rst_core_n falls and is
released at the second clk_ahb edge after the core's synchronized reset.

Each reset must stay low for at least 80 ns (4 clk_ahb cycles). That length
covers the two flops of each reset synchronizer (two clk_core edges, 20 ns,
or two clk_ahb edges, 40 ns), the two clk_ahb flops through which the AHB
side sees the core reset (a pulse must span at least one clk_ahb edge with
setup to be seen, 20 ns, and it takes two more edges to act), and a core
access in flight, which the core acknowledges within three clk_core cycles
of seeing its request for a register and six for the table or the metric
store.

=================== =================================================================
reset               effect while asserted and after release
=================== =================================================================
rst_core_n alone    ``fwd_valid``, ``fwd_first`` and ``res_valid`` are low from the
                    fall of rst_core_n; the engine, stored flags, registers, result
                    port and the core half of the handshake are cleared by the
                    core's synchronized reset; every AHB transfer, registers
                    included, gets ERROR until the AHB side's copy of that reset is
                    released, at the second clk_ahb edge after the core's
                    synchronized reset, which is released at the second clk_core
                    edge after rst_core_n rises; the table and metric store keep
                    their contents
rst_ahb_n alone     until two clk_ahb edges after release, a data phase of the
                    slave's own (in flight at the assertion, taken meanwhile, or
                    left from power-up) gets the two-cycle ERROR from the next
                    clk_ahb edge, and ``ahb_hreadyout`` is high only in its second
                    cycle; one taken in the last cycle before the release is
                    answered after it; after the release a master that holds no
                    transfer gets no ERROR; a core access already seen by the
                    core completes and its response is dropped; the engine and
                    the streams carry on
both                as both rows above; the first access after both are released
                    and the AHB side's copy of the core reset is released completes
                    OKAY
=================== =================================================================

When requests meet
------------------

=============================================== ==================================================
case                                            outcome
=============================================== ==================================================
table or metric store access while busy         ERROR, table unchanged, search unaffected
table or metric store access accepted in the    the access completes and the search starts in a
cycle a search would start                      later cycle
register access while busy                      performed; CTRL shifts apply from the next search
preamble symbol while busy                      forwarded, not stored, counted in STATUS.dropped
res_ready held low                              busy stays high, later symbols are dropped
core reset during an AHB transfer               ERROR, unless the core completed it before the
                                                reset; it may then end OKAY within three
                                                clk_ahb cycles of the assertion
AHB reset during an AHB transfer                ERROR from the next clk_ahb edge, inside the
                                                reset, to a master that still holds it (a
                                                master reset with the slave has dropped it);
                                                never OKAY; a core access already seen by the
                                                core completes and its response is dropped
table write in the cycle of a core reset        may be lost, never answered OKAY
=============================================== ==================================================
