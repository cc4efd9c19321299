.. ============================================================================
.. 2026-12-24-release-1.2.rst : release 1.2, revisions A, A1 and B
.. ============================================================================

=====================================
Run record: release 1.2
=====================================

.. sectnum::

Run
===

Release 1.2 was judged in one clean clone of commit cba10c9, laid beside
the specification's lock, with an empty build folder, by
``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``, started
at 16:14 on 2026-12-24. The layouts ran at 8 threads, as every earlier
build, and the sign-off runs at 12 cores. No other sign-off run shared the
machine. The revision B and A1 testbench cases and the hand-off views of
revision A1 ran in the working checkout beside it.

Every DEF of the release equals the one of the scratch builds of the same
files byte for byte: run R14 for revision A, and runs X9 and X10 for ECO 1
and revision A1.

Revision A
==========

The verdicts and key figures of revision A are given in the table below.

======== ============ ========= ======== ====== ======== ====== ===============
Level    Verdict      Setup SS  Hold     IR     Power    Clock  Mutants (ctrl)
======== ============ ========= ======== ====== ======== ====== ===============
pgp_dim  SIGNOFF PASS +63.3 ps  +14.2 ps 0.50%  4.28 mW  1.19   28/30 (19/20)
pgp_buf  SIGNOFF PASS +27.9 ps  +4.7 ps  0.49%  78.8 mW  6.15   29/30 (20/20)
pgp_top  SIGNOFF PASS +61.3 ps  +11.0 ps 1.62%  108.6 mW 3.07   29/30 (18/20)
======== ============ ========= ======== ====== ======== ====== ===============

Power is that of the sign-off workload at TT, and the clock column gives
its clock power in mW (1.23, 5.89 and 3.01 mW in release 1.1). Every own
check passes, the target check included::

    pgp_dim  core_clk  slow        2810    173.2    177.2    183.4     10.3   30.0
    pgp_buf  core_clk  slow       18614    279.3    284.6    300.6     21.4   30.0
    pgp_top  core_clk  slow       34219    382.4    389.1    403.8     21.4   30.0
    core_clk      15      15   2281   2281.0   2281      0.00      1.0

Flat timing across the hierarchy gives +18.6 ps setup at SS and +4.2 ps
hold at FF in the functional mode. The floorplan check passes on every
placed and routed DEF, and fails on its bad cases as it must.

The worst setup paths at SS now end in the tuple input at the top
(``tin_valid`` to ``tin_ready``, +61.3 ps), inside the allocator in
``pgp_buf`` (``slot_q`` to ``choice_row_q``, +27.9 ps) and in the search
lanes of ``pgp_dim`` (+63.3 ps). The worst hold paths at FF are scan links
from one flop's output straight to the next flop's scan input in
``pgp_buf`` and the top, and the inputs ``rst_n`` and ``spl_wdata`` in
``pgp_dim``. The three worst of each are listed in the excerpts in
``runs/signoff/``.

Revision A1
===========

``make signoff-reva1``, called by ``make signoff``, built ECO 1 and
revision A1, proved the A1 netlist equivalent to the A1 RTL, and ran the
whole sign-off of ``signoff/pgp_top-reva1.toml``, with the partitions of
revision A, whose runs W26 and W27 its levels group takes. The verdict and
key figures are given in the table below.

============== ============ ===== ========= ======== ====== ======== ===============
Level          Verdict      Cells Setup SS  Hold     IR     Power    Mutants (ctrl)
============== ============ ===== ========= ======== ====== ======== ===============
pgp_top-reva1  SIGNOFF PASS 0     +56.7 ps  +11.0 ps 1.62%  108.6 mW 29/30 (18/20)
============== ============ ===== ========= ======== ====== ======== ===============

The frozen check passed 10 of 10 items with ``base_layers``, ports, pins,
pin order, outline and clock tree kept and no exception, and V7 to M9
unchanged. Coverage of the A1 RTL is 99.46% of lines and 99.25% of
branches, and the bench measures 2.77 tuples a cycle. The worst setup path
at SS is ``tin_valid`` to ``tin_ready``, which the tap buffer on
``tin_valid`` loads (4.6 ps less than in revision A). Every own check on
revision A1 passes, with +18.6 ps setup at SS and +5.6 ps hold at FF over
the hierarchy.

Revision B
==========

``make signoff-revb`` then ran the whole sign-off of both configurations
of revision B. ``pgp_buf-eco1`` is ECO 1 on the spare base, and
``pgp_top-revb`` is the top of revision A1 read with ECO 1's ``pgp_buf``,
whose levels group takes W30 and W26. The verdicts and key figures are
given in the table below.

============= ============ ===== ========= ======== ====== ======== ===============
Level         Verdict      Cells Setup SS  Hold     IR     Power    Mutants (ctrl)
============= ============ ===== ========= ======== ====== ======== ===============
pgp_buf-eco1  SIGNOFF PASS 263   +24.2 ps  +4.7 ps  0.49%  78.7 mW  29/30 (20/20)
pgp_top-revb  SIGNOFF PASS 0     +56.7 ps  +11.0 ps 1.61%  108.4 mW 29/30 (18/20)
============= ============ ===== ========= ======== ====== ======== ===============

Both bench figures are 2.74 tuples a cycle, and coverage of the patched RTL
is 100% of lines at ``pgp_buf-eco1`` and 99.47% at ``pgp_top-revb``. Every
own check on revision B passes, the target check included (skew 21.4 ps in
``pgp_buf`` and over the hierarchy, 15 core chains of 2,281 to 2,283 flops,
0.09% apart, SLVT 5.1% in ``pgp_buf``). Flat timing gives +12.5 ps setup
at SS and +5.7 ps hold at FF in the functional mode. ``make signoff``
ended with exit 0 at 18:58.

Release bars
============

The ``--release`` runs followed this record on the same layouts, one at a
time, in the same clone after it took the committed record, at 12 cores.
Their verdicts are given in the table below.

============== ===== ============================================
Configuration  Run   Verdict
============== ===== ============================================
pgp_dim        W32   SIGNOFF PASS, 28 checks passed, record included
pgp_buf        W33   SIGNOFF PASS, 29 checks passed, record included
pgp_top        W34   SIGNOFF PASS, 30 checks passed, record included
pgp_top-reva1  W35   SIGNOFF PASS, 31 checks passed, record included
pgp_buf-eco1   W36   SIGNOFF PASS, 30 checks passed, record included
pgp_top-revb   W37   SIGNOFF PASS, 31 checks passed, record included
============== ===== ============================================

Open items kept
===============

The hold margin of ``pgp_buf`` is +4.7 ps at sign-off (+4.3 ps in release
1.1), beside the 8 ps of hold uncertainty that it is measured against.
Skew at FF, which has no target, is 28.7 ps in ``pgp_buf`` and 31.0 ps over
the hierarchy (28.1 and 30.4 ps in release 1.1).

The top holds 5,029 hold buffers (3,384 in release 1.1). Counted by the
register that each chain of hold buffers ends at, the counts are given in
the table below.

======================================== ============= =============
Endpoints                                Release 1.1   Release 1.2
======================================== ============= =============
tuple input, from the ``tin_*`` inputs   2,426         2,576
join, from the dimension partitions      187           1,046
line output                              465           767
register block                           81            224
======================================== ============= =============

Most of the rise came in one hold pass of the route stage, which padded
142 endpoints with 2,295 buffers (1,034 on 14 endpoints in release 1.1),
after a sizing pass had resized 779 cells, 349 of them to faster
thresholds. The clock-to-output of the partitions' fast views moved by up
to 20 ps in ``pgp_dim`` and 44 ps in ``pgp_buf`` on single pins with the
spare base, their means by less than 8 ps. Why each of those endpoints took
about 16 buffers was not traced.

Not run
=======

``make handoff`` is not part of ``make signoff``. It ran in the release
clone after it (run H3) and wrote the views of revisions A, A1 and B, and
each of the 18 stand-alone SDC files (three levels, two modes, three
revisions) read back with the same endpoints, timed ports and slack. The
faulty testbench cases ran in the working checkout on the committed files
of this release, not in the release clone. CI does not run them.
