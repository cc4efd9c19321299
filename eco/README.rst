.. ============================================================================
.. README.rst : RTL changes of revision B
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

1. no lane, when a flush read holds priority in that bank (it has waited 8
   cycles, or a lane head waits on a cell of the bank whose two halves are
   full),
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
only there and must follow revision B before it can pass:

- STATUS bits [31:4] are checked to read 0. In revision B bit 4 is STALL,
  which is set whenever a source keeps tin_valid high through a drain or a
  credit stall of more than 15 cycles.
- The flush read ageing sequence expects the line to leave exactly 32
  cycles (four reads of 8) later behind the backlog than with the bank idle.
  With promotion the lanes 1 to 3 are granted ahead of lane 0 once they have
  lost twice, so the fourth lane 0 tuple is written 6 cycles later and the
  line leaves 38 cycles later. The four reads still take the bank after 8
  cycles each.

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
STALL instead of as a reserved bit, and two runs: ``stall`` (runs of exactly
15 and 16 held cycles, stickiness, clearing by a write of 1 and by a core
reset, a run split by one idle cycle) and ``promotion`` (planned patterns of
four lanes to one bank, with the order of the tuples in each line and the
rise of CONFLICTS checked against the grant rule). ``eco/revb/runs.txt``
lists the fourteen runs of revision B. The frozen bench in ``tb/`` is not
changed.

The runs were made in Verilator on copies of both revisions. With the RTL of
revision A the new checks fail, as they must. With the RTL of revision B, 12
of the 14 runs pass. The runs ``skewed`` and ``promotion`` fail on the flush
read ageing sequence, which still expects the line 32 cycles later behind
the backlog where revision B gives 38, for the reason given in the section
above. That check must take the delay of the fourth lane 0 write from the
grant rule, and until it does the two runs stay listed as failing. Neither
the equivalence of the patched RTL nor the ECO on the routed database has
been made yet.

