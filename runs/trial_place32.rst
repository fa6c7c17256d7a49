Trial placement at 32 lanes
===========================

The first placement ran the full 32-lane netlist through floorplan, scan
replacement, global placement with scan stitching and register replication,
and detailed placement, on the plan's core of 2,441.28 x 1,621.62 um.

==================================== ===========================
figure                               value
==================================== ===========================
utilization at the floorplan         54% (design area 2.13 mm2)
utilization after detailed placement 58% (design area 2.31 mm2)
WNS / TNS at slow, placed            -0.49 ns / -4.73 ns
global route overflow, first         22,940
global route overflow, adjusted      4,361 (Metal4 3,734)
static IR drop estimate, placed      0.26% (75 mW)
==================================== ===========================

The worst endpoints were the SCE pins of lane flops (``u_lanes.g_lane[8]
.u_lane.acc_q_q[9]/SCE``, -0.49 ns): the flow leaves scan_en free so that
shift paths get hold repair, and the scan enable's tree to 6,282 flops was
timed from its 4.0 ns input budget. Sign-off holds scan_en at 0 in func mode
by case analysis, where these paths do not exist. The functional paths of
clk_core met in this run. The overflow sat on Metal4 in the lane array between the
table banks, where the vertical tracks are shared with the macro pin
escapes. The first adjustment (0.65 on Metal2) starved the vertical layers;
0.3 on Metal2 and Metal3 and 0.1 above cut the overflow by a factor of five.

The run showed that 32 lanes fill the channel between the banks (picture
runs/trial_placed.png), and it was the last run at 32 lanes: the trial
synthesis set LANES to 16 (runs/trial_lanes.rst).

Not run: clock tree, routing. The placed timing used placement parasitics
and ideal clocks.
