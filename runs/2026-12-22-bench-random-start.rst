.. ============================================================================
.. 2026-12-22-bench-random-start.rst : random-start bench runs and assertions
.. ============================================================================

=======================================================
Run record: random-start runs of the top testbench
=======================================================

.. sectnum::

Failure
=======

The runs min_resets and reset_sweep of the top-level testbench start every
register in a random state and apply the first reset later, to show that the
resets clear any state. Their first runs on 2026-12-22 in the simulator, five
random starts each (run V1 of the runs table), reported the RTL's own
assertions firing from 444 ps, the first core edge, long before the reset
reached the units. Eight of the ten runs reported them, with the counts
given in the table below.

=================================== ==============
Assertions                          Reports
=================================== ==============
``pgp_allocator``                   264
``pgp_lane_fifo``                   314
=================================== ==============

The bench's own checks passed in every run. The assertions test invariants
of the allocator and of each lane FIFO's count and head, which a random start
breaks until the reset has arrived. The design was not at fault, but an
assertion that fires is a failure.

Fix
===

Each assertion now waits until its unit has seen one reset cycle. The
allocator and the lane FIFOs hold a flag that is set by the first cycle of
their own registered reset and enables the checks. The top's check of the
row-ID delay against the search is held off by the reset pin and the tree
in the same way.

Result
======

The first sign-off bench run of the top on 2026-12-22 (run V2,
``build/so_top_bench/bench/``) passed all twelve runs, both random-start runs
included. The figures before and after are given in the table below.

=================================== ================ ================
Figure                              Before           After
=================================== ================ ================
Random-start runs with assertions   8 of 10          0 of 2
Runs of tb/runs.txt passing         n.r.             12 of 12
bench_tuples_per_cycle              n.r.             2.77
=================================== ================ ================

The workload run prints::

    FIGURE tuples_per_cycle 2.77
    BENCH PASS

Unchecked
=========

The random-start runs after the fix used one seed each in Verilator. The
five random starts in the simulator were not repeated after the fix in this
record.
