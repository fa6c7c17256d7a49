psync32 parasitic estimate against extraction
==============================================

psync32's first pass read -0.102 ns of setup at slow after global route
and -1.684 ns after routing, with 1 slew and 5 capacitance pins at global
route against 99 and 93 on the routed database. The global-route estimate
of flow/rc.tcl was compared net by net with the flow's extraction of the
same placement, and per-layer values were fitted on that extraction.

Method
------

scripts/rc_correlate.tcl loads the slow and fast Liberty files of
flow/config.mk, a database and flow/psync_func.sdc with the tree built and
the scan controls held at 0. With RC_SPEF it reads the extracted SPEF at
slow; with RC_FILE it sources that file and runs ``estimate_parasitics
-global_routing``, writing the estimate as a SPEF. It writes the setup WNS
and TNS and the slew, capacitance and fanout violators at slow, the driver
to load stages of the 200 worst setup paths (arrivals, slews, load) or of
the stage list of another view, the routed or global-route length per
layer and the via count of those nets (and of every net with
RC_ALL_NETS=1), and the clock arrival at every clk_core sink.
scripts/rc_correlate.py ``compare`` joins the views on the stages and on
the SPEFs, ``fit`` fits per-layer capacitance and resistance and via
resistance by non-negative least squares on all routed signal nets, and
``clock`` compares the sink latencies.

Extraction: 6_final.odb with 6_final_slow.spef (capacitance x1.12).
Estimates: 5_1_grt.odb of the same pass with the platform's setRC.tcl,
flow/rc.tcl and flow/rc_psync32.tcl. The 200 worst routed paths (recovery
checks left out) hold 3,637 stages on 1,059 nets; each net is compared on
its slowest stage.

Estimate against extraction
---------------------------

Means per net, flow/rc.tcl against extraction (est / ext), grouped by the
layer with most routed length:

============== ===== ============= ============= ============ ============== ============ ==============
layer          nets  wire C fF     R ohm         stage ps     load slew ps   length um    vias
============== ===== ============= ============= ============ ============== ============ ==============
Metal1         24    6.2 / 11.1    610 / 160     143 / 138    142 / 149      97 / 78      3.3 / 5.7
Metal2         383   8.0 / 6.7     257 / 116     229 / 203    179 / 167      53 / 39      3.7 / 4.9
Metal3         456   22.9 / 22.4   404 / 209     294 / 278    249 / 241      136 / 115    6.1 / 7.9
Metal4         78    98.3 / 109.2  761 / 504     470 / 502    512 / 555      598 / 564    10.0 / 12.9
Metal5         118   76.8 / 139.1  800 / 559     598 / 910    634 / 1060     658 / 624    11.1 / 14.2
all            1059  28.7 / 35.9   426 / 235     314 / 335    283 / 326      197 / 176    6.0 / 7.9
============== ===== ============= ============= ============ ============== ============ ==============

By routed length:

============== ===== ============= ============= ============ ============== ============ ==============
length um      nets  wire C fF     R ohm         stage ps     load slew ps   length um    vias
============== ===== ============= ============= ============ ============== ============ ==============
< 50           606   3.5 / 2.8     178 / 97      211 / 185    164 / 154      25 / 15      3.3 / 4.5
50 to 200      194   19.9 / 19.7   475 / 233     303 / 292    278 / 275      133 / 107    7.0 / 9.2
200 to 500     142   52.9 / 65.1   700 / 360     377 / 410    311 / 352      350 / 321    8.9 / 10.9
> 500          117   144.1 / 198.6 1298 / 802   791 / 1086   881 / 1276     1008 / 954   14.4 / 19.1
============== ===== ============= ============= ============ ============== ============ ==============

(length: global route against routed; vias: global route against routed.)

Cause
-----

The gap is capacitance on Metal5. Fitted on the 62,603 routed signal nets
(rms error 6 fF a net), the extraction gives these values a micron at
nominal, against flow/rc.tcl's before its 1.12 scaling:

========= ================= ================= =================== ===================
layer     C rc.tcl pF/um    C extracted pF/um R rc.tcl ohm/um     R extracted ohm/um
========= ================= ================= =================== ===================
Metal1    1e-10             1.01e-4           8.55                0.69
Metal2    1.69e-4           1.32e-4           2.54                0.43
Metal3    1.83e-4           1.75e-4           1.54                0.44
Metal4    1.66e-4           1.53e-4           0.63                0.44
Metal5    0.86e-4           1.99e-4           0.68                0.44
via       -                 -                 20 a cut            20.1 a cut
========= ================= ================= =================== ===================

Metal5 carries 1.32 of the 4.91 million um of routed signal wire and most
of the long nets of the product unit. Beside the Metal5 and TopMetal1 grid
its extracted capacitance is 2.3 times the platform's value, so the
Metal5-dominant nets of the worst paths load their drivers with 139 fF
where the estimate has 77, and their stages take 1,060 ps against 634.
Metal1 at 1e-10 (the platform's correlation gave a negative value) drops
about 10 fF a Metal1 net, a small share. Detours are not a cause: the
routed length is 0.95 of the global route on nets over 500 um and 0.83 over
the design, and the router adds about a third more vias than the global
route counts (19.1 against 14.4 on the long nets), worth about 100 ohm at
20 ohm a cut. The via resistance of flow/rc.tcl matches the extraction
(20.1 ohm fitted). Its wire resistance on Metal1 to Metal3 is 3 to 12 times
the extracted value, which held back part of the missing capacitance's
delay on short nets and none on the long ones.

Fix
---

flow/rc_psync32.tcl carries the fitted values (capacitance still scaled by
1.12 and 0.88 per corner, vias 20 ohm), and the placement estimate's
set_wire_rc gets the length-weighted mean (0.445 ohm/um, 1.67e-4 pF/um).
flow/rc.tcl is unchanged; psync32.mk does not read the new file yet.

On 5_1_grt.odb of the first pass, at slow:

================== ========= ========= =========== ==========
view               WNS ns    TNS ns    slew pins   cap pins
================== ========= ========= =========== ==========
extraction         -1.684    -21.315   99          93
setRC.tcl          +0.296    0         0           4
flow/rc.tcl        -0.102    -0.474    1           5
flow/rc_psync32    -1.465    -21.417   80          88
================== ========= ========= =========== ==========

The estimate is now 0.22 ns from the extraction in WNS. Per net on the
worst paths it gives 34.5 fF against 35.9, 259 ohm against 235 and a stage
of 319 ps against 326; nets over 500 um read 188 fF against 199 and 1,166
ps against 1,276, and Metal5 nets 976 ps against 1,060, so the estimate is
still about 8% fast on the longest Metal5 wires.

Clock tree
----------

Clock arrival at the 6,450 clk_core sinks at slow, estimate on 5_1_grt.odb
against the extraction (ps):

============== ============ ======= ============ ============ =============
view           mean latency skew    mean error   worst error  error spread
============== ============ ======= ============ ============ =============
extraction     4,051        1,708   -            -            -
setRC.tcl      4,060        1,642   +9           547          869
flow/rc.tcl    4,224        1,719   +173         584          869
rc_psync32     4,155        1,654   +104         275          368
============== ============ ======= ============ ============ =============

setRC.tcl's mean is close only by offset, since it has neither the 1.12
scaling nor the 20 ohm cuts beside its low Metal5 capacitance. Branch by
branch it is off by up to 547 ps.
flow/rc_psync32.tcl halves the worst error and the spread, and leaves the
clock 104 ps late on average. It can serve clock_report and stage_report
as well as the hooks, so that the three read one set. The clock nets were
left out of the fit, and the set_wire_rc -clock values are the signal
mean, which was not fitted on clock nets.

Not checked
-----------

The new file has not been run in the flow (placement, tree, repair), on
the balanced-tree trial's databases or at the fast corner, and the 16-lane
release was not refitted. The clock mean error of +104 ps was not traced.

Commands
--------

::

  R=/var/cache/psync-b13/psync32/flow/results/ihp-sg13g2/psync/psync32
  O=build/rc
  env REPO_DIR=$PWD RC_DB=$R/6_final.odb RC_SPEF=$R/6_final_slow.spef RC_OUT=$O/ext \
    RC_ALL_NETS=1 openroad -threads 3 -no_init -exit scripts/rc_correlate.tcl
  env REPO_DIR=$PWD RC_DB=$R/5_1_grt.odb RC_FILE=flow/rc.tcl RC_OUT=$O/grt_all \
    RC_ALL_NETS=1 RC_PATHS=1 openroad -threads 1 -no_init -exit scripts/rc_correlate.tcl
  for view in rc:flow/rc.tcl new:flow/rc_psync32.tcl \
              plat:$FLOW_HOME/platforms/ihp-sg13g2/setRC.tcl; do
    env REPO_DIR=$PWD RC_DB=$R/5_1_grt.odb RC_FILE=${view#*:} RC_OUT=$O/est_${view%%:*} \
      RC_STAGES=$O/ext.stages openroad -threads 1 -no_init -exit scripts/rc_correlate.tcl
  done
  python3 scripts/rc_correlate.py fit --routes $O/ext.all_wl.csv \
    --guides $O/grt_all.all_wl.csv --ext-spef $R/6_final_slow.spef
  python3 scripts/rc_correlate.py compare --ext $O/ext --ext-spef $R/6_final_slow.spef \
    --est setRC=$O/est_plat --est rc.tcl=$O/est_rc --est rc_psync32=$O/est_new
  python3 scripts/rc_correlate.py clock --ext $O/ext \
    --est setRC=$O/est_plat --est rc.tcl=$O/est_rc --est rc_psync32=$O/est_new
