# psync

psync is the IEEE 802.16m advanced-preamble cell search and superframe
synchronizer of a terminal modem. It stores one SA-preamble and one
PA-preamble symbol from the FFT, correlates them against sequence tables that
firmware loads over AHB-Lite, and returns the carrier class, bandwidth and
integer frequency offset with the eight strongest cell IDs. The FFT stream is
forwarded east with a fixed latency of three cycles. The block is hardened
flat on IHP SG13G2 at 100 MHz with eight SRAM macros.

![routed layout](runs/routed.png)

**Status: release 1.0, SIGNOFF PASS at psync, with the release bars.**
Release 1.0 is the tag v1.0 on the commit that records these runs. `make
signoff` ran from a clean checkout of commit 5c921ae with an empty build
folder at 12 threads, through synthesis, the frozen outline, placement, the
clock tree, routing and eight timing ECO rounds on the routed database (flow
variants eco to eco8), the hand-off views and the project's own checks,
with the later commits up to 8cb65a8 pulled into the tree before the stages
that read them (runs/clean_pass.rst). Its sign-off step asked for --release
and --record in one run, which signoff refuses, so the record run was
started by hand with the command that `make signoff` now gives (signoff run
--record, 31 min): SIGNOFF PASS, 29 checks passed, runs/signoff.csv
written. The release run on the same database (signoff run --release,
26 min) then gave SIGNOFF PASS with 30 checks passed, record among them, and
frozen, rebuilt, levels and faults with nothing to judge. The project's own
checks pass on the final database, and signoff/pending is empty. The commit
tagged v1.0 differs from 8cb65a8 in records, documents and the sign-off
flags of `make signoff` only.

DRC runs the kit's main rules only, as a release of over 10,000 cells does:
the extra rules had not ended after 2 h 45 min on this die (runs/drc.rst),
and the density rules are left to the modem top, which fills the die.

## Targets and results

Figures are from the sign-off run of `make signoff` on the database of ECO
round 8 (runs/clean_pass.rst, commit 8cb65a8) unless another run is named.

| target | limit | measured | run |
|---|---|---|---|
| clk_core setup | 100 MHz at slow | +0.580 ns (func, slow) | clean_pass.rst, sign-off |
| hold, func and shift | 0 at every corner | +0.072 ns worst | clean_pass.rst, sign-off |
| clk_ahb | 50 MHz, asynchronous | met | clean_pass.rst, sign-off |
| search time | 4,600 - 150 x (32 - lanes) cycles | 6,454 at 16 lanes (goal value 4,054) | testbench workload, sign-off bench |
| forwarded stream | at most 4 cycles, fixed | 3 cycles, every beat checked | testbench, every run |
| buffer read to lane accumulator | at most 7 cycles | 5 cycles, RTL assertion | testbench, every run |
| drain to survivor list | at most 8 cycles | 6 cycles, RTL assertion | testbench, every run |
| stage balance | spread at most 4.0 ns | 3.203 ns correlation, 3.386 ns metric, routed and extracted at slow | clean_pass.rst, make stage-report |
| register replication | no register drives more than 8 lanes | 1,137 registers, at most 8 lanes each, 35 copies | runs/clones.rst, make check-clones |
| cells | about 31,000 | 43,673 cells after synthesis, 4,652 flops; 0.779 mm2 of cells | sign-off |
| starting utilization | 52% | 52.04% at the floorplan, frozen outline 2,387.52 x 1,595.16 um | closure.rst, check_floorplan |
| static IR drop | 3% per rail | passes (static, both rails; see runs/integration.rst) | sign-off |
| power at the workload | recorded | 18.97 mW | sign-off, runs/integration.rst |
| clock slew | 150 ps at typ | clocks check passes (16 of 16 items) | sign-off |
| slew, capacitance, fanout | Liberty limits | electrical check passes (19 of 19 items) | sign-off |
| routing | no DRC, no antenna | router 0 violations, antenna check passes after each round | clean_pass.rst |
| DRC and LVS | clean | both pass (main rules; SRAMs as the kit's black boxes) | sign-off |
| netlist against RTL | rtl and equiv pass | both pass | sign-off |
| four-state reset check | no control output unknown | passes on the final netlist, scan_out included | make xcheck |
| scan | every chain shifts | 8 chains, 4,687 flops, 1 lockup latch on the final database | make scan-flush |
| hand-off views | agree with the flat block | LEF, and each Liberty view within 0.25 ns of the flat block on every compared port | make check-views, runs/integration.rst |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (signoff run --record, 31 min); release run SIGNOFF PASS, 30 checks (signoff run --release, 26 min) | clean_pass.rst, sign-off |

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
| `make eco` | the timing ECO on the routed database: rounds until its figures are met (at most 6), the met round as flow variant eco; redone when its inputs' md5 changes |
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
