.. ============================================================================
.. README.rst : table of the implementation and sign-off runs
.. ============================================================================

============================
Positano-GP slice: runs
============================

.. sectnum::

Implementation runs
===================

Every run of synthesis and layout so far is listed in the table below, in
the order in which it was made. Slack is in ps at the SS corner with the
functional constraints. Synthesis slack is by ideal clocks, before any
buffering of high-fanout nets, and its layout estimate is given in the
record. Placement slack is the placement's own estimate, and a trial route is
a global route of the placement that is not kept. Every slack of ``pgp_buf``
and ``pgp_top`` is an estimate, because it rests on the typical-only SRAM
model, and those of ``pgp_top`` rest also on the partitions' placed views.
"n/a" marks a figure that the stage does not give, and "n.r." one that the
run did not record.

==== =========== ======= ======================= ======== ========== ====== ======== ==== ========== =======
Run  Date        Level   Stage                   WNS      TNS        Hold   Overflow DRC  Area, um2  Cells
==== =========== ======= ======================= ======== ========== ====== ======== ==== ========== =======
S1   2026-12-22  pgp_buf synthesis, RTL author   -275.7   -268,783.7 n/a    n/a      n/a  18,824.7   52,008
S2   2026-12-22  pgp_dim synthesis, first        +35.9    0.0        n/a    n/a      n/a  1,585      9,377
S3   2026-12-22  pgp_buf synthesis, first        -234     n.r.       n/a    n/a      n/a  19,585     50,564
S4   2026-12-22  pgp_top synthesis, first        -12.5    n.r.       n/a    n/a      n/a  1,755      11,103
S5   2026-12-22  pgp_dim synthesis, floorplan    +23.8    0.0        n/a    n/a      n/a  1,586.1    9,392
S6   2026-12-22  pgp_buf synthesis, floorplan    -191.7   -3,337.9   n/a    n/a      n/a  19,791.3   49,219
S7   2026-12-22  pgp_top synthesis, floorplan    -26.4    -26.4      n/a    n/a      n/a  1,749.4    11,084
P1   2026-12-22  pgp_dim placement               +80.4    0.0        n/a    n/a      n/a  1,841.5    9,936
P2   2026-12-22  pgp_dim trial route             +72.1    0.0        n/a    0.1%     n/a  1,841.5    9,936
P3   2026-12-22  pgp_buf placement, line         -10.6    n.r.       n/a    n/a      n/a  n.r.       n.r.
                         pins at west end
P4   2026-12-22  pgp_buf placement               +18.1    0.0        n/a    n/a      n/a  10,596     55,452
P5   2026-12-22  pgp_buf trial route             -45.3    -144.8     n/a    2.2%     n/a  10,596     55,452
P6   2026-12-22  pgp_buf placement at 0.45       -53.3    n.r.       n/a    n/a      n/a  n.r.       n.r.
P7   2026-12-22  pgp_buf trial route at 0.45     -26.7    -60.1      n/a    1.6%     n/a  n.r.       n.r.
P8   2026-12-22  pgp_top placement               +20.1    0.0        n/a    n/a      n/a  2,405      14,585
P9   2026-12-22  pgp_top trial route             +75.7    0.0        n/a    0.0%     n/a  2,405      14,585
R1   2026-12-22  pgp_dim route and final         +32.5    0.0        +12.4  n.r.     0    1,937.9    10,695
R2   2026-12-23  pgp_dim route and final         +25.4    0.0        +14.9  n.r.     n.r. 1,935.5    10,684
R3   2026-12-23  pgp_buf route and final         +34.7    0.0        +9.4   n.r.     n.r. 12,222.8   61,652
R4   2026-12-23  pgp_top route and final         +29.7    0.0        +2.2   n.r.     8    2,854.9    20,535
R5   2026-12-23  pgp_dim route and final,        +25.4    0.0        +14.9  n.r.     0    1,938.3    10,684
                         frozen outline
R6   2026-12-23  pgp_buf route and final,        +30.5    0.0        +8.4   n.r.     0    11,306.0   61,382
                         frozen outline
R7   2026-12-23  pgp_top route and final,        +78.0    0.0        +11.5  n.r.     0    2,751.0    18,753
                         strong grid
C1   2026-12-23  pgp_buf clock tree variants,    +19.3    0.0        +8.4   none     0    11,505.1   61,555
                         routed in scratch
C2   2026-12-23  pgp_top clock balance variants, +75.7    0.0        +10.5  none     0    2,887.3    20,255
                         routed in scratch
R8   2026-12-23  pgp_dim route and final, new    +34.0    0.0        +12.8  none     0    1,942.8    10,641
                         clock trees
R9   2026-12-23  pgp_buf route and final, new    +19.3    0.0        +8.4   none     0    11,505.1   61,555
                         clock trees
R10  2026-12-23  pgp_top route and final, new    +75.7    0.0        +10.5  none     0    2,887.3    20,255
                         clock trees
X1   2026-12-23  pgp_buf ECO 1 on R9             +11.6    0.0        +8.4   none     0    n.r.       61,679
X2   2026-12-23  pgp_top ECO 2 on R10            +49.2    0.0        +10.8  none     0    n.r.       20,297
N1   2026-12-23  all     route and final, nine   +34.0    0.0        +12.8  none     0    n.r.       n.r.
                         pgp_buf chains (dim
                         row; buf +47.3/+9.8,
                         top +56.5/+14.7)
N2   2026-12-23  pgp_buf ECO 1 on N1, four       -43.4    -3,003.9   +5.8   none     0    n.r.       n.r.
                         patch searches (worst
                         row given)
R11  2026-12-23  all     route and final of the  +34.0    0.0        +12.8  none     0    1,942.8    10,641
                         release, clean checkout
                         (dim row; buf and top
                         equal R9 and R10)
X3   2026-12-23  pgp_buf ECO 1 on R11            +11.6    0.0        +8.4   none     0    n.r.       61,679
X4   2026-12-23  pgp_top ECO 2 on R11            +49.2    0.0        +10.8  none     0    n.r.       20,297
T1   2026-12-24  pgp_top route and final, top    +74.8    0.0        +10.6  none     0    n.r.       20,255
                         trim on R8 to R10, in
                         scratch
N3   2026-12-24  all     route and final, nine   +34.0    0.0        +12.8  none     0    n.r.       n.r.
                         pgp_buf chains again,
                         in scratch (dim row;
                         buf +47.3/+9.8, top
                         +56.5/+14.7)
X5   2026-12-24  pgp_buf ECO 1 on N3, proved     +12.0    0.0        +9.8   none     0    n.r.       n.r.
                         patch search
X6   2026-12-24  pgp_buf ECO 1 on R8 to R10,     +13.5    0.0        +8.4   none     0    n.r.       n.r.
                         proved patch search
R12  2026-12-24  all     route and final of      +34.0    0.0        +12.8  none     0    1,942.8    10,641
                         commit b48f4c5, clean
                         checkout (dim row; buf
                         +36.4/+10.5, top
                         +78.4/+12.3)
R13  2026-12-24  all     route and final of      +34.0    0.0        +12.8  none     0    1,942.8    10,641
                         release 1.1, commit
                         1056107, clean checkout
                         (dim row; buf
                         +28.9/+5.6 with 62,291
                         cells, top +96.8/+14.5
                         with 19,542)
X7   2026-12-24  pgp_buf ECO 1 on R13            +11.1    0.0        +5.6   none     0    n.r.       62,411
X8   2026-12-24  pgp_top ECO 2 on R13            +85.7    0.0        +14.5  none     0    n.r.       19,588
R14  2026-12-24  all     route and final with    +49.3    0.0        +12.4  none     0    1,974.6    10,857
                         spare cells (dim row;
                         buf +18.6/+5.6 with
                         64,332 cells, top
                         +59.6/+11.7 with
                         21,548)
X9   2026-12-24  pgp_buf ECO 1 on R14            +12.5    0.0        +5.7   none     0    n.r.       64,546
X10  2026-12-24  pgp_top revision A1, metal      +55.2    0.0        +11.7  none     0    n.r.       21,548
                         alone on the spares of
                         R14
T2   2026-12-25  pgp_buf trial: HB1 to HB4       n.r.     n.r.       n.r.   none     n.r. n.r.       n.r.
T3   2026-12-25  pgp_buf trial: hold on global   +29.3    0.0        +5.9   none     n.r. n.r.       n.r.
T4   2026-12-25  pgp_dim trial: HB3, HB4 alone   +37.6    0.0        +12.8  none     n.r. 1,955.4    10,728
T5   2026-12-25  pgp_top trial: inputs at 20 ps  +67.5    0.0        +13.0  none     n.r. n.r.       19,844
T6   2026-12-25  pgp_top trial: rules everywhere +72.4    0.0        +11.6  none     n.r. n.r.       17,793
T7   2026-12-25  pgp_top trial: rules for hold   +91.2    0.0        +8.7   none     n.r. 2,686.6    17,739
T8   2026-12-25  pgp_top trial: tree on rules    +88.4    0.0        +12.9  none     n.r. n.r.       19,627
T9   2026-12-25  pgp_top trial: pad to margin    +79.8    0.0        +7.1   none     n.r. n.r.       19,167
T10  2026-12-25  pgp_top trial: hold margin 14   +54.7    0.0        +8.0   none     n.r. 2,672.6    17,603
T11  2026-12-25  pgp_top trial: buf setup 20     +79.6    0.0        +6.5   none     n.r. 2,647.7    17,392
T12  2026-12-25  pgp_top trial: trim, reserve    +85.9    0.0        +9.7   none     n.r. n.r.       17,392
T13  2026-12-25  pgp_top trial: inputs at -16    +49.0    0.0        +8.6   none     n.r. n.r.       17,868
T14  2026-12-25  pgp_top trial: swaps one by one +40.4    0.0        +10.4  none     n.r. n.r.       17,868
T15  2026-12-25  pgp_top trial: trim floor 5     +46.1    0.0        +7.1   none     n.r. n.r.       17,868
T16  2026-12-25  pgp_top trial: top setup 20     +69.0    0.0        +7.1   none     n.r. 2,682.9    17,913
T17  2026-12-25  pgp_top trial: core inputs -16  +68.7    0.0        +10.1  none     n.r. 2,684.0    17,927
R15  2026-12-25  all     route and final,        +88.4    0.0        +14.5  none     0    1,959.7    10,662
                         release 1.3 (dim row;
                         buf +19.5/+7.4 with
                         61,195 cells, top
                         +68.7/+10.1 with
                         17,927)
S8   2026-12-25  pgp_top synthesis, handshake    -17.0    -17.0      n/a    n/a      n/a  1,845.1    12,573
                         mend
R16  2026-12-25  pgp_top route and final,        +73.1    0.0        +13.1  none     0    2,793.0    19,623
                         release 1.4
S9   2026-12-26  pgp_top synthesis, reg_ack at   -13.8    -20.1      n/a    n/a      n/a  1,751.1    11,093
                         cfg_clk edges
R17  2026-12-26  pgp_top route and final,        +41.1    0.0        +12.7  none     0    2,691.9    18,064
                         release 1.5
==== =========== ======= ======================= ======== ========== ====== ======== ==== ========== =======

Area is the cell area without taps, with the eight SRAMs (11,235.8 um2) in
the synthesis rows of ``pgp_buf`` and without them in its placement rows.
The placement areas of P4 and P8 follow from the recorded utilization over
the core area. P3 gives the slack of the line_ready path, the only figure
recorded of that run. Overflow is the share of the die over the routable capacity on the
trial route. R1 gives setup at SS, hold as the worse of SS (+35.5) and FF
(+12.4), and the detailed router's own count of violations. It has passed
no sign-off check of DRC. R2 to R4 are the final reports of the builds of
2026-12-23 at about 03:00 (hold is the FF figure); the DRC count of R4 is
sign-off's on the routed top of 01:31, and the record of R3 gives the SRAM
clock fault found on that build. R5 to R7 are the builds that the whole
sign-off runs judged. R5 and R6 were rebuilt at 04:45 after the outlines were
frozen in the settings, and gave the same layouts as the builds of 03:25
byte for byte. R7 is the top with the grid of the record "Top IR drop"
(06:28). Their DRC count is the router's, and sign-off's DRC passed on each. C1 and C2 are the variants of the
record "Clock structure", each routed from the same placement; their row
gives the chosen variant (e14, and B at the top), the others' skew is in the
record. R8 to R10 are the builds of commit 6e4ca20, which a clean checkout
rebuilt byte for byte for the whole sign-off runs W7 to W9. N1 and N2 are
the layouts of commit 9d1adce with a ninth ``pgp_buf`` scan chain and the ECO
on them, taken back after N2 (record "a ninth pgp_buf scan chain"). R11 is the
release build of ``make signoff`` in a clean checkout with an empty build
folder; its DEFs equal those of R8 to R10 byte for byte, and X3 gives the same
ECO counts and slack in X3 and X4 as X1 and X2. T1, N3, X5 and X6 were built
in scratch checkouts (record "clock trim" and "a ninth pgp_buf scan chain,
second attempt"). R12 is the build of a first release run on commit
b48f4c5, stopped after ``pgp_buf`` failed its IR drop. R13 is the release
1.1 build of ``make signoff`` in a clean checkout; its DEFs equal those of
the scratch build of the same files byte for byte. R14 is the
build with spare cells in every level ("Run record: spare cells in revision
A"), made in a scratch clone with the partitions' and the top's stages all
redone. T2 to T17 are the trial builds of the run record "Hold repair
recovered", made in a scratch clone at 8 threads; each row gives the level
whose figures decided the next trial, and the record gives every level. R15
is the release 1.3 build of commit 7b0892b; T17 and the release checkout's
build equal it byte for byte.

Verification and sign-off runs
==============================

The runs of the testbench, equivalence and sign-off are listed in the table
below.

==== =========== ======= ========================== =============================================
Run  Date        Level   Run                        Result
==== =========== ======= ========================== =============================================
V1   2026-12-22  pgp_top testbench, random start    failed on RTL assertions before reset
V2   2026-12-22  pgp_top sign-off bench, first run  12 of 12 runs pass,
                                                    bench_tuples_per_cycle 2.77
Q1   2026-12-22  all     equivalence, synthesized   equivalent at every level
Q2   2026-12-22  pgp_buf equivalence, placed        equivalent
Q3   2026-12-22  pgp_dim equivalence, one gate      not equivalent, as it must be
                         changed
E1   2026-12-22  pgp_dim early sign-off, netlist    PARTIAL: lock, sdc 20/20, constrained 19/19,
                                                    exceptions 3/3 pass
E2   2026-12-22  pgp_buf early sign-off, placed     PARTIAL: the same, and placement taps 2/2
E3   2026-12-22  pgp_top early sign-off, netlist    FAIL: the partitions' typical views are missing
G1   2026-12-23  pgp_buf gatesim, equiv, rtl on R6  PASS: 24 of 24 gatesim items, the SRAM clock pins
                                                    now equal
W1   2026-12-23  pgp_dim whole sign-off on R2       FAIL: mutants 25 of 30 (85% needed), every other
                                                    group passes
W2   2026-12-23  pgp_buf whole sign-off on R6       PASS
W3   2026-12-23  pgp_top whole sign-off on R4's     FAIL: structure (10 unread register-port bits not
                         layout                     listed), equiv and rtl (16 partition scan inputs
                                                    fed from top chain flops), ir (5.65% and 5.74%),
                                                    levels (pgp_dim had no passing run); 24 groups
                                                    pass, DRC included
G2   2026-12-23  pgp_top structure, equiv           PASS with the unread bits listed and the
                                                    partitions' scan inputs held at 0
G3   2026-12-23  pgp_top power, ir on R7, second    PASS: 1.58% VDD, 1.32% VSS at 105.1 mW
                         checkout
G4   2026-12-23  pgp_top drc on R7, second checkout PASS
W4   2026-12-23  pgp_dim whole sign-off on R5       PASS, mutants 28 of 30
W5   2026-12-23  pgp_buf whole sign-off on R6       PASS
W6   2026-12-23  pgp_top whole sign-off on R7       PASS: setup +87.5 ps, hold +11.2 ps, IR 1.58%,
                                                    levels 2 of 2
W7   2026-12-23  pgp_dim whole sign-off on R8,      PASS: setup +42.2 ps, hold +12.7 ps, IR 0.44%,
                         make signoff in a clean    mutants 28 of 30
                         checkout
W8   2026-12-23  pgp_buf whole sign-off on R9, the  no verdict: killed by the machine's memory limit
                         same make signoff          after its placement group, while other sign-off
                                                    runs shared the machine
W9   2026-12-23  pgp_top whole sign-off on R10, the FAIL on levels alone (pgp_buf had no passing
                         same make signoff          run); 27 groups pass, setup +75.9 ps, hold +10.7 ps
W10  2026-12-23  pgp_buf whole sign-off on R9,      PASS: setup +23.1 ps, hold +7.9 ps, IR 0.85%,
                         alone                      79.0 mW, mutants 29 of 30 (20 of 20)
G7   2026-12-23  pgp_top power, ir, levels, goals   power, ir (1.62% at 108.4 mW) and levels (2 of 2)
                         on R10 after W10           pass; goals error, their bench and size figures
                                                    come only from a whole run
V3   2026-12-23  pgp_top revision-B testbench on    12 of 14 runs pass; skewed and promotion fail on
                         the patched RTL            the flush-ageing delay (38 cycles, 32 expected)
V4   2026-12-23  pgp_top revision-B testbench,      12 of 12 runs pass, the flush-ageing delay taken
                         exact ageing figure        from the grant rule (38 cycles); design and bench
                                                    groups pass in bench-only configurations
Q4   2026-12-23  pgp_buf ECO netlists against the   equivalent; the revision A netlists fail the same
                 pgp_top patched RTL                jobs, as they must
G5   2026-12-23  pgp_buf ECO 1 structure, equiv,    PASS of each group: setup +24.0 ps, hold +8.0 ps,
                         rtl, frozen, placement,    159 cells against the goal of 300
                         routing, slack, clocks,
                         goals
G6   2026-12-23  pgp_top ECO 2, the same groups     PASS of each group: setup +55.2 ps, hold +10.7 ps;
                         without goals              goals not run (the throughput goal needs the bench)
Q5   2026-12-23  pgp_buf ECO 1 on N1 against the    NOT-EQUIVALENT (242 and 298 cell patches); 407
                         patched RTL                endpoints differ over 32,768 simulated states
Q6   2026-12-23  pgp_buf ECO 1 and 2 on R11 against EQUIVALENT; ECO 1 also shows no differing
                 pgp_top the patched RTL            endpoint over 32,768 simulated states
V5   2026-12-23  pgp_buf revision-B testbench on    each of three faults fails its named run; the
                         faulty patched RTL         correct patched RTL passes every run
W11  2026-12-23  pgp_dim whole sign-off on R11,     PASS: setup +42.2 ps, hold +12.7 ps, IR 0.44%,
                         release make signoff       4.26 mW, mutants 28 of 30 (19 of 20)
W12  2026-12-23  pgp_buf whole sign-off on R11,     PASS: setup +23.1 ps, hold +7.9 ps, IR 0.85%,
                         the same make signoff      79.0 mW, mutants 29 of 30 (20 of 20)
W13  2026-12-23  pgp_top whole sign-off on R11,     PASS: setup +75.9 ps, hold +10.7 ps, IR 1.62%,
                         the same make signoff      108.4 mW, levels 2 of 2, mutants 29 of 30
                                                    (18 of 20)
W14  2026-12-23  pgp_buf whole sign-off of ECO 1,   PASS: setup +24.0 ps, hold +8.0 ps, IR 0.85%,
                         X3; make signoff-revb in   78.8 mW, 159 cells, mutants 29 of 30 (20 of 20)
                         the release checkout       of the patched RTL
W15  2026-12-23  pgp_top whole sign-off of ECO 2,   PASS: setup +55.2 ps, hold +10.7 ps, IR 1.62%,
                         X4; the same run           108.2 mW, 45 cells, levels 2 of 2, mutants 29
                                                    of 30 (18 of 20)
H1   2026-12-23  all     hand-off views of both     every stand-alone SDC read back with the same
                         revisions, release         endpoints, timed ports and slack
                         checkout
Q7   2026-12-24  pgp_buf ECO 1 on N3 and on R8 to   EQUIVALENT on both; over 64 states the proof
                         R10, proved patch search   step refused 20 chance matches and the final
                                                    32,768-state check failed that patch, as it must
K1   2026-12-24  pgp_top own flat timing on the     FAIL: hold -1.2 ps at FF, tin_data[133]; PASS
                         nine-chain build with the  at +6.8 ps after the second input hold repair
                         SRAM leaf fix
W16  2026-12-24  pgp_dim whole sign-off on R12,     PASS; a first call with --release and --record
                         make signoff in a clean    was refused (SIGNOFF ERROR: CI and releases
                         checkout                   compare figures with the record), and ran nothing
W17  2026-12-24  pgp_buf whole sign-off on R12,     FAIL on ir alone: VSS 1.0179% against 1%, at a
                         the same make signoff      channel row end; 27 groups pass; the run was
                                                    stopped after it, its recorded figures not kept
W18  2026-12-24  pgp_dim whole sign-off on R13,     PASS: setup +42.2 ps, hold +12.7 ps, IR 0.44%,
                         release make signoff       4.26 mW, mutants 28 of 30 (19 of 20)
W19  2026-12-24  pgp_buf whole sign-off on R13,     PASS: setup +34.8 ps, hold +4.3 ps, IR 0.36%,
                         the same make signoff      78.2 mW, mutants 29 of 30 (20 of 20)
W20  2026-12-24  pgp_top whole sign-off on R13,     PASS: setup +103.0 ps, hold +14.1 ps, IR 1.60%,
                         the same make signoff      107.5 mW, levels 2 of 2, mutants 29 of 30
                                                    (18 of 20)
W21  2026-12-24  pgp_buf whole sign-off of ECO 1,   PASS: setup +23.8 ps, hold +4.3 ps, IR 0.36%,
                         X7; the same make signoff  78.1 mW, 164 cells, mutants 29 of 30 (20 of 20)
                                                    of the patched RTL
W22  2026-12-24  pgp_top whole sign-off of ECO 2,   PASS: setup +93.9 ps, hold +14.1 ps, IR 1.60%,
                         X8; the same make signoff  107.3 mW, 49 cells, levels 2 of 2, mutants 29
                                                    of 30 (18 of 20)
W23  2026-12-24  pgp_dim whole sign-off on R14,     FAIL on record alone: setup +63.3 ps against
                         spare cells, 2002ccb       the recorded +42.2 (tolerance 17.8 ps); hold
                                                    +14.2 ps, IR 0.50%, 4.28 mW, mutants 28 of 30
                                                    (19 of 20); every other check passes
W24  2026-12-24  pgp_buf whole sign-off on R14,     PASS: setup +27.9 ps, hold +4.7 ps, IR 0.49%,
                         commit 2002ccb             78.8 mW, mutants 29 of 30 (20 of 20)
W25  2026-12-24  pgp_top whole sign-off on R14,     FAIL on record and levels alone: cell area
                         commit 2002ccb             3,036.6 um2 against 2,830.8 and setup +61.3
                                                    ps against +103.0 outside the record's
                                                    tolerance, levels on W23's verdict; hold +11.0
                                                    ps, IR 1.62%, 108.6 mW, mutants 29 of 30 (18
                                                    of 20); every other check passes
W26  2026-12-24  pgp_dim whole sign-off, release    PASS: setup +63.3 ps, hold +14.2 ps, IR 0.50%,
                         1.2 make signoff, cba10c9  4.28 mW, mutants 28 of 30 (19 of 20)
W27  2026-12-24  pgp_buf whole sign-off, the same   PASS: setup +27.9 ps, hold +4.7 ps, IR 0.49%,
                         make signoff               78.8 mW, mutants 29 of 30 (20 of 20)
W28  2026-12-24  pgp_top whole sign-off, the same   PASS: setup +61.3 ps, hold +11.0 ps, IR 1.62%,
                         make signoff               108.6 mW, levels 2 of 2, mutants 29 of 30
                                                    (18 of 20)
W29  2026-12-24  pgp_top whole sign-off, revision   PASS: setup +56.7 ps, hold +11.0 ps, IR 1.62%,
                         A1, the same make signoff  108.6 mW, frozen with base layers, 0 cells,
                                                    mutants 29 of 30 (18 of 20) of the A1 RTL
W30  2026-12-24  pgp_buf whole sign-off of ECO 1,   PASS: setup +24.2 ps, hold +4.7 ps, IR 0.49%,
                         the same make signoff      78.7 mW, 263 cells, mutants 29 of 30 (20 of
                                                    20) of the patched RTL
W31  2026-12-24  pgp_top whole sign-off, revision   PASS: setup +56.7 ps, hold +11.0 ps, IR 1.61%,
                         B, the same make signoff   108.4 mW, levels 2 of 2, mutants 29 of 30 (18
                                                    of 20)
V6   2026-12-24  pgp_buf revision-B testbench on    each of three faults fails its named run; the
                         faulty patched RTL, flow   correct patched RTL passes every run
                         files of 1056107
H2   2026-12-24  all     hand-off views of both     every stand-alone SDC read back with the same
                         revisions, flow files of   endpoints, timed ports and slack
                         1056107
C3   2026-12-24  all     bad cases of the own       every case fails, as it must
                         checks, flow files of
                         1056107
K2   2026-12-24  all     own checks on R14          PASS: floorplan, chains, scan shift, X reset,
                                                    flat timing (+18.6/+4.2 ps), targets (skew
                                                    10.3/21.4/21.4 ps, chains 0.00% apart)
Q8   2026-12-24  pgp_dim equivalence, placed, R14   EQUIVALENT with the 26 spare flops
Q9   2026-12-24  pgp_buf equivalence, placed, R14   EQUIVALENT with the 156 spare flops
G8   2026-12-24  pgp_dim sign-off equiv, rtl on R14 PASS: 5 of 5 items each, the spare flops
                                                    accepted
G9   2026-12-24  pgp_top sign-off of A1 on X10,     18 groups pass, frozen 10 of 10 with base
                         logic, layout and timing   layers; setup +56.7 ps, hold +11.0 ps; power,
                         groups                     IR and goals fail for want of the bench file
Q10  2026-12-24  pgp_top equivalence of X10 with    EQUIVALENT in 9 s; without the base's stages
                         the A1 RTL                 as hints and the spare flops named after their
                                                    registers, undecided (exit 2)
K3   2026-12-24  all     own checks on X9 and X10   PASS on revisions A1 and B: scan shift, X
                                                    reset, flat timing (A1 +18.6/+5.6 ps),
                                                    targets
W32  2026-12-24  pgp_dim --release run on the       SIGNOFF PASS, 28 checks passed, record
                         release 1.2 layouts        included
W33  2026-12-24  pgp_buf --release run, the same    SIGNOFF PASS, 29 checks passed, record
                         layouts                    included
W34  2026-12-24  pgp_top --release run, the same    SIGNOFF PASS, 30 checks passed, record
                         layouts                    included
W35  2026-12-24  pgp_top --release run of           SIGNOFF PASS, 31 checks passed, record
                         revision A1                included
W36  2026-12-24  pgp_buf --release run of ECO 1     SIGNOFF PASS, 30 checks passed, record
                                                    included
W37  2026-12-24  pgp_top --release run of           SIGNOFF PASS, 31 checks passed, record
                         revision B                 included
H3   2026-12-24  all     hand-off views of          every stand-alone SDC read back with the same
                         revisions A, A1 and B,     endpoints, timed ports and slack (18 of 18)
                         release 1.2 checkout
V7   2026-12-24  pgp_buf revision-B and A1          S4 monitor: 3 3 3 4 losses on the patched
                         testbench on faulty RTL    RTL, 48 on shared_clear, which fails at the
                                                    twelfth; each faulty design fails its named
                                                    run
W38  2026-12-25  pgp_dim whole sign-off, release    PASS: setup +95.0 ps, hold +14.1 ps, 4.26 mW,
                         1.3 checkout, make signoff  cell area 1,959.7 um2
W39  2026-12-25  pgp_buf whole sign-off, the same   PASS: setup +30.2 ps, hold +4.5 ps, 78.23 mW,
                         make signoff               cell area 11,417 um2
W40  2026-12-25  pgp_top whole sign-off, the same   FAIL on electrical alone: port_buffers, a gate
                         make signoff               on cfg_rst_n; setup +71.4 ps, hold +10.7 ps,
                                                    106.88 mW
W41  2026-12-25  pgp_top whole sign-off of          FAIL on electrical alone, the same port;
                         revision A1, the same      setup +68.9 ps, hold +10.7 ps, 0 cells
                         make signoff
W42  2026-12-25  pgp_buf whole sign-off of ECO 1,   PASS: setup +34.9 ps, hold +4.0 ps, 78.12 mW,
                         the same make signoff      245 cells, faults 3 of 3 caught
W43  2026-12-25  pgp_top whole sign-off of the      PASS: setup +71.4 ps, hold +10.7 ps, 106.88
                         corrected top, release     mW, cell area 2,684.1 um2
                         checkout at 9540f39
W44  2026-12-25  pgp_top whole sign-off of          PASS: setup +68.9 ps, hold +10.7 ps, 0
                         revision A1 on the         cells, faults 1 of 1 caught
                         corrected top
K5   2026-12-25  all     own checks of the          PASS on revisions A and A1, as K4
                         corrected top and of A1
W45  2026-12-25  pgp_top whole sign-off of          PASS: setup +68.9 ps, hold +10.7 ps, 106.73
                         revision B on the          mW, faults 1 of 1 caught
                         corrected top
K6   2026-12-25  all     own checks of revision B   PASS, ECO 1 at 245 cells
K4   2026-12-25  all     own checks of the same     PASS on revisions A and A1: flat +19.5/+7.4
                         make signoff               ps, skew 11.9/20.5/21.4 ps, chains 2,281
G10  2026-12-25  pgp_top electrical and slack on    PASS: 13 of 13 and 39 of 39 items, setup
                         the top with cfg_rst_n     +71.4 ps, hold +10.7 ps
                         buffered again
W46  2026-12-25  pgp_dim whole sign-off, clean      PASS: setup +95.0 ps, hold +14.1 ps, 4.26 mW,
                         clone of d8c3de3, make     figures equal to W38
                         signoff with --record
W47  2026-12-25  pgp_buf whole sign-off, the same   PASS: setup +30.2 ps, hold +4.5 ps, 78.23 mW,
                         make signoff               figures equal to W39
W48  2026-12-25  pgp_top whole sign-off, the same   PASS: setup +71.4 ps, hold +10.7 ps, 106.88
                         make signoff               mW, figures equal to W43
K7   2026-12-25  all     own checks of revisions A  PASS, as K4 and K5
                         and A1, the same make
                         signoff
W49  2026-12-25  pgp_top whole sign-off of          PASS: setup +68.9 ps, hold +10.7 ps, 0
                         revision A1, the same      cells, faults 1 of 1 caught
                         make signoff
W50  2026-12-25  pgp_buf whole sign-off of ECO 1,   PASS: setup +34.9 ps, hold +4.0 ps, 78.12 mW,
                         the same make signoff      245 cells, faults 3 of 3 caught
W51  2026-12-25  pgp_top whole sign-off of          PASS: setup +68.9 ps, hold +10.7 ps, 106.73
                         revision B, the same make  mW, faults 1 of 1 caught
                         signoff
K8   2026-12-25  all     own checks of revision B,  PASS, as K6: flat +21.0/+4.5 ps
                         the same make signoff
W52  2026-12-25  pgp_dim --release run on the       SIGNOFF PASS, 28 checks passed, record
                         release 1.3 layouts        included
W53  2026-12-25  pgp_buf --release run, the same    SIGNOFF PASS, 29 checks passed, record
                         layouts                    included
W54  2026-12-25  pgp_top --release run, the same    SIGNOFF PASS, 30 checks passed, record
                         layouts                    included
W55  2026-12-25  pgp_top --release run of           SIGNOFF PASS, 32 checks passed, record
                         revision A1                included
W56  2026-12-25  pgp_buf --release run of ECO 1     SIGNOFF PASS, 31 checks passed, record
                                                    included
W57  2026-12-25  pgp_top --release run of           SIGNOFF PASS, 32 checks passed, record
                         revision B                 included
H4   2026-12-25  all     hand-off views of          every stand-alone SDC read back with the same
                         revisions A, A1 and B,     endpoints, timed ports and slack (18 of 18)
                         release 1.3 clone
V8   2026-12-25  pgp_top the specification's bench  before the mend: reset_sweep FAIL (400 errors,
                         with the held-request      holds of 8 cycles on), eleven runs pass; after:
                         trial, simulator           12 of 12 pass, on revisions A and B
V9   2026-12-25  pgp_top reset reach check on the   before the mend: FAIL, 231 flops reached through
                         synthesized top            logic; after: PASS, one stage a synchronizer
V10  2026-12-25  pgp_top reset edge check, four     before the mend: FAIL in 4 of 4 runs; after:
                         reset runs                 PASS in 4 of 4
F1   2026-12-25  pgp_top function checks on the     PASS: bench 16 of 16, coverage, mutants 29 of 30
                         mended RTL                 (18 of 20)
G11  2026-12-25  pgp_top sign-off groups on R16     PASS: structure, equiv, crossings, rtl,
                                                    electrical, slack, clocks; setup +71.4 ps,
                                                    hold +11.2 ps
K9   2026-12-25  all     own checks on R16 and its  PASS, the reset reach and reset edge checks
                         ECOs                       included
C4   2026-12-25  all     .ci/run in a clean clone   passed in 965 s; mutants 28/30, 29/30, 29/30
                         of 77323df
W58  2026-12-25  pgp_dim whole sign-off, release    PASS: setup +95.0 ps, hold +14.1 ps, 4.26 mW
                         1.4 clean clone of 77323df
W59  2026-12-25  pgp_buf whole sign-off, the same   PASS: setup +30.2 ps, hold +4.5 ps, 78.23 mW
                         make signoff
W60  2026-12-25  pgp_top whole sign-off, the same   PASS: setup +71.4 ps, hold +11.2 ps, 107.31 mW
                         make signoff
K10  2026-12-25  all     own checks of revisions A  PASS: flat +19.5/+7.4 ps (A1 +19.5/+6.7), skew
                         and A1, the same make      11.9/20.5/20.5 ps, chains 0.61% apart, reset
                         signoff                    reach and reset edges pass
W61  2026-12-25  pgp_top whole sign-off of          PASS: setup +73.1 ps, hold +11.2 ps, 0
                         revision A1, the same      cells, 44 spares, faults 1 of 1 caught
                         make signoff
W62  2026-12-25  pgp_buf whole sign-off of ECO 1,   PASS: setup +34.9 ps, hold +4.0 ps, 78.12 mW,
                         the same make signoff      245 cells, faults 3 of 3 caught
W63  2026-12-25  pgp_top whole sign-off of          PASS: setup +73.1 ps, hold +11.2 ps, 107.17
                         revision B, the same make  mW, faults 1 of 1 caught
                         signoff
K11  2026-12-25  all     own checks of revision B,  PASS: flat +21.0/+4.5 ps, chains 0.70% apart
                         the same make signoff
H5   2026-12-25  all     hand-off views of          every stand-alone SDC read back with the same
                         revisions A, A1 and B,     endpoints, timed ports and slack (18 of 18)
                         release 1.4 layouts
W64  2026-12-25  pgp_top --release run on the       SIGNOFF PASS, 30 checks passed, record
                         release 1.4 layouts        included
W65  2026-12-25  pgp_top --release run of           SIGNOFF PASS, 32 checks passed, record
                         revision A1                included
W66  2026-12-25  pgp_top --release run of           SIGNOFF PASS, 32 checks passed, record
                         revision B                 included
K12  2026-12-25  all     bad cases of the own       first FAIL: the 200 ps reset gate case passed
                         checks on R16              (+7.6 ps); at 150 ps all 11 cases fail as they
                                                    must
V12  2026-12-26  pgp_top the specification's bench  release 1.4: reset_sweep FAIL (36 and 136
                         of thirteen runs           errors), eleven pass; mended: reset_sweep FAIL
                                                    (140 and 100) on the old rule's checks alone
V13  2026-12-26  pgp_top register handshake check   release 1.4: FAIL (396 and 1,181 errors);
                         (``check-handshake``)      mended: PASS, 768 trials at 4.0 and 10.582 ns
V14  2026-12-26  pgp_top independent review bench,  release 1.4: FAIL; mended: PASS in 51 runs,
                         outside the project        one finding on port resets
F2   2026-12-26  pgp_top stand-in coverage and      PASS: lines 98.36%, branches 95.47%, mutants
                         mutants on R17             29 of 30 (18 of 20)
K13  2026-12-26  all     own checks on R17 and its  PASS; bad cases 12 of 12 fail as they must
                         ECOs, and their bad cases
H6   2026-12-26  all     hand-off views of          every stand-alone SDC read back with the same
                         revisions A, A1 and B,     endpoints, timed ports and slack (18 of 18)
                         release 1.5 layouts
C5   2026-12-26  all     .ci/run in a clean clone   passed in 1,486 s on five cores; stand-in
                         of 5081d25                 mutants 28/30, 29/30, 29/30
W67  2026-12-26  pgp_dim whole sign-off, release    OPEN on pending rows alone: setup +95.0 ps,
                         1.5 clean clone of 5081d25 hold +14.1 ps, 4.26 mW
W68  2026-12-26  pgp_buf whole sign-off, the same   OPEN on pending rows alone: setup +30.2 ps,
                         make signoff               hold +4.5 ps, 78.23 mW
W69  2026-12-26  pgp_top whole sign-off, the same   OPEN on pending rows and levels: setup +38.6
                         make signoff               ps, hold +11.7 ps, 106.83 mW
K14  2026-12-26  all     own checks of revisions A  PASS: flat +19.5/+7.4 ps (A1 the same), skew
                         and A1, the same make      11.9/20.5/21.1 ps, chains 0.61% apart,
                         signoff                    handshake check on A and A1
W70  2026-12-26  pgp_top whole sign-off of          OPEN on pending rows and levels: setup +33.2
                         revision A1, the same      ps, hold +11.7 ps, 0 cells, 47 spares, faults
                         make signoff               1 of 1 caught
W71  2026-12-26  pgp_buf whole sign-off of ECO 1,   OPEN on pending rows alone: setup +34.9 ps,
                         the same make signoff      hold +4.0 ps, 78.12 mW, 245 cells, faults 3
                                                    of 3 caught
W72  2026-12-26  pgp_top whole sign-off of          OPEN on pending rows and levels: setup +33.2
                         revision B, the same make  ps, hold +11.7 ps, 106.69 mW, faults 1 of 1
                         signoff                    caught
K15  2026-12-26  all     own checks of revision B,  PASS: flat +21.0/+4.5 ps, skew 20.5/21.1 ps,
                         the same make signoff      chains 0.70% apart, handshake check
W73  2026-12-26  all     stand-in coverage and      PARTIAL, coverage and mutants PASS: mutants
to                       mutants of the six         28/30, 29/30, 29/30, 29/30, 29/30, 29/30;
W78                      configurations, the same   lines 100% at the partitions, 98.4% at the
                         make signoff               tops
==== =========== ======= ========================== =============================================

The equivalence runs take 6 s for ``pgp_dim``, 17 s for ``pgp_buf`` (35 s
placed) and 2 s for the top. A whole sign-off run took 10 minutes for
``pgp_dim``, 36 minutes for ``pgp_buf`` and 29 minutes for the top, at 8
cores, and DRC took about 22 minutes of the top's run. At 12 cores (W26 to
W31) they took 8, 33 and 21 minutes, and the timing group is most of the
``pgp_buf`` run. W2 judged the GDS of
R6 as streamed with dates, and W5 the same layout streamed without them. The
figures of W26 to W31 (release 1.2) are in ``runs/signoff.csv``, which the
sign-off command writes when run with ``--record``, and the key lines of their
reports in ``runs/signoff/LEVEL.txt``. The reports of the project's own
checks on the same builds are copied to ``runs/checks/``. Both folders are
written by ``make excerpts``.

Sources and records
===================

The files from which each run's figures come, and the record of each run
that decided something, are listed in the table below. ``LEVEL`` is the
level of the run.

========== ============================================================================================== ===================================
Runs       Figures from                                                                                   Record
========== ============================================================================================== ===================================
S1         ``build/scratch/buf/syn/syn1.log``                                                             2026-12-22-pgp_buf-synthesis.rst
S2 to S7   ``build/LEVEL/reports/synth_cells.txt``, ``synth_results.txt``                                 2026-12-22-synthesis-sizes.rst
P1, P2     ``build/pgp_dim/reports/5_place.txt``, ``5_congestion.txt``                                    2026-12-22-placement.rst
P3         ``build/pgp_buf/reports/5_place_paths.txt``                                                    2026-12-22-pgp_buf-line-pins.rst
P4, P5     ``build/pgp_buf/reports/5_place.txt``, ``5_congestion.txt``                                    2026-12-22-placement.rst
P6, P7     ``build/pgp_buf/reports/5_place.txt``, ``5_congestion.txt``                                    2026-12-22-pgp_buf-density.rst
P8, P9     ``build/pgp_top/reports/5_place.txt``, ``5_congestion.txt``                                    2026-12-22-placement.rst,
                                                                                                          2026-12-22-pgp_top-notch.rst
R1         ``build/pgp_dim/reports/6_final.txt``, ``5_3_route_drc.rpt``
V1         simulator logs of the runs min_resets and reset_sweep                                          2026-12-22-bench-random-start.rst
V2         ``build/so_top_bench/bench/``
Q1 to Q3   ``build/LEVEL/logs/eq_synth.log``, ``eq_placed.log``, ``eq_bad.log``
E1 to E3   ``build/LEVEL/signoff_early/report.json``
R5 to R7   ``build/LEVEL/reports/6_final.txt``                                                            2026-12-23-pgp_top-ir-drop.rst (R7)
C1, C2     ``build/scratch/clock/NAME/LEVEL/reports/clock_slow.txt``                                      2026-12-23-clock-structure.rst
X1, Q4, G5 ``build/eco/pgp_buf-eco1/``, ``build/scratch/eco_fix/so_eco1/``                                2026-12-23-pgp_buf-eco1.rst
X2, G6     ``build/eco/pgp_top-revb/``, ``build/scratch/eco_fix/so_revb/``                                2026-12-23-pgp_top-revb.rst
V4         ``build/scratch/eco_bench/so_buf/``, ``so_top/``                                               ``eco/README.rst``
R8 to R10  ``build/LEVEL/reports/6_final.txt``, ``clock_slow.txt``                                        2026-12-23-clock-structure.rst
G1         ``build/signoff-only/pgp_buf-ger/``                                                            2026-12-23-pgp_buf-sram-clocks.rst
W1, W4     ``build/signoff/pgp_dim/report.json``                                                          2026-12-23-pgp_dim-mutants.rst
W2, W5     ``build/signoff/pgp_buf/report.json``
W3, W6     ``build/signoff/pgp_top/report.json``                                                          2026-12-23-pgp_top-ir-drop.rst (W3)
W7 to W10  the clean checkout's ``build/signoff/LEVEL/report.json``                                       2026-12-23-clock-structure.rst
G7         the clean checkout's ``build/signoff-only/top-rerun/report.json``
V3         ``build/scratch/eco_tb/``, ``build/scratch/eco_rtl/``                                          ``eco/README.rst``
N1, N2, Q5 ``build/LEVEL/reports/6_final.txt`` and ``build/eco/pgp_buf-eco1/``                            2026-12-23-scan-chain-nine.rst
           of commit 9d1adce (overwritten since)
R11 to W15 the release checkout's ``build/``, ``build/signoff/NAME/report.json``, ``build/handoff/`` (H1) 2026-12-23-release-1.0.rst
V5         ``build/scratch/revbcase/``                                                                    ``tests/cases/bad_revb/README.rst``
T1, N3     scratch checkouts' ``build/LEVEL/reports/6_final.txt``, ``clock_slow.txt``                     2026-12-24-clock-trim.rst
X5 to Q7   scratch checkouts' ``build/eco/pgp_buf-eco1/``                                                 2026-12-24-scan-chain-nine-eco.rst
K1         ``build/pgp_top/reports/check_flat_timing_func.txt`` of a scratch checkout                     2026-12-24-clock-trim.rst
R12 to W17 the first release checkout's ``build/`` (commit b48f4c5, since removed) and its log            2026-12-24-release-1.1.rst
R13 to W22 the release 1.1 checkout's ``build/``, ``build/signoff/NAME/report.json``                      2026-12-24-release-1.1.rst
V6, C3, H2 a scratch checkout of the flow files of 1056107, ``build/scratch/``, ``build/handoff/``        2026-12-24-release-1.1.rst
G2 to G4   ``build/signoff-only/top-structure/``, ``top-equiv/``, and the
           second checkout's ``build/so-ir/``, ``build/so-drc/``
X9, X10    ``build/eco/pgp_buf-eco1/``, ``build/eco/pgp_top-reva1/`` (``reports/``, ``logs/``)             2026-12-24-revision-a1.rst
G9, Q10    a sign-off folder outside the checkout, ``build/eco/pgp_top-reva1/logs/eq_*.log``              2026-12-24-revision-a1.rst
K3, V7     ``build/eco/*/reports/check_*.txt``; the log of ``make eco-tb-cases``                          ``tests/cases/bad_revb/README.rst``
W26 to W31 the release 1.2 checkout's ``build/``, ``build/signoff/NAME/report.json``, ``build/handoff/``   2026-12-24-release-1.2.rst
W38 to W45 the release 1.3 checkout's ``build/``, ``build/signoff/NAME/report.json``                      2026-12-25-release-1.3.rst
W46 to H4  the clean release 1.3 clone's ``build/signoff/NAME/``,                                         2026-12-25-release-1.3.rst
           ``build/signoff-release/NAME/`` and ``build/handoff/``
G10        a scratch checkout's ``build/``, its sign-off folder outside the checkout                      2026-12-25-release-1.3.rst
T2 to T17  a scratch checkout's ``build/LEVEL/reports/6_final.txt``, ``clock_slow.txt``, flat timing      2026-12-25-hold-recovery.rst
S8 to K9   the working checkout's ``build/`` and a scratch simulator folder outside it                    2026-12-25-release-1.4.rst
C4         a clean clone's ``build/`` and the log of its ``.ci/run``                                      2026-12-25-release-1.4.rst
W58 to W66 the clean release 1.4 clone's ``build/signoff/NAME/``, ``signoff-release/``, ``eco/``          2026-12-25-release-1.4.rst
H5, K12    the working checkout's ``build/handoff/`` and the logs of ``make check-cases``                 2026-12-25-release-1.4.rst
S9 to K13  the working checkout's ``build/``, a scratch simulator folder, ``build/scratch/``              2026-12-26-release-1.5.rst
V14        a review folder outside the checkout (its own bench and logs), not committed                   2026-12-26-release-1.5.rst
H6         the working checkout's ``build/handoff/``                                                      2026-12-26-release-1.5.rst
C5         a clean clone's ``build/`` and the log of its ``.ci/run``                                      2026-12-26-release-1.5.rst
W67 to W78 the clean release 1.5 clone's ``build/signoff/NAME/``, ``signoff-standin/``, ``eco/``          2026-12-26-release-1.5.rst
========== ============================================================================================== ===================================
