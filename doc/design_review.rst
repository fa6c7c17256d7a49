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
       hold window, so an access is cut short during a search.
     - medium
     - The enable registers have no reset either. The reset is taken as
       data and turns the enables off at the next edge.
     - test=busy (a core reset in mid-search, then a search on the same
       table matches the model), test=both (both resets in mid-search, the
       written words read back)
