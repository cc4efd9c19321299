.. ============================================================================
.. 2026-12-24-scan-chain-nine-eco.rst : ninth chain with a proved patch search
.. ============================================================================

==============================================================
Run record: a ninth pgp_buf scan chain, second attempt
==============================================================

Aim
===

The plan asks for 15 ``core_clk`` chains of equal length within 1%. Eight
``pgp_buf`` chains of 2,308 flops can't meet it, and the first attempt at a
ninth chain ("Run record: a ninth pgp_buf scan chain, and ECO 1 behind it")
was taken back because ECO 1's patch search found no equivalent patch
within 300 cells on its netlist. This attempt keeps the ninth chain and
mends the search.

Cause
=====

The search was run again on the nine-chain netlist with its steps traced.

- 2,048 random states were too few to choose the cuts. With exact proofs
  added and the cut made at the allocator's ``win`` nets, a patch equalled
  the new netlist over its 2,048 states but differed at 195 endpoints over
  32,768 others, all in bank 4 (``command_address[32..39]``,
  ``command_valid[4]``, ``command_write[4]``, and ``slot_q``, ``full_q``
  and ``writable_q`` of bank 4's cells).
- Synthesis of revision A forms parts of the grant again on the bank side
  (bank commands, fill tables) without the ``win`` nets. The missing cut
  was one such copy, an AND3 that rebuilds lane 0's grant beside bank 4.
  Cutting all nine old equals of the four ``win`` nets brought the
  differing endpoints over 32,768 states from 1,920 to 1,015, and the
  search's further cuts cleared the rest.
- Signatures met by chance: in a test over 64 states, the new proof step
  refused 20 signature matches, and the final check over 32,768 states then
  failed that patch at 1,777 endpoints. Both new steps were therefore seen
  to fail on a bad patch.

Change
======

The patch search (``eco/layout/patch.py``, ``prove.py``, commit 3a0ac88)
now works as follows.

1. ECO 1 is searched on a second netlist, synthesized from a copy of the
   patched RTL in which ``eco/layout/grant_keep.patch`` keeps ``win``,
   ``head_ready`` and ``head_blocked``. The equivalence check still takes
   the patched RTL as it is.
2. Every old equal of a changed ``win`` net is cut first. Other changed
   nets are then tried as cuts, shallowest first, and kept where endpoints
   come into agreement. The other old equals of a kept cut are cut with it.
3. Every cut and every old net that a copy reuses is proved equal to its
   new net by a SAT check of both combinational cones over the shared
   registers, memories and ports (``python-sat``). A net that is not
   proved is not used.
4. The search uses 32,768 random states, and the finished patch must equal
   the new netlist at every endpoint over 32,768 further states, or the
   stage stops.

Results
=======

The table below gives ECO 1 on each base (the flow's figures after the
ECO's route, fill and extraction).

====================================== ============ ============ ============ ============
Figure                                 eight chains nine chains, nine chains, nine chains,
                                                    scratch      commit       commit
                                                                 b48f4c5      1056107
====================================== ============ ============ ============ ============
cut nets                               12           15           15           11
cells added                            163          157          160          164
old gates removed                      50           50           49           44
equivalence (eqcheck)                  exit 0       exit 0       exit 0       exit 0
setup at SS / hold at FF               +13.5 /      +12.0 /      +14.1 /      +11.1 /
                                       +8.4 ps      +9.8 ps      +10.5 ps     +5.6 ps
====================================== ============ ============ ============ ============

The scratch base was the nine-chain build before the SRAM leaf fix ("Run
record: clock trim"). Commit b48f4c5 was the base of a first release run,
and commit 1056107, with the channel straps and the trim of ``pgp_buf``, is
the base of release 1.1. ECO 2 at the top is unchanged in method. It adds
49 cells on the release base and is proved equivalent.

With the ninth chain the 15 ``core_clk`` chains hold 2,253 to 2,261 flops,
0.35% apart, and the target check passes on them.

Not done
========

The cuts are still chosen by which endpoints agree over random states. The
proofs and the 32,768-state check make a chance match unlikely, and eqcheck
decides, but the search does not prove that its cuts are complete.
