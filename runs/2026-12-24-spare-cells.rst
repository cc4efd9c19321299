.. ============================================================================
.. 2026-12-24-spare-cells.rst : revision A rebuilt with spare cells
.. ============================================================================

=================================================
Run record: spare cells in revision A
=================================================

.. sectnum::

Cause
=====

The second late change is to be made in metal alone on revision A's top
(revision A1), and a metal-only change can use only cells that are already
in the base layers. Release 1.1 had no spare cells at any level, and its
top had no free cell near the tuple input or the register block.

Change
======

``flow/stages/spares.tcl`` now places spare groups after global placement
and before the scan stitch, as "Spare cells" in the floorplan document
describes: 13 groups in ``pgp_dim``, 78 in ``pgp_buf`` and 24 in the top,
16 cells each with their tie cells. The detailed placement stage fixes
them, and the clock tree stage checks that every spare flop sits on an
ungated ``core_clk`` leaf before it holds them. Every level was then rebuilt
from its floorplan (``make final THREADS=8``), because the settings that
every stage reads changed. The RTL and the constraints did not change.
The stages logged the lines below.

.. code-block:: text

   spares: 13 groups (1 for regions) in 1 regions, 208 cells, 26 flops, 39 tie nets, 25.4 um2
   spares: 78 groups (10 for regions) in 10 regions, 1248 cells, 156 flops, 234 tie nets, 152.4 um2
   spares: 24 groups (7 for regions) in 8 regions, 384 cells, 48 flops, 72 tie nets, 46.9 um2
   spares: 26 flops on ungated core_clk leaves
   spares: 156 flops on ungated core_clk leaves
   spares: 48 flops on ungated core_clk leaves

A first build cut the rows only at their own ends, so that a channel
between two dimension partitions and the join band beside it formed one
region. The group that each such region was given then went to its
heaviest bin in the join band, and the channels above ``u_dim1`` and
``u_dim2`` had no spares. The rows are now cut at every x where some row
ends, which makes the channels regions of their own.

Results
=======

The table below compares the release 1.1 build with the build with spares.
Timing is the flow's, after fill and extraction, and skew and insertion
delay come from the levels' own clock reports. The top's figures count the
partitions' registers.

=============================== ================= =================
Figure                          Release 1.1       With spares
=============================== ================= =================
Cells dim / buf / top           10,641 / 62,291 / 10,857 / 64,332 /
                                19,542            21,548
Spare cells dim / buf / top     0                 208 / 1,248 / 384
Placed utilization dim / buf /  52.04 / 47.27 /   52.75 / 47.60 /
top, %                          84.92             84.98
Routed utilization, %           54.17 / 48.82 /   55.06 / 49.30 /
                                85.33             85.59
Setup SS dim / buf / top, ps    +34.0 / +28.9 /   +49.3 / +18.6 /
                                +96.8             +59.6
Hold SS dim / buf / top, ps     +36.1 / +26.6 /   +46.0 / +24.1 /
                                +46.9             +39.2
Setup FF dim / buf / top, ps    +378.7 / +225.4 / +385.6 / +229.1 /
                                +224.8            +214.8
Hold FF dim / buf / top, ps     +12.8 / +5.6 /    +12.4 / +5.6 /
                                +14.5             +11.7
Flat setup SS / hold FF, ps     +28.9 / +5.6      +18.6 / +4.2
Skew SS dim / buf / top, ps     11.8 / 23.1 /     10.3 / 21.4 /
                                23.5              21.4
Skew FF dim / buf / top, ps     13.2 / 28.1 /     13.0 / 28.7 /
                                30.4              31.0
Insertion SS dim / buf / top,   175.8 / 279.0 /   177.2 / 284.6 /
mean, ps                        383.6             389.1
Insertion FF dim / buf / top,   110.2 / 183.6 /   111.3 / 189.0 /
mean, ps                        253.1             258.3
Hold buffers dim / buf / top    263 / 4,088 /     265 / 4,848 /
                                3,384             5,029
Chains of pgp_dim               1,740 / 1,044     1,756 / 1,054
Chains of pgp_buf               2,050 to 2,051    2,068 to 2,069
Top core chains, spread         2,253 to 2,261,   2,281 each,
                                0.35%             0.00%
SLVT share dim / buf / top      2.5 / 4.7 / 5.0%  2.1 / 4.9 / 4.0%
=============================== ================= =================

Every target still holds: skew at SS is at most 21.4 ps at each level and
over the hierarchy against 30 ps, the 15 core chains are equal, the SLVT
share is at most 4.9% against 28%, and placed utilization stays under each
ceiling (``pgp_dim`` 52.75% against 53%). The chain plan needed no change,
because each top chain still holds its partition chains below the common
length (the longest pair of dimension chains has 2,108 flops), and the
top's own flops fill every chain to 2,281.

The worst setup path of ``pgp_buf`` stays inside the allocator
(``u_allocator.slot_q[0][1]`` to ``u_allocator.choice_row_q[0]``) and lost
10.3 ps. The allocator is weighted as control logic, and 34 of the 78
groups lie nearest to its registers. The flat setup at SS follows it, from
+28.9 to +18.6 ps. Hold buffers rose by 760 in ``pgp_buf`` (own logic 2,724,
shift paths 1,831) and by 1,645 at the top, where the 5_2_grt repair added
1,127 at partition pins and 1,192 in its own logic. The top's count has
moved with each ``pgp_buf`` layout before (3,384 to 4,906), and the cause of
this rise was not traced.

The spare map (``scripts/spare_map.py``) found every spare of the placement
in the routed layout and netlist of its level, at the same place and with
the same cell, and no tie net with more than 8 loads. Within 20 um of the
tuple input's control registers lie 102 spare cells (12 flops, 6 of each
buffer), and within 20 um of the register block 161.

Checks
======

The own checks ran on the new layouts, with the results below.

========================================= ======================================
Check                                     Result
========================================= ======================================
``make check-floorplan``                  PASS at every level, placed and
                                          routed; both bad cases fail
``make checks`` (chains, scan shift, X    PASS; flat func +18.6 / +4.2 ps,
reset, flat timing, targets)              flat shift +654.3 / +4.2 ps
``make eq-placed-pgp_dim``                EQUIVALENT (exit 0, 5 s)
``make eq-placed-pgp_buf``                EQUIVALENT (exit 0, 15 s)
sign-off ``--only equiv,rtl``, pgp_dim    PASS: equiv 5 of 5, rtl 5 of 5 on the
                                          routed DEF with its 26 spare flops
``scripts/spare_map.py`` on a DEF with a  fails with 3 faults, as it must
moved and a renamed spare
========================================= ======================================

The layouts were built once more after a change of a comment in the
kit settings, which every stage reads. The ``pgp_dim`` DEF came out equal
byte for byte, every figure of the table above came out the same at every
level, and the floorplan and target checks passed again on that build.

The equivalence checks accept the spare flops. Their D is tied low and
their only load is the next scan input, so with ``scan_en`` held at 0 they
drive no compared output, and the checks leave them free.

Sign-off
========

One whole sign-off run of each level was made on these layouts (commit
2002ccb, runs W23 to W25), without ``--record``. Every check passed at
every level except the comparison with the figures that release 1.1
recorded in ``runs/signoff.csv``, and the top's check of the levels below
it, which reads ``pgp_dim``'s verdict. The record check failed on the lines
below, where each figure moved more than the record allows.

.. code-block:: text

   pgp_dim  fail setup_slack_ns: 0.063258, recorded as 0.04216 (within 0.0178)
   pgp_top  fail cell_area_um2: 3036.6, recorded as 2830.8 (within 56.6)
   pgp_top  fail setup_slack_ns: 0.061289, recorded as 0.10297 (within 0.0178)
   pgp_top  fail pgp_dim: build/signoff/pgp_dim/report.json says FAIL

The spares and the added hold buffers account for the top's cell area. A
new record is written by the release run of the spare base, so these
layouts are not yet signed off. The sign-off figures are given in the table
below.

============ ========= ========= ========= ========== ======== ===============
Level        Setup SS  Hold      IR drop   Power      Mutants  Verdict
============ ========= ========= ========= ========== ======== ===============
``pgp_dim``  +63.3 ps  +14.2 ps  0.50%     4.28 mW    28 of 30 FAIL, record
``pgp_buf``  +27.9 ps  +4.7 ps   0.49%     78.8 mW    29 of 30 PASS
``pgp_top``  +61.3 ps  +11.0 ps  1.62%     108.6 mW   29 of 30 FAIL, record and
                                                               levels
============ ========= ========= ========= ========== ======== ===============

Not run
=======

The bad cases of the own checks (``make check-cases``) and the ECOs of
revision B on the new base were not run on these layouts. The cause of the
top's 1,645 added hold buffers was not traced. Its route stage padded 142
failing hold endpoints with 2,295 buffers in one repair pass, against 1,034
in release 1.1.
