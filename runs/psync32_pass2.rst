psync32 second pass
===================

The second pass of psync32 takes the closure changes of its first pass's
misses into the flow and runs it from synthesis: estimates on parasitics
fitted to the routed extraction (runs/psync32_rc.rst), global placement
without the routability mode (runs/psync32_runtime.rst), scan chains by
clock gate within 300 um windows and reset removal repaired in the flow
(runs/psync32_hold.rst), the tree step that takes the builder's padding out
above late gates (runs/psync32_tree.rst), and a timing ECO that moves and
splits no clock net, removes rebuffer chains of more than four cells and
repairs antennas on its global routes.

How it ran
----------

- ``make DESIGN=psync32 NUM_CORES=12 place`` at commit 5615c63 (with the
  metric reports of commit e4419d3 skipped from the resize stage on), into
  an empty build folder, 12:44 to 13:09 UTC.
- Tree step and global route at commit e4419d3, whose tree step has the
  balancing alone (variant r14bal, kept for comparison), then again at
  commit da7f349 with the new tree step (variant psync32).
- ``make DESIGN=psync32 NUM_CORES=12 final`` and ``eco`` from 13:50 UTC.

Placement
---------

Placed setup +0.302 ns at slow (scripts/placed_timing.tcl, on the fitted
parasitics; cand4 read +0.190 ns on rc.tcl). Scan: 8 chains of 815 or 816
flops, 6,525 scan flops. The floorplan check passes.

Tree step and global route
--------------------------

Both trees on the same placed database. Setup at slow and hold at fast are
the flow's figures (placement parasitics at the tree, global routes after
it); skew and insertion are scripts/clock_report.tcl at slow and fast on
the tree step's database, hold cells scripts/hold_cells.tcl.

============================== ================== ==================
figure                         r14bal (bal2 tree) psync32 (new tree)
============================== ================== ==================
tree step, setup / hold ns     +0.104 / +0.100    +0.132 / +0.100
skew slow / fast ps            561 / 262          515 / 208
insertion at slow ns           3.76 to 4.32       2.71 to 3.22
SRAM offsets at slow ps        -266 to -67        -182 to +13
hold cells                     1,509              1,241
hold cells on SCD              557                361
global route before repair     -3.285             -4.381
global route after repair      +0.037             +0.050
global route final, setup ns   -0.477             -0.038
global route final, hold ns    -0.115 (fast)      -0.035 (fast)
global route overflow          0                  0
============================== ================== ==================

The first pass had 2,063 hold cells (1,183 on SCD) at its tree step and
read -0.102 ns at global route on rc.tcl, which the fitted parasitics put
at -1.465 ns (runs/psync32_rc.rst). The repair at global route now sees
the long Metal5 wires at their extracted load: before repair the estimate
reads -4.381 ns, and repair takes it to +0.050 ns.

ECO trial with the clock nets fixed
-----------------------------------

Before this pass, one ECO round ran on the balanced trial's routed
database (runs/psync32_full_pass.rst) with ECO_CLOCK_FIXED and
ECO_CHAIN_LIMIT=4 at 4 threads (12:18 to 14:02 UTC, commit 8ea1e9e with
the ECO changes of 5615c63): 926 cells added, 266 resized, 180 rebuffer
cells in 6 chains removed.

========================== =========== =========== ===========
figure                     before      estimate    after
========================== =========== =========== ===========
setup at slow, ns          -1.056      -0.073      +0.170
hold at fast, ns           -0.295      +0.100      +0.038
hold at slow, ns           -0.549      +0.110      +0.116
slew/cap/fanout pins       152/121/48  50/72/2     0/10/12
router violations          0           -           0
========================== =========== =========== ===========

With no clock net moved or split, hold stays met through the reroute (the
same round with 36 clock nets split ended at -0.633 ns at fast). The round
misses the stop rule on setup under 0.5 ns, 10 capacitance pins within the
margin and 12 fanout pins, one of them a bank 3 clock buffer of fanout 9
that the round now leaves to the tree step.
