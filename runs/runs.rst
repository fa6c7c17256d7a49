Runs
====

One row for each run that decided something. Timing is at the slow corner
(setup) and the fast corner (hold); overflow is the global router's total;
DRC is the router's violation count; area is the design area that the flow
reports.

=================== ============= ======== ========= ======== ========== ===== ============ ==========================
run                 stage         WNS ns   TNS ns    hold ns  overflow   DRC   area mm2     record
=================== ============= ======== ========= ======== ========== ===== ============ ==========================
trial synthesis     synthesis     -        -         -        -          -     -            trial_lanes.rst
32 lanes placed     placement     -0.49    -4.73     -        4,361      -     2.31         trial_place32.rst
16 lanes, CI        global place  0.79 r2r -        -        -          -     -            gpl16.rst
=================== ============= ======== ========= ======== ========== ===== ============ ==========================
