.. ============================================================================
.. 2026-12-22-placement.rst : first placement of every level
.. ============================================================================

===============================================
Run record: first placement of every level
===============================================

.. sectnum::

Runs
====

Each level was placed on 2026-12-22 from the outline derived from its
synthesis, with timing-driven global placement at 888 ps and the 5% derates,
electrical repair and detailed placement. Scan flops were swapped in at the
floorplan. A trial global route of each placement measured congestion and
timing with routed wires and was not kept (runs P1, P2, P4, P5, P8 and P9 of
the runs table, from ``build/LEVEL/reports/5_place.txt`` and
``5_congestion.txt``). The top was placed with the partitions' views from
their placement. The trial route of ``pgp_dim`` reported::

    utilization_pct               51.35
    wns_ps                         72.1
    tns_ps                          0.0

Results
=======

The results are given in the table below. Every figure of ``pgp_buf`` and
``pgp_top`` rests on the typical-only SRAM model and is an estimate.

=================================== ========== ========== ==========
Figure                              pgp_dim    pgp_buf    pgp_top
=================================== ========== ========== ==========
Cells placed, taps excluded         9,936      55,452     14,585
Utilization, floorplan              49.89%     45.96%     84.88%
Utilization, placed                 51.35%     46.97%     85.30%
WNS / TNS, placement, ps            +80.4 / 0  +18.1 / 0  +20.1 / 0
WNS / TNS, trial route, ps          +72.1 / 0  -45.3 /    +75.7 / 0
                                               -144.8
Routing use, trial route            17.4%      18.0%      4.5%
Die over routable capacity          0.1%       2.2%       0.0%
SLVT share                          0.8%       3.3%       0.6%
Global placement, time and memory   4.0 s,     10.2 s,    4.1 s,
                                    411 MB     811 MB     597 MB
=================================== ========== ========== ==========

The dimension partition is not bound by wiring at its present size, against
the expectation of the plan, so no region or fence is set in it. SLVT stays
far below the limit of 28% at every level.

The worst paths of ``pgp_buf`` on the trial route run from the line picker's
select register ``u_picker.pick_q`` to the line output registers. The select
drives 512 multiplexers of 8:1 whose inputs are the staging registers beside
all eight SRAMs, spread across the 194 um row. Placement cannot shorten these
wires, so the RTL must change: the select register is to be copied near its
loads, or a stage added.

Decisions
=========

The outlines and the placement settings were kept. The line handshake pins
of ``pgp_buf`` were moved before this run (record
2026-12-22-pgp_buf-line-pins.rst), and a lower placement density was tried
and not taken (record 2026-12-22-pgp_buf-density.rst). The notch of the top
is too small (record 2026-12-22-pgp_top-notch.rst).

Unchecked
=========

No clock tree was built, so the slack is by ideal clocks and no hold figure
exists. The trial routes are global only, with no detailed routing or DRC.
The top's figures depend on the partitions' views, which will change with
their routing. The picker path of ``pgp_buf`` fails on the trial route and is
open until the RTL change is placed.
