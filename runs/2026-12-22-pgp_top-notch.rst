.. ============================================================================
.. 2026-12-22-pgp_top-notch.rst : size of the top's notch, open finding
.. ============================================================================

=============================================
Run record: notch of the top outline
=============================================

.. sectnum::

Finding
=======

The first floorplan and placement of the top on 2026-12-22 (runs P8 and P9 of
the runs table, ``build/pgp_top/reports/floorplan_outline.txt`` and
``5_place.txt``) gave an L whose notch is much smaller than the statement of
work asks. The memory writer sits in a notch of about a quarter of the
bounding box at the northeast corner. The figures are given in the table
below.

=============================== ==================== ====================
Figure                          Statement of work    First floorplan
=============================== ==================== ====================
Bounding box, um                about 325 x 325      297.0 x 309.42
Notch, um                       about 210 x 113      198.264 x 52.65
Notch over bounding box         about 25%            11%
=============================== ==================== ====================

Cause
=====

The height of the top is set by the four dimension partitions and their
channels in the west column. The buffer partition stands in the south arm,
and the notch is what is left above it. ``pgp_buf`` came out 244.08 um high
at its starting utilization of 46%, against the 200 um first estimated,
because its cell count is twice the estimate and its width is fixed by the
SRAM row. The south arm therefore reaches to 256.77 um, leaving a notch only
52.65 um high.

Correction
==========

The outline is being corrected by reshaping ``pgp_buf``, wider and lower at
the same utilization, so that the south arm ends lower and the notch grows to
about a quarter of the box. The outline is still derived from synthesized
area and the starting utilizations, as the specification requires.

Open
====

This finding stays open. The placement figures of the top in the runs table
belong to the outline with the small notch. The floorplan check does not yet
test the notch's share of the box.
