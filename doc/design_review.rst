Design review
=============

The plan was reviewed before design work against the requirements, and a
second set of cases was worked through the plan later. Each row gives the
failing case, its severity, the fix and the test or run that covers it. Runs
named ``test=...`` are runs of the top-level testbench (tb/psync_tb.sv),
and every one of them is in the bench of the sign-off run.

Plan review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - An AHB access during a long core reset stalls the bus for the whole
       reset and then runs on a cleared register file.
     - high
     - The AHB side keeps a synchronized copy of rst_core_n. While it is low
       every transfer gets the two-cycle ERROR, and a transfer in flight is
       ended with ERROR. Because the copy is taken as data through two
       clk_ahb flops (case S2), ERROR comes within two cycles once the copy
       is low, and up to two clk_ahb edges later in the first cycles of the
       reset.
     - test=core_reset (reset swept across a register read, a register read
       while the copy is low gets ERROR in two cycles, the first access
       after release gets OKAY with correct data, or ERROR and then OKAY)
   * - DR2
     - An AHB reset in mid-transfer clears the handshake's address and data,
       and the core writes a wrong table word.
     - high
     - The address, data and write flag registers have no reset and load
       only when the slave's state machine accepts a transfer. The core
       copies them when it sees the synchronized request.
     - test=ahb_reset (reset swept across a table write, every written
       table word read back)
   * - DR3
     - A core reset moves SRAM address or data pins inside the macro's setup
       window.
     - medium
     - The wrappers' pin registers have no reset. A write in the cycle of a
       core reset may be lost and is never answered OKAY.
     - test=core_reset (reset swept across a table write to word A, every
       written word at an address made of the bits of A and B read back
       unchanged)
   * - DR4
     - Multipliers cut after the partial products leave stages of 2.0 and
       7.1 ns, over the 4.0 ns balance limit.
     - high
     - Every multiplier and square is cut in the middle of its compression
       tree.
     - scripts/stage_report.tcl at global placement in CI, and make
       stage-report on the final database with extracted parasitics
       (runs/stage_report.rst: spread 3.203 ns correlation, 3.386 ns metric)
   * - DR5
     - Macros lie outside the rows that OpenROAD builds, so macro placement
       stops.
     - high
     - Outline in whole sites and rows (5,086 x 429 in the plan, 4,942 x
       418 sites and 2,372.16 x 1,580.04 um at the frozen outline). Macros
       are found by query, sized from the LEF and snapped at least 2 um
       inside the core.
     - floorplan and global placement in CI (flow/floorplan.tcl stops with
       FLW-0106 on a macro less than 2 um inside the core),
       scripts/check_floorplan.tcl (outline, macros, orientation, halos)
   * - DR6
     - Lanes cannot sit between all four banks' data bits, and stage +4
       carried an unbudgeted 1.5 mm of table wire.
     - medium
     - The banks form two rows whose pin edges face a central channel of
       899 um, in which the lanes are placed, and stage +4 is budgeted for
       about 1 mm of table wire. MS stands 40 um off the east edge.
     - stage reports as for DR4, runs/placed.png (16-lane global placement
       before the frozen outline), runs/routed.png (final database)
   * - DR7
     - The clone list left out bank select and drain select, each of which
       drives all 32 lanes.
     - medium
     - The replication stage finds by query every register whose loads
       fall in more than eight lanes and clones it.
     - flow/replicate.tcl and its record after global placement
       (runs/gpl16.rst), make check-clones on the final database
       (runs/clones.rst: at most 8 lanes, 35 copies)
   * - DR8
     - A table access can race the start of a search and meet a sequencer
       read on one bank.
     - medium
     - The refusal is decided in clk_core in the cycle the request is taken,
       and a search whose start falls in that cycle starts later.
     - test=race (a table write in the cycle before the start, in the start
       cycle and in the first cycles of the search)
   * - DR9
     - Counted from the move into the shadow, the drain latency is 37
       cycles against a limit of 8.
     - low
     - The latency counts from the cycle in which a lane's sum is selected
       onto the drain bus.
     - assertion drain_latency_check in psync_metric (metric valid exactly
       5 cycles after the drain select, so the insert lands at 6)

Reset and crossing cases
------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - An AHB reset after the core has sampled a request leaves the slave
       idle with the acknowledge low, so the master's next address loads
       into the handshake registers before the core copies them.
     - high
     - The handshake registers load only when the state machine, which the
       AHB reset clears, accepts a transfer. They hold from reset assertion
       until a new transfer is accepted after release.
     - test=ahb_reset (B read or written in the cycle the reset ends, A
       holds its old or new word, B its old word or its own write)
   * - S2
     - The AHB state machine samples the asynchronously asserted copy of
       rst_core_n as data, so its flops can disagree or go metastable.
     - medium
     - The copy passes through two ordinary clk_ahb flops before use. The
       core raises the acknowledge only after the access is done, and the
       returned data and error flag have no reset.
     - test=core_reset, crossings check of the sign-off run (passed on the
       final database, runs/clean_pass.rst)
   * - S3
     - A transfer during or right after the AHB reset is accepted on the bus
       and lost with OKAY.
     - high
     - HREADYOUT is low until the internal reset is released. An address
       phase accepted meanwhile is recorded in a flop without reset and
       answered with ERROR after release.
     - test=ahb_reset (a transfer while the reset is low and in the first
       cycle after it)
   * - S4
     - A core reset switches the SRAM enables inside the macro's setup and
       hold window, so an access is cut short during a search. With the
       core reset asserted asynchronously, the pin registers of a wrapper
       can also load a mix of the access of that edge and the reset's
       effect (enables on, a new address, half of the old mask), so the
       macro overwrites a word already answered OKAY or a third word.
     - high
     - The pin registers have no reset. The core reset is taken as data at
       both edges (u_core_sync), so every core flop, every macro clock
       gate's enable and every input of a wrapper's pin registers changes
       only at a clk_core edge, and static timing covers them as clk_core
       paths. u_core_reset, which clears at once, drives only the port
       valids and the AHB side's view of the core reset.
     - assertion pin_change_check in each wrapper (every RTL bench run);
       on a scratch copy with u_core_sync clearing at once it fails in
       core_reset, core_reset +seed=2, ahb_reset, both and workload at
       their first core reset; test=busy and test=both (a core reset in
       mid-search, the table and the written words checked afterwards)
   * - S5
     - With HREADY tied to HREADYOUT, HREADY is low at every edge of the
       AHB reset, so the flop that marks a data phase as the slave's own
       keeps through the reset its power-up value, or a transfer that a
       master reset with the slave has dropped, and an ERROR answered after
       the release would reach a master that holds no transfer.
     - medium
     - While rst_ahb_n is low the slave answers its own data phase with the
       two-cycle ERROR from two flops without reset that load only during
       the reset (HRESP from the next clk_ahb edge, HREADYOUT in the second
       cycle), so only a transfer taken in the reset's last cycle is
       answered after the release, and S3's rule that such a transfer is
       never answered OKAY is kept.
     - the testbench's checks in every run: no ERROR once rst_ahb_n is high
       without a transfer of the master's in its data phase, HREADYOUT high
       during the AHB reset only in an ERROR's second cycle, and test=readback's
       read taken during the AHB reset answered ERROR; make xcheck-tied with
       the data phase flop and both new flops starting at 0 and at 1, the
       rest unknown (HREADY tied to HREADYOUT)

Power recovery cases
--------------------

These cases were worked through the plan for new and coarser clock gates and
a rebuilt clock tree in release 1.1. The runs ``searches`` and
``turnaround`` are runs of the clock-gating bench (tb/psync_gating_tb.sv),
which sign-off runs in its coverage and mutant checks. The assertions are in
the RTL, and every bench run checks them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - PR1
     - A gate enabled by busy drops the start edge: in the start cycle the
       sequencer is still idle, so the survivor clear and the reciprocal
       load are lost and the sequencer never leaves idle.
     - high
     - The sequencer's phase, read generator and pipeline flags stay on the
       free clock. The datapath gate (u_sequencer.u_gate_engine) is open
       outside idle or with CTRL.enable and both stored flags, all from
       flops, which covers every start cycle.
     - searches (first search after a core reset, back-to-back searches
       with different cells); assertion engine_gate_check (every datapath
       load and read pipeline move implies the enable), seen to fail with
       the enable reduced to the phase alone
   * - PR2
     - A lane gate enabled by the step drops the last shadow load of a
       phase, so PA offset +2, group 47 and the last full pass are scored
       with the sums of the pass before.
     - high
     - The lane's shadow registers have their own gate, enabled by the
       shadow load itself; the accumulator gate is enabled by the step.
     - searches (case last_offset: PA best at +2 and cell 755 at f1; case
       last_group: cell 754 at f2 in the last partial pass); seen to fail
       with the shadow load dropped when no read follows it
   * - PR3
     - Memories behind an engine gate hang or return stale AHB reads, and a
       gated symbol buffer misses its writes.
     - high
     - No SRAM wrapper, macro clock, bank select pipeline or read path is
       under an engine gate. Each symbol buffer macro and the metric store
       macro have a gate of the table bank's form: the request, the request
       one and two cycles late, and the reset term.
     - turnaround (metric store words 0 and 767 and table word 3455 read in
       the first cycle served after busy falls); assertions macro_edge_check
       and store_edge_check (a macro enable implies a gated edge), seen to
       fail with an enable of the request alone
   * - PR4
     - An enable cleared by the asynchronous reset falls inside the gate's
       setup window during a write and clips A_CLK under A_MEN.
     - high
     - Every enable above a macro includes the reset term, so a reset can
       only hold a gate open.
     - assertions macro_reset_check and store_reset_check (the reset term
       holds the gate open), each seen to fail in the main bench on a
       scratch copy of the RTL with the term removed from the enable
   * - PR5
     - About half of the hold cells sit on SRAM inputs that are short of
       hold at the fast corner even at zero skew, so a better tree saves
       only on register-to-register paths.
     - low
     - None in the design. The hold cells are counted by the endpoint their
       chain ends on at the clock tree of both releases (make hold-cells):
       release 1.0 has 1,520, of which 293 end on SRAM inputs, 790 on scan
       data inputs, 129 on register data inputs and 308 on logic ahead of
       them; release 1.1 has 1,244 in its first pass, of which 121 on SRAM
       inputs, 825 on scan data, 59 on register data and 239 on logic
       (runs/power.rst), and 1,300 in its release pass, of which 155 on SRAM
       inputs, 853 on scan data, 58 on register data, 233 on logic and 1 on
       a clock gate's enable (runs/release_1_1.rst).
       The scan shift paths, not the SRAM inputs, hold most of them.
     - make hold-cells on the tree-built database of each release

Spare cell and clip flag cases
------------------------------

These cases were worked through the plan for release 1.2, which adds spare
cells to the layout and the STATUS clip flags by a metal-only ECO, against
the RTL and scripts of release 1.1. The run ``test=clip`` is the run of the
release 1.2 testbench (the testbench with eco/tb.patch applied) that the
sign-off run of the ECO configuration adds to the bench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - EC1
     - The first load of a pass multiplies the pass's first word by the
       previous pass's last word, which the lanes discard with the clear.
       With both words at full scale and prod_shift 8 it saturates, so the
       flag sets although no accumulated product clipped, and after
       power-up it depends on unreset data.
     - high
     - The product capture is qualified by the flag of read 0 of the pass
       (the sequencer's data_first, in step with the load enable b_valid_q).
     - test=clip: case clip_boundary (saturation only across a pass
       boundary, flags 00) and clip_product (an accumulated product
       saturates, flags 01); deliberate bug prod_first_load caught by
       test=clip (make clip-bench-bad)
   * - EC2
     - A capture flop on the load's gated clock holds the last load's
       condition, so the sticky bit sets again right after the start clear
       and after a core reset.
     - high
     - Each capture is a one-cycle pulse on the free clk_core with the core
       reset: D is the load enable with the saturation condition.
     - test=clip: a clipped search followed by clip_none (no narrowing can
       saturate, flags 0 throughout), and a core reset after a clipped
       search; deliberate bugs prod_level and acc_level caught
       (make clip-bench-bad)
   * - EC3
     - About 64 spare sdfrbp_1 left off the chains fail the scan flush of
       the base, and the ECO's functional flops would be outside scan.
     - high
     - Spares are created after global placement and before stitching,
       clocked by the free clk_core (clk_ahb at the AHB slave) and stitched
       like every other flop. The ECO changes only a spare flop's D and
       RESET_B.
     - make scan-flush on the base's and on the ECO's final database (8
       chains, 4,767 flops, development and release passes,
       runs/release_1_2.rst); check_placed in CI
   * - EC4
     - Synthesis maps flops to dfrbp types and uses the whole library, and
       a resynthesized register file rebuilds whole read-data cones, none of
       which maps type for type onto spares.
     - medium
     - The gate-level patch (eco/clip_gates.v) uses spare types only: 4
       sdfrbp_1, 4 nor2, 3 a21oi, 2 nand2, 2 inv and 2 mux2, on 15 nets of
       the base that scripts/eco_taps.py proves equal to their function. The
       resynthesized RTL serves only as the netlist of the equivalence check.
     - make clip-taps (each tap and patch net proved, a wrong tap rejected by
       make clip-taps-bad); sign-off of signoff/psync_clip.toml: frozen
       (cells added, removed, moved and resized all 0) and equiv against the
       resynthesized RTL, both passing on every routed ECO attempt of the
       development pass and in the release pass at commit d3e9c73
       (runs/release_1_2.rst)

Derivative psync32 cases
------------------------

These cases were worked through the plan of psync32, the 32-lane derivative
with release 1.2's function on an outline of its own, against the RTL,
model, testbench, scripts and run records of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DV1
     - rtl/ holds release 1.1's RTL and the clip flags exist only in
       eco/rtl.patch. On case saturate release 1.2 reads STATUS[5:4] as 11,
       a psync32 built from rtl/ would read 00, and the unpatched testbench
       masks STATUS with 0x0000_000F.
     - high
     - psync32 is built from release 1.2's sources: scripts/clip_sources.sh
       32 applies eco/ to copies in build/psync32, as the clip configuration
       does, so rtl/ stays the RTL that psync's release 1.2 is built from.
       The patched testbench with its clip run is psync32's bench.
     - signoff run signoff/psync32.toml --only lock,design,bench,coverage,
       mutants (run clip among the 12 runs); make psync32-bench-bad (all 9
       deliberate bugs of eco/bad caught at 32 lanes)
   * - DV2
     - With a partial list (ID 20, o=0) then (ID 5, o=0) and both full
       metrics at 65535, 16 lanes give beats 20, 5 and 32 lanes give 5, 20.
       The model had LANES = 16 and no case told the two orders apart.
     - medium
     - The model and the case generator take --lanes. Every case has
       results_32.hex beside results.hex, the specification states the
       order of tied survivors in terms of LANES, and the testbench reads
       the file of the lanes built. The new case tie_halves (IDs 315 and
       300 of one word) gives 315, 300 at 16 lanes and 300, 315 at 32.
     - model/test_model.py; test=cases at 16 and at 32 lanes; make
       psync32-expect-bad (the 32-lane run fails on the 16-lane beats)
   * - DV3
     - The 32-lane trial left 4,361 overflow, 3,734 on Metal4, over the lane
       array. The lanes' span across the channel is set by the banks' bit
       pitch, so a larger outline adds no vertical tracks over them.
     - high
     - Candidate floorplans are taken through placement and global route
       before the outline is fixed: the selections between the banks of a
       row in bands in front of the pin edges, each group of eight lanes in
       a placement region, the product copies at mid-channel, and the drain
       mux in two levels. The congestion map of each candidate decides the
       next.
     - runs/psync32_floorplan.rst: candidates cand0 to cand2 overflow 6,987
       to 30,489, all from the scan chain order rather than the lanes;
       cand4 (chains in band order) routes globally with 0 overflow; its
       first full pass (runs/psync32_full_pass.rst) routes globally with 0
       overflow after the tree and routes in detail with 0 violations
   * - DV4
     - yosys keeps source lines, columns and absolute paths as attributes in
       the synthesized netlist, so a moved line or another checkout folder
       changes the text of an unchanged netlist.
     - medium
     - The check compares psync's synthesized netlist written without
       attributes (and without yosys's title line) against release 1.2's
       sha256 in the same form, and the LANES line of psync.sv stays one
       line.
     - make netlist-hash in CI; make netlist-hash-bad (one nand2 turned
       into a nor2 fails)
   * - DV5
     - The plan gave 55,000 as the synthesized count where the trial
       synthesized 95,017 (49,897 buffers), and its copy list named
       registers that reach at most eight lanes while missing lane_step.
     - low
     - The synthesized count and the count after the floorplan's buffer
       removal are both recorded, and the registers to copy are found by
       the replication query: the 32 product bits, lane_clear, lane_step and
       shadow_load with three copies each, and any other register over
       eight lanes.
     - runs/psync32_synthesis.rst; runs/psync32_clones.rst (cand4's placed
       database: 129 copies of 43 registers, at most 8 lanes each); make
       check-clones on the first full pass's final database passes (2,417
       registers, 129 copies, runs/psync32_full_pass.rst)

psync32 clock tree cases
------------------------

The tree step of psync32 takes the builder's delay buffers out above late
clock gates and the register tree, moves late gates to earlier tree nets,
repeats the root wire and sizes slow tree nets before the balancing
(runs/psync32_tree.rst). The change was reviewed against the requirements
and the plan before it joined psync32's configuration.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CT1
     - A bank's capture gate and wrapper registers move earlier while the
       SRAM's own clock branch does not, so the SRAM read stage loses up to
       the move (about 1.4 ns) and the macro's input pins gain hold need.
     - high
     - Delay buffers are taken out above clock gates only, never below one,
       so an SRAM behind a gate moves with its registers, and no flop is
       brought more than 270 ps under the floor. The SRAM clock pins stay
       in the tree report with their offset from the flops' mean.
     - make clock-report (each SRAM's arrival against the flops' mean at
       slow and fast); sign-off slack on the SRAM pins; the per-register
       offset of each macro (±50 ps) is not yet a check
   * - CT2
     - A gate moved earlier tightens the setup of its enable path, and a
       gate padded later by the balancing loosens the enable's hold, so a
       missed enable drops one product or capture.
     - medium
     - Setup and hold are repaired after the lift and the balancing, in
       the same hook, and the gates' enable pins are ordinary clock gating
       checks of every timing step.
     - the tree step's figures after repair; sign-off slack in func
   * - CT3
     - Chains are stitched before the tree, so neighbours under different
       groups see the new skew in shift, and a hop between clk_core and
       clk_ahb sees the lower clk_core insertion.
     - high
     - Chains are ordered by clock gate within 300 um windows. clk_core
       still arrives after clk_ahb (2.7 to 3.2 ns against 0.9 to 1.0 ns at
       slow), so a clk_core to clk_ahb hop gains hold margin, and the
       clk_ahb to clk_core hop keeps its lockup latch. Hold is repaired
       with the scan controls free, which times shift.
     - sign-off hold in shift at every corner; make scan-flush
   * - CT4
     - Tree pins stay over 150 ps (sizing stops at buf_16, repeaters 200 um
       apart), which slows the clock edges at flops, gates and SRAMs.
     - medium
     - The drivers of slow tree nets are sized, and nets of more than 8
       sinks split. The long padding and register-root wires still read
       over 600 ps at slow on the inputs of the next tree buffer.
     - sign-off clocks (150 ps at typical on clock pins); make
       clock-report (tree pins over 150 ps)
   * - CT5
     - The skew gain is a placement estimate, and the balancing works at
       slow only.
     - medium
     - Skew, insertion and hold cells are measured again after global and
       detailed routing at slow and fast; the step is set by psync32's
       configuration only.
     - psync32's second pass (runs/psync32_pass2.rst); psync's netlist
       hash in CI
   * - CT6
     - The lower insertion moves the port budgets, and port registers on
       moved and unmoved branches spread the port skew.
     - medium
     - The SDC's port budgets follow the tree's arrivals, the views are
       written from the routed database, and the port registers are held
       near the clock mean.
     - sign-off port-register check (0.5 ns of the mean); make views and
       make check-views; the integration record
   * - CT7
     - A synchronizer's two stages can land on different branches, which
       adds skew and hold cells between them.
     - low
     - The lift moves whole subtrees above a gate or a free-flop net, and
       the flops below one leaf stay together.
     - sign-off crossings, recovery and removal
   * - CT8
     - Bypassed buffers left in place load and toggle the tree.
     - low
     - Each buffer taken out is deleted from the database, and power is
       judged on the routed parasitics at the workload.
     - sign-off power at the workload

psync32 SRAM clock offset cases
-------------------------------

The tree step sets each SRAM clock ahead of the registers behind its own
gate: the builder's delay buffers on the macro's branch are bypassed, and
the registers of a 1024-word macro whose branch cannot lose them take
balancing buffers (runs/psync32_sram_offset.rst). The change was reviewed
against the requirements and the plan before it joined psync32's
configuration.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CT9
     - With A_CLK earlier the pin registers launch later against it, so
       setup at A_MEN and A_WEN tightens.
     - low
     - None needed: these pins need 0.3 to 0.5 ns of setup at slow and the
       write paths keep about 6 ns at global route.
     - sign-off setup in func and shift at slow
   * - CT10
     - The offset is set at slow only. A long repeated branch speeds up
       less than a buffer-only register subtree at fast, so the lead can
       shrink there and the macro inputs' hold returns.
     - medium
     - The flow's hold repair at the tree step and the ECO runs at both
       corners and does not rely on the lead. The lead at fast is recorded:
       57 to 152 ps on offreg2's global routes.
     - sign-off hold at fast; the lead by corner in the run record
   * - CT11
     - A bypass can leave the gate (sg13g2_slgcp_1) driving a long wire to
       the macro, with slew on A_CLK that raises the pins' hold need.
     - medium
     - Only delaybuf_* cells go, and only where the next sink lies within
       200 um of the driver above. The builder's two tree buffers in front
       of each macro stay.
     - sign-off clock slew at typical (its pending row for psync32)
   * - CT12
     - The lead is set before the balancing and is not measured again
       after routing or the ECO, so it can be lost unseen.
     - medium
     - The clock report, an own check of every sign-off target, prints
       each SRAM's lead over the registers of its own clock branch on the
       routed database with extracted parasitics. It sets no limit. On
       release 2.1 (slow) the table banks led by 262 to
       368 ps and the symbol buffers by 229 and 244 ps after the timing
       ECO, while the metric store's macro came 40 ps after its earliest
       register and PB's 45 ps after; after the clock slew stage the
       metric store leads by 56 ps, the symbol buffers by 326 and 342 ps
       and PB comes 114 ps after.
     - the clock report's lead lines; sign-off setup at slow
   * - CT13
     - The read stage's gain, measured at global route, may be eaten by
       extraction and sign-off's derating.
     - high
     - None in the flow beyond the lead itself. The ECO's 0.5 ns stop rule
       and sign-off judge it on the extracted database.
     - the ECO's stop rule; sign-off setup at slow
   * - CT14
     - Delayed capture registers launch later into the bank multiplexer and
       the element code.
     - medium
     - Register delay only behind 1024-word macros whose bypass fell short,
       never past the latest flop; delaying PB's registers cost 0.5 ns at
       global route (trial offreg) and was dropped.
     - setup at global route by trial; sign-off setup
   * - CT15
     - Table bank 3's gate stands about 750 um from its macro, so its
       branch needs repeaters and the register step instead.
     - medium
     - Not changed: placing the gate at the macro's pin edge is a
       placement change that was not tried.
     - open
   * - CT16
     - An earlier A_CLK tightens hold at the capture registers.
     - low
     - None needed: the macro takes over 2.6 ns from clock to data at fast.
     - sign-off hold at fast
   * - CT17
     - Gate enable timing and glitch-free gating with a reset during a
       write.
     - low
     - The gate cell, its clock pin and its enable are not touched by the
       step, so the cases of PR4 stand as before.
     - PR4's assertions macro_reset_check and store_reset_check; sign-off
       setup and hold at the gates' enable pins
   * - CT18
     - Scan shift and test mode: delayed wrapper registers change shift
       hold, and the macro's BIST clock must stay tied.
     - low
     - The step changes no tie-off. Shift-mode hold is repaired by the
       flow in its free-scan view.
     - sign-off hold in shift at fast; the scan flush
   * - CT19
     - Hold at global route fell to -0.128 ns at fast on the energy unit's
       scan inputs, which are behind no SRAM gate.
     - medium
     - Arrival of all 6,435 clk_core clock pins compared with the second
       pass at the tree step: nothing outside the SRAM wrappers moved by
       more than 1 ps. The loss follows the tree step's hold repair and
       the new global route, and the ECO repairs it.
     - the arrival comparison in the run record; the ECO's hold at fast

psync32 clock crossing cases
----------------------------

A trial step clones tree buffers whose sinks lie on both sides of a macro
and buffers clock gates that drive far sinks (runs/psync32_clock_slew.rst,
CLOCK_CROSSING_DETOUR and CLOCK_CROSSING_GATE_REACH). It was reviewed
against the requirements and the plan on its global-route figures, and
joined psync32's configuration after the clean-checkout pass at commit
821397e, which ran without it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CT20
     - Table bank 3's registers come 300 ps earlier, so its macro leads
       them by 33 ps and its read stage keeps +0.25 ns at global route.
     - high
     - The register step now delays the registers where the macro's
       branch leaves them, which is the gate buffer's net once the step
       has buffered the gate (it looked only at the gate's output before).
       In trial cross5 bank 3 leads its registers by 292 ps at slow and its
       read stage has +0.50 ns at global route.
     - the SRAM leads and read slacks in the trial record
   * - CT21
     - A clone or gate buffer still drives the whole way round the macro,
       and only the routed extraction shows what that wire does.
     - high
     - Routed passes showed it: 8 clock pins over 150 ps at typical on
       release 2.0 and 9 on release 2.1 after its timing ECO (worst 271.43 ps, a scan
       lockup latch 1.1 mm from its clk_ahb tree buffer). The clock slew
       stage buffers such wires on the routed database (psync32 clock
       slew stage cases below).
     - sign-off clock slew at typical on the clock slew stage's database
   * - CT22
     - Neighbouring flops either side of the detour threshold land on a
       clone and on its original, and the short path between them can
       miss hold at fast.
     - medium
     - None in the step. The tree step's and the ECO's hold repair run at
       both corners, and the chains stay ordered by gate.
     - sign-off hold at fast in func and shift
   * - CT23
     - Each level that a crossing climbs moves the split between the two
       halves up, and paths between them lose common-path credit.
     - medium
     - Open: the climb is not capped.
     - sign-off setup at slow and hold at fast
   * - CT24
     - A gate buffer makes the gate's far sinks deeper.
     - medium
     - The step runs before the balancing, which measures it.
     - the skew and setup figures of the trial record
   * - CT25
     - The offset step and the balancing run after the step and can make
       new crossings, and nothing measures them again.
     - medium
     - The crossings are not counted again. What a crossing costs, slew
       on a long clock wire, is measured on the routed database and
       repaired by the clock slew stage.
     - sign-off clock slew at typical; crossings themselves open
   * - CT26
     - New nets routed as signal nets would be open to the ECO.
     - medium
     - Every new net is typed as a clock net, as the other tree steps do;
       the flow has no clock routing rule to copy.
     - sign-off LVS and equivalence; the ECO's fixed clock nets
   * - CT27
     - A clone at the centre of its sinks can land in a halo or blockage,
       and legalization can push it back across.
     - medium
     - Detailed placement legalizes at once. The detour is not measured
       again from the legal site.
     - check_placement after the tree step
   * - CT28
     - Skew and the routed drop against global route are not known, since
       every figure is from global route.
     - medium
     - Measured on routed passes with the step: release 2.0 lost 0.125 ns
       of setup from global route to the routed database and had 756 ps
       of skew among clk_core flops at slow; release 2.1 lost
       0.507 ns (+0.047 to -0.460 ns, which its timing ECO took to
       +0.450 ns) and has 587 ps after the clock slew stage.
     - the run records; sign-off setup
   * - CT29
     - Clones and gate buffers add clock power.
     - low
     - None needed: 31 clones and 5 buffers, the long wires only move.
     - sign-off power
   * - CT30
     - The step could change psync's release 1.2 tree.
     - low
     - It runs only where CLOCK_CROSSING_DETOUR is set, which psync's
       configuration does not.
     - flow/config.mk and flow/psync32.mk set no CLOCK_CROSSING_DETOUR;
       no psync run was repeated

psync32 clock slew stage cases
------------------------------

The clock slew stage (``make clock-slew``, flow/clock_slew.tcl) runs on
psync32's routed database after its timing ECO. Each clock net with a sink
over 130 ps at typical on the extracted parasitics gets one sg13g2_buf_8
halfway between its driver and its far sinks over that target, which move
behind it; on a clock port's own net the buffer stands at the pin and takes
every sink. The cases below are the stage's, each with what covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CT31
     - A buffer on a routed clock net delays the sinks it takes, so skew
       and hold at those sinks change.
     - medium
     - Only the far sinks over the target move; the rest keep their
       wires.
     - sign-off hold at fast in func and shift; skew in the clock report
   * - CT32
     - The buffer on clk_ahb's port net delays every clk_ahb register.
     - medium
     - The port budgets count from the tree's mean arrival (the SDC's
       reference pins), so they move with it; the crossings are bounded
       without clock latency.
     - sign-off slack, constrained and port skew
   * - CT33
     - The scan lockup latch's clock comes later, which moves shift-mode
       timing where the chain changes domain.
     - medium
     - None in the stage.
     - sign-off setup and hold in shift; the scan flush
   * - CT34
     - In the stage's own session the slews read after the new extraction
       kept values from before the edit, so the stage cannot judge its
       result.
     - medium
     - The stage prints no figure after the edit; the result is judged in
       a session of its own.
     - the clock report at typical; sign-off clock slew at typical
   * - CT35
     - A new buffer at the halfway point can fall in a macro or halo, and
       legalization can move it far.
     - low
     - Legalized with every other cell locked, then check_placement.
     - check_placement in the stage; sign-off placement
   * - CT36
     - The stage could change psync's databases.
     - low
     - It runs only in psync32's sign-off target (``make DESIGN=psync32
       psync32-signoff``); psync's targets read the timing ECO's variant.
     - the Makefile's FINAL_VARIANT by design
   * - CT37
     - One buffer for far sinks on either side of the driver drives two
       long wires of its own and can leave them slower than before.
     - medium
     - The far sinks are grouped within 200 um of each group's first
       sink, one buffer per group (commit 4fbffb1).
     - sign-off clock slew at typical; the clock report
   * - CT38
     - A clock buffer over the SDC's fanout limit of 8 fails sign-off's
       electrical check, and the timing ECO leaves clock nets to the tree.
     - medium
     - The stage splits each such buffer in two on its input net, with
       no new level, until none is over the limit (commit 4fbffb1).
     - sign-off electrical at both corners
   * - CT39
     - A tie net whose wire the extraction splits fails sign-off's
       parasitics check although LVS passes, and rerouting it on the same
       guides gives the same wire.
     - medium
     - The stage gives the cells below the split a tie cell of their own,
       named as the spare group's next tie, so their spares stay free
       (commits e1b168e and f5d7fec; CLOCK_SLEW_TIE_SPLIT names the cells).
     - sign-off parasitics at every corner; the spare report's count of
       spares in use
