.. ============================================================================
.. 2026-12-24-release-1.1.rst : release 1.1, both revisions
.. ============================================================================

=====================================
Run record: release 1.1
=====================================

Run
===

Release 1.1 was judged in one clean clone of commit 1056107, laid beside
the specification's lock, with an empty build folder, by
``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, started at 02:41 on
2026-12-24. No other sign-off run shared the machine. A CI dry run in
another clone and the bad cases in a scratch checkout of the same flow
files ran beside it.

Two earlier calls led to this one, both in a clean clone of commit
b48f4c5. The first, with ``SIGNOFF_FLAGS="--record --release"``, ran no
sign-off, because the command refuses the two together::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The second, with ``--record``, gave SIGNOFF PASS at ``pgp_dim`` (W16) and
SIGNOFF FAIL at ``pgp_buf`` on its IR drop alone (W17), and was stopped
("Run record: clock trim").

Revision A
==========

``make signoff`` built every level from its sources, in the same DEFs as a
scratch build of the same files (each compared equal), and ran the whole
sign-off of each level. The verdicts and key figures are given in the
table below.

======== ================ ========= ======== ====== ======== ===============
Level    Verdict          Setup SS  Hold     IR     Power    Mutants (ctrl)
======== ================ ========= ======== ====== ======== ===============
pgp_dim  SIGNOFF PASS     +42.2 ps  +12.7 ps 0.44%  4.26 mW  28/30 (19/20)
pgp_buf  SIGNOFF PASS     +34.8 ps  +4.3 ps  0.36%  78.2 mW  29/30 (20/20)
pgp_top  SIGNOFF PASS     +103.0 ps +14.1 ps 1.60%  107.5 mW 29/30 (18/20)
======== ================ ========= ======== ====== ======== ===============

The clock power of the sign-off workload at TT is 1.23, 5.89 and 3.01 mW
at ``pgp_dim``, ``pgp_buf`` and the top, against 1.23, 6.45 and 3.05 mW in
release 1.0.

Every own check passes, the target check included::

    pgp_buf  core_clk  slow       18458    274.1    279.0    297.2     23.1   30.0
    pgp_top  core_clk  slow       33911    377.7    383.6    401.2     23.5   30.0
    core_clk      15      15   2253   2260.5   2261      0.35      1.0

Flat timing across the hierarchy gives +28.9 ps setup at SS and +5.6 ps
hold at FF in the functional mode. The floorplan check passes on every
placed and routed DEF, and fails on its bad cases as it must.

Revision B
==========

``make signoff-revb``, called by ``make signoff``, built both ECOs (the
same DEFs as a scratch build, compared equal), proved both equivalent to
the patched RTL, and ran their whole sign-off. ``pgp_top-revb`` reads
``pgp_buf`` from ECO 1 and ``pgp_dim`` of revision A, whose run W18 its
levels group takes. The verdicts and key figures are given in the table
below.

============= ============ ====== ========= ======== ====== ======== ===============
Level         Verdict      Cells  Setup SS  Hold     IR     Power    Mutants (ctrl)
============= ============ ====== ========= ======== ====== ======== ===============
pgp_buf-eco1  SIGNOFF PASS 164    +23.8 ps  +4.3 ps  0.36%  78.1 mW  29/30 (20/20)
pgp_top-revb  SIGNOFF PASS 49     +93.9 ps  +14.1 ps 1.60%  107.3 mW 29/30 (18/20)
============= ============ ====== ========= ======== ====== ======== ===============

Every own check on revision B passes, the target check included (skew
22.9 ps in ``pgp_buf`` and 23.5 ps over the hierarchy, 15 core chains of
2,261 to 2,263 flops, 0.09% apart). Flat timing gives +11.1 ps setup at SS
and +5.6 ps hold at FF in the functional mode. ``make signoff`` ended with
exit 0 at 05:01.

Not run
=======

No run was made with ``--release``, because that option compares the
figures with ``runs/signoff.csv``, which this run has only now written.
