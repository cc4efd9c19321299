.. ============================================================================
.. 2026-12-26-release-1.5-signoff.rst : release 1.5 signed off
.. ============================================================================

============================================================
Positano-GP slice: run record, release 1.5 sign-off
============================================================

.. sectnum::

The bench of the new rule
=========================

Release 1.5 (run record "Release 1.5") changed the core reset rule of the
register port: reg_ack is low from the first cfg_clk edge after core_rst_n
falls, and an access is complete once the host has taken reg_ack high. Its
first judgement (W67 to W72) was SIGNOFF OPEN at every configuration, since
the specification's testbench still checked the old rule and had thirteen
runs, one more than sign-off's design check takes.

The specification's testbench now checks the new rule, in twelve runs.
``tb/pgp_tb.sv``, ``tb/README.rst`` and ``tb/runs.txt`` were copied from it
(commit 018b4cc):

- tin_ready and lout_valid are checked low at once when core_rst_n falls,
  and reg_ack low from the first cfg_clk edge after the fall (from the
  second when the fall is in the time step of the first, at which reg_ack
  may also rise) to the end of the reset.
- An access is judged by the host's sample. When the host takes reg_ack
  high at an edge and a core reset fell after the edge before it, or in
  its time step, the access was carried out before the reset: a write is
  cleared by it, and a read reports the state before it. Otherwise the
  outcome is that of an access carried out after the reset.
- reg_ack still high at the first edge after a core reset, for an access
  that the host has already taken, is not a second acknowledge; a rise
  after reg_ack was low is.
- The reset sweep runs at cfg_clk 4.0 ns and again at 10.582 ns inside
  the one reset_sweep run, after a port reset of four cycles at which the
  period changes, so the run list has twelve runs again.

The same commit lists the twelve runs in every configuration
(``designs/*.json``, with ``+revision=A1`` and ``+revision=B`` where they
apply) and in ``eco/revb/runs.txt``, and writes ``eco/revb/tb.patch`` again
against the new bench; it applies with ``--fuzz=0`` at its own line
numbers. ``signoff/pending`` is empty, and the stand-in configurations of
coverage and mutants (``scripts/standin_config.py``, ``make
signoff-standin``) were removed, so that sign-off and CI judge coverage and
mutants on the configurations themselves. The stand-in excerpts of release
1.5's first judgement stay in commit 673563f. No RTL, constraint or flow
input changed.

Runs before the release run
===========================

====== ================================================ =================================================
Run    What                                             Result
====== ================================================ =================================================
V15    the new bench on release 1.4's RTL (commit       bench FAIL in reset_sweep alone (172 errors); the
       10e27c3) in a scratch checkout, sign-off's       other eleven runs pass. Among the first 40
       bench check of ``pgp_top`` at 3 cores            errors: 12 next reads never acknowledged (the
                                                        hang), 12 reads of WIDTHS after a held request
                                                        with wrong data, 6 wrong WIDTHS after a reset
                                                        near the host's edge, 6 reg_ack rising again
                                                        while the host held reg_req, 2 reg_ack rising
                                                        between cfg_clk edges
F3     lock, design and bench of ``pgp_top`` on the     PASS, 16 of 16 bench items, 80 s at 15 cores;
       files of 018b4cc in the working checkout, and    the reset edge check: 0 changes between edges
       the reset edge check with the new bench          in core_reset, port_reset, min_resets and
                                                        reset_sweep, every run BENCH PASS
V16    ``make eco-tb-cases`` in the working checkout    PASS: the patched and A1 RTL pass every run, and
       (revision B and A1 bench on faulty RTL)          each of the seven faulty cases fails the run that
                                                        must catch it; 1,364 s at 2 cores
C6     ``.ci/run`` in a clean clone of commit 018b4cc,  passed in 1,477 s; coverage and mutants PASS on
       empty HOME, pinned to five cores beside the      all three levels (below)
       release run
====== ================================================ =================================================

In C6 the function checks of the three levels, each on five cores, gave
the figures below. They equal those of the release run.

======  ================  ========  ===========  ==========  =========================
Run     Level             Lines     Branches     Mutants     Control mutants
======  ================  ========  ===========  ==========  =========================
C6      pgp_dim           100%      100%         28 of 30    19 of 20
C6      pgp_buf           100%      100%         29 of 30    20 of 20
C6      pgp_top           99.78%    99.62%       29 of 30    18 of 20
======  ================  ========  ===========  ==========  =========================

Release run
===========

Release 1.5 was judged in one clean clone of commit 018b4cc, laid beside
the specification's lock, with an empty build folder, by ``make signoff
THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``, started at 08:44 on
2026-12-26. It ended with exit 0 after 174 minutes. The layouts ran at 8
threads and the sign-off runs at 12 cores; C6 (pinned to five cores), V15 and V16 (3
and 2 cores, not pinned) shared the machine during its first 45 minutes.
The DEFs of every level equal those of the first release 1.5 judgement
(W67 to W72) byte for byte: SHA-256 ``16b32be3`` (``pgp_dim``),
``43250455`` (``pgp_buf``), ``2e1bdaf4`` (``pgp_top``), ``990f48a8``
(revision A1's top, also revision B's) and ``36a1b72a`` (ECO 1). The verdicts are given in the
table below.

======  ================  ============  ===========  =========  =========  ========  =========  ========  =======
Run     Configuration     Setup SS, ps  Hold FF, ps  Power, mW  Area, um2  Lines     Branches   Mutants   Verdict
======  ================  ============  ===========  =========  =========  ========  =========  ========  =======
W79     pgp_dim           +95.0         +14.1        4.26       1,959.7    100%      100%       28 of 30  PASS
W80     pgp_buf           +30.2         +4.5         78.23      11,417.5   100%      100%       29 of 30  PASS
W81     pgp_top           +38.6         +11.7        106.83     2,691.9    99.78%    99.62%     29 of 30  PASS
W82     pgp_top-reva1     +33.2         +11.7        106.84     2,691.9    99.79%    99.64%     29 of 30  PASS
W83     pgp_buf-eco1      +34.9         +4.0         78.12      11,439.3   100%      100%       29 of 30  PASS
W84     pgp_top-revb      +33.2         +11.7        106.69     2,691.9    99.79%    99.64%     29 of 30  PASS
======  ================  ============  ===========  =========  =========  ========  =========  ========  =======

Every check passed or had nothing to judge: 27 checks at ``pgp_dim``, 28
at ``pgp_buf``, 29 at ``pgp_top``, 31 at ``pgp_top-reva1``, 30 at
``pgp_buf-eco1`` and 31 at ``pgp_top-revb``. The bench passed all twelve
runs at every configuration, and gatesim all of them on both netlists (24
of 24 items at the top). Power is sign-off's figure at TT on its
testbench's workload, and the top's includes the partitions; area is
sign-off's ``cell_area_um2``. Timing, power and area equal those of W67 to
W72, as the layouts do. Mutants in control logic are 19 of 20 at
``pgp_dim``, 20 of 20 at both buffer partitions and 18 of 20 at the three
tops, as in release 1.4's whole runs. Coverage at the tops rose from
release 1.5's stand-ins (98.36% of lines and 95.47% of branches at the
top), since the reset sweep now runs and reaches the handshake's reset
paths. The faults check of W82 and W84 saw the non-sticky STALL bit
caught, and that of W83 the three allocator faults.

The own checks of revisions A and A1 (K16) and of revision B (K17) pass
with the figures of release 1.5's first judgement (K14, K15): flat timing
of revisions A and A1 +19.5 ps of setup at SS and +7.4 ps of hold at FF in
the functional mode, revision B +21.0 and +4.5 ps; skew at SS 11.9, 20.5
and 21.1 ps, the last over the hierarchy; 15 core chains of 2,268 to 2,282
flops (0.61% apart), 2,268 to 2,284 in revision B (0.70%); 81 cfg_clk
flops; the reset reach, reset edge and register handshake checks on
revision A and the register handshake check on A1 and B; the floorplan,
the ECO netlists' equivalence, the power grid of each ECO and the base
layers of revision A1. The reset edge check's reset_sweep run now ends
with BENCH PASS.

Release bars
============

The ``--release`` runs of the six configurations followed, the three tops
first, on the same layouts, one at a time, in the same clone right after ``make
signoff``, at 12 cores. The clone's ``runs/signoff.csv`` was then the one
that the release run had just written, with the same values as the
committed file. Their verdicts are given in the table below.

======  ================  ===========================================  =======
Run     Configuration     Verdict                                      Minutes
======  ================  ===========================================  =======
W85     pgp_top           SIGNOFF PASS, 30 checks passed, record in    21
W86     pgp_top-reva1     SIGNOFF PASS, 32 checks passed, record in    27
W87     pgp_top-revb      SIGNOFF PASS, 32 checks passed, record in    28
W88     pgp_dim           SIGNOFF PASS, 28 checks passed, record in    7
W89     pgp_buf           SIGNOFF PASS, 29 checks passed, record in    33
W90     pgp_buf-eco1      SIGNOFF PASS, 31 checks passed, record in    39
======  ================  ===========================================  =======

"Record in" means that sign-off's record check, which compares each figure
with ``runs/signoff.csv``, was among the checks that passed (16 of 16
items at the top, 17 of 17 at revisions A1 and B, 15 of 15 at both
partitions, 16 of 16 at ECO 1). The faults checks of W86 and W87 saw the non-sticky STALL bit
caught again, and that of W90 the three allocator faults.

CI
==

CI runs sign-off's lock, design, bench, coverage and mutants checks on the
three levels, each on five cores, and the register handshake check after
the reset edge check. ``.ci/run`` in a clean clone of commit 018b4cc with
an empty HOME (C6), pinned to five cores beside the release run, passed in
1,477 s. Its time on the whole machine was not measured.

Open
====

- The independent review of release 1.5 (V14) found that a port reset
  drops a raised request only when the host lowers reg_req while cfg_rst_n
  is low: a host that keeps reg_req high through a port reset after it took
  reg_ack gets the access carried out and acknowledged again. The interface
  specification does not require reg_req low during a port reset, and the
  specification's bench lowers it. Not changed.
- Where the port side's reg_ack register rises at the edge at which its
  view of the core reset falls, the AND at the pin may pass a pulse of the
  registers' clock-to-output difference, long before the host's next edge.
  Found by reasoning, not simulated with delays.
- The top's setup slack at SS is +38.6 ps (+33.2 ps in revisions A1 and
  B), under release 1.3's target of +56.3 ps; the statement of work's bar
  is met.
- Not run: the power shares of hold cells, and the reset
  edge check on revisions A1 and B.
