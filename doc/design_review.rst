.. ============================================================================
.. design_review.rst : review findings of the plan and their cover
.. ============================================================================

============================
Positano-GP: design review
============================

.. sectnum::

Findings
========

The plan was reviewed before design work by reviewers who had only the
statement of work and the plan, and again later from the same documents. Each
finding below has its failing case, its severity, the fix or the reason for
none, and the test or run that covers it. Bench runs are named by their
plusargs (``+test=NAME``) in the top-level testbench.

The findings of the first review are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A bank that staged three words lost the fourth when two banks finished a line together or lout_ready was low, since read data is valid for one cycle only
     - high
     - Each bank stages a whole line of 512 bits. The SRAM model returns unknown data after an idle cycle.
     - bench run stalls (every tuple of every line checked, lout_ready random) with the SRAM model
   * - R2
     - A one-entry line output carries one line every two cycles, 2.0 tuples a cycle
     - high
     - Two-entry skid buffer at the ``lout_`` pins, line_ready registered into pgp_buf
     - bench runs workload (throughput figure) and stalls
   * - R3
     - Reset-default splitters spread unevenly below 63 splitters, and widths (6,2,0,0) at 31 splitters used four banks
     - medium
     - Splitters reset to their values in an even 63-tree. Widths are limited to the filled levels, and refused writes are flagged
     - bench run registers (bank spread, refused widths), and model tests of the spread at 31, 40 and 63 splitters
   * - R4
     - Partition outlines did not close at their starting utilizations
     - medium
     - Outlines derived from synthesized area with scan flop areas
     - cell and area table at first synthesis, and the floorplan check at each placement
   * - R5
     - SRAMs along two edges left five facing a macro
     - high
     - One row of four facing pairs along the south edge with shared pin channels
     - floorplan check of macro orientation, and pgp_buf placement congestion
   * - R6
     - The lane grant loop crossed pgp_buf twice in a cycle
     - high
     - Fill tables of all cells beside the FIFO heads in the allocator. Commands to the banks are registered
     - timing of pgp_buf at synthesis and placement, grant loop path in the run record of its first synthesis
   * - R7
     - Synchronous resets left tin_ready and lout_valid live for several cycles, and partitions left reset after the top
     - high
     - Handshake outputs gated by the reset pins. Every core register at the same reset tree depth. The minimum reset length covers synchronizer, tree and a cycle
     - bench runs core_reset and min_resets
   * - R8
     - A core reset during the register handshake made the outcome depend on phase
     - high
     - Core half of the handshake cleared only by the port reset. Requests held during a core reset
     - bench run reset_sweep
   * - R9
     - Revision B had no top-level sign-off with its changed buffer partition
     - medium
     - The top's revision B configuration uses the buffer partition's ECO views, GDS and patched RTL
     - sign-off of the top's revision B configuration
   * - R10
     - The cell limits are twice the planned counts
     - medium
     - None. The limit is a ceiling against gross errors, and the planned size is held by the project's own count
     - cell count table at first synthesis and at each layout

The findings of the second review are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A drain written while the last beat was still in the dimension pipelines reported drained before those tuples reached the buffer
     - high
     - The top holds tin_ready low and starts the buffer's drain only when every credit has returned. Drained is reported after the last line has left ``lout_``
     - bench run drain, with a beat accepted in the cycle of the drain write
   * - S2
     - A write erased by a core reset was acknowledged after the reset without being carried out again
     - high
     - The port side withdraws and raises again a request that meets a core reset, so reg_ack reports an access carried out after the reset
     - bench run reset_sweep (write to WIDTHS, core reset one to four cycles later)
   * - S3
     - A short core reset let an old acknowledge answer the next request, and reg_ack opened asynchronously to cfg_clk
     - high
     - Core reset synchronized into cfg_clk with asynchronous assertion. reg_ack rises only from a cfg_clk register
     - bench run reset_sweep (old acknowledge against the next read)
   * - S4
     - With promoted lanes served in lane order, lane 3 still starved on one bank
     - medium
     - Among promoted lanes the one with most consecutive losses wins, ties in lane order. Forced flush reads keep precedence
     - cycle model option of the late change (four lanes on bank 0), and the promotion sequence of the revision B testbench (four lanes on bank 1), in which a monitor bound into the allocator's RTL fails the run when lane 3 loses its bank grant (``head_ready`` high, ``win`` low) in more than 11 cycles in a row. The monitor runs on the RTL alone, because sign-off's bench may not reach inside the design and a netlist keeps neither net, and a run that measures no losses fails. The patched RTL gives at most 4 (``make eco-loss-monitor``), and the faulty allocator shared_clear fails at 12 (``make eco-tb-case-shared_clear``, and as a planted fault in the sign-off of ECO 1)

The spare cells and the metal-only second change were reviewed later, from
the same documents, by a reviewer new to that part of the plan. The finding
is listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11
     - With spares kept out of the top's pin bands and channels, only the join band would hold them, at least 66 um from the tuple input, whose registers take six of the change's eight flops. A metal-only change can add no buffer, so a 70 to 130 um branch on ``tin_valid`` would fail setup at SS, and a tap ahead of the input hold buffers would fail hold at FF
     - high
     - Spare groups in every standard-cell row region of each level, the top's input column, channels and bands included, outside halos and pin-access rows, denser near control logic. Each group holds a BUFx4f beside its BUFx2. A new load on a net under 200 ps of setup slack at SS is taken through a spare buffer at the pin of the net's buffer chain nearest the new loads
     - the spare cell map (102 spares within 20 um of the tuple input's control registers in the base, 59 left after revision A1), and revision A1 on those spares: ``tin_valid`` taken through a spare buffer, every used spare within 27 um of its fan-in and fan-out, setup at SS +56.7 ps against +61.3 ps in revision A (run record "revision A1"), whole sign-off of ``pgp_top-reva1`` and ``pgp_top-revb`` (runs W29 and W31 of release 1.2, SIGNOFF PASS); on release 1.3's base, 96 spares within 20 um in the base and 52 left after revision A1, every used spare within 26.2 um, setup at SS +68.9 ps against +71.4 ps, runs W49 and W51, SIGNOFF PASS
