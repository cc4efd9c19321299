.. ============================================================================
.. 2026-12-23-release-1.0.rst : release 1.0, both revisions
.. ============================================================================

=====================================
Run record: release 1.0
=====================================

Run
===

Release 1.0 was judged in one clean clone, laid beside the
specification's lock, with an empty build folder. The commands below were
run in order. No other sign-off run shared the machine, and a dry run of
CI in another clone ran beside the revision B runs.

====================================================== ======= ================
Command                                                Commit  Started
====================================================== ======= ================
``make signoff THREADS=8 SIGNOFF_FLAGS=--record``      7e25237 2026-12-23 20:37
``make signoff-revb THREADS=8 SIGNOFF_FLAGS=--record`` 6e61611 2026-12-23 22:16
``make handoff THREADS=8``                             6e61611 after it
``make check-cases THREADS=4``                         6e61611 after it
``make eco-tb-cases THREADS=4``                        6e61611 after it
====================================================== ======= ================

``make signoff`` built every level from its sources (synthesis to GDS in
about 7 minutes), ran the whole sign-off of ``pgp_dim``, ``pgp_buf`` and
``pgp_top``, the own checks and the floorplan check, then ``make
signoff-revb``. There the ECOs were built, but the run of ``pgp_buf-eco1``
stopped with errors in its design, power and ir groups::

    error bench: the design's bench: there is no file build/eco/revb/tb/pgp_tb.sv

``make signoff-revb`` did not build the revision B testbench, which a
working checkout had from earlier runs. Commit 6e61611 makes it do so, and
that run was stopped. The same checkout was moved to 6e61611, which changes
only that rule, the notes and the arming of the allocator's assertions in
revision B (commit 3ece1ac, which leaves the synthesized netlists the same
byte for byte). ``make signoff-revb`` then synthesized revision B again with
the same netlists, kept every layout stage, and ran both whole sign-offs and
the own checks.

Revision A
==========

The layouts are those of commit 6e4ca20, byte for byte (each DEF compared
equal with the earlier clean build). The verdicts and key figures of the
whole runs are given in the table below.

======== ================ ========= ======== ====== ======== ===============
Level    Verdict          Setup SS  Hold     IR     Power    Mutants (ctrl)
======== ================ ========= ======== ====== ======== ===============
pgp_dim  SIGNOFF PASS     +42.2 ps  +12.7 ps 0.44%  4.26 mW  28/30 (19/20)
pgp_buf  SIGNOFF PASS     +23.1 ps  +7.9 ps  0.85%  79.0 mW  29/30 (20/20)
pgp_top  SIGNOFF PASS     +75.9 ps  +10.7 ps 1.62%  108.4 mW 29/30 (18/20)
======== ================ ========= ======== ====== ======== ===============

Every own check passes but ``check_targets``, which fails on the two rows
of ``signoff/pending``::

    pgp_top  core_clk  slow  33911  377.7  396.2  417.5  39.8  30.0  FAIL
    core_clk      15      15   2203   2260.5   2310      4.73      1.0   FAIL

Flat timing across the hierarchy gives +31.2 ps setup at SS and +3.4 ps
hold at FF in the functional mode. The floorplan check passes on every
placed and routed DEF, and fails on its bad case as it must.

Revision B
==========

The ECO counts and the verdicts and key figures of the whole runs are given
in the table below. ``pgp_top-revb`` reads ``pgp_buf`` from ECO 1 and
``pgp_dim`` of revision A, whose run W11 its levels group takes.

============= ============ ====== ========= ======== ====== ======== ===============
Level         Verdict      Cells  Setup SS  Hold     IR     Power    Mutants (ctrl)
============= ============ ====== ========= ======== ====== ======== ===============
pgp_buf-eco1  SIGNOFF PASS 159    +24.0 ps  +8.0 ps  0.85%  78.8 mW  29/30 (20/20)
pgp_top-revb  SIGNOFF PASS 45     +55.2 ps  +10.7 ps 1.62%  108.2 mW 29/30 (18/20)
============= ============ ====== ========= ======== ====== ======== ===============

Cells are those added, moved and resized, against the goal of 300, and the
mutants are drawn from the patched RTL. Coverage of the patched RTL is
100% of lines and branches at ``pgp_buf-eco1`` and 99.5% and 99.3% at the
top. Both ECO netlists are equivalent to the patched RTL (eqcheck, exit 0).
The own checks on revision B pass but ``check_targets``, on the same two
rows as revision A::

    pgp_top  core_clk  slow  33931  377.8  396.4  417.7  39.9  30.0  FAIL
    core_clk      15      15   2205   2261.8   2311      4.69      1.0   FAIL

Flat timing across revision B's hierarchy gives +11.6 ps setup at SS and
+6.5 ps hold at FF in the functional mode.

Hand-off and bad cases
======================

``make handoff`` wrote the views of both revisions, and every stand-alone
SDC was read back with the same endpoints, timed ports and worst slack as
the project's own constraints. ``make check-cases`` saw every own check,
the hand-off check included, fail on its bad case.

``make eco-tb-cases`` passed on the correct patched RTL and on the STALL
case, whose faulty copy fails the registers run. Its two allocator cases
stopped on their own guard against stale copies::

    eco-tb-case-lane_order: pgp_allocator.sv differs from the patched file in 8 lines, not 2

Their faulty copies were made before commit 3ece1ac changed the arming of
the allocator's checks, so each differed from the patched file in that
change as well as in its fault. The new arming was applied to both copies
after the release, and both cases then failed the skewed run as they must
(``make eco-tb-case-lane_order eco-tb-case-flush_precedence`` in the
working checkout, on the same patched RTL).

Not run
=======

The sign-off runs were made without ``--release``. The lane FIFO and line
picker of revision A arm their assertions from their own reset registers,
as the allocator of revision B did before commit 3ece1ac. None of them fired
from 100 random starts, and they were not changed in the frozen RTL.
