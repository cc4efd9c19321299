.. ============================================================================
.. README.rst : RTL changes of revisions B and A1
.. ============================================================================

=====================================
Positano-GP slice: revision B RTL
=====================================

.. sectnum::

Design
======

Revision A is the frozen RTL in ``rtl/``, which is routed and signed off.
Revision B adds the two late changes of "Positano-GP slice: design
specification", section "Late changes": a bank grant that promotes starved
lanes in the buffer partition, and a sticky input stall bit in STATUS at the
top. Each change is a unified patch in ``eco/revb/``, written against
``rtl/`` with paths from the repository root. The patches are applied to a
copy, so the frozen files and the database built from them stay unchanged.

The files that each patch changes are listed in the table below.

=================== ====================== ==================================================
Patch               File                   Change
=================== ====================== ==================================================
pgp_allocator.patch rtl/pgp_allocator.sv   loss counter per lane, grant order with promotion,
                                           a check of one winner per bank
pgp_status.patch    rtl/pgp_tuple_input.sv held-off count and the ``input_stalled`` output
pgp_status.patch    rtl/pgp_reg_block.sv   ``input_stalled`` input, STATUS bit 4 (STALL)
pgp_status.patch    rtl/pgp_top.sv         ``input_stalled`` from the tuple input to the
                                           register block
=================== ====================== ==================================================

No port of ``pgp_buf`` or ``pgp_top`` changes, and ``rtl/pgp_pkg.sv`` is
not patched.

Bank grant with promotion
=========================

Each lane keeps a 3-bit loss counter (``loss_count_q``). A lane loses in a
cycle when its head is ready to be written (valid, with a writable cell) and
is not granted, whether another lane or a flush read took the bank. These
are the lane cycles that CONFLICTS counts. The counter then adds one and
saturates at 7. A grant clears it, and a lane whose head is stalled on a cell
with both halves full, or whose FIFO is empty, keeps its count.

A lane with a count of 2 or more is promoted. Among the ready heads of one
bank the grant goes to:

1. no lane, when a flush read holds priority in that bank (a word read that
   has waited 8 cycles, or a lane head waits on a cell of the bank whose two
   halves are full),
2. the promoted lane with the highest count, the lowest lane on a tie,
3. the lowest lane, when none is promoted.

This is the rule of the cycle model's ``promote`` option with a loss limit
of 7 (``--loss-limit 7``). With no promoted lane the grant is that of
revision A.

The order between each pair of lanes is formed from the loss counters
alone, so it is settled long before the head cells arrive from the lane
FIFOs. On the grant path each lane then meets the same-bank terms of all
three other lanes, as lane 3 already did in revision A, each with one more
input. The counter update follows the grant and feeds nothing in the same
cycle.

Input stall status
==================

STATUS bit 4 (STALL) is set when tin_valid is high and tin_ready is low at
more than 15 consecutive core_clk edges. It is cleared by writing 1 to bit 4
of STATUS and by a core reset. In revision A the bit reads 0.

The condition is taken inside ``pgp_tuple_input`` from tin_valid and the
registered tin_ready of that unit, before the gate with core_rst_n at the
port. During a core reset the counter and the bit are held at 0 anyway, and
the gate would put the asynchronous path from the reset pin into the data
input of a register. The held-off flag is registered first, so tin_valid
meets a single gate ahead of its register and keeps its input budget.

The bit is set at the third core_clk edge after the 16th held edge. While a
stall goes on the set takes precedence over a clearing write, so the bit
cannot be cleared until tin_valid falls or tin_ready rises. A drain holds
tin_ready low, so a source that keeps tin_valid high through a drain of more
than 15 cycles sets STALL.

Added registers
===============

The registers that revision B adds are listed in the table below. Every one
has a synchronous reset to 0 from the reset of its unit.

======================= ================= ===== ==========================================
Register                Module            Bits  Function
======================= ================= ===== ==========================================
loss_count_q            pgp_allocator     4x3   consecutive losses of each lane, saturating
held_off_q              pgp_tuple_input   1     tin_valid high with tin_ready low
held_count_q            pgp_tuple_input   4     held cycles in a row, saturating at 15
input_stalled           pgp_tuple_input   1     more than 15 held cycles in a row
input_stalled_q         pgp_reg_block     1     input register of ``input_stalled``
stall                   pgp_reg_block     1     STATUS.STALL
======================= ================= ===== ==========================================

The buffer partition gains 12 flops and the top 8. No register of revision
A is renamed or removed.

Testbench
=========

The top-level testbench is written for revision A. Two of its checks hold
only there, and the revision B testbench makes them follow the changes:

- STATUS bits [31:4] are checked to read 0. In revision B bit 4 is STALL,
  which is set whenever a source keeps tin_valid high through a drain or a
  credit stall of more than 15 cycles.
- The flush read ageing sequence expects the line to leave exactly 32
  cycles (four reads of 8) later behind the backlog than with the bank idle.
  With promotion the lanes 1 to 3 are granted ahead of lane 0 once they have
  lost twice, so the fourth lane 0 tuple is written 6 cycles later and the
  line leaves 38 cycles later. The four reads still take the bank after 8
  cycles each.

The revision B testbench takes the second figure from its replay of the
grant rule on the accepted beats, and checks it exactly. The cycle model
(``promote`` option, loss limit 7) gives the same 6 and 38 cycles for this
pattern, and the patched RTL leaves the line 64 cycles after its last tuple
against 26 with the bank idle, in each of the eight banks.

CONFLICTS keeps its meaning, and its exact count in the sequence of spaced
beats of four lanes to one bank (6 a beat) is the same in both revisions.

Applying the patches
====================

``eco/eco.mk`` is included by the top Makefile. Its target ``eco-rtl``
copies ``rtl/`` to ``build/eco/revb/rtl/``, applies there every patch in
``eco/revb/`` that changes files under ``rtl/``, with ``patch -p1`` and no
fuzz, and writes
``build/eco/revb/rtl/files.f`` with the copied files in the order of
``rtl/files.f``. A patch that does not apply exactly stops the target and
leaves no file list behind. By hand, from the repository root::

    mkdir -p build/eco/revb
    cp -r rtl build/eco/revb/rtl
    patch -p1 --fuzz=0 -d build/eco/revb -i $PWD/eco/revb/pgp_allocator.patch
    patch -p1 --fuzz=0 -d build/eco/revb -i $PWD/eco/revb/pgp_status.patch

The two patches touch different files and can be applied in either order.

Revision B testbench
====================

The tests of revision B are a patch as well. ``eco/revb/tb.patch`` applies
to a copy of ``tb/`` (``patch -p1 --fuzz=0`` from the repository root) and
adds the plusarg ``+revision=B``, under which STATUS bit 4 is checked as
STALL instead of as a reserved bit. It adds two sequences, ``stall`` (runs of
exactly 15 and 16 held cycles, stickiness, clearing by a write of 1 and by a
core reset, a run split by one idle cycle) and ``promotion`` (six planned
patterns of lanes on one bank, with the order of the tuples in each line and
the rise of CONFLICTS checked against the grant rule, then the flush read
ageing sequence in bank 3). Sign-off takes twelve runs at most, so both run
inside existing runs, ``stall`` after ``registers`` and ``promotion`` after
``skewed``, and ``eco/revb/runs.txt`` lists the runs of revision A with
``+revision=B``, twelve runs. The target ``eco-tb`` of ``eco/eco.mk`` copies ``tb/``
to ``build/eco/revb/tb/`` and applies the patch there with the rule of
``eco-rtl``. The frozen bench in ``tb/`` is not changed.

The same patch adds ``+revision=A1`` for revision A1, which is revision A
with the stall status alone. STALL is then checked as in revision B, while
the grant replay, the grant patterns and the flush read ageing figure are
those of revision A (fixed lane order, 32 cycles). ``designs/pgp_top-reva1.json``
names the A1 RTL in ``build/eco/reva1/rtl/`` and gives each of the twelve
runs ``+revision=A1``.

Two directed cases cover the promotion rule. In the sixth pattern all four
lanes send 24 beats to bank 1, three tuples to each cell, so no half fills
and no flush read takes a cycle. Every cell leaves in the replayed order.
The bound of design review case S4 is measured on the design in this
pattern. ``tb/pgp_loss_monitor.sv`` is bound into ``pgp_allocator`` and counts
the cycles in a row in which each lane has ``head_ready`` high and its grant
``win`` low. With ``+revision=B`` an assertion fails the run at the twelfth
such cycle of lane 3, since "Positano-GP slice: design specification",
section "Late changes", allows 11 at most. The patched RTL gives 3, 3, 3 and
4 for lanes 0 to 3, as the replay does.
In the flush read ageing sequence each read is forced after 8 cycles while
four lanes take the bank in turn, two of them promoted, and the other cells
of the backlog are checked against the replayed order, so the promoted lane
with the most losses must win right after each read.

The runs were made in Verilator on the patched RTL
(``build/scratch/eco_bench/runs_new``). All twelve runs pass, and together
take about 6 s, like those of revision A. The sign-off check of the design
and bench levels passed with the patched RTL for the buffer partition
(``designs/pgp_buf-eco1.json``, 15 of 15 bench items, in
``build/scratch/eco_bench/so_buf``) and for the top
(``designs/pgp_top-revb.json``, 16 of 16 bench items, in
``build/scratch/eco_bench/so_top``), both at 2.74 tuples a cycle.

Release 1.1 then ran the whole sign-off of both ECO configurations on the
ECO layouts (runs W21 and W22 in "Positano-GP slice: runs"), with the bench,
coverage and mutants of the patched RTL, and both gave SIGNOFF PASS. In the
same ``make signoff``, ``make eco-check`` proved both ECO netlists
equivalent to the patched RTL. Coverage and mutants of the two runs are
given in the table below.

============= ====== ======== ======= ================
Configuration Lines  Branches Mutants Control mutants
============= ====== ======== ======= ================
pgp_buf-eco1  100%   100%     29 / 30 20 / 20
pgp_top-revb  99.47% 99.26%   29 / 30 18 / 20
============= ====== ======== ======= ================

The function checks of revision A1 were run with ``signoff/pgp_top-reva1.toml``
on the A1 RTL, each group on its own. Their results are listed in the table
below against the bars of sign-off and the specification.

=============================== ================================= ==========
Check                           Revision A1                       Bar
=============================== ================================= ==========
design                          14 of 14 items                    all
bench, twelve runs              16 of 16 items                    all
throughput                      2.77 tuples a cycle               2.5
mutants, all modules            29 of 30 caught, 4 proved equal   85 %
mutants, control logic          18 of 20 caught                   70 %
RTL lines covered               917 of 922 (99.46 %)              90 %
RTL branches covered            263 of 265 (99.25 %)              90 %
=============================== ================================= ==========

Those runs were made in a scratch checkout without the lock. The whole
sign-off of revision A1 in release 1.2 (run W29) gave the same mutant and
coverage figures, with the lock, gate-level and layout checks passing too.

Layout ECOs
===========

Revision B is built into the routed databases of revision A, so the
floorplan, pins, SRAMs, clock trees and the placement of every old cell
stay as they were. ECO 1 (``pgp_buf-eco1``) adds the promoted bank grant to
the buffer partition as an all-layer ECO. The top of revision B
(``pgp_top-revb``) is the top of revision A1, which takes the stall status
in metal alone (next section), read with ``pgp_buf`` from ECO 1 and
``pgp_dim`` from revision A. In release 1.1 the top's change was ECO 2, an
all-layer ECO made by the same stages as ECO 1. The rules are in
``eco/layout.mk`` and the scripts in ``eco/layout/``.

``make eco`` takes ECO 1 through the stages below.

1. The patched RTL of the level is synthesized with the script of revision A.
   For ECO 1 a second netlist is synthesized for the patch search alone,
   from a copy of the patched RTL in which ``grant_keep.patch`` keeps the
   nets ``win``, ``head_ready`` and ``head_blocked`` of the allocator.
2. ``patch.py`` simulates the routed netlist and the new one over 32,768
   random states of every register, memory and input. It looks for old nets
   that must take a new function (cut nets), copies the new logic from the
   cut nets down to nets that both netlists share, and sweeps the old gates
   left without loads. The patched netlist must then equal the new one at
   every endpoint over another 32,768 random states, or the stage stops.
3. The added flops are hung on the ungated clock leaf of the nearest
   register of their own module and take its scan enable. They join the
   shortest chains of that clock at their nearest links, so the chain
   lengths stay within one of each other.
4. ``route.tcl`` applies the patch to the routed database, legalizes the new
   cells with every old cell locked, and routes again only the nets that the
   patch touched. Repair then runs with the old cells held, so it can only
   size, swap and buffer the patch.
5. The flow's final stage writes the netlist, DEF and parasitics, and
   ``stream_gds.py`` merges the GDS. ``count.py`` compares the DEF with that
   of revision A.
6. ``check_grid.py`` compares the wires and vias of VDD and VSS on every
   layer, the nets' connections and the places of the SRAMs and partitions
   with the DEF of the start, and fails on any difference or on a section
   that it cannot read. Fill cells are placed again by the final stage, but
   they carry no grid shape.

A cut net is an old net whose value with the added registers at reset
equals that of a changed new net. Repair of revision A clones drivers and
splits loads over parallel buffers, so one new net can have several old
equals that none of the others drives. In ECO 1 the four ``win`` nets of
the search netlist are cut first, at every such old equal, because revision
B changes the grant and nothing else that revision A computes. Synthesis of
revision A also forms parts of the grant again on the bank side (bank
commands, fill tables) without the ``win`` nets. Other changed nets are
then tried as cuts, shallowest first, and a cut is kept only where it
brings endpoints into agreement without breaking others. The other old
equals of a kept cut are cut with it.

Signatures can meet by chance, so every cut net and every old net that a
copy stops at is proved equal to its new net before it is used, by a SAT
check of the two combinational cones over the shared registers, memories
and ports (the ``python-sat`` package). A cut is proved with the added
registers at reset. An old net that is not proved is not used, and the copy
goes on to the inputs of its cell.

The proofs do not cover the choice of cuts, which is still made by the
endpoints that agree, so the search needs states enough to show every
load of the grant. On the netlist of a ninth ``pgp_buf`` scan chain a
search over 2,048 states missed one cut on the bank side (an old copy of
the grant of lane 0, next to bank 4), and its patch differed from the new
netlist at 195 endpoints of bank 4 over 32,768 other states. The search
over 32,768 states finds that cut.

Revision A is read from ``ECO_BASE`` (the build folder by default, which
``make eco`` first brings up to date with ``make final``). Set ``ECO_BASE``
to the absolute path of the build folder to use revision A exactly as it
stands. Each ECO writes into ``build/eco/NAME/``, as listed in the table
below.

===================================== ===============================================
Path                                  Contents
===================================== ===============================================
``1_synth.v``, ``synth_stages/``      netlist of the patched RTL and its stages
``search/``                           RTL copy and netlist of the search (ECO 1)
``patch/patch.tcl``                   added cells, connections, removed gates
``patch/patch.json``                  cut nets, copied cells, clock leaves, scan links
``patch/patch_check.txt``             patched netlist against the new one
``5_3_route.odb``, ``6_final.*``      routed and final databases, GDS, SPEF
``scan_chains.json``                  chain record with the new flops
``reports/eco_cells.txt``             cells added, removed, moved and resized
``reports/grid_check.txt``            supply shapes and macro places against the start
``pgp_buf.lef``, ``pgp_buf_*.lib``    views of the patched partition (ECO 1)
===================================== ===============================================

``make eco-check`` proves each final netlist equivalent to the patched RTL,
with scan_en held at 0, and checks the structure and shift of its scan
chains from the new chain record.

At most 300 cells may be added, moved or resized in each ECO. The counts
on revision A of commit 1056107 (nine ``pgp_buf`` scan chains, release 1.1)
are given in the table below.

===================================== =========== ===========
Figure                                ECO 1       ECO 2
===================================== =========== ===========
cut nets                              11          1
added flops                           12          8
copied gates and inverters            142         23
buffers added by repair               10          18
cells added                           164         49
old cells moved or resized            0           0
old gates removed                     44          3
setup at SS, hold at FF (flow)        +11.1 /     +85.7 /
                                      +5.6 ps     +14.5 ps
===================================== =========== ===========

On the spare base of release 1.2 (commit 2002ccb and later) ECO 1 rewires
14 nets and adds 263 cells: 138 copied gates, 5 inverters, 12 flops and 108
buffers of its timing repair, which started from -25.7 ps at SS because
the spare base left ``pgp_buf`` with +18.6 ps in the flow, against +28.9 ps
before. It removes 49 old gates and ends at +12.5 ps setup at SS and +5.7
ps hold at FF in the flow (run X9).

On the eight-chain revision A of commit 6e4ca20 the same search cuts 12
nets in ECO 1 and adds 163 cells (151 copied gates and inverters and 12
flops), and ECO 2 adds 45. Both were proved equivalent.

The equivalence check decides, and ``make eco`` is only taken as built
when it passes.

Revision A1: the stall status in metal
======================================

Revision A1 is revision A with the stall status alone
(``pgp_status.patch``), built into revision A's routed top as a metal-only
ECO on the spare cells of the base ("Positano-GP slice: floorplan", section
"Spare cells"). No cell is added, removed, moved or resized, fill and taps
included, so the first stepping takes the bit with the base masks of
revision A. The partitions are those of revision A. The rules are in
``eco/metal.mk`` and the scripts in ``eco/metal/``, and ``make eco`` builds
revision A1 after ECO 1.

1. The RTL of revision A1 (``build/eco/reva1/rtl/``, from ``make eco-rtl``)
   is synthesized with the script of revision A.
2. ``spares.py logic`` runs the patch search of ``patch.py`` on the routed
   top and writes the new logic as a module (``patch/logic.v``): its inputs
   are old nets and the outputs of the new flops, its outputs the data
   inputs of the new flops and the new drivers of rewired loads.
3. Synthesis maps that module onto the masters of the spare kinds alone
   (NAND2, NOR2, INV, XOR2, AOI22, OAI22, and BUFx2). ``spares.py assign``
   proves each mapped output equal to the logic of the patch, by the SAT
   check of the patch search.
4. An old net whose setup slack at SS is under 200 ps takes its new loads
   through a spare buffer (``ECO_TAP_SLACK``). The buffer taps the old
   net's buffer chain at the pin nearest the new loads, so that the old
   driver sees one short branch.
5. Each mapped cell, tap buffer and new flop is assigned to a free spare of
   its kind by least total Manhattan distance to its fan-in and fan-out, in
   rounds that place each kind against the others as they stand. The spare
   flops already sit on ungated ``core_clk`` leaves and in the scan chains,
   so only their data inputs are rewired and the chain record stays that of
   revision A.
6. ``route.tcl`` lifts the spares' dont-touch for the rewiring alone,
   disconnects their inputs from the tie nets, connects the patch, locks
   every cell and routes again the nets that the patch touched, on the
   top's signal layers (M2 to M7). Nothing places, sizes, buffers or fills.
7. ``base_check.py`` compares every component of the DEF, fill and taps
   included, with revision A's (master, place, orientation), and
   ``check_grid.py`` compares the power grid. Both fail on any difference.

The patch of revision A1 is given in the table below (``make eco``, on the
revision A top of commit 2002ccb).

===================================== ==========
Figure                                Revision A1
===================================== ==========
new flops (spare SDFHx1)              8
mapped gates (NAND2, NOR2, INV,       35
AOI22, OAI22)
tap buffers (BUFx2, BUFx4f)           4
spares used                           47 of 384
nets added, nets routed again         39, 83
cells added, removed, moved, resized  0
setup at SS, hold at FF (flow)        +55.2 / +11.7 ps (revision A +59.6 / +11.7)
===================================== ==========

The four tapped nets are ``tin_valid`` (59.6 ps of setup slack at SS),
the output of the registered ``tin_ready`` (176.2 ps) and both polarities
of the reset tree's ``unit_reset_n[4]`` (101.3 and 119.7 ps). The report
``reports/spares.txt`` lists every used spare with its place and the longest
distance to its fan-in and fan-out, and the free spares of each kind near the
tuple input and the register block.
"Positano-GP slice: spare cell map", section "pgp_top at revision A1",
marks the used spares on the layout.

Revision B's top is the top of revision A1 with ``pgp_buf`` of ECO 1,
whose pins and views keep those of revision A, so the top's netlist, wires
and parasitics are A1's. Only the chain record takes ECO 1's partition
(``eco/metal/chains.py``) and the GDS its layout. The all-layer form of
ECO 2 in the table of the previous section was release 1.1's.

Checks and sign-off of revisions A1 and B
=========================================

``make signoff-reva1`` (part of ``make signoff``, after revision A) builds
the ECOs, runs a whole sign-off of ``signoff/pgp_top-reva1.toml`` and the
project's own checks on revision A1 (``make eco-checks-reva1``), which read
``build/eco/levels-reva1/`` with both partitions of revision A. Then
``make signoff-revb`` runs a whole sign-off of
``signoff/pgp_buf-eco1.toml`` and then of ``signoff/pgp_top-revb.toml``,
and the own checks on revision B (``make eco-checks``, rules in
``eco/signoff.mk``). The checks
read ``build/eco/levels/``, a build folder of links that holds ``pgp_dim``
of revision A and the two ECO folders, with the floorplan of revision A,
which the ECOs keep. Their reports are written to
``build/eco/pgp_top-revb/reports/`` and, for the scan checks, to each ECO
folder. The checks are listed in the table below.

======================== =====================================================
Check                    Revision B input
======================== =====================================================
equivalence              each ECO netlist against the patched RTL
scan chains and shift    each ECO netlist with its new chain record
reset X (RTL, netlist)   the patched RTL, and the netlists of the three levels
flat timing              both modes, SS and FF, netlists and parasitics of the
                         three levels
targets                  SLVT share, utilization, channels, clock skew and
                         insertion (clock reports of the ECO layouts), chain
                         balance, latency, notch
======================== =====================================================

The floorplan check is not run on revisions A1 and B, since the ECOs keep
the floorplan, the pins and the placement of every old cell, which
sign-off's frozen group checks. The checks of revision A1 add the base
check and the power grid check of its ECO stage, and take revision A's
chain record, since no chain changes.

Testbench on faulty RTL
=======================

``make eco-tb-cases`` runs the revision B testbench on four faulty copies
of a patched file (``tests/cases/bad_revb/``) and on the correct patched
RTL, with sign-off's design and bench groups. Each faulty copy must fail a
named run, and the correct RTL must pass every run. Promoted lanes served in
lane order and promotion ahead of a forced flush read both fail the exact
flush-ageing delay of the skewed run, and a STALL bit that clears without a
write fails the registers run. Loss counters that any grant clears fail the
skewed run as well.

The monitor of design review case S4 reaches inside the design, which
sign-off does not allow in its bench, and a netlist keeps neither of its
nets. It is therefore built only with the RTL, in a run of the promotion
sequence in the project's simulator. ``make eco-loss-monitor`` runs it on the
patched RTL, also as part of ``eco-tb-case-good``, and
``eco-tb-case-shared_clear`` runs it on its case after sign-off's groups.
Each such run must print the longest losses measured at the allocator, or
the target fails. On the patched RTL lane 3 loses at most 4 grants in a row.
With loss counters that any grant clears, no lane is ever promoted, the
grant falls back to revision A's lane order, and lane 3 loses 48 in a row::

    four lanes on one bank: longest runs of losses 0 16 32 48 at the allocator
    ERROR at 1303.140 ns, core cycle 1468: lane 3 lost more than 11 bank grants in a row at the allocator

The same target runs the testbench with ``+revision=A1`` on three designs,
each of which must fail a named run, after ``eco-tb-a1-case-good`` has
passed on the A1 RTL (``signoff/pgp_top-reva1.toml``, design and bench). The
designs are listed in the table below.

======================== ========================================= ===========
Case                     Design                                    Failing run
======================== ========================================= ===========
revb_rtl                 revision B RTL (promoted bank grant)      skewed
reva_rtl                 revision A RTL (no STALL bit)             registers
stall_level              A1 RTL with the faulty STALL bit of       registers
                         ``bad_revb/stall_level``
======================== ========================================= ===========

Sign-off plants the same faults in a copy of the project, in the faults
check of the configurations listed in the table below. Each fault is a patch
in ``tests/cases/faults/`` of an ECO patch in ``eco/revb/``, so the patched RTL is
made again from it and equals the faulty file of its case exactly. A STALL
bit that clears without a write is planted in the status patch, which
revisions B and A1 share.

================ ============================= ================================
Fault            Configuration                 Caught by
================ ============================= ================================
lane_order       pgp_buf-eco1                  bench run skewed
flush_precedence pgp_buf-eco1                  bench run skewed
shared_clear     pgp_buf-eco1                  ``make eco-loss-monitor``, with
                                               lane 3 over 11 losses in a row
stall_level      pgp_top-revb, pgp_top-reva1   bench run registers
================ ============================= ================================

The one-winner assertion of the patched allocator fired at the second clock
edge from 6 of 100 random start states (Verilator seeds 9, 16, 41, 44, 62
and 88 of the runs min_resets and reset_sweep). The allocator's own reset
register can start low by chance and arm the checks, while lane FIFOs that
the reset has not yet reached still hold random head cells. The grant logic
is not at fault, and revision A shows the same double grant from those
states with no assertion to see it. The checks are now armed by ``rst_n``,
which every unit of the partition registers at the same edge, and all 100
seeds pass. The synthesized netlist of revision B is the same byte for byte
with the new arming. The lane FIFO and line picker of revision A arm their
checks in the old way, and none of their assertions fired in the 100 seeds.
