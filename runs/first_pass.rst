First full pass at 16 lanes
===========================

The pass took the 16-lane netlist from a fresh ``make place`` through the
clock tree, global route and detailed route with NUM_CORES 8 (build/flow,
commits "Add the clock tree stage" and later).

Placement
---------

Placement took 16.5 minutes. After detailed placement the design held
44,646 instances with 675,310 um2 of cells, at 52.6% utilization with scan
and register copies. A trial global route of the placed design overflowed
nowhere (Metal2 34.6%, Metal4 21.7% used), so the 32-lane overflow on Metal4
was gone with half the lanes and no change of density, blockages or layer
adjustments was made.

The placed timing read -4.50 ns, on test_mode to ahb_hreadyout and
ahb_hresp under the 10 ns crossing bound. The path exists only in the flow's
variant of the func SDC, which leaves test_mode free, and 4.0 ns in plus
9.0 ns out can never fit, so that variant now false-paths test_mode to the
AHB outputs. The worst functional register-to-register slack was +0.62 ns.

Clock tree
----------

Clusters of eight sinks (the kit's fanout limit), a trunk buffered every
100 um, and the func SDC sourced again after the tree before repair. The
builder split clk_core into a macro tree (the SRAMs and the 48 clock gates)
and a register tree, and gave each table bank's gated clock its own
branch. Repair inserted 1,140 hold buffers.

============================================ ============================
figure                                       value
============================================ ============================
setup WNS / TNS, slow, after repair          -0.372 / -0.734 ns
setup WNS, fast                              +0.406 ns
hold WNS, slow / fast                        +0.168 / +0.096 ns
clk_core insertion, slow, min / mean / max   2.266 / 2.537 / 2.791 ns
clk_ahb insertion, slow, min / mean / max    0.594 / 0.602 / 0.615 ns
port register spread, clk_core / clk_ahb     127 / 13 ps (slow)
SRAM clock pins against the flop mean        -318 to +81 ps (slow)
============================================ ============================

The clock figures are from scripts/clock_report.tcl on 4_cts.odb with
placement parasitics.

Global route
------------

No overflow on any layer (Metal1 29.4%, Metal2 35.4%, Metal3 30.8%, Metal4
22.8%, Metal5 7.4%), 4.75 m of wire. Antenna repair found 538 violations
and cleared them in five rounds. Repair at global route left 2 endpoints
at -0.465 ns, both on ahb_hresp:

::

  Startpoint: rst_ahb_n (input port clocked by clk_ahb)
  Endpoint: ahb_hresp (output port clocked by clk_ahb)
           10.00   10.00   max_delay
           -9.00    1.00   output external delay
                   -0.50   slack (VIOLATED)

The reset bound covered paths on through a reset arc to an output, where
the 9.0 ns output budget left 1 ns. The bound now ends at the registers,
and such paths are timed on the reset's own clock from its input delay;
the early sign-off run passed constrained, exceptions and sdc with it.

Detailed route
--------------

The first detailed route started from this global route with every register
path met (clk_core +0.08 ns at global route). It had not converged when it
was stopped:

::

  [INFO DRT-0195] Start 0th optimization iteration.
  [INFO DRT-0199]   Number of violations = 29941.
  Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
  Metal Spacing      896      0   5350      0    254      0     56      0      2
  Short              860    155  12165     91   2002      7    461      1     94
  [INFO DRT-0267] cpu time = 03:04:31, elapsed time = 00:25:45

The first optimization iteration was at 19,922 violations at 90% after
about 17 minutes. Most violations are Metal2 shorts and spacing, where the
global route had used 35% of Metal2 with an adjustment of only 0.3. The
closing notes of the sign-off tool found that 0.65 on Metal2, 0.5 on Metal3
and 0.15 above halved detailed routing on this kit; that change, judged again
at global route for overflow, is the next run. The run was stopped when the
reset bound of the func SDC changed, because the flow takes the SDC as a
synthesis input and starts again from synthesis.

Not run in this pass: detailed route to the end, fill, GDS, the hand-off
views, the whole sign-off run, and the project's own checks on a routed
database.
