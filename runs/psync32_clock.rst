psync32 clock tree: balancing the gated subtrees
=================================================

All runs start from cand4's placed database (runs/psync32_floorplan.rst)
and run the flow's tree step (``cts``) at 3 threads with the settings of
flow/config.mk, followed by scripts/clock_report.tcl at slow and at fast
(placement parasitics, the platform's estimates) and scripts/hold_cells.tcl.
The tree step's own figures are those of its post-tree hook, after timing
repair (setup at slow, hold at fast, placement parasitics of flow/rc.tcl).

Cause
-----

The tree builder takes each clock gate's clock pin as one sink of the
register tree, so the depth below a gate is not balanced against the rest.
An exploration script (arrival at slow of every clk_core flop, grouped by
the gate above it; not committed) on cts4 found:

- the gates' own clock pins arrive between 1,444 ps (table bank 3) and
  3,616 ps (lane 3's accumulator gate);
- the subtree of table bank 3's gate (112 flops and the bank) sits at
  2,886 to 3,141 ps, seven buffers deep, the lanes' 64 gates at 3,620 to
  4,211 ps, three or four deep;
- the 444 free-running flops hang 27 or 28 levels below the port and sit
  at 3,469 to 3,821 ps;
- the spread inside one gate's subtree is small (12 to 40 ps for a lane
  gate; 364 ps for the sequencer's gate of 321 flops).

So the skew is the gates' different depths, not the leaves. Only delay can
be added after the builder, so the fix is a delay in front of each early
group, at the gate's clock pin, which moves the SRAM behind that gate with
its own registers.

The balancing step
------------------

flow/hooks/clock_balance.tcl runs in the post-tree hook ahead of the SDC's
port budgets (psync32 only; flow/psync32.mk sets CLOCK_BALANCE_WINDOW,
CLOCK_BALANCE_STEP and CLOCK_BALANCE_CELL, psync's configuration sets
none). It measures each clk_core flop's arrival at slow with the flow's
parasitics (the same arrival measure as the SDC's port budgets), groups the
flops by gate and, for free flops, by the highest net that clocks free
flops alone, and puts whole buffers in front of every group whose earliest
flop lies more than the window before the clock's latest flop, never
pushing a group past it. A round adds only whole buffers of at most STEP
ps, and rounds repeat (at most four) until none is needed.

Trials
------

====== ============================= ======= ========== ========== ========= ========= ======
run    settings                      buffers slow skew  slow range fast skew setup ns  hold ns
====== ============================= ======= ========== ========== ========= ========= ======
cts4   tree builder alone            0       1,295 ps   2,916 to   549 ps    +0.128    +0.099
                                                        4,211
bal1   leaf groups, window 400,      288     624 ps     3,665 to   347 ps    +0.066    +0.099
       step 100, sg13g2_buf_4                           4,289
bal2   free subtrees, leaves placed  138     566 ps     3,665 to   306 ps    +0.061    +0.099
       first, window 400, step 130,                     4,231
       sg13g2_buf_4
bal3   as bal2, window 300           245     554 ps     3,665 to   297 ps    +0.050    +0.099
                                                        4,219
bal4   as bal2, window 350,          192     631 ps     3,588 to   302 ps    +0.094    +0.093
       sg13g2_buf_1                                     4,219
====== ============================= ======= ========== ========== ========= ========= ======

Skew and range are scripts/clock_report.tcl's figures among clk_core
flops, in ps. bal1 grouped free flops by their leaf net and balanced before
the hook moved far leaves to their flops' centre; both cost buffers (225
of its 288 went to free leaves) and left leaf moves after the measure.
bal2 groups free flops under the highest net that clocks free flops alone
and moves the leaves first: 107 of its 138 buffers serve free flops, 31
serve 13 gates (table bank 3's gate takes 7 stages, SB0's 4, bank 1's 3).

bal2's settings are the flow's (flow/psync32.mk, commit fea852f). Its insertion at slow
is 3,665 to 4,231 ps (mean 3,915, against 3,825 without balancing); the
SRAM clock pins lie between -173 ps (table bank 1) and +97 ps (PB) of the
flops' mean, each with its own gate's registers.

The hook's own measure and the report disagree: the hook saw 3,814 to
4,344 ps after its last round (530 ps), the report 566 ps, and the
earliest flop in the report, in table bank 1's subtree, was not the
hook's earliest. The hook uses the flow's layer parasitics (flow/rc.tcl),
the report the platform's; the difference is largest on the long wires to
the banks. A tighter window (bal3) does not move that group in the report
and adds 107 buffers, so the window stays at 400 ps. The aim of 500 ps at
slow is not met at placement (566 ps). Routed and extracted (the flow's
final report parasitics, before any ECO), bal2's tree reads 978 ps at slow
and 445 ps at fast, against 1,602 and 810 ps for cts4's tree on the same
placement (runs/psync32_full_pass.rst): the aim is not met routed either.

Hold cells after the tree step, by the endpoint their chain ends on
(make hold-cells):

================== ======= =======
endpoint           cts4    bal2
================== ======= =======
register SCD       1,183   1,154
SRAM A_DIN         364     370
logic              265     271
register D         206     194
SRAM A_ADDR        26      24
SRAM A_BM          13      14
SRAM A_WEN, A_REN  5       6
clock gate GATE    1       1
total              2,063   2,034
================== ======= =======

Balancing hardly changes the hold cells: most end on scan data pins, whose
shift paths run from one flop's Q straight into its neighbour's scan input
and need a delay at fast whatever the skew.

Not done: moving the late gates (lanes 3 and 6, whose gate clock pins
arrive at 3,5xx ps) up the tree, which is the other half of the aim; the
power of the 138 buffers at the workload (the full pass's power table).
