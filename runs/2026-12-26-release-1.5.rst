.. ============================================================================
.. 2026-12-26-release-1.5.rst : release 1.5, reg_ack at cfg_clk edges
.. ============================================================================

=====================================================================
Positano-GP slice: run record, release 1.5 (reg_ack at cfg_clk edges)
=====================================================================

.. sectnum::

This record gives release 1.5's first judgement, made while the
specification's testbench still checked the old core reset rule. The run
record "Release 1.5 sign-off" gives the judgement with the testbench of the
new rule, at which release 1.5 was signed off.

Defects
=======

Four defects of the register handshake of release 1.4 were mended in the
RTL shared by revisions A, A1 and B (``pgp_top`` and ``pgp_ctrl_port``; the
revision B and A1 patches touch neither and still apply unchanged).

1. On a core reset after the host had seen reg_ack, ACKNOWLEDGE went to
   COMPLETE without looking at reg_req, and COMPLETE left only on reg_req
   low. A host that had lowered reg_req in the cycle before and raised its
   next request in the cycle after it saw reg_ack low was never seen low,
   and the port waited until a port reset.
2. The reg_ack pin was gated by the core_rst_n pin, which reopens as soon
   as the pin rises, while the port side cleared its reg_ack register only
   at the second cfg_clk edge after the fall. A 16 ns core reset with a
   cfg_clk slower than 8 ns let the old reg_ack out between edges.
3. reg_ack fell at once with core_rst_n, so a host that took reg_ack
   through the board as the reset fell had seen it, while the port side
   counted it as unseen, carried the write out again and acknowledged it a
   second time.
4. For the same reason, a reset inside the capture window of the port
   side's register at the host's sampling edge could leave the port side in
   COMPLETE and the host waiting for reg_ack.

The causes of 3 and 4 are one: the port side could not know what the host's
register took of a signal that changed asynchronously to cfg_clk. The mend
removes that signal. reg_ack leaves ``pgp_ctrl_port`` as the AND of cfg_clk
registers alone (its reg_ack register, its registered view of the core
reset and its registered reset), and only the cfg_rst_n pin still forces it
low at once. A core reset lowers reg_ack at the first cfg_clk edge after the
fall, or at the second inside the capture window, and at every edge the
port side holds what the host's register takes there. One edge later it
follows the host's view: it withdraws the request and raises it again when
the host has not taken reg_ack, and ends the access when it has, in
COMPLETE while reg_req is still high or in IDLE when it is already low. The
gate reopens only when the registered view of the core reset rises again,
at least one edge after the register behind it was cleared.

This changes a rule of the interface specification. reg_ack was "low from
the moment the pin falls"; it is now low from the first cfg_clk edge after
the fall (the second within the register's setup time), and an access is
complete once the host has taken reg_ack high, even at that first edge.
The interface specification ("Register port", "Core reset", the cfg_clk
row and the row "Register access during a core reset"), the design
specification ("Resets", "Register handshake") and the integration notes
("Resets", "Port timing") state the new rule.

Tests before and after
======================

The runs below were made in the working checkout, in the project's
simulator, on the RTL of release 1.4 (commit 10e27c3) and on the mended
RTL.

====== ================================================ ==================================== ====================================
Run    What                                             Release 1.4                          Mended
====== ================================================ ==================================== ====================================
V12    the specification's bench copied from the lock,  FAIL in reset_sweep (36 errors) and  FAIL in both reset_sweep runs (140
       its thirteen runs                                in reset_sweep at 10.582 ns (136);   and 100 errors), on the checks of
                                                        the other eleven pass                the old rule alone; the other
                                                                                             eleven pass
V13    ``check-handshake``: a host that takes reg_ack   FAIL: 396 errors at 4.0 ns (16       PASS: 768 trials at each period, no
       through 0 to 1.7 ns of board, resets swept over  requests never acknowledged, 8       error
       ten cycles, holds of 0 to 3 and 16 cycles, the   second acknowledges, 4 wrong data),
       next request at once, split captures; cfg_clk    1,181 at 10.582 ns (100 second
       4.0 and 10.582 ns                                acknowledges, 91 wrong data);
                                                        reg_ack changing between edges in
                                                        both
V14    an independent review bench outside the project  FAIL: reg_ack changing between       PASS in 51 runs at cfg_clk 4.0 to
       (a random host with board delays, single and     edges, and a hang                    40 ns (51,330 requests, 28,392 core
       double core resets, port resets, forced                                               resets); one finding on port resets
       captures)                                                                             (section "Open")
====== ================================================ ==================================== ====================================

Under the mend the specification's bench fails in its reset_sweep runs on
three checks of the old rule: reg_ack not low at once when core_rst_n
falls, an access judged by the time of the pin's fall rather than by the
host's sample, and reg_ack still high at the first edge after a reset that
fell 0.25 ns after the host took it, counted as a second acknowledge. Its
new trials of defects 1, 2 and 3 pass. The failing runs stand in
``signoff/pending`` with the rule, until the bench follows the
specification.

``check-handshake`` is the project's own check of the new rule. It drives
the top with a register host that takes reg_ack a board delay before each
edge, lets core resets of 16 ns fall at quarter-cycle steps over ten
cfg_clk cycles from a write or a read of WIDTHS, holds reg_req 0 to 3 or 16
cycles after reg_ack and raises the next request (a read of WIDTHS) in the
cycle after reg_ack is taken low. Its split trials let the reset fall 5 to
60 ps before one of the first eight edges and force the port side's
register of the core reset to take the core as running there. It judges
reg_ack changes between edges, reg_ack still high at the host by the
second edge after the fall (the third after a split capture), requests
never acknowledged, second acknowledges, and the data: an access that the
host took before the reset could have ended is cleared or reports the state
before it, and one carried out after it stands or reports the state after
it. ``tests/cases/bad_handshake`` holds release 1.4's two files and must
fail it; revisions A1 and B run it among their own checks.

The reset edge checkers now print a line of their own when they fire, since
the bench shows only its first errors, and the reset edge check judges
those lines and a finished bench run rather than the bench's verdict.

Sign-off and the thirteenth run
===============================

The bench now has thirteen runs, and sign-off's design check takes twelve
at most, so its item ``bench/runs`` fails at every configuration; it stands
in ``signoff/pending`` as a tool row. Sign-off's bench check runs all
thirteen. While the reset_sweep runs fail, sign-off cannot judge coverage
or mutants (each needs every run to pass), and gatesim fails on the same two
runs on both netlists. Those rows stand in ``signoff/pending`` too, and
every configuration is therefore SIGNOFF OPEN, with no failure outside the
pending rows.

Coverage and mutants are judged instead on a stand-in: a copy of each
configuration whose bench leaves the reset_sweep runs out
(``scripts/standin_config.py``, named ``standin-NAME`` so that the pending
rows do not cover it), run by ``make signoff-standin`` as the last step of
``make signoff``, and by CI on the three levels. On the top in the working
checkout (F2) it gave lines 98.36%, branches 95.47%, mutants 29 of 30 and
18 of 20 in control logic. The lines and branches that it leaves uncovered
are those of the handshake's reset paths, which only the reset sweep
reaches, and which ``check-handshake`` drives.

Synthesis and layout
====================

The working build reran the top from synthesis at 8 threads (S9, R17), with
the partitions and ECO 1 rebuilt beside it byte for byte as in releases 1.3
and 1.4. Synthesis of the top gives 11,093 cells and -13.8 ps of estimated
slack (12,573 and -17.0 ps for release 1.4): the line output's register
bits are mapped again with one cell each, as in release 1.3, and no setting
changed. The routed top has 18,064 logic cells (19,623 in release 1.4), of
which 1,487 are hold cells by ``scripts/cell_growth.py`` (1,430 on input
ports, 13 in its own logic, 44 on shift paths) against 1,712. Revision A1's
metal-only ECO ran again from its scripts on the new top and wired 47
spares (44 before), with no cell added, moved or resized; ECO 1 gave its
DEF of release 1.3 byte for byte.

The flow reads +41.1 ps of setup at SS on the top, against +73.1 ps in
release 1.4. The worst path is again tin_valid to a lane_valid register of
the tuple input, which now carries two hold cells (105 ps) from the hold
repair of the input ports, whose budgets count from a reference register
without common-path credit; the repair stops at its 20 ps setup margin. No
setting was changed to win the old figure back.

The own checks on this build (K13) pass, and all twelve bad cases of the
own checks fail as they must, the new one included. The reset gate of
reg_ack is now the cfg_rst_n path alone, 249.8 ps at SS, so the bad case's
bound of 150 ps still fails. ``make handoff`` (H6) read all 18 stand-alone
SDC files back with the same endpoints, timed ports and slack; the top's
reference pins are now ``u_cell_join.field_q[0][2][2]`` (core_clk; field_q
[2][2][2] at revisions A1 and B) and ``u_ctrl_port.ack_q`` (cfg_clk).

Release run
===========

Release 1.5 was judged in one clean clone of commit 5081d25, laid beside
the specification's lock, with an empty build folder, by ``make signoff
THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``, started at 03:24 on
2026-12-26. It ended with exit 0 after 230 minutes. The layouts ran at 8 threads and the
sign-off runs at 12 cores; the run of ``.ci/run`` (C5) shared the machine for 25
minutes during the top's whole run, pinned to five cores of its own.
The DEFs of ``pgp_dim``, ``pgp_buf`` and ECO 1 equal those of releases 1.3
and 1.4 byte for byte (SHA-256 ``16b32be3``, ``43250455``, ``36a1b72a``),
and the top's and revision A1's equal those of the working build
(``2e1bdaf4``, ``990f48a8``). The verdicts are given in the table below.

======  ================  ============  ===========  =========  =========  ============================
Run     Configuration     Setup SS, ps  Hold FF, ps  Power, mW  Area, um2  Verdict
======  ================  ============  ===========  =========  =========  ============================
W67     pgp_dim           +95.0         +14.1        4.26       1,959.7    OPEN, 22 passed
W68     pgp_buf           +30.2         +4.5         78.23      11,417.5   OPEN, 23 passed
W69     pgp_top           +38.6         +11.7        106.83     2,691.9    OPEN, 23 passed, levels open
W70     pgp_top-reva1     +33.2         +11.7        106.84     2,691.9    OPEN, 25 passed, levels open
W71     pgp_buf-eco1      +34.9         +4.0         78.12      11,439.3   OPEN, 25 passed
W72     pgp_top-revb      +33.2         +11.7        106.69     2,691.9    OPEN, 25 passed, levels open
======  ================  ============  ===========  =========  =========  ============================

In every run the checks that stand open are design (``bench/runs``),
bench and gatesim (the two reset_sweep runs), coverage and mutants (which
cannot run while a run fails), and at the three tops levels, which reads
the partitions' OPEN. Nothing failed outside the pending rows. Power is
sign-off's figure at TT on its testbench's workload, and the top's includes
the partitions. Area is sign-off's ``cell_area_um2``. The faults check of
W70 and W72 saw the non-sticky STALL bit caught, and that of W71 the three
allocator faults. The top's worst setup paths at SS are tin_valid into a
lane_valid register (+38.6 ps) and lout_ready into a line output register
(+39.6 ps); the top of revisions A1 and B reads +33.2 ps.

The stand-in runs at the end of the same ``make signoff`` judged coverage
and mutants on the eleven other runs. Their figures are given in the table
below.

======  ================  ========  ===========  ==========  =========================
Run     Configuration     Lines     Branches     Mutants     Control mutants
======  ================  ========  ===========  ==========  =========================
W73     pgp_dim           100%      100%         28 of 30    19 of 20
W74     pgp_buf           100%      100%         29 of 30    20 of 20
W75     pgp_top           98.36%    95.47%       29 of 30    18 of 20
W76     pgp_top-reva1     98.40%    95.62%       29 of 30    18 of 20
W77     pgp_buf-eco1      100%      100%         29 of 30    20 of 20
W78     pgp_top-revb      98.43%    95.71%       29 of 30    18 of 20
======  ================  ========  ===========  ==========  =========================

The mutants caught are those of release 1.4's whole runs. The lines and
branches left at the tops are the handshake's reset paths (for example
the port side's WITHDRAW and COMPLETE branches and the core side's
ABANDON), which only the left-out reset_sweep runs reach in this bench;
``check-handshake`` drives them.

The own checks of revisions A and A1 (K14) and of revision B (K15) pass:
scan shift through every chain, X after reset in RTL and netlist, the reset
reach, reset edge and register handshake checks on revision A, the register
handshake check on A1 and B, flat timing in both modes (revisions A and A1
+19.5 ps of setup at SS and +7.4 ps of hold at FF in the functional mode, B
+21.0 and +4.5 ps), the targets (skew at SS 11.9, 20.5 and 21.1 ps, the
last over the hierarchy; 15 core chains of 2,268 to 2,282 flops, 2,268 to
2,284 in revision B; SLVT at most 5.8%), the floorplan, equivalence of the
ECO netlists, the power grid of each ECO and the base layers of revision
A1.

CI
==

CI runs sign-off's lock, design and bench checks on the three levels, then
coverage and mutants on their stand-in configurations, each level on five
cores, and the register handshake check after the reset edge check.
``.ci/run`` in a clean clone of commit 5081d25 with an empty HOME (C5),
pinned to five cores beside the release run, passed in 1,486 s. On the
stand-ins mutants caught ``pgp_dim`` 28 of 30 (19 of 20 in control logic),
``pgp_buf`` 29 of 30 (20 of 20) and the top 29 of 30 (18 of 20), as in
release 1.4's whole runs. Its time on the whole machine was not measured.

Open
====

- Every configuration is SIGNOFF OPEN until the specification's bench
  follows the new core reset rule and the run list fits sign-off's twelve
  runs; the release bars were not run.
- The independent review (V14) found that a port reset drops a raised
  request only when the host lowers reg_req while cfg_rst_n is low: a host
  that keeps reg_req high through a port reset after it took reg_ack gets
  the access carried out and acknowledged again. The interface
  specification does not require reg_req low during a port reset; the
  behaviour is release 1.4's and was not changed here.
- Where the port side's reg_ack register rises at the edge at which its
  view of the core reset falls, the AND at the pin may pass a pulse of the
  registers' clock-to-output difference, long before the host's next edge.
  This was found by reasoning and was not simulated with delays.
- The top's setup slack at SS fell from +71.4 to +38.6 ps, under the bar of
  release 1.3's targets; the cause is given in section "Synthesis and
  layout".
- Not run: the release bars, ``make eco-tb-cases``, the power shares of
  hold cells, and the reset edge check on revisions A1 and B.
