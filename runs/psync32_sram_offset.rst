psync32 SRAM clock offset
=========================

In the second pass the timing ECO stopped short of its 0.5 ns stop rule on
one path, table bank 2's read stage (runs/psync32_pass2.rst): rounds 2 and 3
both ended at +0.445 ns, with the macro's clock pin at 2.954 ns and its
capture register at 2.675 ns (late arrivals at slow). Sizing cannot move
that path. The 1024-word macros take 7.703 ns from clock to data at slow,
so the read stage has about 1.5 ns for the wire to the capture register,
and every picosecond that A_CLK trails its registers comes out of it.

Cause
-----

The tree builder pads each SRAM's branch below its clock gate with a chain
of delay buffers (delaybuf_*) until the macro lands with the registers
behind the same gate. The SRAM then sits within about 100 ps of its
registers, early or late, instead of ahead of them as the design review
asks (PR5: each A_CLK kept ahead of its wrapper registers by a set offset,
for the read stage and for hold at the macro's inputs). Each macro's
branch as built on the second pass's placed database (4_cts.odb):

========================== ================================== ===========
macro                      below its gate                     gate to pin
========================== ================================== ===========
u_table.u_bank2.u_macro    5 delay buffers, 2 tree buffers    -
u_table.u_bank3.u_macro    3 delay buffers 185 um apart,      about 950 um
                           2 tree buffers
u_buffer.u_pb.u_macro      2 delay buffers, 2 tree buffers,   crosses PB
                           the first pair either side of PB
========================== ================================== ===========

Table bank 3's gate stands at (1348, 391) um beside its registers' tree and
its macro's clock pin at (2093, 180) um, so its delay buffers repeat a long
wire and cannot go.

Fix
---

``psync_offset_sram_clocks`` (flow/hooks/clock_balance.tcl) runs after the
lift and before the clock-net steps and the balancing, with
SRAM_CLOCK_OFFSET=300 in flow/psync32.mk:

- delay buffers that drive the macro's branch alone, below its gate, are
  bypassed nearest the gate first, each only where its sink then lies
  within CLOCK_LIFT_REACH (200 um) of the driver above, until A_CLK at slow
  is 300 ps ahead of the earliest register behind the gate;
- where that leaves a 1024-word macro short (SRAM_CLOCK_REGISTER_DELAY
  names the masters), the registers behind its gate take whole
  sg13g2_buf_4 stages (CLOCK_BALANCE_STEP, 130 ps) in front of their
  subtree at the gate output, never past the clock's latest flop;
- the balancing then leaves SRAM clock pins out of its groups, since it
  would otherwise pad the whole gate group up to the early macro.

Trials
------

Each trial is the second pass's placed database (variant psync32 of build
/var/cache/psync-b14) through the tree step and global route in a variant
of its own, 6 threads. Setup at slow and hold are the flow's final figures
at global route. Read slack is the least slack from each macro at slow on
the global routes (scripts/clock_report.tcl's session, CLOCK_ROUTES=global),
hold cells the tree step's repair, tree pins over 150 ps at typical the
clock report at typ on the global routes.

======== =============================== ========== ============== ============ ========= ======= ======= ==========
run      settings                        bank 2 /   metric store / setup / hold skew slow hold    typ     notes
                                         bank 3     bank 0 / 1     ns (slow,    ps        cells   pins
                                         read ns    read ns        fast)
======== =============================== ========== ============== ============ ========= ======= ======= ==========
pass2    second pass as it ran           +0.07 /    +0.72 / +1.01  -0.038 /     747       1,241   82
                                         +0.24      / +0.53        -0.035
off300   offset, bypass alone            +0.46 /    +1.00 / +1.30  -0.041 /     708       1,077   77
                                         +0.25      / +0.84        -0.128
offreg   offset, registers of every      -          -              -0.889 /     -         1,018   -       PB's
         macro may be delayed                                      -0.092                                 registers
                                                                                                          +260 ps
offreg2  offset, registers of 1024-word  +0.52 /    +1.01 / +1.30  -0.384 /     798       1,062   76      committed
         macros only                     +0.39      / +0.99        -0.102
slewlift offreg2 with t5's clock-net     -          -              -0.618 /     623       1,000   12      third clock
         repeaters and layers, gates                               +0.016                                 slew trial
         lifted again after them
======== =============================== ========== ============== ============ ========= ======= ======= ==========

In off300 the bypass reached the aim on six of the eight macros (bank 2 4
of 5 buffers out, 385 ps ahead at slow), PB 117 ps ahead and bank 3 none
(40 ps ahead). offreg2 gives banks 1 and 3 one buffer each in front of
their registers: bank 3's macro leads them by 170 ps at the tree step and
its read stage gains 0.14 ns at global route. In offreg PB's registers
took two buffers, and paths that they launch into the product unit lost
the time (-0.889 ns), so the register step is kept to the 1024-word
macros, whose read stage has the least margin (the plan's SRAM read
stages: 7.3 ns for the 1024-word macros against 5.3 ns for the 256-word).

Setup at global route moves between trials by more than the change: the
worst paths of offreg2 (-0.384 ns) are the product unit's sum and negation
registers (u_product.re_sum_q[24], a nand2_1 into a 1.42 ns wire), which
no SRAM step touches. At the tree step the arrival of every clk_core
clock pin outside the eight SRAM wrappers is the same in off300, offreg2
and the second pass to within 1 ps (all 6,435 pins compared at slow).
Inside the wrappers the registers move by -182 to +290 ps, because the
balancing no longer measures a macro with its registers and because of
the register step. The hold loss on the energy unit's scan inputs at global route
(-0.128 ns at fast in off300) likewise has no clock change under it: it
follows the smaller hold repair at the tree step and the new global route.

At fast the macros lead their earliest registers by 57 to 152 ps on
offreg2's global routes (1,022 to 1,122 ps against 1,138 to 1,274 ps), and
at slow by 211 to 341 ps, except PB: its branch still crosses the macro,
and on the global routes PB's clock pin arrives 94 ps after its earliest
register at slow (2,915 against 2,821 ps) and 65 ps after at fast. PB's
read stage has 2.8 ns of slack, and its input pins' hold is repaired by
the flow.

The slewlift trial is the third attempt at clock slew at the tree step
(runs/psync32_clock_slew.rst has t5 and t6): t5's gate and wire repeaters
with the clock on Metal3 to Metal5 (CLOCK_NET_REACH=400,
CLOCK_GATE_REACH=50, CLOCK_ROUTING_LAYERS=Metal3-Metal5), and the gate
lift run again after the repeaters (CLOCK_LIFT_AFTER_REPEAT=1) so that
gates made late by them move up. The lift found no gate to move: the
repeaters had made the free flops the late side (latest free flop 3,642 ps
against 3,142 ps), and the worst paths at global route ran into the
product unit's negation registers (-0.87 ns on the clock report's
session). Its global routes leave 12 tree pins over 150 ps at typical
against 76, and skew 623 ps at slow.

Not done
--------

- Nothing here was routed in detail; the clean-checkout run of the
  committed configuration is the first to route it
  (runs/psync32_pass3.rst).
- PB's branch still crosses PB. Moving its gate or taking its branch round
  the macro on one side was not tried.
- The offset is set at slow at the tree step and is not a check at sign-off.

Commands
--------

::

  V=offreg2; W=build/psync32/flow   # build -> /var/cache/psync-b14
  for d in results objects logs reports; do mkdir -p $W/$d/ihp-sg13g2/psync/$V; done
  cp -p $W/results/ihp-sg13g2/psync/psync32/{3_place.odb,3_place.sdc,clock_period.txt} $W/results/ihp-sg13g2/psync/$V/
  cp -rp $W/objects/ihp-sg13g2/psync/psync32/. $W/objects/ihp-sg13g2/psync/$V/
  make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/psync32.mk WORK_HOME=$PWD/$W \
    FLOW_VARIANT=$V NUM_CORES=6 SETTINGS do-4_1_cts do-4_cts
  make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/psync32.mk WORK_HOME=$PWD/$W \
    FLOW_VARIANT=$V NUM_CORES=6 SETTINGS do-5_1_grt
  CLOCK_DB=$W/results/ihp-sg13g2/psync/$V/5_1_grt.odb CLOCK_ROUTES=global CLOCK_CORNER=typ \
    ESTIMATE_RC=$PWD/flow/rc_psync32.tcl openroad -no_init -exit -threads 1 scripts/clock_report.tcl

off300 ran before the register step existed, offreg before it was kept to
SRAM_CLOCK_REGISTER_DELAY (every macro), and offreg2 with commit 8616542's
flow/psync32.mk. slewlift's SETTINGS were CLOCK_NET_REACH=400
CLOCK_GATE_REACH=50 CLOCK_ROUTING_LAYERS=Metal3-Metal5
CLOCK_LIFT_AFTER_REPEAT=1 on the code of off300. The read slacks come from
report_checks -from each macro in the clock report's session at slow.
