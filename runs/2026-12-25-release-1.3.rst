.. ============================================================================
.. 2026-12-25-release-1.3.rst : release 1.3 sign-off runs
.. ============================================================================

=============================================
Positano-GP slice: run record, release 1.3
=============================================

.. sectnum::

First release run
=================

Release 1.3 was first judged in a clean clone of commit 34ad81f with an
empty build folder, by ``make signoff THREADS=8 SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--record``. Its layouts equal those of the working build R15
byte for byte. The verdicts are given in the table below.

======  ================  ============  ===========  =========  =========  ================
Run     Configuration     Setup SS, ps  Hold FF, ps  Power, mW  Area, um2  Verdict
======  ================  ============  ===========  =========  =========  ================
W38     pgp_dim           +95.0         +14.1        4.26       1,959.7    SIGNOFF PASS
W39     pgp_buf           +30.2         +4.5         78.23      11,417     SIGNOFF PASS
W40     pgp_top           +71.4         +10.7        106.88     2,684      FAIL, electrical
W41     pgp_top-reva1     +68.9         +10.7        106.88     2,684      FAIL, electrical
W42     pgp_buf-eco1      +34.9         +4.0         78.12      11,439     SIGNOFF PASS
======  ================  ============  ===========  =========  =========  ================

Power is sign-off's figure at TT on its testbench's workload, and the top's
includes the partitions. Area is sign-off's ``cell_area_um2``.

W42 judged ECO 1 on the new ``pgp_buf`` with its 245 cells, and its faults
check saw the three allocator faults caught (the promoted-lane and
promotion-order faults by the skewed run, ``shared_clear`` by the loss
monitor), and that of W41 the non-sticky STALL bit caught by the registers
run of the A1 bench. W40 and W41 passed every check but one item of the
electrical group::

   FAIL  electrical   12 of 13 items passed, 62 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: cfg_rst_n

The setup repair of the top's clock tree stage, now aiming at 20 ps, had
split the net of ``cfg_rst_n`` and put a gate straight on the port beside
its buffer. The route stage now gives any such port a buffer again at its
pin after its repairs (commit a5a6212). In the partitions no port needs
one, so their layouts stay byte for byte those that W38 and W39 judged. The
top gains the one buffer on ``cfg_rst_n``, and its hold cells, slack and
clock are unchanged. Sign-off's electrical and slack groups on that layout
(G10, in a scratch checkout of the same flow) read::

   PASS  electrical   13 of 13 items passed, 92 s
   PASS  slack        39 of 39 items passed, 92 s
   figures: period_ns=0.888 setup_slack_ns=0.071366 hold_slack_ns=0.010679

The own checks of the same ``make signoff`` (K4) pass on revisions A and A1:
scan shift through every chain, X after reset in RTL and netlist, flat
timing in both modes (+19.5 ps of setup at SS and +7.4 ps of hold at FF in
the functional mode), the targets (skew at SS 11.9, 20.5 and 21.4 ps, 15
core chains of 2,281 flops, SLVT at most 5.6%) and the floorplan. ECO 1
added 245 cells (154 from the patch, 91 of its repair), and revision A1
rewired 47 spares with no cell added, moved or resized.

Corrected top
=============

The release clone then took commit 9540f39, which holds a5a6212, and
remade its layouts with ``make final THREADS=8``. The partitions came out
equal byte for byte to those of W38 and W39, and the top equal to that of
G10. Its whole sign-off run, with ``--record``, is given in the table
below.

======  ================  ============  ===========  =========  =========  ================
Run     Configuration     Setup SS, ps  Hold FF, ps  Power, mW  Area, um2  Verdict
======  ================  ============  ===========  =========  =========  ================
W43     pgp_top           +71.4         +10.7        106.88     2,684.1    SIGNOFF PASS
W44     pgp_top-reva1     +68.9         +10.7        106.88     2,684.1    SIGNOFF PASS
W45     pgp_top-revb      +68.9         +10.7        106.73     2,684.1    SIGNOFF PASS
======  ================  ============  ===========  =========  =========  ================

The own checks of the corrected top (K5) and of revision A1 on it pass as
in K4, with the same flat timing (+19.5 ps of setup at SS and +7.4 ps of
hold at FF). Revision A1 (W44) was made again on the corrected top by
``make signoff-reva1``: 47 spares rewired by the same stages, no cell
added, moved or resized, the netlist equivalent to the A1 RTL, and its
faults check saw the non-sticky STALL bit caught. Revision B (W45) takes
that top with ECO 1, whose layout came out equal byte for byte to the one
that W42 judged, and its own checks (K6) pass.

Release run
===========

Release 1.3 was then judged in one clean clone of commit d8c3de3, laid
beside the specification's lock, with an empty build folder, by ``make
signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``, started at 07:07
on 2026-12-25. It ended with exit 0 after 145 minutes. The layouts ran at 8
threads and the sign-off runs at 12 cores, and no other sign-off run shared
the machine. Every DEF equals the one that W38 to W45 judged byte for byte
(MD5 ``c48ac0fa`` for ``pgp_dim``, ``affbe4b5`` for ``pgp_buf``,
``c88fcb5f`` for the top and ``cf40948f`` for ECO 1), and the recorded
figures (``runs/signoff.csv``) and the own checks' reports came out the
same as those of W38 to W45. The verdicts are given in the table below.

======  ================  ============  ===========  =========  =========  ================
Run     Configuration     Setup SS, ps  Hold FF, ps  Power, mW  Area, um2  Verdict
======  ================  ============  ===========  =========  =========  ================
W46     pgp_dim           +95.0         +14.1        4.26       1,959.7    SIGNOFF PASS
W47     pgp_buf           +30.2         +4.5         78.23      11,417.5   SIGNOFF PASS
W48     pgp_top           +71.4         +10.7        106.88     2,684.1    SIGNOFF PASS
W49     pgp_top-reva1     +68.9         +10.7        106.88     2,684.1    SIGNOFF PASS
W50     pgp_buf-eco1      +34.9         +4.0         78.12      11,439.3   SIGNOFF PASS
W51     pgp_top-revb      +68.9         +10.7        106.73     2,684.1    SIGNOFF PASS
======  ================  ============  ===========  =========  =========  ================

Sign-off's record check reads n/a in each of these runs, since a run with
``--record`` writes the record. The faults check of W49 and W51 saw the
non-sticky STALL bit caught, and that of W50 the three allocator faults.
ECO 1 added 245 cells (154 from the patch, 91 of its repair) and revision
A1 rewired 47 spares with no cell added, moved or resized, each within 26.2
um of its fan-in and fan-out, and left 337 of the top's 384 spares (40
flops), as the spare map of these layouts gives ("Positano-GP slice: spare
cell map", written again from them). The own checks of revisions A and A1 (K7) and of revision
B (K8) pass: scan shift through every chain, X after reset in RTL and
netlist, flat timing in both modes (revisions A and A1 +19.5 ps of setup at
SS and +7.4 ps of hold at FF in the functional mode, revision B +21.0 and
+4.5 ps), the targets (skew at SS 11.9, 20.5 and 21.4 ps, 21.5 ps over the
hierarchy of revisions A1 and B; 15 core chains of 2,281 flops, 2,281 to
2,283 in revision B; SLVT at most 5.8%), the floorplan, equivalence of the
ECO netlists, the power grid of each ECO and the base layers of revision
A1.

Release bars
============

The ``--release`` runs followed, on the same layouts, one at a time, in the
same clone after it took the committed record (commit 6654df8), at 12
cores. Their verdicts are given in the table below.

======  ================  ===========================================  =======
Run     Configuration     Verdict                                      Minutes
======  ================  ===========================================  =======
W52     pgp_dim           SIGNOFF PASS, 28 checks passed, record in    6
W53     pgp_buf           SIGNOFF PASS, 29 checks passed, record in    33
W54     pgp_top           SIGNOFF PASS, 30 checks passed, record in    19
W55     pgp_top-reva1     SIGNOFF PASS, 32 checks passed, record in    25
W56     pgp_buf-eco1      SIGNOFF PASS, 31 checks passed, record in    41
W57     pgp_top-revb      SIGNOFF PASS, 32 checks passed, record in    28
======  ================  ===========================================  =======

"Record in" means that sign-off's record check, which compares each figure
with ``runs/signoff.csv``, was among the checks that passed. The faults
checks of W55 to W57 saw every declared fault caught again.

Hand-off
========

``make handoff`` ran in the same clone at 2 threads beside the release bars
(run H4). Its 18 stand-alone SDC files (three levels, two modes, three
revisions) read back with the same endpoints, timed ports and slack as the
project's constraints, and it took 7 minutes. Its figures are in
"Positano-GP slice: integration notes", section "Constraints", and the pin
tables written from these layouts equal those committed.

Release targets
===============

The figures of release 1.3 against release 1.2 are given in the table below.
Release 1.2's come from runs W26 to W28 (commit cba10c9) and its own checks,
release 1.3's from W46 to W48 (commit d8c3de3), their own checks (K7) and
the cell counts of the same build (``scripts/cell_growth.py``), whose hold
cells are those of the build R15.

================================  ===============================  ===============================  ======
Figure                            Release 1.2                      Release 1.3                      State
================================  ===============================  ===============================  ======
Hold cells, whole design          10,937                           3,519 (4 x 99, 1,773, 1,350)     met
Placed logic cells, spares in     129,308                          121,771                          lower
Cell area, sum of sign-off's      22,627 um2                       21,940 um2                       lower
Power of the slice at TT          108.6 mW                         106.9 mW                         lower
Setup WNS at SS, ps               +63.3, +27.9, +61.3, flat +18.6  +95.0, +30.2, +71.4, flat +19.5  met
Hold WNS at FF, ps                +14.2, +4.7, +11.0, flat +4.2    +14.1, +4.5, +10.7, flat +7.4    met
Skew at SS, ps                    10.3, 21.4, 21.4                 11.9, 20.5, 21.4                 met
Skew at FF, ps                    13.0, 28.7, 31.0                 13.6, 25.6, 29.2                 shown
Top utilization, own check        85.6%                            85.15%                           lower
================================  ===============================  ===============================  ======

Slack and skew are given for ``pgp_dim``, ``pgp_buf`` and the top, the
top's skew over the whole hierarchy. The cell area sums four ``pgp_dim``,
``pgp_buf`` and the top's own cells.

The share of each level's power that its hold cells and repair buffers take
is given in the table below, from ``scripts/power_share.py`` on the routed
netlists and parasitics with the toggle rates of sign-off's workload (W38
to W40) set on the synthesized cells and ports and carried through every
cell that the flow added. The release 1.2 figures rest on the same rates,
since that workload was not simulated on its layouts, and are estimates.
The total of ``pgp_buf`` includes its SRAMs, and that of the top its own
cells alone.

=========  =======  =========  ========  ======  =========  ========
Level      Release  Total, mW  Hold, mW  Hold %  Repair,    Repair %
                                                 mW
=========  =======  =========  ========  ======  =========  ========
pgp_dim    1.2          4.346     0.064    1.48      0.130      3.00
pgp_dim    1.3          4.321     0.019    0.44      0.131      3.03
pgp_buf    1.2         79.377     0.751    0.95      3.801      4.79
pgp_buf    1.3         78.805     0.158    0.20      3.829      4.86
pgp_top    1.2         12.840     1.078    8.39      1.012      7.88
pgp_top    1.3         11.740     0.172    1.47      0.983      8.37
=========  =======  =========  ========  ======  =========  ========

On release 1.3 the script's totals lie 0.6 to 0.9% over sign-off's (4.295
against 4.257 mW for ``pgp_dim`` with every pin annotated), which the
parasitics explain.

Not run
=======

The faulty testbench cases of ``make eco-tb-cases`` were not run again in
the release clone; sign-off's faults check of W49 to W51 planted each of
them and saw it caught. CI runs neither. No excerpt was written from the
``--release`` runs: ``runs/signoff/`` holds those of W46 to W51, and the
reports of W52 to W57 stay in the release clone's
``build/signoff-release/``.
