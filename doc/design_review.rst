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

==== ==================================================== ======== ===================================================== ====================================================
ID   Failing case                                         Severity Fix                                                   Covered by
==== ==================================================== ======== ===================================================== ====================================================
R1   A bank that staged three words lost the fourth when   high     Each bank stages a whole line of 512 bits. The SRAM   bench run lout_toggle (every tuple of every line
     two banks finished a line together or lout_ready was           model returns unknown data after an idle cycle.       checked, lout_ready random) with the SRAM model
     low, since read data is valid for one cycle only
R2   A one-entry line output carries one line every two    high     Two-entry skid buffer at the ``lout_`` pins, line_ready   bench runs workload (throughput figure) and
     cycles, 2.0 tuples a cycle                                     registered into pgp_buf                               lout_toggle
R3   Reset-default splitters spread unevenly below 63      medium   Splitters reset to their values in an even 63-tree;   bench run registers (bank spread, refused widths);
     splitters, and widths (6,2,0,0) at 31 splitters                widths limited to the filled levels, refused writes   model tests of the spread at 31, 40 and 63
     used four banks                                                flagged                                               splitters
R4   Partition outlines did not close at their starting    medium   Outlines derived from synthesized area with scan     cell and area table at first synthesis; the
     utilizations                                                   flop areas                                            floorplan check at each placement
R5   SRAMs along two edges left five facing a macro        high     One row of four facing pairs along the south edge     floorplan check of macro orientation; pgp_buf
                                                                    with shared pin channels                              placement congestion
R6   The lane grant loop crossed pgp_buf twice in a cycle  high     Fill tables of all cells beside the FIFO heads in     placed timing of pgp_buf, grant loop path in the
                                                                    the allocator; registered commands to the banks       run record
R7   Synchronous resets left tin_ready and lout_valid      high     Handshake outputs gated by the reset pins; every      bench runs core_reset and both_resets
     live for several cycles, and partitions left reset             core register at the same reset tree depth; minimum
     after the top                                                  reset length covers synchronizer, tree and a cycle
R8   A core reset during the register handshake made the   high     Core half of the handshake cleared only by the port   bench run reset_in_transfer
     outcome depend on phase                                        reset; requests held during a core reset
R9   Revision B had no top-level sign-off with its         medium   The top's revision B configuration uses the buffer    sign-off of the top's revision B configuration
     changed buffer partition                                       partition's ECO views, GDS and patched RTL
R10  The cell limits are twice the planned counts          medium   None. The limit is a ceiling against gross errors;   cell count table at first synthesis and at each
                                                                    the planned size is held by the project's own count   layout
==== ==================================================== ======== ===================================================== ====================================================

The findings of the second review are listed in the table below.

==== ==================================================== ======== ===================================================== ====================================================
ID   Failing case                                         Severity Fix                                                   Covered by
==== ==================================================== ======== ===================================================== ====================================================
S1   A drain written while the last beat was still in the  high     The top holds tin_ready low and starts the buffer's   bench run drain, with a beat accepted in the
     dimension pipelines reported drained before those              drain only when every credit has returned; drained    cycle of the drain write
     tuples reached the buffer                                      is reported after the last line has left ``lout_``
S2   A write erased by a core reset was acknowledged       high     The port side withdraws and raises again a request   bench run reset_in_transfer (write to WIDTHS, core
     after the reset without being carried out again                that meets a core reset, so reg_ack reports an        reset one to several cycles later)
                                                                    access carried out after the reset
S3   A short core reset let an old acknowledge answer the  high     Core reset synchronized into cfg_clk with             bench run reset_in_transfer (new read raised
     next request, and reg_ack opened asynchronously to             asynchronous assertion; reg_ack rises only from a     during a minimum core reset)
     cfg_clk                                                        cfg_clk register
S4   With promoted lanes served in lane order, lane 3      medium   Among promoted lanes the one with most consecutive    cycle model option of the late change (four lanes
     still starved on one bank                                      losses wins, ties in lane order; forced flush reads   on bank 0); the change itself is not built yet
                                                                    keep precedence
==== ==================================================== ======== ===================================================== ====================================================
