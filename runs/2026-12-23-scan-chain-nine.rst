.. ============================================================================
.. 2026-12-23-scan-chain-nine.rst : a ninth buffer chain, taken back
.. ============================================================================

===========================================================
Run record: a ninth pgp_buf scan chain, and ECO 1 behind it
===========================================================

Aim
===

The plan asks for 15 ``core_clk`` chains of equal length within 1%. With
eight chains the buffer partition's 18,472 scan flops come to 2,308 a
chain, 2.1% over the mean of the 15 chains (2,260), so no order of the
top's chains can meet the target. Commit 9d1adce gave ``pgp_buf`` a ninth
chain (``BUF_CHAINS`` 9 in ``rtl/pgp_pkg.sv``, nine equal shares), and the
top's plan joined the dimension partitions' short chains in pairs.

Result on layout
================

Every level was rebuilt from synthesis at 8 threads in under 7 minutes.
The chains and timing came out as in the table below, beside the
eight-chain build (the flow's own final reports, before sign-off).

============================== ================= =================
Figure                         eight chains      nine chains
============================== ================= =================
core_clk chains, flops         2,203 to 2,310    2,253 to 2,261
spread over the mean           4.7%              0.35%
setup at SS, dim / buf / top   +34.0 / +19.3 /   +34.0 / +47.3 /
                               +75.7 ps          +56.5 ps
hold at FF, dim / buf / top    +12.8 / +8.4 /    +12.8 / +9.8 /
                               +10.5 ps          +14.7 ps
hierarchy skew at SS           39.8 ps           35.7 ps
============================== ================= =================

The target check (``scripts/check_targets.py``, section "Scan chains of the
top by clock") passed on the chains. The chain tracer of the scan checks
was made to follow CKINVDC inverters, which repair had put on one link of
``pgp_buf`` chain 6.

ECO 1 on the new base
=====================

The netlist patch of ECO 1 then found no patch that meets the budget and is
equivalent to the patched RTL. The resynthesized revision B netlist and the
new routed netlist differ in structure from those of the eight-chain
build, and the signature search met these results:

================================ ========== ======= =====================
Search                           cuts kept  cells   equivalence
================================ ========== ======= =====================
400 trials (as committed)        32         none    12 endpoints left
4,000 trials, register pin cut   43 + 1     242     eqcheck: NOT-EQUIVALENT,
                                                    setup at SS -43.4 ps
copies of rarely set nets        43 + 1     298     eqcheck: NOT-EQUIVALENT,
                                                    setup at SS -91.7 ps
8,192 patterns                   137        930     over budget
================================ ========== ======= =====================

With 2,048 random states the patched netlist equalled the new one at every
endpoint, but 32,768 states showed 407 endpoints that differ (the
allocator's command address among them), so the cheap patches were matches
by chance on values that the patterns seldom set. The honest patch at 8,192
patterns needs 930 cells against the budget of 300, and timing of the
cheaper ones was missed as well, because their cuts sit late on the
allocator's longest paths.

Decision
========

The ninth chain was taken back, and revision A is again the build of
commit 6e4ca20. Its layouts were rebuilt byte for byte (the DEFs of all
three levels compare equal), and ECO 1 on them gives the patch of the
earlier record again: 159 cells, setup at SS +11.6 ps, hold at FF +8.4 ps,
eqcheck EQUIVALENT, and a simulation of 32,768 states with no differing
endpoint. The chain balance stays open (``scan_chain_balance`` in
``signoff/pending``) at 2,203 to 2,310 flops. The chain balance target
stays in the target check, which therefore fails on it.

Not done
========

A whole sign-off run of the nine-chain layouts was not made.
