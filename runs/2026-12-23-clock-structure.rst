.. ============================================================================
.. 2026-12-23-clock-structure.rst : clock trees designed per level
.. ============================================================================

=================================================
Positano-GP slice: run record, clock structure
=================================================

.. sectnum::

Starting point
==============

The landed layouts (runs R5 to R7, signed off in W4 to W6) had trees built
by the tree builder from each clock pin with a skew setting of 30 ps and
three LVT buffer sizes. Their clock reports gave the figures below, with the
registers of a partition counted at their pin's arrival plus their own
arrivals.

======== ===================== ===================== ============ ======
Level    SS min/mean/max, ps   FF min/mean/max, ps   Skew SS/FF   Hold
                                                                  buffers
======== ===================== ===================== ============ ======
pgp_dim  206.1 / 213.1 / 221.9 117.9 / 123.6 / 127.8 15.8 / 9.9   239
pgp_buf  369.2 / 389.1 / 412.4 210.3 / 222.9 / 236.9 43.2 / 26.6  4,032
pgp_top  474.0 / 515.8 / 558.9 277.0 / 304.2 / 327.5 84.9 / 50.5  2,570
======== ===================== ===================== ============ ======

The top row is the whole hierarchy. The top reached ``u_buf``'s pin at
146.5 ps and the dimension partitions' pins at 277 to 287 ps, so the
dimension partitions' registers (483 to 509 ps) were clocked ahead of most
of ``u_buf``'s (516 to 559 ps).

Cause inside pgp_buf
====================

A script of arrivals at every register of the routed ``pgp_buf`` (SPEF, SS)
split the 43.2 ps into its parts. The wire from a leaf buffer to its
registers added at most 11 ps. The leaf buffers' inputs spread over 40 ps
(324.7 to 364.2 ps), and their own delays over 21 to 45 ps, because the
tree builder mixed BUFx4, BUFx8 and BUFx12 at the leaves with 2 to 64 loads
each. The clock gates of the lane FIFO entries and of the banks' staging
words stood where placement had left them, beside their enable logic and up
to 65 um from their 128 to 136 registers, so every gated branch carried a
long wire behind its gate.

Comparing the arrivals of the clock-tree stage (placement estimate) with
the extracted ones showed where routing adds skew. The mean moved by -9.9 ps
with a deviation of 2.9 ps, but whole gated branches moved by up to -18 ps.
These were branches whose registers are spread widely (the staging words of
bank 4 from x = 75 to 172 um), whose long wires the estimate prices high.

Attempts inside pgp_buf
=======================

Each variant below ran from the same placement through the tree, global and
detailed routing, fill and extraction, in a scratch folder, with the
project's clock report at SS. One change was added at a time.

==== =========================================================== ======== ======
Run  Tree                                                        Mean, ps Skew, ps
==== =========================================================== ======== ======
e0   landed settings (reproduced R6)                             389.1    43.2
e1   clock gates moved to the centre of their loads              329.1    45.4
e2   e1 and SLVT buffers in four sizes                           290.4    41.1
e3   e2 and a double-width rule on every tree level              290.3    36.0
e5   e2 and a tree skew setting of 10 ps                         304.5    34.2
e9   e3, e5 and one buffer pair (BUFx12f, BUFx16f), BUFx12f at   284.5    34.4
     every leaf
e14  e9 with the tree builder's own width rule                   285.7    25.7
==== =========================================================== ======== ======

The routed tree of e9 was also handed to the router's tree repair, once with
its default judgement and once judged by skew alone. Both rounds were undone
by the repair itself, because they left the worst slack or the skew no
better. e14 is the structure that the flow now builds in every level:

- the clock gates are moved to the centre of their registers before the
  tree is built, so a gated branch starts where its loads are,
- one SLVT pair (BUFx12f, BUFx16f) builds every level, and every leaf is a
  BUFx12f, so leaf delays differ only by load (21 to 45 ps spread before)
- the tree is built to 10 ps, because routing adds about 15 ps to the
  estimate and the bound is 30 ps at SS,
- the SRAM clocks stay on copies of ungated leaves, as before.

Attempts at the top
===================

The top's tree builder knows each partition only by its view's
``max_clock_tree_path`` (270 to 293 ps for ``pgp_buf`` at SS), while the
partition's own report gives its registers at 276.5 to 302.2 ps. Three
attempts were made to clock the whole hierarchy together.

==== ================================================================ ======= ========
Run  Top tree                                                         Skew SS Skew FF
==== ================================================================ ======= ========
A    tree builder alone, with the new partition trees                 56.2    38.1
B    each branch from the clock port delayed at its root by BUFx2     39.8    27.2
     (SLVT) cells until the range of its registers, the partitions'
     taken from their own clock reports, is centred with the latest
     branch; a buffer that overshoots is taken out again; timed on
     the placement estimate
C    B, then the same balance again on the global-route estimate       56.6    38.5
==== ================================================================ ======= ========

In A the top's own registers were clocked at 355 to 375 ps and ``u_buf``'s
at 386 to 412 ps. B delays the branch that holds the top's registers and the
dimension partitions by one buffer, after which the top's registers start
at 377.7 ps and the dimension partitions lie at 392 to 418 ps. A first
version of B with BUFx4 (LVT) delay cells overshot by 16 ps and gave 55.3 ps.
In C the global-route estimate judged the ``u_buf`` branch early and delayed
it, which extraction then showed late (406 to 432 ps), so C was dropped.
B is the flow's stage (``flow/stages/clock_balance.tcl``, called from the
clock tree stage at the top).

Results
=======

The table below compares the landed build with the build of commit 6e4ca20
(flow figures after fill and extraction, own clock reports). Setup and hold
are the flow's worst slack at SS and FF. Cells are the standard cells
without taps and fill.

========================= ================= =================
Figure                    Before (R5 to R7) After (6e4ca20)
========================= ================= =================
pgp_dim skew SS / FF      15.8 / 9.9 ps     11.8 / 13.2 ps
pgp_dim insertion SS mean 213.1 ps          175.8 ps
pgp_buf skew SS / FF      43.2 / 26.6 ps    25.7 / 27.0 ps
pgp_buf insertion SS mean 389.1 ps          285.7 ps
Hierarchy skew SS / FF    84.9 / 50.5 ps    39.8 / 27.2 ps
Hierarchy insertion SS    515.8 ps          396.2 ps
Hold buffers dim/buf/top  239 / 4,032 /     263 / 4,108 /
                          2,570             4,139
Cells dim / buf / top     10,684 / 61,382 / 10,641 / 61,555 /
                          18,753            20,255
Setup SS dim / buf / top  +25.4 / +30.5 /   +34.0 / +19.3 /
                          +78.0 ps          +75.7 ps
Hold FF dim / buf / top   +14.9 / +8.4 /    +12.8 / +8.4 /
                          +11.5 ps          +10.5 ps
SLVT share dim/buf/top    0.1 / 2.3 / 2.7%  2.5 / 5.3 / 3.0%
========================= ================= =================

The clock power of sign-off's workload at TT rose from 1.03, 4.74 and
2.68 mW (runs W4 to W6) to 1.23, 6.45 and 3.05 mW (W7, W10 and W9) at
``pgp_dim``, ``pgp_buf`` and the top. The SLVT buffers leak more, and
``pgp_buf``'s tree has 1,557 buffers against 1,297. Sign-off's slack of the
new build is +42.2 / +12.7 ps (setup / hold) at ``pgp_dim``, +23.1 / +7.9 ps
at ``pgp_buf`` and +75.9 / +10.7 ps at the top, against +31.5 / +14.6,
+38.0 / +7.7 and +87.5 / +11.2 ps before. Flat across the hierarchy, the
functional mode reads +31.2 ps of setup at SS and +3.4 ps of hold at FF
(+25.4 and +8.4 ps before).

Both partitions now meet the bound of 30 ps inside themselves at SS. The
hierarchy does not: 39.8 ps at SS, best of the three attempts. What limits
it is ``pgp_buf``'s own spread of 25.7 ps, which leaves 4 ps for the
alignment of every other branch, and the top's branch delays, which are set
on placement-estimated arrivals that extraction moves by up to about 10 ps.
A balance on the extracted, routed top (delay cells on the branch roots as
an ECO after detailed routing) is the next step that would address the
second cause.

The hold buffers did not fall. Inside ``pgp_buf`` 1,715 of them stand
between AND2 gates and register D pins and 1,230 on scan shift paths, and
their count follows the hold margin more than skew: a trial with a
margin of 4 ps in place of 8 ps gave 3,913 with hold at FF +7.4 ps. At the
top they rose by 1,569, almost all on the ``tin_*`` inputs (2,743 against
2,144). The input budgets count from the mean clock arrival that the
constraints take from the top's view, 245.5 ps at FF in this build, and the
top's registers, no longer early against the partitions, are now clocked at
about 263 ps at FF, so every input path needs about 20 ps more delay than
its port buffer gives. Clocking the input column from an earlier branch
would remove most of them, at the price of skew on purpose at the top.

Not run
=======

The variants e1 to e14 and A to C were judged on the flow's figures only.
Sign-off ran on the chosen build alone (runs table, W7 to W10 and G7).
