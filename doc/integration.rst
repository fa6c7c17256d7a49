Integration notes
=================

psync is delivered as a hard macro for the modem top: GDS, LEF, Liberty at
the slow and fast corners, the final netlist, SPEF and the SDC of each mode.
``make views`` builds them from the routed database.

Placement in the top
--------------------

The block is a rectangle of about 1.5:1 with its long side west to east. The
FFT stream enters on the west edge at mid-height, the forwarded stream and
the result port leave on the east edge above and below the metric store,
AHB-Lite, the clocks and the resets enter on the north edge, and the scan
and test pins are on the south edge. Signal pins are on Metal2 to Metal5.

Supplies
--------

VDD and VSS are the block's TopMetal1 straps, which are its supply pins. The
top joins them from TopMetal2, which the block leaves free, with vias only.
The block's static IR drop limit is 3% of the supply for each rail, measured
from its TopMetal1 pins. The top's own grid drop adds to it, so the top must
budget its share from the chip's total.

Clocks and resets
-----------------

========== ========== ====================================================
pin        frequency  note
========== ========== ====================================================
clk_core   100 MHz    FFT stream, forwarded stream, results, engine
clk_ahb    50 MHz     AHB-Lite, asynchronous to clk_core
========== ========== ====================================================

Both resets are active low, asserted asynchronously and released inside the
block through two flops in their own domain. Each must be held low for at
least 80 ns, and either may be asserted alone. The block holds no state that
needs both resets in a given order.

Port timing
-----------

The port budgets are those of the specification, counted from the mean
clock arrival at the block's registers:

============== ===================== ===========
ports          direction             budget
============== ===================== ===========
fft_*          input, clk_core       4.0 ns
fwd_*          output, clk_core      4.0 ns
res_*          both, clk_core        5.5 ns
ahb_*          both, clk_ahb         9.0 ns
scan_* (func)  both, clk_core        4.0 ns
every port     shift mode, 40 ns     10.0 ns
============== ===================== ===========

Each input is characterized with an sg13g2_buf_4 driver and each output with
a 10 fF load.

AHB-Lite behaviour to note
--------------------------

* HREADYOUT is low while the block's AHB reset is asserted, which differs
  from the usual AHB-Lite practice of a slave that is ready in reset. A
  transfer taken by the interconnect in that time is stalled and then
  answered with ERROR, so it is never lost with OKAY.
* While the block's core half is in reset every transfer gets ERROR.
  Firmware retries after the core reset ends.
* Table and metric store accesses get ERROR while a search is busy.
  Firmware polls STATUS.busy before it loads the table or reads the metric
  store.

Test
----

test_mode high bypasses the reset synchronizers, opens every clock gate and
holds every SRAM disabled. Eight scan chains run from scan_in[i] to
scan_out[i], shifted with scan_en high at up to 25 MHz on both clocks. The
SRAMs have no BIST connection; their BIST ports are tied off.
