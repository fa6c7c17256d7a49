Integration notes
=================

psync is delivered to the modem top as a hard macro with one instance,
placed unrotated with its long side west to east. The FFT sits to the west,
and the channel estimator and the frame controller to the east, so that the
stream crosses the block from west to east.

The figures that move with each build (pin positions, straps, insertion
delay, power, drop and the views' differences from the flat block) are
written by ``make integration-figures`` into runs/integration.rst, from the
final database, the views built from it and the sign-off run on it. The
figures below are from that record for release 1.4's clip ECO database, the
block with the clip flags (``make signoff-clip`` at commit 4fb02ea on the
base of release 1.4, runs/release_1_4.rst).

Views
-----

``make views`` builds the views from the final database (flow variant eco)
into build/views; ``make signoff-clip`` builds them from the clip ECO's
(flow variant clip). They are generated and never committed.

============================ =====================================================
file in build/views          content
============================ =====================================================
psync.gds                    layout, the flow's GDS of the database
psync.lef                    abstract with pins, supply pins and obstructions
psync_slow.lib               timing model at slow (1.08 V, 125 C)
psync_fast.lib               timing model at fast (1.32 V, -40 C, SRAMs -55 C)
psync.v                      final netlist, without fill, tap and antenna cells
psync_slow.spef              parasitics at slow (capacitance x1.12)
psync_fast.spef              parasitics at fast (capacitance x0.88)
psync_typ.spef               parasitics at typ
psync_func.sdc               functional mode
psync_shift.sdc              scan shift mode
============================ =====================================================

The parasitics are extracted with the kit's pattern rules and the via
resistances of the sign-off extraction (Cont 22, Via1 to Via4 20, TopVia1 4,
TopVia2 2.2 ohm). Each Liberty view is written by write_timing_model in an
OpenROAD session that has only its own corner loaded, from the functional
SDC without set_driving_cell, so that the clock port's driver is not counted
into every arc. The model's arcs carry no derating, and the top applies its
own.

write_timing_model gives a clock-to-output arc a single delay, that of the
latest path. Where several registers reach an output through logic, the
earliest arrival is shorter (ahb_hreadyout and ahb_hresp, up to 0.86 ns at
slow and 0.31 ns at fast). make views therefore takes the earliest and the
latest arrival of every output in the same session, and
scripts/view_min_arcs.py adds a second arc with the earliest one
(min_delay_flag true, sdf_cond "min_delay") wherever it is more than 0.5 ps
earlier. A timer that reads the two arcs in parallel takes the later for
setup and the earlier for hold. On release 1.0's views, without that arc the
top would have seen those two outputs change up to 0.88 ns later at hold
than they do.

The top's derates reach the model's delay arcs but not its setup and hold
arcs. make views therefore also takes each input's window with and without
the SDC's derates in the same session and adds the difference to the
input's setup and hold arcs (up to 0.30 ns at slow and 0.12 ns at fast).
Without it release 1.0's slow view allowed inputs up to 0.26 ns more than
the flat block.

``make check-views`` reads the LEF back in OpenROAD and times every port of
each Liberty view in OpenSTA against the flat block at the same corner, from
the clock edge at the pin, with a tolerance of 0.25 ns. Both views pass, and
runs/integration.rst gives the differences. The reset inputs and the scan
input that heads the clk_ahb chain are bounded by set_max_delay without
clock latency, which the model cannot hold, so the view times them against
the clock. The top treats the resets as asynchronous (below), and scan_in
is static in functional operation.

Outline and pins
----------------

The die is 2,387.52 x 1,595.16 um (4,974 sites x 422 rows) and the core
2,372.16 x 1,580.04 um (4,942 x 418). The die adds 16 sites (7.68 um) on the
west and east and 2 rows (7.56 um) on the south and north to the core. That
margin holds the signal pins and no cells. The block's origin is its lower
left corner.

Signal pins are 0.72 um deep shapes on the die edge, on Metal3 on the west
and east edges and on Metal2 on the north and south edges.

========== ===== ====== ==== ============================
ports      edge  layer  pins position of centres, um
========== ===== ====== ==== ============================
fft_*      west  Metal3 52   y 678.30 to 826.98
res_*      east  Metal3 34   y 420.42 to 590.94
fwd_*      east  Metal3 52   y 1,008.42 to 1,051.26
ahb_*      north Metal2 90   x 1,452.00 to 1,582.56
clk_core   north Metal2 1    x 1,500.00
clk_ahb    north Metal2 1    x 1,502.88
rst_core_n north Metal2 1    x 1,537.44
rst_ahb_n  north Metal2 1    x 1,547.04
scan_*     south Metal2 17   x 1,443.36 to 1,458.72
test_mode  south Metal2 1    x 1,459.68
========== ===== ====== ==== ============================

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
north from y = 7.34 um to 1,587.82 um. They alternate every 37.8 um, so each
net has a strap every 75.6 um (31 VDD straps with the first left edge at
x = 57.98 um, 32 VSS straps from x = 20.18 um). The block has no ring. The
top runs its TopMetal2 grid west to east across the straps and joins every
crossing with TopVia2.

The static IR-drop limit is 3% per rail for the block and the top together.
At the workload the block's own drop from its TopMetal1 pins is 0.58 mV on
VDD and 0.58 mV on VSS (0.048% of 1.2 V each), so at least 2.95%
remains for the top's grid.

Power
-----

The sign-off run gives 7.27 mW at typ (1.20 V, 25 C) with the activity of
the testbench's workload run. Of that, 4.06 mW is in the clock network,
2.61 mW in registers, 0.08 mW in the macros and 0.014 mW is leakage. Most
of the engine's registers and all eight macros sit behind clock gates that
are open in 0.5 to 5% of the workload's cycles, so the figure rises with the
share of time the block spends searching. The
activity comes from a run without cell delays, so glitch power is not
included.

Clocks
------

========== ========= ======================== =============== ================
pin        frequency relation                 pin capacitance insertion, slow
                                              (slow)          / fast
========== ========= ======================== =============== ================
clk_core   100 MHz   FFT stream, forwarded    0.172 pF        2.969 / 1.258 ns
                     stream, results, engine
clk_ahb    50 MHz    AHB-Lite, asynchronous   0.057 pF        0.421 / 0.179 ns
                     to clk_core
========== ========= ======================== =============== ================

The insertion delay is the mean clock arrival at the block's registers from
the edge at the pin, measured when the Liberty views were written. The
views contain the whole tree, so each clock-to-output arc and each setup and
hold arc of a port includes it. Measured from the input of the sg13g2_buf_4
that the SDC puts on the clock port, as sign-off does, the mean arrival is
3.238 ns (clk_core) and 0.551 ns (clk_ahb) at slow, and 1.329 ns and
0.217 ns at fast.

Every port budget counts from that mean arrival, so the top must balance its
tree to it. The edge must reach psync's clock pin earlier than the top's
registers that exchange data with psync by the insertion delay above, and
the top's clock tree synthesis must treat psync's clock pins as sinks that
already carry that delay.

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

Resets
------

Both resets are active low and may be asserted at any time, asynchronously
to both clocks. The block synchronizes each in its own domain, so the top
needs no synchronizer of its own. rst_core_n is taken through two clk_core
flops at assertion and release, so clk_core must run during a core reset. Each must be held low for at least 80 ns (4 clk_ahb
cycles), which covers both domains' synchronizers, a core access in flight
and the AHB side's view of the core reset. Either may be asserted alone, and
both may be asserted together in any order.

=================== ==========================================================
reset               effect
=================== ==========================================================
rst_core_n alone    fwd_valid and res_valid are low from the fall of
                    rst_core_n. The engine, the stored flags, the registers,
                    the result port and the core half of the handshake are
                    cleared at the second clk_core edge after the fall. Every
                    AHB transfer gets ERROR until the AHB side's copy of the
                    core's synchronized reset is released, at the second
                    clk_ahb edge after the core's synchronized reset, which
                    is released at the second clk_core edge after rst_core_n
                    rises. The table and the metric store keep their
                    contents.
rst_ahb_n alone     Until two clk_ahb edges after the release, a data phase
                    of the slave's own (in flight at the assertion, taken
                    meanwhile, or left from power-up) gets the two-cycle
                    ERROR from the next clk_ahb edge, and ahb_hreadyout is
                    high only in its second cycle. One taken in the last
                    cycle before the release is answered after it. After
                    the release a master that holds no transfer gets no
                    ERROR. A core access already under way completes and
                    its response is dropped. The engine and the streams
                    carry on.
=================== ==========================================================

The psync interface description (sections Resets and When requests meet)
gives the full behaviour, which the testbench checks.

AHB-Lite slave
--------------

The slave takes single aligned 32-bit transfers (HSIZE word) with HSEL,
HTRANS NONSEQ or SEQ and HREADY high. IDLE and BUSY get the zero-wait OKAY
response whatever the state at power-up, HREADY tied to HREADYOUT included;
during the AHB reset HREADYOUT is high only in the second cycle of an ERROR.
A transfer that the slave takes crosses to clk_core and back,
through two clk_core flops for the request and two clk_ahb flops for the
acknowledge, so HREADYOUT is low for several clk_ahb cycles. The count
depends on the phase of the two clocks and on the target (the psync
interface description, section AHB-Lite, gives the bounds that the
testbench measures), so the interconnect must not count on a fixed number.

ERROR takes two cycles, HRESP high with HREADYOUT low and then both high. A
transfer gets ERROR for an unsupported size or alignment, an address outside
the map or an unmapped register offset, a write to the metric store, a
table or metric store access while a search is busy, while the core is in
reset (the AHB side's copy of the core's synchronized reset is low), and
when it was taken during the slave's own reset or is cut by it. Unlike the
usual AHB-Lite slave, psync answers a data phase of its own during its AHB
reset: a transfer in flight when the reset asserts, or taken during it, gets
the ERROR from the next clk_ahb edge, inside the reset when it was taken
before the reset's last cycle, so it is never lost with OKAY and a master
reset with the slave, which has dropped it, sees no ERROR after the
release.

Test
----

Full scan has eight chains from scan_in[i] to scan_out[i], of 585 or 586
mux-D flops (4,687 in all on the final database, ``make scan-flush``). Chain
0 starts with the clk_ahb flops and passes to clk_core through one lockup
latch, and every chain ends on a flop with reset. The tester shifts with
scan_en and test_mode high, at up to 25 MHz on both clocks in phase, and
drives the resets in step with the shift clock. test_mode bypasses both
reset synchronizers, opens every clock gate and holds every SRAM disabled.
The SRAMs' BIST ports are tied off.

In functional operation test_mode and scan_en must be held low. scan_out is
known after reset there (``make xcheck`` on the final netlist), but carries
no function.

psync32
-------

psync32 is the 32-lane derivative on an outline of its own, released as
release 2.2, which is signed off. The figures below are from release 2.2's
database (the clock slew stage on the promoted timing ECO round 6 of ``make
psync32-signoff`` from a clean checkout of 6fd747a, with ``make -o eco
DESIGN=psync32 signoff-psync32`` at commit f5d7fec; runs/release_2_2.rst)
as ``make integration-figures`` wrote them there.

======================= ==============================================
item                    psync32
======================= ==============================================
die                     2,495.52 x 1,663.20 um (4.150 mm2)
core                    5,167 sites by 436 rows, margins as psync's
fft_*                   west, Metal3, y 711.90 to 842.94 um
res_*                   east, Metal3, y 416.22 to 624.54 um
fwd_*                   east, Metal3, y 1,042.02 to 1,084.86 um
ahb_*, clocks, resets   north, Metal2, x 1,600.80 to 1,690.08 um
scan_*, test_mode       south, Metal2, x 1,443.36 to 1,459.68 um
supplies                33 VDD and 33 VSS straps on TopMetal1, 75.60 um
                        pitch, 2.20 um wide, south to north
static IR drop          0.43 mV VDD, 0.49 mV VSS (limit 3% of 1.2 V)
clk_core pin            0.046 pF slow; insertion 3.035 ns slow, 1.236 ns
                        fast (sign-off, mean)
clk_core skew           654 ps slow among flops (make clock-report)
clk_ahb pin             0.055 pF slow, the tree's root buffer and its two
                        twins; insertion 0.396 ns slow, 0.161 ns fast
port skew               0.245 ns (sign-off port_skew_ns)
power at the workload   7.554 mW at typical (goal 12.0 mW)
======================= ==============================================

The port budgets are psync's (flow/psync_func.sdc), and the slow and fast
Liberty views agree with the flat block within 0.04 ns on every compared
port. The SRAM figures rest on the kit's Liberty views of the macros,
whose fast view is characterized at -55 C against the cells' -40 C, and
the power figure rests on activity from a run without cell delays, so both
are estimates in the same way as psync's.
