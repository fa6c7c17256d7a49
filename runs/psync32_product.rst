psync32 product unit placement
==============================

psync32's worst routed path runs inside the product unit, from
u_product.im_rows_q[27] to u_product.im_sum_q[24], over weak gates on long
wires (psync32 first full pass). This record gives the cause in global
placement, a region for the product's last stage, and the trials of it.
The region is not yet in psync32's configuration, because timing-driven
global placement stops with it (see Open).

Cause
-----

The split is made by global placement. In cand4's 3_3_place_gp.odb the 52
sum registers lie at x 466 to 712 um and y 1,098 to 1,184 um, and detailed
placement leaves them there (3_place.odb). The cell that drives each D pin is
within 85 um for bits 0 to 13 and 256 to 503 um away for bits 14 to 25:

::

  u_product.re_sum_q[19]  sg13g2_sdfrbp_1 (520.8, 1120.8)  drv sg13g2_xnor2_1 (512.6, 640.7)  d= 488.2
  u_product.im_sum_q[20]  sg13g2_sdfrbp_1 (691.7, 1185.0)  drv sg13g2_nor2b_1 (684.2, 689.9)  d= 502.6
  u_product.im_sum_q[24]  sg13g2_sdfrbp_1 (703.7, 1166.1)  drv sg13g2_xnor2_1 (702.7, 825.9)  d= 341.2

Two pulls meet in the sum registers. On the output side the narrowing and
clip logic reads every sum bit (each narrowed bit selects among up to 16 sum
bits under prod_shift, and the saturation and clip tests read the top bits),
so the 52 registers, the 416 narrowing and clip cells and the prod_shift
registers form one tight cluster. In cand4 it stands at the top of the west
zone with the unit's clock gates (u_gate_b at 695, 1192 um),
u_sequencer.prod_shift[0..2] (586 to 603, 1,184 to 1,187 um) and
u_regs.cfg_prod_shift[0..2] (624 to 637, 1,186 to 1,190 um), toward the
register file and the clip flag's register (1,380, 1,268 um). On the input
side the two 26-bit adders are ripple carry, and each follows its rows_q
registers, which global placement spreads with the compression tree over
y 607 to 1,172 um. The low adder bits thus sit next to the cluster and the
carry runs down to the high rows_q bits.

The lane copies, the spine, the lane regions and bands and the scan chains
do not cause it. The copies (spine at y 831.6 um), spares and chains are
made in the hook after global placement and move no existing cell, and the
product's cells belong to no lane region or band. The split is already in
cand4's 3_1_place_gp_skip_io.odb, which has no regions, no timing-driven
weights, no copies and no chains: there the sum registers stand at x 723
to 907 um and the drivers of re_sum_q[17] to [20] at x 316 to 324 um (at
most 427 um, median 71 um).

Fix
---

flow/lane_regions.tcl gives the product's last stage a region of its own
for global placement, where PRODUCT_REGION_FILL is set: the rows_q and
sum_q registers, the logic between them (both adders and the last two
compression levels) and the narrowing and clip logic after the sum
registers, found by query from the sum registers' D and Q pins up to the
next registers (1,421 cells, 25,647 um2). The region is a square at the
given fill with its east edge on the lane array (LANE_ARRAY_X0) and its top
under the PA buffer's halo, so that the narrowed product leaves toward the
lane array and the spine. At 0.45, about the lane columns' fill (39%), it is
x 521.3 to 760.0 um and y 639.8 to 878.5 um. The hook after global
placement removes it with the lane regions, so resizing and detailed
placement are unchanged. psync's own flow does not read flow/lane_regions.tcl,
and without the variable the script does what it did before.

Results
-------

Trials from cand4's 3_2_place_iop.odb (same netlist and pins), 2 to 4
threads. The timing-driven runs with the region stopped in global placement
(see Open), so the region's effect was measured with timing-driven and
routability-driven placement off in both runs of a pair (ntdA without the
region, ntdB with it), on 3_3_place_gp.odb after the hook. Product nets are
the nets driven by u_product cells and the logic cones into the unit's
registers, without the prod_ copies' lane nets.

===================================== ============ ============ ============
measure                               cand4        ntdA         ntdB
                                      (flow)       (no region)  (region)
===================================== ============ ============ ============
sum register to D driver, max um      498.6        535.1        119.8
sum register to D driver, median um   178.0        113.5        33.6
sum registers, y um                   1,098-1,184  890-1,166    742-873
product nets, HPWL um                 332,195      269,264      241,970
product nets over 200 um              352          336          280
design HPWL um (with chains)          4,016,228    3,200,077    2,898,968
===================================== ============ ============ ============

cand4 after detailed placement (3_place.odb, scripts/placed_timing.tcl):
setup +0.190 ns at slow (worst into u_table.u_bank3.rdata[28]); worst slack
into the sum registers +2.103 ns, into rows_q +0.212 ns, into the prod_
registers +2.021 ns, into the lanes +0.939 ns; sum registers 502.6 um max and
176.7 um median from their drivers; global route of the placed database 0
overflow at 5,856,544 um (Metal2 42.55%, Metal4 18.96%). The longest
product nets there are buffer nets of the sequencer's controls
(net27974, 1,752 um) and the scan hops of u_product.im_sum_q[25] and
re_sum_q[25] (1,417 and 1,352 um).

The region keeps every sum register within 120 um of its driver (median
34 um) and shortens the product's own wiring by 10% against the same
placement without it. The design's wirelength difference between ntdA and
ntdB is larger than the product's nets can account for, so most of it is
run-to-run variation of global placement. Picture of ntdB:
runs/psync32_product_region_gp.png.

Open
----

With the region, timing-driven global placement stops in its rebuffering
step, at about 45,000 of 46,000 pins, on an input port buffer:

::

  [CRITICAL RSZ-2008] buffering pin input6972/X: wire step options empty

input6972 buffers rst_ahb_n (four loads). The same stop came with a fill of
0.5, with rst_ahb_n held dont_touch through global placement (the next port
buffer, input6971, stopped it instead) and with GPL_KEEP_OVERFLOW=0 (the
virtual timing-driven pass runs the same rebuffering), and with the
routability mode off as psync32 now places (variant prod5, fill 0.45,
3 threads). cand4, with the same
netlist, pins and OpenROAD, passed that step with no region. cand3 stopped
on the same message with a region a lane. Until this is solved,
PRODUCT_REGION_FILL stays out of flow/psync32.mk, and the following were not
run with the region: resizing, detailed placement, placed timing, global
route congestion and the stage report.

Commands
--------

::

  make DESIGN=psync32 psync32-sources
  # work tree per variant: 2_floorplan.odb, 2_floorplan.sdc, 1_synth.sdc,
  # clock_period.txt, 3_2_place_iop.odb and objects of cand4
  make -C /opt/orfs/flow DESIGN_CONFIG=$PWD/flow/psync32.mk \
    WORK_HOME=$PWD/build/psync32/flow FLOW_VARIANT=ntdB NUM_CORES=2 \
    GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0 PRODUCT_REGION_FILL=0.45 do-3_3_place_gp
  # ntdA: the same with PRODUCT_REGION_FILL= ; the stopped runs:
  # PRODUCT_REGION_FILL=0.45 (or 0.5) with the flow's timing-driven settings
  make DESIGN=psync32 FLOW_MAIN=cand4 NUM_CORES=1 placed-timing
  make DESIGN=psync32 FLOW_MAIN=ntdB PLACED=$PWD/build/psync32/flow/results/ihp-sg13g2/psync/ntdB/3_3_place_gp.odb \
    PICTURE=$PWD/build/psync32/flow/pictures/ntdB_placed.png picture

Sum registers at their adders (fourth pass trials)
--------------------------------------------------

After the third pass (runs/psync32_pass3.rst) the ECO stopped on this
split: the sum stage's last gate, an xnor2_1, drove 0.15 pF round PB's
east end. Three ways to keep each sum register with its adder were taken
from the third pass's 3_2_place_iop.odb (commit 821397e's build) through
placement, the tree step of commit 6fff789 (cross5) and global route, at 3
to 5 threads (trial script: copy of the variant's floorplan and I/O
placement, then the flow's do-3_3_place_gp to do-5_1_grt), and against
prod0, the third pass's own placement with the same tree step:

================================ ========= ========== ========== ==========
measure                          prod0     prodA      prodB      prodC
================================ ========= ========== ========== ==========
sum register to D driver, max um 535.2     118.1      118.1      25.9
sum register to D driver, median 74.7      32.9       29.8       5.8
setup after the tree step, ns    +0.150    -0.010     +0.055     +0.209
global route setup, ns (slow)    -0.225    +0.005     failed     -0.011
global route hold, ns (fast)     +0.004    +0.010     -          -0.061
global route overflow            0         0          27,519     0
global route wire, m             6.18      5.56       10.11      6.21
clock pins over 150 ps at typ    9         42         -          11
stage spread on 3_3_place_gp, ns -         12.010     -          1.718
================================ ========= ========== ========== ==========

- prodA: the product region of this record (PRODUCT_REGION_FILL=0.45)
  with global placement not timing-driven (GPL_TIMING_DRIVEN=0), since
  the timing-driven mode stops with the region (RSZ-2008). Global route
  is met, but the placement without the timing-driven mode spreads other
  units: the metric unit's gated registers stand at both ends of the die
  (x 130 to 310 um and 2,080 to 2,270 um under one gate), whose tree nets
  read up to 372 ps at typical, and the stage report fails on the metric
  path (spread 12.010 ns on 3_3_place_gp.odb, 6.763 ns on 3_place.odb,
  u_metric.metric to u_survivor.entry_id). Not taken.
- prodB: timing-driven global placement without the region, then the
  region made in the hook after it and the product's 1,427 cells placed
  again by an incremental global placement (unplaced, started from the
  region's centre). The incremental pass reached its 300-iteration limit
  at overflow 0.37 with the product's cells still in a heap, detailed
  placement moved cells up to 315 um, and global route ended with 27,519
  overflow. Not taken, and its hook was not kept.
- prodC: timing-driven global placement as before, and in the hook after
  it each sum register is set on the cell that drives its D pin
  (PLACE_AT_DRIVER=u_product.??_sum_q*); detailed placement legalizes
  them. The long wire is now the register's output to the narrowing and
  clip logic, whose stage has slack and whose drivers the repair sizes.
  Global route setup is -0.011 ns against -0.225 ns; the worst global-route
  paths (scripts' report on the global routes, more pessimistic than the
  flow) end at u_energy.ant0_power_q and u_product.re_rows_q, not at the
  sum registers. Hold at fast is -0.061 ns at global route (prod0
  +0.004 ns), left to the ECO's hold repair. Skew among clk_core flops on
  the global routes at slow is 711 ps (prod0 584 ps). Taken into
  flow/psync32.mk (PLACE_AT_DRIVER) for the fourth pass.

The stage report of prodC's 3_3_place_gp.odb passes (correlation path
0.946 ns after the SRAM read, metric path 1.718 ns), which is the database
that CI reads.

Commands::

  # /var/cache/psync-ptrial.sh VARIANT THREADS place SETTINGS
  psync-ptrial.sh prodA 5 place PRODUCT_REGION_FILL=0.45 GPL_TIMING_DRIVEN=0
  psync-ptrial.sh prodC 3 place 'PLACE_AT_DRIVER=u_product.??_sum_q*'
  psync-ptrial.sh prod0 4 cts    # the third pass's 3_place.odb
  STAGE_DB=.../prodC/3_3_place_gp.odb openroad -no_init -exit -threads 3 scripts/stage_report.tcl
  CLOCK_DB=.../prodC/5_1_grt.odb CLOCK_ROUTES=global CLOCK_CORNER=typ \
    ESTIMATE_RC=$PWD/flow/rc_psync32.tcl openroad -no_init -exit -threads 1 scripts/clock_report.tcl
