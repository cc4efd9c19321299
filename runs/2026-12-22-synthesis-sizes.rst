.. ============================================================================
.. 2026-12-22-synthesis-sizes.rst : first synthesis and the corrected sizes
.. ============================================================================

==========================================================
Run record: first synthesis of every level and its sizes
==========================================================

.. sectnum::

Runs
====

Every level was synthesized at the SS corner on 2026-12-22 with RVT, LVT and
SLVT cells allowed, the registers kept under their RTL names, and DFFHQx4 and
DFFLQx4 barred because they have no scan twin. The top was synthesized with
the partitions as black boxes. The figures come from
``build/LEVEL/reports/synth_cells.txt`` and ``synth_results.txt`` (runs S2 to
S7 of the runs table). The report of the buffer partition reads::

    cells            49219
    flops            18394
    buffers          109
    area_um2         19791.3
    wns_ps           -191.7

Result
======

The slice came out at 97,871 cells, against the statement of work's estimate
of about 117,000 placed cells. The counts are given in the table below, with
the synthesis from which the outlines are derived as "after".

=================== ========= ========= ========= ========= =========
Level               Planned   First     After     Flops     SLVT
=================== ========= ========= ========= ========= =========
pgp_dim (each)      21,000    9,377     9,392     2,784     1.7%
pgp_buf             23,000    50,564    49,219    18,394    2.0%
pgp_top, own        10,000    11,103    11,084    4,399     0.3%
Slice               117,000   99,175    97,871    33,929
=================== ========= ========= ========= ========= =========

The dimension partition is less than half its estimate because each tree
level reads its splitters through one multiplexer tree shared by the four
lanes. The buffer partition is twice its estimate, because of its 18,394 flops
(lane FIFOs, whole-line staging, fill state at 6 bits a cell, read-return and
line output registers) and about 20,000 cells of fill lookup and grant logic.

Decision
========

SPLITTERS stays at 63, its largest allowed value. A smaller value would only
take the count further below the estimate, and no logic is added to reach a
size. The planned sizes are corrected in the design specification (section
"Sizes"): about 9,400 cells for ``pgp_dim`` (10,000 placed), 49,000 for
``pgp_buf`` (55,500 placed) and 11,100 for the top. The outlines of the
floorplan are derived from the "after" counts.

Unchecked
=========

The slack of these runs is by ideal clocks and counts unbuffered nets of high
fanout as they stand. Only the placement runs give a usable timing figure.
The area of ``pgp_buf`` includes its eight SRAMs, whose timing view is
typical only.
