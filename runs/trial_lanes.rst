Trial synthesis: choice of LANES
================================

The first synthesis ran the ORFS flow's Yosys script (ABC area script, flat,
buffers removed at the floorplan) on the full RTL at both lane counts that
the plan allows.

====== =========== ============ ============== ===========================
LANES  all cells   buffers      logic cells    run
====== =========== ============ ============== ===========================
32     95,017      49,897       45,120         make synth, commit fc7cc18
16     43,693      9,177        34,516         make synth with LANES 16
====== =========== ============ ============== ===========================

Counts include the eight macros. At 32 lanes the floorplan step reported
``[INFO RSZ-0026] Removed 49897 buffers.`` Most of those buffers sat on the
nets that fan out to every lane (lane clear, shadow load, product bits),
which is why the 32-lane count falls much further than half a lane array.

The estimate is 31,000 cells, so LANES was set to 16 (commit "Set LANES to
16"). The workload run of the testbench then measured 6,454 cycles from the
last preamble subcarrier to the last result beat, which gives the goal
value 6,454 - 150 x 16 = 4,054 against 4,600.

The 32-lane design is about 660 cells a lane, against about 470 in the plan.
The energy unit came out at about 2,900 cells against 1,500 planned, since it
squares four 12-bit values every beat. Neither was cut.
