psync32 floorplan candidates
============================

Each candidate is psync32's netlist (release 1.2's sources at 32 lanes) on
the outline of flow/plan_psync32.tcl, taken through the flow's placement
(``make place`` stages in a candidate variant of build/psync32/flow, the
timing-driven and routability-driven global placement, copies, spares,
chains, resizing and detailed placement), then through global route of the
placed database by scripts/congestion_map.tcl (the flow's layers and
adjustments, 30 extra iterations). The congestion maps shade each gcell that
overflows by its overflow (darkest at ten tracks or more); the placement
pictures shade cell density in 20 um bins. Placed timing is
scripts/placed_timing.tcl at slow: scan controls held at 0, ideal clocks,
placement parasitics, the SDC's 5% derates and uncertainty, against -0.5 ns
(5% of the period).

Outline
-------

The floorplan-stage design area of psync32's netlist is 2,137,247 um2 with
the macros (runs/psync32_synthesis.rst). The candidate outline is a core of
5,167 sites by 436 rows (2,480.16 x 1,648.08 um, 1.505:1), 52.29% at the
floorplan, with psync's margin of 16 sites and 2 rows (die 2,495.52 x
1,663.20 um). The topology is psync's. The upper banks sit 68 um higher than
in psync, the gap between T0 and T1 (and T2 and T3) widens from 160 um to
268 um, the PA buffer moves up 34 um, and the metric store stays 40 um from
the east edge, centred on the channel.

Candidates
----------

=========== ============================================= ========== ======== ======== ============ ========
candidate   structure                                     placed     overflow Metal4   wirelength   copies
                                                          setup ns            overflow um
=========== ============================================= ========== ======== ======== ============ ========
cand0       psync's flow unchanged                        -0.360     6,987    3,065    9,278,049    105
cand1       four 8-lane columns at 56%, split by a 40 um  -0.851     30,489   15,398   10,873,497   108
            spine at mid-channel, bands, spine copies
cand2       four 8-lane columns at 39%, full height,      -0.571     25,498   13,347   10,790,978   126
            bands, product copies at mid-channel
cand4       cand2 with the scan chains in band order      +0.190     0        0        5,856,544    129
=========== ============================================= ========== ======== ======== ============ ========

Overflow by layer (Metal1 / Metal2 / Metal3 / Metal4 / Metal5):

* cand0: 321 / 2,715 / 462 / 3,065 / 424
* cand1: 1,203 / 11,066 / 1,212 / 15,398 / 1,610
* cand2: 1,214 / 9,076 / 993 / 13,347 / 868
* cand4: 0 on every layer (Metal2 42.6%, Metal4 19.0% used)

cand0
~~~~~

psync's flow on the new outline. Global placement packs the lane array
along the line from the PA buffer to the metric store, and the overflow is
a band of vertical overflow (5,817 of 6,987) across the channel at
y 650 to 800 um, right under that line (runs/psync32_cand0_congestion.png,
runs/psync32_cand0_placed.png). The nets in the overflowing gcells are the
lanes' own: accumulator and shadow bits (acc_i_q, acc_q_q, shadow_i_q,
shadow_q_q, about 10,800 of the listed nets) and the unnamed lane logic.
Cell density there is 0.59 to 0.65, against about 0.57 elsewhere in the
channel.

cand1
~~~~~

flow/lane_regions.tcl gives each group of eight lanes a column of the
channel (x 1,080 to 1,976 um, 224 um a column) for global placement, split
at mid-channel by a 40 um spine. The lanes' cells are found by query: the
cells named by lane, then every register and logic cell whose loads all lie
in one group (the table's code and element registers join in two rounds,
15,982 logic cells), then the drain legs whose drivers lie in one group
(1,070). Bands of five rows in front of the two table rows' pin edges take
the bank read registers and the selections between the two banks of a row
(1,150 cells), which global placement cannot hold in a region that thin, so
flow/lane_bands.tcl moves them in after it. The regions are removed before
the copies, spares and chains.

The spine drew every cell that serves several columns (the sequencer's lane
controls, product registers and copies, drain merges): 44,119 um2 of cells
in 35,840 um2 after global placement. The overflow is the same band, now
centred on the spine, and four times larger (runs/psync32_cand1_congestion.png).

cand2
~~~~~

The spine is dropped and the columns fill the channel from x 760 um to the
metric store (304 um a column, 39% of each in cells), so that the shared
logic stands west and east of the array (runs/psync32_cand2_placed.png).
The band of overflow stays, at y 750 to 1,050 um, although cell density
there is 0.49 to 0.58 like the rest of the columns
(runs/psync32_cand2_congestion.png). Each lane's accumulator and shadow
flops span 500 to 760 um of its column's height (lane 0: y 552 to
1,179 um): global placement lays the eight lanes of a column out bit by
bit, so every lane's carry chain and shadow bits run the column's height,
and the overflow peaks where all those vertical nets cross mid-channel.

The copy query found 42 registers over eight lanes here, 126 copies: the 35
of the plan and drain_select of lanes 24 to 30, whose and-or gates synthesis
shares with the drain legs of lanes of the first column.

cand3: one region a lane
~~~~~~~~~~~~~~~~~~~~~~~~

With LANE_REGION_LANES = 1, flow/lane_regions.tcl gives each lane a region
of its own, eight stacked in each 304 um column (lane 8c at the bottom of
column c), with a 12 um strip between regions for the cells that serve
several lanes of a column. Each lane holds about 12,600 um2 of cells, 44 to
47% of its region. The first run showed that global placement counts the
floorplan's 14 blockages (41,385 um2 at the core edges and between macros)
into the fixed area of every region, wherever they lie, so that each lane
region had negative free area and the placement did not converge. The
blockages are now held back from global placement and put back after it,
before detailed placement.

The flow then stopped twice in the global placement stage:

* with timing-driven placement, the resizer's buffering of
  u_sequencer.drain_select[7] ended the run (``[CRITICAL RSZ-2008]
  buffering pin u_sequencer.drain_select\[7\]$_DFFE_PN0P_/Q: wire step
  options empty``);
* without it (GPL_TIMING_DRIVEN=0), global placement ended, and scan
  stitching stopped: ``[ERROR FLW-0921] scan_stitch: chain 1 has no flop
  with a clk_core reset to end on``.

Neither is solved yet, so the committed configuration keeps cand2's columns
(LANE_REGION_LANES = 8).

Probes of the lane layout
~~~~~~~~~~~~~~~~~~~~~~~~~

scripts/region_probe.tcl places the same io-placed database with the lane
regions and the bands, without timing-driven mode and without the copies,
spares and chains of the flow's hook, then runs detailed placement and the
same global route. Probe 1 has a region a lane, probe 8 a column of eight
lanes (cand2's layout):

=========== ============== ========== ============ ============
probe       regions        overflow   wirelength   routed nets
                                      um
=========== ============== ========== ============ ============
probe1      32 lanes       0          4,591,231    52,728
probe8      4 columns      0          4,673,361    52,728
=========== ============== ========== ============ ============

Probe 1 routes with no overflow on any layer (Metal2 37%, Metal4 14% used)
and less than half of cand2's wirelength (runs/psync32_probe1_placed.png).
Probe 8, with cand2's four columns, routes with no overflow too, at about
the same wirelength. The lane layout is therefore not what overflows in
cand2, and the difference lies in what the flow's hook adds after global
placement.

Scan chains
~~~~~~~~~~~

On cand2's placed database the 6,537 connections from a flop's output to
the next flop's scan input add up to 2,191,686 um (335 um each on average),
and the nets that carry them to 2,650,095 um of the design's 6,016,575 um
of half-perimeter wirelength. flow/scan_stitch.tcl orders each clock
domain along a serpentine over horizontal bands, but it sorts by band first
and by the place along the band last, and Tcl's lsort keeps the order of
equal keys, so the last sort decides: a domain is ordered by x alone, and
consecutive flops of a chain lie anywhere up the die's height. Every
accumulator and shadow flop's output thus gets a long vertical branch, which
is the band of vertical overflow in cand0 to cand2, whose congested gcells
list mostly acc_*_q and shadow_*_q nets. At 16 lanes the same order routes
(release 1.2), and its chains stay as they are, since psync's layout must
rebuild bit for bit; psync32 sets SCAN_BAND_ORDER, which sorts by band
last.

cand4
~~~~~

cand2's floorplan with SCAN_BAND_ORDER (commit b731793, the configuration
that CI builds). The scan hops add up to 198,980 um (30 um each) instead of
2,191,686 um, and the design's half-perimeter wirelength falls from
6,016,575 to 4,184,576 um. Global route ends with no overflow on any layer
in 39 s, at 5,856,544 um of wire, and the placed setup at slow is
+0.190 ns (worst path into u_table.u_bank3.rdata[28], the bank read
register in the lower band), within 5% of the period
(runs/psync32_cand4_placed.png; no gcell overflows, so there is no
congestion map). The copy query finds 43 registers over eight lanes: the
35 of the plan and drain_select of lanes 24 to 31,
129 copies, and scripts/check_clones.tcl passes on the placed database with
2,417 registers driving lane loads, at most 8 lanes each
(runs/psync32_clones.rst).

Chosen floorplan
----------------

cand4 is the floorplan that psync32's first full pass will take: the
candidate outline (5,167 sites by 436 rows, 52.29%, 1.505:1), four 8-lane
columns of the channel for global placement from x 760 um, the bank-row
selections in bands in front of the pin edges, the product copies at
mid-channel and the chains in band order. The outline is frozen at
psync32's RTL freeze, after that pass. A region a lane (cand3) routes as
well in the probe but does not yet pass the flow's placement stage, so it
is not taken.

Clock tree trial on cand2
-------------------------

The flow's clock tree step (its CTS settings and post_cts hook, 4 threads)
ran on cand2's placed database in the variant ctsA, and again with
``-balance_levels`` added in ctsB. This OpenROAD reports that option as
obsolete (CTS-0132), and ctsB built the same tree. After the tree step's
repair the placed timing is setup +0.083 ns at slow and hold +0.054 ns at
fast. scripts/clock_report.tcl on ctsA's 4_cts.odb (placement parasitics):

============================== ============ ============ ============
clk_core flops at slow         min ps       mean ps      max ps
============================== ============ ============ ============
all (6,439)                    3,099        3,961        4,357
free-running (441)             3,732        3,932        4,097
behind a clock gate (5,998)    3,099        3,963        4,357
============================== ============ ============ ============

Skew among clk_core flops is 1,257 ps at slow and 550 ps at fast. Unlike
release 1.2, whose gated subtrees sat about 0.9 ns below the free flops,
the two means agree within 31 ps here: the skew is the spread among the
gated subtrees themselves, from the gate of table bank 3 (112 flops, mean
3,132 ps) to the metric unit's first stage (37 flops, 4,277 ps), with the
lanes' 64 gates at 3,811 to 4,340 ps. Balancing the gated subtrees against
each other is not done yet; the aim is 0.5 ns at slow.

The tree step added 1,733 hold cells (make hold-cells on ctsA's 4_cts.odb):
1,221 on scan data, 246 on logic, 147 on SRAM inputs (131 on A_DIN), 118 on
register data and 1 on a clock gate's enable, against 1,300 in release 1.1's release pass at 16 lanes.

Stage report at placement
-------------------------

scripts/stage_report.tcl on cand4's placed database (slow, placement
parasitics) passes: the four stages after the SRAM read of the correlation
path spread 1.338 ns (worst 8.002 ns, product copy into lane 15's
accumulator) and the six of the metric path 1.651 ns (worst 6.958 ns,
square rows into the scaled metric), against 4.0 ns. The table read into
the bank read register in the lower band takes 9.042 ns, 0.303 ns of
slack.

Clock tree on cand4
-------------------

The flow's tree step on cand4's placed database (variant cts4, 4 threads)
ends at setup +0.128 ns at slow and hold +0.099 ns at fast (placement
parasitics). Among clk_core flops the insertion at slow is 2,916 to
4,211 ps (mean 3,825), 1,295 ps of skew; the 444 free-running flops sit at
3,469 to 3,821 ps (mean 3,666) and the 5,998 gated flops at 2,916 to
4,211 ps (mean 3,836). At fast the skew is 549 ps. The tree step added
2,063 hold cells: 1,183 on scan data, 408 on SRAM inputs (364 on A_DIN),
265 on logic, 206 on register data and 1 on a clock gate's enable. The
skew is still spread among the gated subtrees, and balancing them is the
next step of the full pass.

Spares on cand4
---------------

make spare-report on cand4's placed database: 43 groups of 16 cells (two
buffers and two delay cells a group), 688 spares and 172 tie cells,
13,263 um2, none in use. The unit group of the metric unit stands at
(635, 593) um, west of the lane array, where the unit's own cells have
their centre in this placement; that was not looked into further. The
power table of the spares needs a sign-off run's activity and has not run
at 32 lanes.
