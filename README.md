# psync

psync is the IEEE 802.16m advanced-preamble cell search and superframe
synchronizer of a terminal modem. It stores one SA-preamble and one
PA-preamble symbol from the FFT, correlates them against sequence tables that
firmware loads over AHB-Lite, and returns the carrier class, bandwidth and
integer frequency offset with the eight strongest cell IDs. The FFT stream is
forwarded east with a fixed latency of three cycles. The block is hardened
flat on IHP SG13G2 at 100 MHz with eight SRAM macros.

![routed layout](runs/routed.png)

**Status: not signed off. RTL frozen.** The 16-lane design has been taken
through placement, clock tree, routing, fill and GDS, and a timing ECO on
the routed database (flow variant eco). A whole sign-off run was made on
the first routed database and every check but DRC again on the ECO's
result. What still fails is listed in signoff/pending: setup at slow
(-0.510 ns), slew and capacitance limits, the slew of three clock pins, the
netlist-to-RTL comparison, DRC (not finished), and two of the project's own
checks. The records are in runs/, mainly runs/full_pass.rst.

## Targets and results

Figures are from runs/full_pass.rst (commit "Record the full pass...")
unless another run is named.

| target | limit | measured | run |
|---|---|---|---|
| clk_core setup | 100 MHz at slow | -0.510 ns, 65 endpoints (sign-off, after the ECO; -1.349 ns before it) | runs/full_pass.rst, sign-off |
| hold, func and shift | 0 at every corner | +0.044 ns worst, every hold item met after the ECO | runs/full_pass.rst, sign-off |
| clk_ahb | 50 MHz, asynchronous | met in sign-off | runs/full_pass.rst, sign-off |
| search time | 4,600 - 150 x (32 - lanes) cycles | 6,454 at 16 lanes (goal value 4,054) | testbench workload, signoff --only bench |
| forwarded stream | at most 4 cycles, fixed | 3 cycles, every beat checked | testbench, every run |
| buffer read to lane accumulator | at most 7 cycles | 5 cycles, RTL assertion | testbench, every run |
| drain to survivor list | at most 8 cycles | 6 cycles, RTL assertion | testbench, every run |
| stage balance | spread at most 4.0 ns | 3.381 ns correlation, 3.172 ns metric, routed and extracted | runs/full_pass.rst, stage report |
| register replication | no register drives more than 8 lanes | at most 8 on the routed database, 35 copies | runs/full_pass.rst, clone report |
| cells | about 31,000 | 34,516 logic cells at 16 lanes | runs/trial_lanes.rst |
| starting utilization | 52% | 49.2% at the floorplan, outline of the plan; 52% outline derived in the specification | runs/gpl16.rst |
| static IR drop | 3% per rail | 0.09% (1.09 mV) at the workload's 18.7 mW, after the ECO | runs/full_pass.rst, sign-off |
| port register spread | 2% of the period or 300 ps | sign-off's clocks check passes its port items; own report 225.5 ps clk_core (over 200 ps), 19.1 ps clk_ahb | runs/full_pass.rst |
| clock slew | 150 ps at typ | 305.5 ps on 3 of 4,658 pins | runs/full_pass.rst, sign-off |
| routing | no DRC, no antenna | router 0 violations, antenna check passes | runs/full_pass.rst |
| DRC and LVS | clean | LVS passes on both routed databases; DRC had not ended after two hours | runs/full_pass.rst, sign-off |
| sign-off | SIGNOFF PASS | not reached; open items in signoff/pending | runs/full_pass.rst |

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
| `make eco` | the timing ECO on the routed database, as flow variant eco |
| `make views` | the hand-off views of the ECO's database into build/views |
| `make signoff` | everything to GDS, the ECO and views, the project's own checks on the final database, then `signoff run`; names every check that failed |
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
