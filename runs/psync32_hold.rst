psync32 hold on scan inputs and reset removal
=============================================

psync32's first pass missed hold at sign-off by -0.589 ns at slow, -0.533 at
typ and -0.484 at fast, all on scan data inputs (SCD) of the sequencer, and
removal by -0.008 ns at fast in shift mode on the core reset synchronizer.
Hold was already -0.295 ns at fast at global route on the balanced trial.
This record traces both misses and describes the stitch and constraint
changes that follow. Figures marked as estimates use flow/rc.tcl on global
routes; routed figures use the flow's slow and fast extraction.

Hold on scan inputs
-------------------

Violators in the flow's view (flow/psync_func.sdc with SCAN_CONTROLS_FREE,
both corners, before any repair of the database read):

=============================== ========= ========= =========== ==========
database                        corner    class     endpoints   worst ns
=============================== ========= ========= =========== ==========
balanced trial, global route    fast      SCD       45          -0.348
(estimate)                      fast      D         22          -0.260
                                slow      SCD       34          -0.564
                                slow      D         17          -0.271
first pass, routed (pre-ECO)    fast      SCD       30          -0.313
                                fast      D         10          -0.132
                                slow      SCD       38          -0.473
                                slow      D         5           -0.255
=============================== ========= ========= =========== ==========

No SRAM pin violates in either database. The functional D violators start
at the FFT input ports (fft_data, fft_type into u_stream) and at the
sequencer's drain group into the metric store address. The worst scan
violators at global route are the PB's registers shifting into u_stream's
write data (u_buffer.u_pb.din_q[1] to u_stream.wr_data[26]/SCD, -0.348 ns
at fast), then the metric and product flops shifting into the sequencer's
drain lane registers. In the routed first pass the worst is
u_product.prev_i1_q[0] to u_sequencer.drain_lane[3]/SCD (-0.313 ns at
fast) and u_sequencer.offset_max_q[4] to u_metric_store.u_store.din_q[29]
(-0.473 ns at slow). Each of these pairs joins flops under different clock
gates.

Of the 6,531 neighbour pairs of the stitched chains, 3,096 join flops under
different clock gates (or a gated and a free flop), and 98 more join free
flops under different free subtrees. Capture minus launch clock arrival
(mean of early and late) on the first pass's routed database:

==================== ========= ========= ========= =========
pairs                fast 95 % fast worst slow 95 % slow worst
==================== ========= ========= ========= =========
same clock group     6 ps      137 ps    16 ps     338 ps
across clock groups  138 ps    541 ps    385 ps    1,144 ps
==================== ========= ========= ========= =========

Every scan violator of the routed first pass (30 at fast, 38 at slow, 2.42
and 4.77 ns of total need) joins two clock groups, and in every one the
skew exceeds the hold need, so none would violate without it. The worst at
fast launches under u_product's gate a at 1,537 ps and captures on the free
register tree at 2,113 ps (395 ps nominal skew); the next ones launch
under the PB's gate, metric gate 1 and table bank 0's gate and capture on
free flops 209 to 541 ps later. The balanced trial's global route
shows the same: 44 of the 45 scan violators at fast and all 34 at slow join
two groups, each with more skew than hold need (cross-group skew up to 468
ps at fast and 778 ps at slow, against 148 and 316 ps within a group).

The sign-off misses are of another kind. The worst path at slow,
u_lanes.g_lane[3].u_lane.shadow_i_q[16] to u_sequencer.pass_mask_q[1]/SCD,
is captured at 5.114 ns against a launch at 3.978 ns, and the capture clock
runs through a cell that the timing ECO put on a split clock net::

     3  373.5619    0.2551    0.2376    3.4355 ^ clkbuf_3_2_1_u_sequencer.engine_clk/X (sg13g2_buf_8)
     1  413.8222    0.2592    0.2931    3.7285 ^ clkbuf_4_4_0_u_sequencer.engine_clk/X (sg13g2_buf_8)
     5  435.9981    0.1174    0.7069    4.4355 ^ psync_eco_buf_205/X (sg13g2_buf_16)
     5   27.9260    0.0911    0.6776    5.1131 ^ clkbuf_leaf_7_u_sequencer.engine_clk/X (sg13g2_buf_4)
                                       -0.5889   slack (VIOLATED)

The worst at fast, u_sequencer.drain_mask_q[6] to
u_sequencer.lane_enable[1]/SCD (-0.484 ns), lies within the sequencer's
engine gate: leaf 6 clocks the launch at 1.490 ns and leaf 7, behind the
same ECO buffer, the capture at 2.277 ns. So the sign-off figures are the
ECO's clock net split in the engine gate's subtree (long wires of 374 to
436 fF), on top of the cross-group skew that the flow's estimates already
showed. The stitch change below removes the second part. The first needs
the ECO's clock net buffering kept out of clock subtrees that it makes
late, or a hold repair on the rerouted database.

Stitch by clock group
---------------------

flow/scan_stitch.tcl now reads SCAN_CLOCK_GROUPS (um), which only
flow/psync32.mk sets (300). Each band of the serpentine is cut into windows
of that length, and a window takes its flops gate by gate, in the order of
each gate's median place along the band, each gate's flops in serpentine
order. The group is the clock gate that drives the flop's clock pin, or the
clock port for a free flop, which is all that is known before the tree.
Chain cuts, heads, ends, the synchronizer pairs and the lockup latch are
unchanged, so the chains stay at 817 or 818 flops. Without the variable the
order is exactly the old one: undoing the stitch of the balanced trial's
3_3_place_gp.odb and stitching again with psync32's old settings gives the
same chains, pairs and wire.

Neighbour pairs on the balanced trial's global placement (cand4):

============================= ============= ============== ============
order                         pairs across  share of pairs neighbour
                              clock groups                 wire, mm
============================= ============= ============== ============
band order (before)           3,097         47 %           157.6
windows of 100 um             1,763         27 %           185.7
windows of 300 um (psync32)   1,411         22 %           211.8
whole bands                   1,081         17 %           333.9
============================= ============= ============== ============

(Wire is the sum of Manhattan distances between neighbours.) Whole bands
remove the most crossings but double the scan wire, since a free or
sequencer group spread over a band is then walked once for each group.
300 um, about one lane column, keeps the wire within 35 % and removes 54 %
of the crossings.

The scan flush check passes on the restitched database (8 chains, 6,540
flops and one lockup latch shifted in shift mode).

Reset removal in shift mode
---------------------------

Sign-off, shift mode at fast::

     0.0000    1.5138 ^ input external delay
     0.0039    1.5177 ^ rst_core_n (in)
     0.0860    1.6037 ^ input6971/X (sg13g2_buf_1)
     0.0038    1.6075 ^ u_core_reset.meta_q$_DFF_PN0_/RESET_B (sg13g2_sdfrbp_1)
     ...
     0.0012    1.6481 ^ u_core_reset.meta_q$_DFF_PN0_/CLK (sg13g2_sdfrbp_1)
     0.0500    1.6981   clock uncertainty
    -0.0830    1.6152   library removal time
              -0.0076   slack (VIOLATED)

The input delay is anchored at clk_core's mean flop arrival (1.514 ns at
fast), and the synchronizer's first stage is clocked 134 ps after it, on
the long register subtree. The reset reaches it through the port buffer
alone in 94 ps, so removal needs 101 ps and misses by 8. Release 1.2 had
the same offset (129 ps) and a reset path of 108 ps (a 23 fF port wire
against 7 fF now), which left +0.014 ns by chance. sync_q misses in the
same way (-0.007 ns).

No step of the flow sees this check. The flow times the functional SDC
with the scan controls free, and that SDC declares no hold relation from
the reset ports, which is right in functional operation, where the
synchronizer absorbs a release near the clock edge. In shift mode the
tester releases rst_core_n in step with the shift clock, so removal is a
real check there. The fix is at that cause: psync32's flow
(RESET_REMOVAL=1 in flow/psync32.mk) keeps removal from the reset ports
in the flow's free-scan view of flow/psync_func.sdc, so the hold repair at
the tree and at global route pads the reset wire to the synchronizer like
any other hold path. The repair's 0.1 ns margin adds about 0.11 ns, and the
recovery side has 30 ns in shift mode and a 10 ns bound in functional
mode. Sign-off and psync's own flow read the SDC without the variable and
are unchanged. No timing exception is needed.

Results
-------

The reference for the tree step is bal2's tree on the same placement and
band order (runs/psync32_clock.rst): hold -0.327 ns at fast and -0.747 at
slow before repair (functional view), 2,220 endpoints below the margin and
2,034 hold cells (1,154 ending on SCD).

Not done: the tree step on the restitched placement was still in detailed
placement when this record was written, so hold WNS and hold cell counts
after the tree are not compared yet. A second run on the old stitch at the
same thread count was stopped to keep within the machine's share. The
removal fix has not been run through the flow's repair, and no ECO or
sign-off was run.

Commands
--------

The first pass's databases were read with their own settings::

  # violators, clock arrivals and groups (analysis script not committed)
  HG_DB=.../psync32-p32b/.../5_1_grt.odb HG_SDC=flow/psync_func.sdc openroad -exit hold_groups.tcl
  HG_DB=.../psync-b13/.../6_final.odb HG_SPEF_SLOW=.../6_final_slow.spef \
    HG_SPEF_FAST=.../6_final_fast.spef HG_SDC=flow/psync_func.sdc openroad -exit hold_groups.tcl

  # stitch undone and done again on the balanced trial's 3_3_place_gp.odb
  SCAN_BAND_ORDER=1 SCAN_CLOCK_GROUPS=300 RS_DB=.../3_3_place_gp.odb openroad -exit restitch.tcl

  # tree step on the restitched placement
  make -C /opt/orfs/flow DESIGN_CONFIG=$PWD/flow/psync32.mk WORK_HOME=/var/cache/psync-hold/flow \
    FLOW_VARIANT=groups NUM_CORES=2 do-3_4_place_resized do-3_5_place_dp \
    do-3_place do-3_place.sdc do-4_1_cts do-4_cts

  SCAN_DB=.../groups/3_3_place_gp.odb SCAN_REPORT=.../scan_chains.rpt scripts/scan_flush.sh
