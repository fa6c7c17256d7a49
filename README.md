# psync

psync is the IEEE 802.16m advanced-preamble cell search and superframe
synchronizer of a terminal modem. It stores one SA-preamble and one
PA-preamble symbol from the FFT, correlates them against sequence tables that
firmware loads over AHB-Lite, and returns the carrier class, bandwidth and
integer frequency offset with the eight strongest cell IDs. The FFT stream is
forwarded east with a fixed latency of three cycles. The block is hardened
flat on IHP SG13G2 at 100 MHz with eight SRAM macros.

![placed layout](runs/placed.png)

**Status: not signed off.** The RTL, model, testbench, constraints and the
flow through placement, clock tree and global route are in place, and CI
runs the function checks and the flow through global placement. The first
detailed route had not converged (29,941 violations after its first
iteration, mostly Metal2 shorts), so there is no routed database, GDS or
whole sign-off run yet, and RTL freeze has not been declared. The records
are in runs/.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| clk_core | 100 MHz at slow, hold at fast | after the tree and repair: setup -0.372 ns at slow, hold +0.096 ns at fast (placement parasitics); global route -0.465 ns on a reset-to-output path that the SDC no longer bounds | runs/first_pass.rst |
| clk_ahb | 50 MHz, asynchronous | +7.22 ns after the tree | runs/first_pass.rst |
| search time | 4,600 - 150 x (32 - lanes) cycles | 6,454 at 16 lanes (goal value 4,054) | testbench workload, signoff --only bench |
| forwarded stream | at most 4 cycles, fixed | 3 cycles, every beat checked | testbench, every run |
| buffer read to lane accumulator | at most 7 cycles | 5 cycles, RTL assertion | testbench, every run |
| drain to survivor list | at most 8 cycles | 6 cycles, RTL assertion | testbench, every run |
| stage balance | spread at most 4.0 ns | 3.79 ns correlation, 3.37 ns metric, global placement | runs/gpl16.rst |
| register replication | no register drives more than 8 lanes | 35 registers split into 70 drivers of 8 lanes | runs/gpl16.rst |
| cells | about 31,000 | 34,516 logic cells at 16 lanes | runs/trial_lanes.rst |
| starting utilization | 52% | 49.2% at the floorplan, outline of the plan | runs/gpl16.rst |
| static IR drop | 3% per rail | 0.26% estimate at placement (32 lanes) | runs/trial_place32.rst |
| port register spread | 2% of the period or 300 ps | 127 ps (clk_core), 13 ps (clk_ahb) at slow after the tree | runs/first_pass.rst |
| global route overflow | none | 0 | runs/first_pass.rst |
| sign-off | SIGNOFF PASS | not run whole yet; lock, design, bench, coverage, mutants and the early checks pass in CI; size passes and every gatesim run passes on the synthesized netlist (its final-netlist half needs the routed database) | CI, runs/gpl16.rst |

Figures come from the commits that added the records under runs/. The
function checks' figures come from `make ci`. The SRAM timing rests on the
kit's Liberty views of the macros, whose fast view is characterized at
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
| `make cts`, `make route`, `make final`, `make views` | the later stages and the hand-off views into build/views |
| `make signoff` | everything to GDS and views, the project's own checks on the final database, then `signoff run` |
| `make xcheck` | four-state reset check in Icarus |
| `make scan-flush`, `make check-clones`, `make clock-report` | scan flush through all eight chains, lane copies, clock arrivals, on CHECK_DB |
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
