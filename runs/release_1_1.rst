Release 1.1
===========

Release 1.1 is built from commit 0cb1d42. ``make signoff`` ran from a clean
checkout of that commit into an empty build folder at 12 threads, with
nothing pulled into the tree or touched while it ran (08:22:57 to 11:28:07
UTC, 3 h 05 min for the whole target). Its sign-off run (``signoff run
--record``) ended SIGNOFF FAIL, 28 checks passed, on one item of the clocks
check: ``nothing fails under the pending row
psync:clocks:port_skew/func/slow_1p08V_125C/clk_core: remove the row``. The
scan chains' new ends had closed that item (sign-off's port_skew_ns is
0.290 ns against 0.5 ns), and a pending row under which nothing fails is
itself a failure. Commit c6d2e59 empties signoff/pending. On the same
database, in the same tree moved to that commit, ``signoff run --record``
(--out build/signoff/record, 26 min) gave SIGNOFF PASS with 29 checks, and
after the records of that run were committed (3128c93), ``signoff run
--release`` (--out build/signoff/release) gave SIGNOFF PASS with 30 checks
in 26 min: record 18 of 18 within the record run's figures, goals 8 of 8
(power 6.53 mW against 12.0 mW), clocks 16 of 16. The commits after
0cb1d42 add the emptied signoff/pending, the records, and the scripts and
make targets of the clock-tree trials (runs/clock_tree.rst), none of which
the flow reads: the flow's and sign-off's inputs are those of 0cb1d42 but
for signoff/pending.

The first pass of release 1.1 (commit 79d4983) is recorded below; its
inputs differ only in where flow/scan_stitch.tcl ends the scan chains.

Stage times
-----------

Wall times from the flow's logs and the files' times:

============================ ========= ==========================================
stage                        time      result
============================ ========= ==========================================
synthesis                    1:00      43,629 cells, 4,660 flops, 60 clock gates
floorplan                    0:43      frozen outline
placement                    11:00     chains begin and end on free-clock flops
clock tree and repair        2:31      152 padding buffers, 1,300 hold cells;
                                       setup +0.041 ns (slow), hold +0.093 ns (fast)
global route                 8:46      no overflow; setup +0.025 ns, hold -0.023 ns
detailed route               49:32     0 violations
finish                       6:48      setup -0.445 ns, hold -0.064 ns (fast),
                                       1 antenna net
ECO round 1                  24:57     1,036 nets rerouted, 655 cells added, 30
                                       resized; setup +0.139 ns, hold +0.037 ns,
                                       6 slew, 20 capacitance and 10 fanout pins
ECO round 2                  14:36     189 nets, 83 cells, 14 resized; setup
                                       +0.456 ns, hold +0.011 ns, 1 capacitance pin
ECO round 3                  18:36     195 nets, 102 cells, 2 resized; setup
                                       +0.527 ns, hold +0.088 ns: met
ECO report and GDS           5:27
views and own checks         ~7        every own check passes
sign-off (record)            ~28       SIGNOFF FAIL on the pending row alone
integration, duty, power     6
record run at c6d2e59        26:06     SIGNOFF PASS, 29 checks
release run at 3128c93       26:16     SIGNOFF PASS, 30 checks
============================ ========= ==========================================

The flow took 1 h 20 min to the routed database and the ECO stage 64 min in
three rounds, against four in the first pass. The placed and tree-built
databases are those of the trial of the new stitcher (4_cts.odb md5
74c86cc5c0d9 in both).

Own checks on the final database
--------------------------------

=================== ===================================================================
check               result
=================== ===================================================================
scan flush          PASS: 8 chains of 586 or 587, 4,695 flops, 1 lockup latch
lane copies         PASS: 1,203 registers, at most 8 lanes each, 35 copies
clock report        PASS at slow and fast, every SRAM clock pin reached
stage report        PASS: 3.327 ns (correlation), 3.205 ns (metric), limit 4.0 ns
view check          PASS: abstract, slow and fast Liberty against the flat block
four-state check    PASS on the final netlist
=================== ===================================================================

Sign-off
--------

=================== ================ ================ ================ ===============
figure              release 1.0      1.1 first pass   release 1.1      limit or goal
=================== ================ ================ ================ ===============
verdict             PASS, 29 checks  FAIL, 28 checks  PASS, 29 checks  PASS
power_mw            18.97            6.50             6.53             at most 12.0
clock_power_mw      11.79            3.62             3.65
sequential_power_mw 6.58             2.29             2.29
setup, func slow    +0.580 ns        +0.504 ns        +0.527 ns        0
setup, func fast    +2.916 ns        +2.840 ns        +2.816 ns        0
hold, func fast     +0.083 ns        +0.075 ns        +0.088 ns        0
hold, func slow     +0.272 ns        +0.312 ns        +0.290 ns        0
hold, shift fast    +0.072 ns        +0.058 ns        +0.048 ns        0
hold, shift slow    -                -                +0.241 ns        0
port_skew_ns        within           0.642 ns         0.290 ns         0.5 ns
clock_skew_ns       -                1.085            1.394
clock_slew_ps       -                111              109              150
synth_cells         43,673           43,629           43,629           about 31,000 (estimate)
cell_area_um2       779,033          745,600          748,037
wire_length_um      3.99e6           4.04e6           4.08e6
ir_drop_pct         0.12             0.056            0.050            3
mutants             29/30, 17/20     29/30, 16/20     29/30, 16/20
=================== ================ ================ ================ ===============

Release 1.1's figures are sign-off's, from the record run of ``make
signoff``; the record run at c6d2e59 read the same database. Power by
class (sign-off, typ, whole workload): internal 4.47 mW, switching 2.05 mW,
leakage 0.014 mW; combinational 0.51 mW, macros 0.08 mW.

The skew among clk_core flops at slow is 1,394 ps (2,348 to 3,742 ps), from
1,085 ps in the first pass: the earliest flops are the symbol buffer's input
registers under u_buffer.u_gate_sb1 (u_buffer.u_sb1.din_q[10] at 2.348 ns),
as before, and one leaf of lane 5 (u_lanes.g_lane[5].u_lane.acc_i_q[11],
3.742 ns) is the only flop after 3.6 ns. Skew is no limit here; the paths
it touches are in the slack above.

Port registers
--------------

The port registers' clock arrivals against the mean clk_core arrival at
slow (scripts/port_registers.tcl; midway between early and late latency)
through each pass, for the earliest port register:

================= ======================================== ==========================================
database          first pass                               release pass
================= ======================================== ==========================================
clock tree        -0.497 ns, u_buffer.u_sb1.din_q[14]      -0.279 ns, u_table.bank_request_d1_q[2]
global route      -0.544 ns, u_buffer.u_sb1.din_q[14]      -0.349 ns, u_table.bank_request_d1_q[2]
final (ECO, SPEF) -0.641 ns, u_buffer.u_sb1.din_q[14]      -0.174 ns, u_table.bank_request_d1_q[2]
================= ======================================== ==========================================

In the release pass no chain ends under a gate, and the earliest port
register is a free-clock register of the table's bank select pipeline. The
latest port register of the release pass is u_buffer.macro_request_d2_q[0],
+0.291 ns, which is sign-off's 0.290 ns. Free-clock registers moved
earlier from the tree to global route and later again on the extracted
database (bank_request_d2_q[2] in the first pass: -0.288, -0.313,
-0.248 ns), while the gated symbol buffer subtree kept moving earlier.

Hold cells and power tables
---------------------------

``make signoff`` counts the hold cells of the tree-built database by the
endpoint their chain ends on (make hold-cells): 1,300, of which 155 end on
SRAM inputs (111 data, 37 address, 7 control), 853 on scan data inputs, 58
on register data inputs, 233 on logic ahead of them and 1 on a clock gate's
enable. Its power tables (estimated from placement on the tree-built
database, extracted on the final one, on the sign-off run's activity) give
6.312 mW at the tree and 6.596 mW on the final database, of which the tree
cells that run in every clk_core cycle take 2.850 and 3.063 mW (285 and 288
cells) and the 313 free-clock registers 1.276 and 1.281 mW; sign-off's own
figure is 6.53 mW.

The worst setup path at slow and the worst hold paths at fast, from
sign-off's own reports of the record run, are in runs/worst_paths.rst. The
worst setup path (+0.527 ns) now starts at the input res_ready, whose
budget is 5.5 ns late and 0 ns early against the mean clock: a hold delay
cell on that input (0.97 ns at slow) serves the early bound and takes most
of the late one. The worst hold paths are the table bank 3 macro's enable
register into the macro (func, fast, +0.088 ns) and the core reset input
into its synchronizer's removal check (shift, fast, +0.048 ns).

First pass (commit 79d4983)
---------------------------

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
~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~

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
The release pass above is that whole pass, and the item is closed there.
