Release 1.1 pass
================

``make signoff`` ran from a clean checkout of commit 79d4983 into an empty
build folder at 12 threads, with nothing pulled into the tree or touched
while it ran (started 04:17 UTC). It rebuilt the gated RTL through the
flow, the converging ECO stage, the views and the project's own checks, and
its sign-off run (``signoff run --record``) ended SIGNOFF FAIL: 28 checks
passed and clocks failed on one item. ``signoff run --release`` on the same
database (29.5 min, 8 jobs), with that item in signoff/pending, also ended
SIGNOFF FAIL: 29 checks passed, record 18 of 18 within the record run's
figures and goals 8 of 8 (power 6.50 mW against 12.0 mW), and clocks failed
on the same item, since a release allows no open item.

Stage times
-----------

Wall times from the flow's logs:

============================ ========= ==========================================
stage                        time      result
============================ ========= ==========================================
synthesis                    1:17      43,629 cells, 4,660 flops, 60 clock gates
floorplan                    0:47      frozen outline
placement                    15:25     scan chains stitched after global placement
clock tree and repair        3:48      144 padding buffers, 1,244 hold cells;
                                       setup +0.031 ns (slow), hold +0.099 ns (fast)
global route                 10:10     no overflow; setup +0.028 ns, hold -0.005 ns
detailed route               43:27     0 violations after 3 antenna rounds
finish                       5:47      setup -0.311 ns, hold -0.053 ns (fast)
ECO round 1                  27        979 nets rerouted, 570 cells added;
                                       setup +0.286, hold -0.080 ns, 3 capacitance
                                       and 3 fanout pins, 3 antenna nets
ECO round 2                  19        173 nets, 91 cells; setup +0.454 ns, hold
                                       +0.032 ns, 1 capacitance and 2 fanout pins
ECO round 3                  11        126 nets, 59 cells; setup +0.491 ns, every
                                       other figure met
ECO round 4                  6         2 nets, 1 cell resized; setup +0.504 ns,
                                       hold +0.075 ns: met
ECO report and GDS           5
views and own checks         ~6        every own check passes
sign-off (record)            30:38     SIGNOFF FAIL, clocks 15 of 16
power tables and duty        ~12
============================ ========= ==========================================

The flow took 1 h 21 min to the routed database and the ECO stage 68 min.
The fanout pins of rounds 1 and 2 were stream data nets (u_stream.wr_data)
that the antenna repair had given up to eight diodes each. Round 3 read
every figure met but setup at +0.491 ns against the stage's 0.5 ns, and
round 4 resized one cell.

Own checks on the final database
--------------------------------

=================== ===================================================================
check               result
=================== ===================================================================
scan flush          PASS: 8 chains of 586 or 587, 4,695 flops, 1 lockup latch
lane copies         PASS: 1,203 registers, at most 8 lanes each, 35 copies
clock report        PASS at slow and fast, every SRAM clock pin reached
stage report        PASS: 2.944 ns (correlation), 3.158 ns (metric), limit 4.0 ns
view check          PASS: abstract, slow and fast Liberty against the flat block
four-state check    PASS on the final netlist
=================== ===================================================================

Sign-off
--------

=================== ================ ================ ===============================
figure              release 1.0      release 1.1      limit or goal
=================== ================ ================ ===============================
verdict             PASS, 29 checks  FAIL, 28 checks  PASS
power_mw            18.97            6.50             at most 12.0
clock_power_mw      11.79            3.62
sequential_power_mw 6.58             2.29
setup, func slow    +0.580 ns        +0.504 ns        0
setup, func fast    +2.916 ns        +2.840 ns        0
hold, func fast     +0.083 ns        +0.075 ns        0
hold, func slow     +0.272 ns        +0.312 ns        0
hold, shift fast    +0.072 ns        +0.058 ns        0
port_skew_ns        within           0.642 ns         0.5 ns
synth_cells         43,673           43,629           about 31,000 (estimate)
cell_area_um2       779,033          745,600
wire_length_um      3.99e6           4.04e6
ir_drop_pct         0.12             0.056            3
=================== ================ ================ ===============================

Release 1.0's verdict, power, overall slack and area come from its sign-off
record run (runs/clean_pass.rst); its slack by mode and corner comes from
the flow's final report on the same database. Release 1.1's figures are all
sign-off's.

The one failing item, as sign-off printed it::

  FAIL  clocks       15 of 16 items passed, 411 s
          fail port_skew/func/slow_1p08V_125C/clk_core: 0.64187 ns (at most 0.5),
          u_buffer.u_sb1.din_q[14]$_DFFE_PP_/CLK at 2.473, mean 3.115; 1 of 154 port registers over

The register is the first flop of scan chain 4, so scan_in[4] makes it a
port register in mode func, and it sits under the new symbol buffer gate
u_buffer.u_gate_sb1. That gate's subtree holds one macro and 108 flops and
arrives 0.64 ns ahead of the mean clk_core arrival at slow. In release 1.0
every chain began and ended on a free-clock flop, since the wrappers were
ungated; with 4,350 gated flops the stitcher took the placed head of chain 4
as it came. The same analysis of the 15 other chain ends gives -0.25 to
+0.31 ns against the mean.

flow/scan_stitch.tcl now begins each chain on the free-clock flop of its
first domain nearest the way from scan_in to the placed head, and ends it on
a free-clock flop that can end it, falling back with a warning where a chain
has none. A trial of the new stitcher (same RTL and settings, 6 threads)
was run through the clock tree. Every chain then begins and ends on the free
clock, and the clk_core chain ends arrive -0.280 to -0.035 ns from the mean
(clock arrival midway between early and late, slow corner, estimated
parasitics, 4,607 clk_core flops). On the release pass's tree-built
database the same analysis put u_buffer.u_sb1.din_q[14] at -0.497 ns, which
routing took to -0.641 ns. The trial's tree inserted 1,300 hold cells, with
setup +0.041 ns and hold +0.093 ns (fast) after its repair. After global
route (estimated from the routes) the trial's worst chain end is -0.349 ns
(u_table.bank_request_d1_q[2]), where the release pass had din_q[14] at
-0.544 ns; from global route to the final database that register moved
0.10 ns further. The stitcher picks chain ends by place, before the tree
exists, and a free-clock flop can itself arrive up to 0.67 ns early at slow,
so the margin rests on that trial. A whole pass with this stitcher has not
run, so the item stays in signoff/pending.
