.. ============================================================================
.. 2026-12-23-release-1.0.rst : release 1.0, both revisions
.. ============================================================================

=====================================
Run record: release 1.0
=====================================

Run
===

Release 1.0 is commit 7e25237. A clean clone of it was laid beside the
specification's lock, with an empty build folder, and the commands below
were run in order, with nothing else judged on the machine.

==================================================== ==========================
Command                                              Started
==================================================== ==========================
``make signoff THREADS=8 SIGNOFF_FLAGS=--record``    2026-12-23 20:37
``make handoff THREADS=8``                           after it
``make check-cases THREADS=4``                       after it
``make eco-tb-cases THREADS=4``                      after it
==================================================== ==========================

``make signoff`` built every level from its sources (synthesis to GDS in
about 7 minutes), ran the whole sign-off of ``pgp_dim``, ``pgp_buf`` and
``pgp_top``, the own checks and the floorplan check, then ``make
signoff-revb``: both ECOs, the whole sign-off of ``pgp_buf-eco1`` and
``pgp_top-revb``, and the own checks on revision B.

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

The whole runs of revision B were still going when this record was first written.

Not run
=======

The sign-off runs were made without ``--release``. The lane FIFO and line
picker of revision A arm their assertions from their own reset registers,
as the allocator did before commit 3ece1ac. That commit changes only the
arming of revision B's allocator checks, after this run, and leaves the
synthesized netlist of revision B the same byte for byte. Its sign-off
bench was therefore not run again in this release.
