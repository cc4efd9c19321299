.. ============================================================================
.. 2026-12-25-release-1.4.rst : release 1.4, the register handshake mend
.. ============================================================================

===================================================================
Positano-GP slice: run record, release 1.4 (register handshake)
===================================================================

.. sectnum::

Defects
=======

Three defects of the register handshake in the top were mended in the RTL
of every revision (A, A1 and B share ``pgp_top``, ``pgp_ctrl_port`` and
``pgp_ctrl_core``; the revision B and A1 patches touch neither handshake
module and still apply unchanged).

1. A write acknowledged before a core reset was carried out again after it
   when the host held reg_req 8 cfg_clk cycles or more after it had seen
   reg_ack: the port side withdrew the request in ACKNOWLEDGE whether or not
   the host had seen reg_ack, and raised it again after the reset.
2. The port side read the core reset synchronizer's output, which falls at
   once with core_rst_n, in the next state of its flops, so one cfg_clk edge
   could split them (for example IDLE with the request still raised, after
   which the port hangs).
3. The core side used the handshake reset synchronizer's output, which falls
   at once with cfg_rst_n, as its synchronous reset, so one core_clk edge
   could take an access with some address or data bits reset.

The mend (commit 132c504): the port side keeps its reg_ack of each edge and
notes one edge later whether the core ran at that edge, which tells whether
the host has seen reg_ack. A core reset after that ends the access in the new
state COMPLETE (reg_ack low, no new request, IDLE once reg_req falls); before
it, the request is withdrawn and raised again. Each synchronizer output that
reaches the handshake passes one register of the reading clock
(``port_reset_n`` and ``port_core_running`` on cfg_clk, ``handshake_reset_n``
on core_clk), and the port side's reset thus follows the core side's. The
design specification's sections "Resets" and "Register handshake" describe
the result, and the case that no design can close at the host's own
sampling edge.

Tests before and after
======================

The runs below were made in the working checkout, in the project's
simulator, on the RTL before the mend (commit e734af7) and after it.

====== ================================================ ==================================== ==================================
Run    What                                             Before the mend                      After the mend
====== ================================================ ==================================== ==================================
V8     the specification's bench, its twelve runs, with FAIL in reset_sweep (400 errors from BENCH PASS in all twelve runs, on
       the held-request trial in reset_sweep (reg_req   holds of 8 cycles on: WIDTHS read    revision A and on the patched RTL
       held 1 to 16 cycles after reg_ack into a core    0x233 where 0x2222 was due, and a    of revision B
       reset)                                           tuple in a line of the wrong cell);
                                                        the other eleven pass
V9     reset reach check on the synthesized top         FAIL: 231 flops of pgp_ctrl_port and PASS: one register stage behind
       (``check-reset-reach``)                          pgp_ctrl_core reached through logic  each of the four synchronizers
V10    reset edge check, the bench's four reset runs    FAIL in all four: 3, 40, 9 and 40    PASS in all four, no change
       with the edge checkers bound                     changes between edges (core_running, between edges
       (``check-reset-edges``)                          the port side's and the core side's
                                                        reset_n)
V11    reset edge checkers bound to the RTL of          n/a                                  no change between edges; twelve of
       revisions A1 and B, their patched bench, all                                          twelve runs pass for each revision
       twelve runs
====== ================================================ ==================================== ==================================

The sign-off bench runs the bench in Verilator; its function checks on the
mended RTL (F1, in the working checkout) pass: lock, design, bench (16 of
16), coverage and mutants (29 of 30, 18 of 20 in control logic, as
before). Sign-off's design check refuses a bench that binds into the
design, so the edge checkers run only in the project's own check.

Synthesis and layout
====================

The working build (R16) reran the top from synthesis at 8 threads, with the
partitions rebuilt beside it byte for byte as in release 1.3 (``pgp_dim``
``c48ac0fa``, ``pgp_buf`` ``affbe4b5``). Synthesis of the mended top (S8)
gives 12,573 cells against 11,090 for the RTL before the mend, and -17.0
ps of estimated slack against -4.5 ps. The growth is not in the
handshake, which gains 5 flops and a few gates: the 1,024 bits of the line
output's skid and output registers, mapped before with one AO32 cell each,
now take an AO21, an OA21 and an inverter each (AO32 cells 1,503 to 462,
AO21 47 to 1,465, OA21 30 to 691, inverters +376). No setting of synthesis
changed.

The routed top has 19,623 logic cells (17,928 in release 1.3). By
``scripts/cell_growth.py`` its hold cells are 1,712 (1,532 on input
ports, 69 at partition pins, 63 in its own logic, 48 on shift paths)
against 1,350, since the mean insertion delay at FF rose from 261.8 to
267.4 ps and the inputs' hold need with it. Setup and hold at the top
stand: the flow reads +73.1 ps at SS and +13.1 ps at FF, and sign-off's
timing, electrical, clock, crossing, structure, RTL and equivalence groups
(G11) read:

::

   PASS  crossings    6 of 6 items passed, 47 s
   PASS  electrical   13 of 13 items passed, 66 s
   PASS  slack        39 of 39 items passed, 67 s
   PASS  clocks       16 of 16 items passed, 182 s
   figures: period_ns=0.888 setup_slack_ns=0.071447 hold_slack_ns=0.011239

Revision A1's metal-only ECO ran again on the new top from its scripts: 44
spares wired (47 before), no cell added, moved or resized, base layers and
power grid unchanged. ECO 1 of revision B runs on ``pgp_buf``, whose layout
did not change, and gave the same DEF byte for byte (``cf40948f``). No ECO
script or patch became unneeded. The own checks on this build (K9) pass,
the two new checks included.

CI
==

CI now runs coverage and mutants in the function checks of ``pgp_dim`` and
``pgp_buf`` as well as the top, the three levels side by side on five cores
each, and the reset reach and reset edge checks after synthesis. ``.ci/run``
in a clean clone of commit 77323df with an empty HOME (C4) passed in 965 s
(16.1 minutes), against 932 s for CI's own run of the landing before. Mutants
caught: ``pgp_dim`` 28 of 30 (19 of 20 in control logic), ``pgp_buf`` 29 of
30 (20 of 20), top 29 of 30 (18 of 20), the same as the whole runs of
release 1.3.

Release run
===========

Release 1.4 was judged in one clean clone of commit 77323df, laid beside
the specification's lock, with an empty build folder, by ``make signoff
THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``, started at 20:36 on
2026-12-25. It ended with exit 0 after 162 minutes. The layouts ran at 8
threads and the sign-off runs at 12 cores, and no other sign-off run shared
the machine. The DEFs of ``pgp_dim``, ``pgp_buf`` and ECO 1 equal those of
release 1.3 byte for byte (MD5 ``c48ac0fa``, ``affbe4b5``, ``cf40948f``),
and the top's equals that of the working build R16 (``c498303c``). The
verdicts are given in the table below.

======  ================  ============  ===========  =========  =========  ================
Run     Configuration     Setup SS, ps  Hold FF, ps  Power, mW  Area, um2  Verdict
======  ================  ============  ===========  =========  =========  ================
W58     pgp_dim           +95.0         +14.1        4.26       1,959.7    SIGNOFF PASS
W59     pgp_buf           +30.2         +4.5         78.23      11,417.5   SIGNOFF PASS
W60     pgp_top           +71.4         +11.2        107.31     2,793.0    SIGNOFF PASS
W61     pgp_top-reva1     +73.1         +11.2        107.32     2,793.0    SIGNOFF PASS
W62     pgp_buf-eco1      +34.9         +4.0         78.12      11,439.3   SIGNOFF PASS
W63     pgp_top-revb      +73.1         +11.2        107.17     2,793.0    SIGNOFF PASS
======  ================  ============  ===========  =========  =========  ================

Power is sign-off's figure at TT on its testbench's workload, and the top's
includes the partitions. Area is sign-off's ``cell_area_um2``. The faults
check of W61 and W63 saw the non-sticky STALL bit caught, and that of W62
the three allocator faults. Mutants reach 28 of 30 (19 of 20 in control
logic) at ``pgp_dim``, 29 of 30 (20 of 20) at ``pgp_buf`` and ECO 1, and
29 of 30 (18 of 20) at the top, A1 and B. Line coverage at the top is
99.8%: the two lines left are the port side's default branch, which no
state reaches.

The own checks of revisions A and A1 (K10) and of revision B (K11) pass:
scan shift through every chain, X after reset in RTL and netlist, the
reset reach and reset edge checks on revision A, flat timing in both modes
(revision A +19.5 ps of setup at SS and +7.4 ps of hold at FF in the
functional mode, A1 +19.5 and +6.7 ps, B +21.0 and +4.5 ps), the targets
(skew at SS 11.9, 20.5 and 20.5 ps, the last over the hierarchy; 15 core
chains of 2,268 to 2,282 flops, 2,268 to 2,284 in revision B; SLVT at most
5.8%), the floorplan, equivalence of the ECO netlists, the power grid of
each ECO and the base layers of revision A1. The reset reach check passed
also on the synthesized tops of revisions A1 and B, and the reset edge
checkers bound to the RTL of revisions A1 and B, run by hand with their
patched bench, saw no change between edges in any of the twelve runs of
each (V11).

``make handoff`` (H5) ran in the working checkout on layouts equal to the
clone's: all 18 stand-alone SDC files read back with the same endpoints,
timed ports and slack. The top's reference pins are now
``u_rowid_delay.rowid_q[1][49]`` (core_clk) and ``u_ctrl_port.ack_before``
(cfg_clk). The pin tables written from the release layouts equal those
committed, and the spare map and the top's pictures were written again
from them.

``make check-cases`` on the working build (K12) first failed: the bad
case of the reset gate of reg_ack, a bound of 200 ps that the flat timing
check must fail, passed with +7.6 ps, since that path takes 192.4 ps at SS
on the release 1.4 top. The case's bound is now 150 ps, where the check
fails with -42.4 ps, and all 11 bad cases then failed as they must, the
two new ones included.

Release bars
============

The ``--release`` runs of the three top configurations followed, on the
same layouts, one at a time, in the same clone after it took the committed
record (commit d43b91b), at 12 cores. Their verdicts are given in the table
below.

======  ================  ===========================================  =======
Run     Configuration     Verdict                                      Minutes
======  ================  ===========================================  =======
W64     pgp_top           SIGNOFF PASS, 30 checks passed, record in    18
W65     pgp_top-reva1     SIGNOFF PASS, 32 checks passed, record in    21
W66     pgp_top-revb      SIGNOFF PASS, 32 checks passed, record in    22
======  ================  ===========================================  =======

"Record in" means that sign-off's record check, which compares each figure
with ``runs/signoff.csv``, was among the checks that passed. The faults
checks of W65 and W66 saw the non-sticky STALL bit caught again.

Not run
=======

- The release bars (``--release``) of ``pgp_dim``, ``pgp_buf`` and
  ``pgp_buf-eco1`` were not run on release 1.4; their layouts are those of
  release 1.3, whose bars passed (W52, W53, W56), but the bench changed.
- The faulty testbench cases of ``make eco-tb-cases`` were not rerun;
  sign-off's faults checks planted and caught each (W61 to W63).
- The power shares of hold cells and repair buffers
  (``scripts/power_share.py``) were not measured on release 1.4.
- The make target of the reset edge check runs revision A's RTL; revisions
  A1 and B were run by hand (V11), and CI runs revision A only.
