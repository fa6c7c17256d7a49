psync32 timing ECO: the round 3 crash
======================================

psync32's third pass (runs/psync32_pass3.rst) stopped in its timing ECO:
round 3 ended on ``Signal 11 received`` inside ``repair_timing -setup``,
and make stopped. This record gives the cause and the setting that avoids
it.

Cause
-----

The stack of round 3's log (build/psync32/flow/logs/.../eco_round3/
6_0_eco.log of the third pass) runs through
``rsz::UnbufferMove::doMove``, ``rsz::BaseMove::estimatedSlackOK``,
``rsz::Resizer::estimateSlewsAfterBufferRemoval`` and
``rsz::Resizer::stitchTrees``. The crash is in the buffer-removal move,
while it estimates the slews of a net with one buffer taken out. Just
before it the log warns four times ``EST-0026 Missing route to pin`` on
rebuffer28443/X and rebuffer28439/A, cells that round 2 had added on the
product unit's sum path (u_product.re_sum_q[25]) and routed.

Test
----

Round 3 was run again on round 2's database and extracted parasitics of
the third pass (commit 821397e's build, /var/cache/psync-rel3), with the
repository's flow/eco.tcl cut after the repair (the routing and extraction
of the round are not run), one thread, the ECO stage's settings
(SETUP_SLACK_MARGIN=0.5, ECO_DESIGN_MARGIN=5, ECO_CHECK_MARGIN=0.5):

=================== ============================== ===========================
run                 setup repair                   result
=================== ============================== ===========================
ecotestA            as the third pass              Signal 11 after the same
                                                   four EST-0026 warnings, exit
                                                   status 2
ecotestB            ``-skip_buffer_removal``       repair ends, setup estimate
                    (ECO_SKIP_BUFFER_REMOVAL=1)    +0.125 to +0.287 ns at slow
                                                   (9 buffers, 8 sized up, 6
                                                   pin swaps), hold +0.100 ns at
                                                   fast, no slew, capacitance or
                                                   fanout pin
=================== ============================== ===========================

The crash repeats at one thread, so it is not a thread race. Without the
buffer-removal move the round goes on; ecotestB's repair was not routed,
so what the reroute makes of its +0.287 ns was not measured here.

Setting
-------

flow/eco.tcl passes ``-skip_buffer_removal`` to both setup repairs of a
round where ECO_SKIP_BUFFER_REMOVAL is set, and flow/psync32.mk sets it.
psync's configuration does not set it, so psync's ECO is unchanged. On a
routed database a removed buffer leaves a net whose route is gone until the
reroute, which is where the crash came from; the setup repair still sizes,
buffers, swaps pins, clones and splits loads.

Commands
--------

::

  # /var/cache/psync-ecotest.sh VARIANT [SETTINGS]: the ORFS run target with
  # RUN_SCRIPT=eco.tcl cut after the repair, ECO_ODB, ECO_SPEF_SLOW/FAST and
  # ECO_DRC_REPORT of eco_round2, NUM_CORES=1
  psync-ecotest.sh ecotestA
  psync-ecotest.sh ecotestB ECO_SKIP_BUFFER_REMOVAL=1
