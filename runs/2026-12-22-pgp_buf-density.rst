.. ============================================================================
.. 2026-12-22-pgp_buf-density.rst : placement density trial of pgp_buf
.. ============================================================================

===================================================
Run record: placement density of pgp_buf at 0.45
===================================================

.. sectnum::

Trial
=====

The trial route of the first placement of ``pgp_buf`` (run P5) had 2.2% of
the die over its routable capacity, with the hot spots at the foot of the
SRAM pin channels, and failed by 45.3 ps. The placement density was lowered
from 0.62 to 0.45 on 2026-12-22, with the same outline and netlist, to spread
the cells over the empty north part of the core (runs P6 and P7 of the runs
table, ``build/pgp_buf/reports/5_place.txt`` and ``5_congestion.txt``).

Result
======

The figures at both densities are given in the table below. All are
estimates, because they rest on the typical-only SRAM model.

=============================== ========== ==========
Figure                          0.62       0.45
=============================== ========== ==========
WNS, placement, ps              +18.1      -53.3
WNS, trial route, ps            -45.3      -26.7
TNS, trial route, ps            -144.8     -60.1
Routing use, trial route        18.0%      19.9%
Die over routable capacity      2.2%       1.6%
=============================== ========== ==========

The lower density helped the trial route, but the spread cells lengthened
the placement's own paths by 71 ps. The routed result of neither is known.

Decision
========

The density stays at 0.62. The worst routed paths are the line picker's
select, which needs an RTL change whatever the density. The choice is to be
made again once the placement runs timing repair.

Unchecked
=========

Neither setting was routed in detail or given a clock tree, and no hold
figure exists.
