Integration notes
=================

psync is delivered to the modem top as a hard macro with one instance. The
views are built by ``make views`` from a routed database, by default the
last timing ECO round's result (flow variant eco3), and another database
can be named with ``VIEW_DB``. ``make check-views`` reads them back and compares them with
the flat block. The views are generated and never committed.

============================ =====================================================
file in build/views          content
============================ =====================================================
psync.gds                    layout, the flow's GDS of the database
psync.lef                    abstract: pins, supply pins, obstructions
psync_slow.lib               timing model at slow (1.08 V, 125 C)
psync_fast.lib               timing model at fast (1.32 V, -40 C, SRAMs -55 C)
psync.v                      final netlist, without fill and antenna cells
psync_slow.spef              parasitics at slow (capacitance x1.12)
psync_fast.spef              parasitics at fast (capacitance x0.88)
psync_typ.spef               parasitics at typ
psync_func.sdc               functional mode
psync_shift.sdc              scan shift mode
============================ =====================================================

The parasitics are extracted with the kit's pattern rules and the via
resistances of the sign-off extraction (Cont 22, Via1 to Via4 20, TopVia1 4,
TopVia2 2.2 ohm). On the ECO database the three SPEF files are identical to
those of the sign-off run apart from their date line, and the netlist is
identical to the flow's final netlist.

Unless another source is named, every figure below comes from the full
pass's ECO database at the outline before the freeze, from the views that
``make views`` built from it, or from the sign-off run on it. The figures
have not yet been regenerated from the frozen outline's final database
(variant eco3, runs/eco_rounds.rst); pin positions, insertion delays and
port budgets will move with it.

Outline
-------

The ECO database still has the outline of the full pass. The frozen outline
is smaller, and the views will change with it when the database is rebuilt:

============ ============================ ===============================
outline      ECO database, these views    frozen outline
============ ============================ ===============================
core         5,086 sites x 429 rows,      4,942 sites x 418 rows,
             2,441.28 x 1,621.62 um       2,372.16 x 1,580.04 um
die          2,456.64 x 1,636.74 um       2,387.52 x 1,595.16 um
============ ============================ ===============================

The die adds 16 sites (7.68 um) on the west and east sides and 2 rows
(7.56 um) on the south and north sides to the core. That margin holds the
signal pins and no cells. The block's origin is its lower left corner, and it
is placed unrotated, with the long side west to east.

Pins
----

Signal pins are 0.72 um deep shapes on the die edge. The pins on the north
and south edges are on Metal2, those on the west and east edges on Metal3.
Positions are along the edge, from the block's origin, in this database:

============== ====== ======= ====== ========================
ports          edge   layer   pins   from-to um
============== ====== ======= ====== ========================
fft_*          west   Metal3  52     y 698.46-849.66
res_*          east   Metal3  34     y 409.50-609.42
fwd_*          east   Metal3  52     y 1,026.90-1,069.74
ahb_*          north  Metal2  90     x 1,451.04-1,621.92
clk_core       north  Metal2  1      x 1,549.92
clk_ahb        north  Metal2  1      x 1,548.96
rst_core_n     north  Metal2  1      x 1,443.36
rst_ahb_n      north  Metal2  1      x 1,565.28
scan_*         south  Metal2  17     x 1,443.36-1,458.72
test_mode      south  Metal2  1      x 1,459.68
============== ====== ======= ====== ========================

The FFT sits to the west, and the channel estimator and the frame controller
to the east, so that the stream crosses the block west to east.

Layers and keep-outs
--------------------

The block routes its signals on Metal1 to Metal5, and its power grid uses
Metal5 and TopMetal1. The abstract obstructs Metal1 to Metal5 over the whole
die, so the top routes nothing on those layers over the block. TopMetal1
holds only the supply straps, which are pins, and TopMetal2 belongs to the
top. The top may abut its own rows to the die edge, but must leave room to
reach every pin from outside on its own layer.

Supplies
--------

VDD and VSS are the block's TopMetal1 straps, 2.2 um wide, running south to
north from y = 7.34 um to 1,629.40 um. They alternate at 37.8 um, so each net
has a strap every 75.6 um (32 VDD straps with the first left edge at
x = 57.98 um, 33 VSS straps from x = 20.18 um). The block has no ring. The top runs its TopMetal2 grid west to
east across the straps and joins every crossing with TopVia2.

The static IR-drop limit is 3% per rail for the block and the top together.
At the workload (18.7 mW) the block's own drop from its TopMetal1 pins is
1.09 mV, 0.09% of 1.2 V, so 2.91% remains for the top's grid.

Power
-----

The sign-off run on the ECO database gives 18.7 mW at typ (1.20 V, 25 C)
with the activity of the testbench's workload run: 11.5 mW of it in the
clock network and 0.015 mW leakage. The macros draw 0.09 mW.

Clocks
------

========== ========= ======================== =============== ================
pin        frequency relation                 pin capacitance insertion, slow
                                              (slow)          / fast
========== ========= ======================== =============== ================
clk_core   100 MHz   FFT stream, forwarded    0.212 pF        2.121 / 0.977 ns
                     stream, results, engine
clk_ahb    50 MHz    AHB-Lite, asynchronous   0.094 pF        0.581 / 0.275 ns
                     to clk_core
========== ========= ======================== =============== ================

The insertion delay is the mean clock arrival at the block's registers from
the edge at the pin, measured on the ECO database with the sign-off SPEF
when the Liberty views were written. The Liberty views contain the whole
tree: each clock-to-output arc and each setup and hold arc of a port includes
it. Measured from the input of the sg13g2_buf_4 that the SDC puts on the
clock port, as sign-off does, the mean arrival is 2.430 ns (clk_core) and
0.770 ns (clk_ahb) at slow, and 1.061 ns and 0.331 ns at fast.

Every port budget counts from that mean arrival, so the top must balance its
tree to it: the edge must reach psync's clock pin earlier than the top's
registers that exchange data with psync by the insertion delay above. The
top's clock tree synthesis must therefore treat psync's clock pins as sinks
that already carry that delay. The block's port registers lie within 0.24 ns
of the mean (sign-off's port skew).

Port timing
-----------

The budgets are those of the specification, given in flow/psync_func.sdc and
flow/psync_shift.sdc and held by signoff/psync.limits.toml. Every minimum
delay is 0, and every port is characterized with an sg13g2_buf_4 driver and a
10 fF load.

============== ================== ========== ============
ports          direction, clock   max delay  min delay
============== ================== ========== ============
fft_*          in, clk_core       4.0 ns     0 ns
fwd_*          out, clk_core      4.0 ns     0 ns
res_*          both, clk_core     5.5 ns     0 ns
ahb_*          both, clk_ahb      9.0 ns     0 ns
scan_* (func)  both, clk_core     4.0 ns     0 ns
every port     shift, 40 ns       10.0 ns    0 ns
============== ================== ========== ============

The reset inputs and the clock crossings are bounded by set_max_delay of
10 ns without clock latency, and test_mode and scan_en are held by case
analysis in each mode.

``make check-views`` times every port of each Liberty view in OpenSTA with
flow/psync_func.sdc and compares it with the flat block at the same corner,
both taken from the clock edge at the pin. On the ECO database the views
differ from the flat block as follows (build/views/check/view_slow.log and
view_fast.log):

============================== ===================== =====================
ports                          slow                  fast
============================== ===================== =====================
inputs, latest allowed arrival 0 to +0.17 ns         +0.01 to +0.09 ns
inputs, earliest allowed       -0.22 to -0.07 ns     -0.06 to -0.03 ns
outputs, latest arrival        -0.04 to +0.01 ns     0 to +0.03 ns
outputs, earliest arrival      -0.04 to 0 ns         0 to +0.03 ns
ahb_hresp, earliest arrival    +0.53 ns              +0.19 ns
ahb_hreadyout, earliest        +0.58 ns              +0.22 ns
rst_ahb_n, rst_core_n and      +0.62 to +2.11 ns     +0.29 to +0.95 ns
scan_in[0], latest allowed
============================== ===================== =====================

The model's arcs are written without derating. The SDC's 5% then applies to
the view's delay arcs but not to its setup and hold arcs, so at slow the view
allows an input up to 0.17 ns later and 0.22 ns earlier than the flat block
does, and up to 0.09 ns and 0.06 ns at fast.

write_timing_model gives a clock-to-output arc a single delay, that of the
latest path. The earliest change of ahb_hresp and ahb_hreadyout comes
through a shorter path from the AHB reset synchronizer (0.85 to 0.88 ns
earlier at slow and 0.30 ns at fast on ECO round 3's database). make views
therefore writes, in the same session as each model, the earliest and the
latest arrival of every output, and scripts/view_min_arcs.py adds a second
arc (min_delay_flag, sdf_cond "min_delay") to each output whose earliest
arrival is more than 0.5 ps earlier than its latest: ahb_hreadyout and
ahb_hresp at both corners. A timer that reads the two arcs in parallel
takes the later for setup and the earlier for hold. Without the second arc
the view gave them an earliest arrival 0.876/0.853 ns (slow) and
0.296/0.297 ns (fast) later than the flat block, which would have hidden
that much of a hold miss at the top.

The model can't hold set_max_delay without clock latency, so the view times
the reset inputs, and the scan input that heads the clk_ahb chain, against
the clock. The top treats the resets as asynchronous (below), and scan_in is
static in functional operation.

Resets
------

Both resets are active low, asserted asynchronously, and released inside the
block through two flops in their own domain, so the top needs no
synchronizer of its own. Each must be held low for at least 80 ns (4 clk_ahb
cycles), which covers both domains' synchronizers, a core access in flight
and the AHB side's view of the core reset. Either may be asserted alone, and
both may be asserted together in any order.

=================== ==========================================================
reset               effect
=================== ==========================================================
rst_core_n alone    The engine, the stored flags, the registers, the result
                    port and the core half of the handshake are cleared, and
                    fwd_valid and res_valid are low. Every AHB transfer gets
                    ERROR until two clk_ahb edges after the core reset ends.
                    The table and the metric store keep their contents.
rst_ahb_n alone     ahb_hreadyout is low until two clk_ahb edges after the
                    release, and a transfer taken meanwhile gets ERROR after
                    it. A core access already under way completes and its
                    response is dropped. The engine and the streams carry on.
=================== ==========================================================

The psync interface description (sections Resets and When requests meet)
gives the full behaviour, which the testbench checks.

AHB-Lite slave
--------------

The slave takes single aligned 32-bit transfers (HSIZE word) with HSEL,
HTRANS NONSEQ or SEQ and HREADY high. IDLE and BUSY get the zero-wait OKAY
response. A transfer that the slave takes crosses to clk_core and back,
through two clk_core flops for the request and two clk_ahb flops for the
acknowledge, so HREADYOUT is low for several clk_ahb cycles. In the testbench's reset runs a
register read takes 7 clk_ahb cycles in its data phase (6 wait states). The
count depends on the phase of the two clocks, and table and metric store
accesses add the SRAM read. The next RTL revision adds one clk_core cycle to
register reads, which can add one wait state, so the interconnect must not
count on a fixed number.

ERROR takes two cycles, HRESP high with HREADYOUT low and then both high. A
transfer gets ERROR for an unsupported size or alignment, an address outside
the map or an unmapped register offset, a write to the metric store, a
table or metric store access while a search is busy, while the core is in
reset (the AHB side's copy of rst_core_n is low), and when it was accepted
during the slave's own reset. Unlike the usual AHB-Lite slave, psync holds
HREADYOUT low during its AHB reset. A transfer taken then is stalled and
answered with ERROR, so it is never lost with OKAY.

Test
----

Full scan has eight chains from scan_in[i] to scan_out[i], of 582 or 583
mux-D flops (4,657 in all, flow's scan stitch report). Chain 0 starts with
the clk_ahb flops and passes to clk_core through one lockup latch. The
tester shifts with scan_en and test_mode high, at up to 25 MHz on both
clocks in phase, and drives the resets in step with the shift clock.
test_mode bypasses both reset synchronizers, opens every clock gate and
holds every SRAM disabled. The SRAMs' BIST ports are tied off.

In functional operation test_mode and scan_en must be held low. Every
scan_out bit is unknown after reset there, because each chain ends on a flop
without reset, so the top must not use scan_out outside test.
