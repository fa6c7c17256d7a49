Global placement at 16 lanes (CI)
=================================

The CI flow (``make ci``, commit "Show the 16-lane global placement in the
README", NUM_CORES 8) took the 16-lane netlist through synthesis, floorplan,
scan replacement, global placement, register replication and scan
stitching, and ran the checks on 3_3_place_gp.odb. It took 12 minutes to the
placed database and 15 minutes in all.

Two checks failed on the commit before it, and each failure had one cause:

* ``MISS timing: 48 unconstrained endpoints`` on the clock gates' SCE pins.
  The flow leaves test_mode free so that shift paths get hold repair, and
  test_mode had no input delay there. The func SDC now gives it the scan
  ports' budget when the flow leaves the scan controls free.
* ``MISS scan: 35 scan flops hang off the chains, loaded in shift but never
  shifted out``. Replication ran after stitching, so each copy took its
  original's scan input and fed nothing on the chain. The hook now
  replicates first and stitches after, and the chains are 582 to 583 flops
  (4,657 scan flops, one lockup latch).

Figures of the passing run:

============================================ ===========================
figure                                       value
============================================ ===========================
utilization at the floorplan                 49.2%
register copies (loads in more than 8 lanes) 35 registers, 70 drivers
correlation stages +2 to +5, worst delay     6.26, 6.14, 4.77, 8.56 ns
correlation spread                           3.79 ns (limit 4.0)
metric stages +1 to +6, worst delay          5.51, 5.57, 6.89, 4.36, 6.40, 7.73 ns
metric spread                                3.37 ns (limit 4.0)
worst register-to-register slack, stages     0.79 ns (lane accumulate, +5)
signoff --early                              constrained, exceptions, sdc pass
============================================ ===========================

The copies are the 32 product register bits (prod_i, prod_q), lane_clear,
lane_step and shadow_load, each split into one driver for lanes 0 to 7 and
one for lanes 8 to 15 (flow/replicate.tcl's record, replication.rpt). The
bank select drives only the element register of the table path, and the
drain select and lane enables are one bit a lane, so the query finds no
load of theirs in more than eight lanes.

The stage figures use placement parasitics at the slow corner with ideal
clocks. The lane accumulate stage (+5) is the longest, from the element
code register in the table path to the accumulators, and sets the
correlation spread. Not run: clock tree and routing.

A separate run of ``signoff run --only size,gatesim`` on the synthesized
netlist of the same flow gave ``PASS size`` (synth_cells 43,685) and every
gatesim run passing on files.synth; gatesim ended in ERROR only on its
final-netlist half: ``files.odb: there is no file
build/flow/results/ihp-sg13g2/psync/base/6_final.odb``.
