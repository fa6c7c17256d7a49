# psync

psync is the IEEE 802.16m advanced-preamble cell search and superframe
synchronizer of a terminal modem. It stores one SA-preamble and one
PA-preamble symbol from the FFT, correlates them against sequence tables that
firmware loads over AHB-Lite, and returns the carrier class, bandwidth and
integer frequency offset with the eight strongest cell IDs. The FFT stream is
forwarded east with a fixed latency of three cycles. The block is hardened
flat on IHP SG13G2 at 100 MHz with eight SRAM macros.

![routed layout](runs/routed.png)

**Status: SIGNOFF PASS at psync on the final database (ECO round 3); not a release.** The block is built at the frozen outline
from the RTL changed since freeze (doc/specification.rst, changes since
freeze), routed, and taken through three timing ECO rounds on the routed
database (flow variants eco, eco2 and eco3; records in runs/closure.rst and
runs/eco_rounds.rst). The whole sign-off run on the last round's database
gives SIGNOFF PASS: 29 checks pass (record is not applicable in a run that writes it), among them slack, electrical, clocks, drc (main rules), lvs, rtl, equiv, mutants, gatesim, ir and power (signoff run --record, 29 min 16 s, which wrote runs/signoff.csv). The project's own checks on that database
pass: the clone report and the view check, which failed there at first,
pass since commit "Clone report traces a lane back through repair buffers"
and the views' earliest-arrival arcs (runs/eco_rounds.rst), and
signoff/pending is empty. `make signoff` has not yet run from a clean
checkout in one piece: a first clean-checkout pass was stopped in detailed
routing on three markers on the tree's double-spacing nets (runs/
eco_rounds.rst); the rule is now taken off after the tree.

DRC runs the kit's main rules only, as a release of over 10,000 cells does:
the extra rules had not ended after 2 h 45 min on this die (runs/drc.rst),
and the density rules are left to the modem top, which fills the die.

## Targets and results

Figures are from the sign-off run on the database of ECO round 3
(runs/eco_rounds.rst, flow at commit "ECO in three rounds", sign-off with
signoff/pending as of commit "Sign-off records", which lands this table)
unless another run is named.

| target | limit | measured | run |
|---|---|---|---|
| clk_core setup | 100 MHz at slow | +0.078 ns (func, slow) | eco_rounds.rst, sign-off |
| hold, func and shift | 0 at every corner | +0.045 ns worst | eco_rounds.rst, sign-off |
| clk_ahb | 50 MHz, asynchronous | met | eco_rounds.rst, sign-off |
| search time | 4,600 - 150 x (32 - lanes) cycles | 6,454 at 16 lanes (goal value 4,054) | testbench workload, sign-off bench |
| forwarded stream | at most 4 cycles, fixed | 3 cycles, every beat checked | testbench, every run |
| buffer read to lane accumulator | at most 7 cycles | 5 cycles, RTL assertion | testbench, every run |
| drain to survivor list | at most 8 cycles | 6 cycles, RTL assertion | testbench, every run |
| stage balance | spread at most 4.0 ns | 3.842 ns correlation, 3.466 ns metric, routed and extracted at slow | eco_rounds.rst, make stage-report |
| register replication | no register drives more than 8 lanes | passes on ECO round 3's database: 1,137 registers, at most 8 lanes each, 35 copies (a load's lane is now traced back through repair buffers) | runs/clones.rst, make check-clones |
| cells | about 31,000 | 43,673 cells after synthesis, 4,652 flops; 0.781 mm2 of cells | sign-off |
| starting utilization | 52% | 52.04% at the floorplan, frozen outline 2,387.52 x 1,595.16 um | closure.rst, check_floorplan |
| static IR drop | 3% per rail | passes (static, both rails) | sign-off |
| power at the workload | recorded | 19.01 mW | sign-off |
| clock slew | 150 ps at typ | clocks check passes (16 of 16 items) | sign-off |
| slew, capacitance, fanout | Liberty limits | electrical check passes (19 of 19 items) | sign-off |
| routing | no DRC, no antenna | router 0 violations, antenna check passes after each round | eco_rounds.rst |
| DRC and LVS | clean | both pass (main rules; SRAMs as the kit's black boxes) | sign-off |
| netlist against RTL | rtl and equiv pass | both pass; rtl rests 4 of 17,413 points on 20,000 random cycles | sign-off |
| four-state reset check | no control output unknown | passes on the final netlist, scan_out included | eco_rounds.rst, make xcheck |
| scan | every chain shifts | 8 chains, 4,687 flops, 1 lockup latch on the final database | make scan-flush |
| hand-off views | agree with the flat block | pass on ECO round 3's database: LEF, and each Liberty view within 0.25 ns of the flat block on every compared port (earliest-arrival arcs added for ahb_hreadyout and ahb_hresp) | make check-views |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (signoff run --record) | eco_rounds.rst, sign-off |

The function checks' figures come from `make ci`. The SRAM timing rests on
the kit's Liberty views of the macros, whose fast view is characterized at
-55 C against the cells' -40 C.

## Tools

The project needs the `signoff` command, which is the project's sign-off,
and OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD, Yosys (with
read_slang), the IHP SG13G2 kit in `$PDK_ROOT`, Verilator 5, Icarus Verilog,
KLayout and Python 3.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model self-checks, regenerated cases, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff run --early` on the placed database, the floorplan, stage and four-state checks |
| `make synth`, `make floorplan`, `make gpl`, `make place` | the flow stages into build/flow |
| `make cts`, `make route`, `make final` | the later stages into build/flow |
| `make eco` | the timing ECO on the routed database in eight rounds, flow variants eco to eco8 |
| `make views` | the hand-off views of the last ECO round's database into build/views |
| `make signoff` | everything to GDS, the ECO and views, the project's own checks on the final database, then `signoff run --record` and the integration figures; names every check that failed |
| `make xcheck` | four-state reset check in Icarus |
| `make scan-flush`, `make check-clones`, `make clock-report`, `make stage-report` | scan flush through all eight chains, lane copies (runs/clones.rst), clock insertion and skew, stage spread, on CHECK_DB |
| `make check-views` | reads the hand-off views back and compares their port timing with the flat block |
| `make integration-figures` | figures for the modem top from the final database, its views and its sign-off run (runs/integration.rst) |
| `python3 model/gen_cases.py` | writes the testbench vectors into tests/cases |

## Contents

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the top-level testbench and the four-state check's top |
| model/ | the bit-exact reference model and the case generator |
| tests/cases/ | vectors and bad inputs that the project writes |
| flow/ | ORFS configuration, SDC by mode, floorplan, pins, power grid, scan, replication, hooks |
| scripts/ | checks of the placed design, stage report, CI |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, units, integration notes, design review |
| runs/ | run table, run records, layout pictures |
