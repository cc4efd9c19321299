.. ============================================================================
.. 2026-12-23-pgp_buf-sram-clocks.rst : SRAM clocks behind clock gates
.. ============================================================================

================================================
Run record: pgp_buf SRAM clocks on gated leaves
================================================

Run
===

Sign-off groups ``gatesim``, ``equiv`` and ``rtl`` on the routed ``pgp_buf``
of 2026-12-23 01:29, with ``signoff run signoff/pgp_buf.toml --only
gatesim,equiv,rtl``. The same groups passed on ``pgp_dim``.

Failure
=======

Every bench run failed on the final netlist from every start state, and
passed on the synthesized netlist. The report's lines were::

    fail macros: 5 of 1112 macro inputs differ from the synthesised netlist:
      g_bank[7].u_bank.u_sram.u_ram/clk, g_bank[6]..., g_bank[5]...,
      g_bank[1]..., g_bank[0]...
    fail final/test=workload: ... line of cell 221, position 0: tuple ...
      was not held (lost, repeated or corrupted)

Cause
=====

The clock-tree stage takes the SRAM clock pins off the net before the tree
is built and then hangs each SRAM on a copy of the nearest leaf buffer. The
nearest leaf was chosen among every buffer that drives register clock pins,
including leaves behind the clock gates of the line staging and the FIFO
entries. A scan of the clock-tree database found 1,018 leaves, of which 156
trace back to the root without a clock gate, and banks 0, 1, 5, 6 and 7 hung
on gated ones. Those SRAMs were clocked only when their gate was open, so
writes were lost.

Fix
===

The stage now takes only leaves whose input traces back to the root through
buffers and inverters (commit 9fd0dda). The rebuilt clock tree of 03:30 has
all eight SRAMs on ungated leaves. On its final netlist the three groups were
run again (``--only gatesim,equiv,rtl``, 04:29) and passed, and the whole
sign-off run of 05:25 passed them too, so the rows were removed from the
pending list.

The figures before and after the fix are given in the table below.

============================ ========== ===========
Figure                       Before     After
============================ ========== ===========
SRAMs on gated leaves        5 of 8     0 of 8
gatesim items passing        fails      24 of 24
macro inputs differing       5          0
============================ ========== ===========
