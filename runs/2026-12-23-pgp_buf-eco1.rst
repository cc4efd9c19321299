.. ============================================================================
.. 2026-12-23-pgp_buf-eco1.rst : ECO 1 on the rebuilt buffer partition
.. ============================================================================

==========================================================
Run record: ECO 1, promoted bank grant on rebuilt pgp_buf
==========================================================

Change
======

Revision B gives every lane of the allocator a 3-bit loss counter
(``loss_count_q``) and lets a lane that has lost twice in a row win its bank
ahead of lower lanes. The change is made as a functional patch on the routed
database of revision A, here the partition of commit 6e4ca20 with its new
clock trees (``build/pgp_buf``), which was read and not rebuilt.

Failure
=======

``make eco`` stopped in the netlist patch of ECO 1. Nine cut nets brought
the differing endpoints from 1,535 down to 16, and the search then ran out
of candidates with the FIFO of lane 2 still wrong::

    patch: _025628_ takes _026018_, 16 -> 15 endpoints differ
    patch: 15 endpoints still differ, first ['g_lane[2].u_fifo.count_q[0]/D', ...

Cause
=====

In the rebuilt partition the pop of lane 2 is driven by two OR2 cells on
the same two inputs. The synthesized ``_052817_`` (OR2x6, 10 loads) feeds
the allocator, and ``remap11366`` (OR2x4, 14 loads), a copy made by repair,
feeds the lane 2 FIFO through an inverter and buffers. Both nets carry the
same value, and the search tried only the shallowest old net of a value,
with the fewest loads. It cut ``_022051_`` and kept the lane 2 FIFO on the
old grant through ``net6578``, which it could never pick.

Fix
===

``patch.py`` now collects every old net of the value or its complement that
no other such net drives (the roots of the class, so buffers and inverters
behind a root follow it). Each root is tried as a cut in turn, under the
same rule as before: a cut is kept only where it brings endpoints into
agreement and breaks none. The search does not depend on how repair split or
copied a net. On this partition it took 16 trials and kept 10 cuts, the ten
nets of the bank grant listed in ``patch/patch.json``, the last one the
clone (``net6578``, 56 endpoints).

The patched netlist equals the new one at all 20,242 endpoints over 2,048
random states. The patch is 135 copied gates, 4 inverters on complemented
cuts and the 12 flops (SDFHx1). 35 old gates were left without loads and
removed.

Layout
======

The new cells were legalized with every old cell locked (largest move
6.8 um), and the 308 nets of the patch were routed again with 0 violations
at the end. The twelve flops hang on the ungated leaf
``clknet_leaf_64_core_clk`` beside the allocator's registers and take their
scan enable. One joins each of the eight chains, which are now 2,308 and
2,309 flops long (2,307 and 2,308 before).

After the route the new flops drove their cones slowly and setup at SS
missed by 111.0 ps at 1,646 endpoints. Repair with every old cell held
resized and swapped pins on patch cells, and added 8 buffers in its second
round, which closed setup. No hold repair was needed.

The timing from the stage reports is given in the table below (ps).

==================== ============= ============== =============
Figure               Revision A    Patch, routed  ECO 1, final
==================== ============= ============== =============
setup WNS, SS        19.3          -111.0         11.6
setup TNS, SS        0.0           -65,410.9      0.0
hold WNS, SS         20.2          20.4           20.5
setup WNS, FF        225.2         224.7          224.8
hold WNS, FF         8.4           8.4            8.4
==================== ============= ============== =============

The cell count of the stage is given in the table below.

==================================== =======
Figure                               Cells
==================================== =======
cells added                          159
cells moved                          0
cells resized                        0
counted against the 300 budget       159
old gates removed                    35
==================================== =======

Checks
======

The results of the checks are listed in the table below.

========================================= ==========================================
Check                                     Result
========================================= ==========================================
equivalence with the revision B RTL       equivalent (exit 0), 20 s
revision A netlist, same job              not equivalent (exit 1), as it must
scan chain structure                      pass
scan shift                                pass, 8 chains, 0 mismatches
sign-off structure, equiv, rtl            pass
sign-off frozen                           pass, the 12 new sinks allowed
sign-off placement, routing               pass
sign-off slack                            pass, setup 24.0 ps, hold 8.0 ps
sign-off clocks                           pass, 10 of 10 items
sign-off goals                            pass, eco_cells 159 of 300
========================================= ==========================================

Sign-off's own timing gives more setup slack (24.0 ps) than the stage report,
whose worst path (11.6 ps) runs from the head cell of lane 0 to
``u_allocator.full_q[139][1]``. The tables above keep the stage's figures.
The sign-off run ended in PARTIAL, as
``--only`` leaves the other groups out (``build/scratch/eco_fix/so_eco1``)::

    PASS  slack        36 of 36 items passed, 614 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... setup_slack_ns=0.023978 hold_slack_ns=0.008029 eco_cells=159

Not run
=======

Sign-off was run with the groups named above only. DRC, LVS, power, drop,
parasitics, the gate-level bench and the revision B bench were not run with
this record, and neither was the floorplan check. ``make eco`` was run with
``ECO_BASE`` set to the absolute path of the build folder, so it read
revision A as it stands and did not first run ``make final`` on it.
