.. ============================================================================
.. 2026-12-24-clock-trim.rst : post-route clock trim at the top
.. ============================================================================

=================================================
Positano-GP slice: run record, clock trim
=================================================

.. sectnum::

Cause
=====

After the third attempt of the clock structure ("Positano-GP slice: run
record, clock structure"), the hierarchy's skew at SS stood at 39.8 ps
against 30 ps. The top's branch delays were set on placement estimates,
which extraction moved by up to 10 ps, and ``pgp_buf``'s own spread of
25.7 ps left little room for the other branches. A script of arrivals at
every register of the routed top (SPEF, SS) gave the picture below for the
eight-chain build of release 1.0.

================= ============================== =====================
Group             Registers at SS, ps            Leaves
================= ============================== =====================
``u_buf``         384.5 to 410.2 (pin 108.0)     1, one pin
``u_dim0``        405.7 to 417.5 (pin 235.1)     1, one pin
``u_dim1..3``     392.3 to 409.8                 1 each
top registers     377.7 to 396.4                 92
================= ============================== =====================

The top's own registers sit on 92 leaf buffers of about 50 registers, and
each leaf spreads only 2 to 3 ps. The early registers (377.7 to 383 ps)
are almost all in ``u_line_output``. So a change at the leaves alone can
place every group inside the window that ``u_buf``'s own range sets,
without touching the trunk or the partitions.

Fourth attempt: trim after routing
==================================

Every leaf is a BUFx12f in SLVT. Swapping it for the LVT or RVT cell of the
same footprint delays its registers without moving a wire. Timed on the
extracted top, the swaps gave the delays below.

===================================== =========== ===========
Leaf                                  SLVT to LVT SLVT to RVT
===================================== =========== ===========
leaf of about 50 top registers        +5.5 ps     +14.4 ps
leaf of one partition pin (``u_buf``) +2.4 ps     +6.9 ps
===================================== =========== ===========

The trim (``flow/stages/clock_trim.tcl``) runs at the end of detailed
routing at the top. It extracts the routed layout, times each leaf's
registers at each threshold (a partition's as its pin's arrival plus the
range of its own clock report), and picks the window of least spread in
which every leaf has a threshold. Each leaf then takes its least delayed
threshold that fits. A first version swapped the earliest leaf one step at
a time while the spread fell, and stopped at 31.1 ps on the nine-chain
build, because delaying ``u_buf`` by one step needed several top leaves to
move two steps first. The swaps are taken back if setup at SS falls below
10 ps or hold at FF below 5 ps (or below what it was before).

The trim was run on three builds, with the results below (the flow's own
clock report after fill and extraction).

=============================================== ======= ======= ======= =====
Build                                           Before  After   Swaps   Setup
                                                                        / hold
=============================================== ======= ======= ======= =====
eight chains (commit c4f1aab)                   39.8 ps 26.2 ps 77      +74.8
                                                                        / +10.6
nine chains, scratch, before the SRAM leaf fix  35.7 ps 28.7 ps 31      +56.5
                                                                        / +14.7
nine chains with the SRAM leaf fix              30.0 ps 26.6 ps 16      +78.4
(commit b48f4c5)                                                        / +12.3
=============================================== ======= ======= ======= =====

In each build the spread after the trim comes within 0.5 ps of
``u_buf``'s own spread (25.7, 28.2 and 26.6 ps), which bounds it. The top's own setup and
hold moved by at most 2 ps.

Findings on the way
===================

SRAM clock on a false leaf
--------------------------

On the nine-chain build ``pgp_buf``'s clock report showed the SRAM of bank
5 clocked at 113.9 ps, against 286 to 293 ps for the others. The clock tree
stage hangs each SRAM on a copy of the nearest leaf that clocks a register
behind no clock gate. A buffer one level below the root, which clocks only
the line picker's clock gate, passed that test, because the gate is a
sequential cell with a CLK pin. A leaf must now clock a register, not a
clock gate (commit 1912223). The eight-chain build picks the same leaves
as before, and its DEFs are unchanged. With the fix, ``pgp_buf``'s own
spread on the nine-chain build fell from 28.2 to 26.6 ps.

Flat hold at the tuple inputs
-----------------------------

The own flat timing check then failed on the nine-chain build with the fix:
hold at FF of -1.2 ps from ``tin_data[133]`` into
``u_tuple_input.lane_tuple[133]``. The input budgets count from the mean
clock arrival, which the sign-off helper takes from a register near the
mean. At the top with the partitions' views that register is one of the
top's own, and in flat timing it is one of all 33,911, here a splitter
register of ``u_dim3``. On this build the flat reference lay about 11 ps
ahead of the top's at FF, so the top's hold repair left the inputs about
11 ps short in the flat view (own hold +9.6 ps, flat -1.2 ps). The trim
itself moved the flat figure by 2 ps on the eight-chain build (+3.4 to
+1.4 ps).

The tuple inputs now get a second hold repair at the clock tree and global
route stages, against a minimum input delay of -6 ps in place of the
constraints' 0 (commit 8d4f816). Flat hold at FF then read +6.8 ps, for
2,452 input hold buffers against 2,132.

Channel straps, and a trim of pgp_buf
-------------------------------------

A whole run of ``make signoff`` on commit b48f4c5 (which had the trim at
the top only) gave SIGNOFF PASS at ``pgp_dim`` and SIGNOFF FAIL at
``pgp_buf`` on its ir group alone::

    FAIL  ir           1 of 2 items passed, 1134 s
            fail drop/VSS: 1.0179 % (at most 1), 7.12 mV at rebuffer12283 (118.206, 3.24)

The worst node lay at the west end of the channel rows between SRAMs 4
and 5, whose VSS rails ran 5.3 um past their last strap. The grid now gives
every channel row end a strap of each supply within 1 um (commit a835072,
"Power grid" in the floorplan document). The run was stopped after
``pgp_buf`` and its figures were not recorded.

With the new grid, ``pgp_buf`` came out of the same flow with a spread of
33.3 ps at SS, over its bound of 30 ps, so the trim now runs in ``pgp_buf``
too. There it swapped 656 of its 1,090 leaf buffers and took the spread to
23.1 ps, while hold at FF fell from 9.3 to 5.6 ps and setup at SS from
30.1 to 28.9 ps. At the top the earliest branches were then 16.7 ps ahead
of the window, more than a leaf's slowest threshold gives, and the trim at
the leaves alone stopped at 31.1 ps. The top now trims the buffers one
level above its leaves first (12 groups, 10 swaps, 46.6 to 29.7 ps) and its
leaves after them (99 groups, 14 swaps, 29.7 to 23.5 ps), commit 1056107.

Results
=======

The table below compares release 1.0 with the build of commit 1056107
(flow figures after fill and extraction, own clock reports; sign-off's
figures are in the runs table).

========================= ================= =================
Figure                    Release 1.0       Commit 1056107
                          (6e4ca20)
========================= ================= =================
pgp_dim skew SS / FF      11.8 / 13.2 ps    11.8 / 13.2 ps
pgp_buf skew SS / FF      25.7 / 27.0 ps    23.1 / 28.1 ps
pgp_buf insertion SS mean 285.7 ps          279.0 ps
Hierarchy skew SS / FF    39.8 / 27.2 ps    23.5 / 30.4 ps
Hierarchy insertion SS    396.2 ps          383.6 ps
Hold buffers dim/buf/top  263 / 4,108 /     263 / 4,088 /
                          4,139             3,384
Cells dim / buf / top     10,641 / 61,555 / 10,641 / 62,291 /
                          20,255            19,542
Setup SS dim / buf / top  +34.0 / +19.3 /   +34.0 / +28.9 /
                          +75.7 ps          +96.8 ps
Hold FF dim / buf / top   +12.8 / +8.4 /    +12.8 / +5.6 /
                          +10.5 ps          +14.5 ps
Flat setup SS / hold FF   +31.2 / +3.4 ps   +28.9 / +5.6 ps
Sign-off hold dim/buf/top +12.7 / +7.9 /    +12.7 / +4.3 /
                          +10.7 ps          +14.1 ps
Clock power dim/buf/top   1.23 / 6.45 /     1.23 / 5.89 /
(sign-off, TT)            3.05 mW           3.01 mW
SLVT share dim/buf/top    2.5 / 5.3 / 3.0%  2.5 / 4.7 / 5.0%
========================= ================= =================

Every level now meets 30 ps at SS, inside itself and over the hierarchy.
Skew at FF has no target. The trims are made at SS, and the slower
thresholds spread more at FF, so the hierarchy's skew at FF rose to 30.4
ps.

Not run
=======

The trim's variants were judged on the flow's figures. Sign-off ran on the
chosen build alone (runs table).
