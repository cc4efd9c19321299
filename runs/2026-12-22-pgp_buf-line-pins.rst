.. ============================================================================
.. 2026-12-22-pgp_buf-line-pins.rst : line handshake pins of pgp_buf
.. ============================================================================

=======================================================
Run record: line handshake pins of pgp_buf
=======================================================

.. sectnum::

Failure
=======

In the first pin order of ``pgp_buf`` the line handshake and tag pins
(line_valid, line_ready, line_cell, line_keep) stood at the west end of the
north edge, beside the tuples of line positions 0 and 1. The placement of
2026-12-22 (run P3 of the runs table, ``build/pgp_buf/reports/5_place_paths.txt``)
failed on the path from the line_ready port to the line picker's select
registers by 10.6 ps.

line_ready enters the picker's choice of the next line, and the picker's
select registers lie along the north edge across the whole 194 um of the
core, so a port at the west end is far from most of them.

Fix
===

The handshake and tag pins were moved to the middle of the north edge, with
the tuples of positions 0 and 1 west of them and those of positions 2 and 3
east. The results are given in the table below.

=============================== ============== ==============
Figure                          West end       Middle
=============================== ============== ==============
Slack of line_ready, ps         -10.6          +8.9
WNS of the placement, ps        n.r.           +18.1
=============================== ============== ==============

The new order is given in the document "Positano-GP slice: floorplan"
(section "Buffer partition", "Pins").

Unchecked
=========

The slack is the placement's estimate with ideal clocks and the typical-only
SRAM model. The top's line output band was not placed against the old order.
