Design review
=============

The plan was reviewed before design work against the requirements, and a
second set of cases was worked through the plan later. Each row gives the
failing case, its severity, the fix and the test or run that covers it. Runs
named ``test=...`` are runs of the top-level testbench (tb/psync_tb.sv).

First review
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
     - test=core_reset (sweep across a register read, read during the
       reset, first access after release)
   * - DR2
     - An AHB reset in mid-transfer clears the handshake's address and data,
       and the core writes a wrong table word.
     - high
     - The address, data and write flag registers have no reset and load
       only when the slave's state machine accepts a transfer. The core
       copies them when it sees the synchronized request.
     - test=ahb_reset (sweep across a table write, readback of every word)
   * - DR3
     - A core reset moves SRAM address or data pins inside the macro's setup
       window.
     - medium
     - The wrappers' pin registers have no reset. A write in the cycle of a
       core reset may be lost and is never answered OKAY.
     - test=core_reset (sweep across a table write, every other word
       unchanged)
   * - DR4
     - Multipliers cut after the partial products leave stages of 2.0 and
       7.1 ns, over the 4.0 ns balance limit.
     - high
     - Every multiplier and square is cut in the middle of its compression
       tree.
     - scripts/stage_report.tcl at placement (CI) and on the routed design
       with extracted parasitics (runs/full_pass.rst: spread 3.58 ns and
       3.18 ns)
   * - DR5
     - Macros lie outside the rows that OpenROAD builds, so macro placement
       stops.
     - high
     - Outline in whole sites and rows (5,086 x 429, 2,441.28 x
       1,621.62 um core); macros found by query, sized from the LEF and
       snapped at least 2 um inside the core.
     - floorplan and global placement in CI, scripts/check_floorplan.tcl
   * - DR6
     - Lanes cannot sit between all four banks' data bits, and stage +4
       carried an unbudgeted 1.5 mm of table wire.
     - medium
     - Lanes are placed between the bank columns and stage +4 is budgeted
       for about 1 mm of table wire. MS stands 40 um off the east edge.
     - scripts/stage_report.tcl at placement and on the routed design
       (runs/full_pass.rst), placed and routed layout pictures
   * - DR7
     - The clone list left out bank select and drain select, each of which
       drives all 32 lanes.
     - medium
     - The replication stage finds by query every register whose loads
       fall in more than eight lanes and clones it.
     - flow/replicate.tcl and its clone record after global placement,
       scripts/check_clones.tcl on the routed database (runs/full_pass.rst)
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
     - assertion in psync_metric (drain select to survivor insert exactly
       6 cycles)

Second review
-------------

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
     - test=ahb_reset (address B presented in the cycle after the reset,
       word A checked, B unchanged)
   * - S2
     - The AHB state machine samples the asynchronously asserted copy of
       rst_core_n as data, so its flops can disagree or go metastable.
     - medium
     - The copy passes through two ordinary clk_ahb flops before use. The
       core raises the acknowledge only after the access is done, and the
       returned data and error flag have no reset.
     - test=core_reset, crossings check of the sign-off run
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
     - test=core_reset and test=busy (a core reset in mid-search, the table
       intact afterwards)
