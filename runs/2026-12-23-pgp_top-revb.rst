.. ============================================================================
.. 2026-12-23-pgp_top-revb.rst : ECO 2 on the rebuilt top level
.. ============================================================================

==========================================================
Run record: ECO 2, STATUS stall bit on the rebuilt top
==========================================================

Change
======

Revision B counts the core_clk edges at which tin_valid is high and
tin_ready low in ``pgp_tuple_input``, raises ``input_stalled`` after 16 in a
row, and holds it as the sticky STATUS bit 4 (STALL) in ``pgp_reg_block``.
The change is made as a functional patch on the routed top of revision A of
commit 6e4ca20 (``build/pgp_top``, with the new clock trees), which was read
and not rebuilt. The buffer partition is taken from ECO 1 (its netlist,
views, GDS and chain record) and ``pgp_dim`` from revision A.

Patch
=====

The patched RTL of the top was synthesized with the partitions as black
boxes (11,107 cells, 4,407 registers). Over 2,048 random states the new
netlist equals revision A at every endpoint with the added registers at
reset. With them free, one endpoint differs, the read data register behind
STATUS bit 4. The scan inputs of the partitions are left out of the
comparison, because the chains of the layout drive them and the partitions
read them only while scan_en is 1.

One old net of that read path (``_09493_``) is cut and takes the new
function. It has a single root in the rebuilt top, so the search of roots
made for ECO 1 changes nothing here (one trial, one cut). The logic of the
stall counter and the bit is copied from the new netlist down to nets that
exist in both, 22 gates and the 8 flops (SDFHx1), and 3 old gates left
without loads were removed. The patched netlist agreed with the new one at
all 6,087 endpoints.

Layout
======

The new cells were legalized with every old cell locked. The top's rows are
85% full, so the largest move was 13.7 um (``revb_cell_21``). The 70 nets of
the patch were routed again with 0 violations at the end. The flops hang on
the ungated leaves ``clknet_leaf_37``, ``clknet_leaf_39`` and
``clknet_leaf_41`` of core_clk beside the registers of their own modules and
take their scan enable. They join the core_clk chains that hold no
partition at their nearest links, so chains 0 to 6 end at 2,205 and 2,206
flops (2,203 to 2,205 before). The pgp_buf segments of chains 7 to 14 are
one flop longer each from ECO 1 (2,310 and 2,311).

Timing met after the route. Repair, with every old cell held, found one
slew violation, one long wire and 13 nets into the partitions that needed
sharper edges, and mended them with 15 buffers and one resized patch cell.
No hold repair was needed. The worst setup path at SS is now tin_valid to
the tuple input's tin_ready register, through the buffer that repair put on
tin_valid for the new load of ``held_off_q``.

The timing from the stage reports is given in the table below (ps). The
revision B figures read the views of ECO 1 for pgp_buf.

==================== ============= ============== =============
Figure               Revision A    Patch, routed  ECO 2, final
==================== ============= ============== =============
setup WNS, SS        75.7          15.0           49.2
hold WNS, SS         33.5          38.8           44.8
setup WNS, FF        225.1         190.6          208.2
hold WNS, FF         10.5          10.8           10.8
==================== ============= ============== =============

The cell count of the stage is given in the table below.

==================================== =======
Figure                               Cells
==================================== =======
cells added                          45
cells moved                          0
cells resized                        0
counted against the 300 budget       45
old gates removed                    3
==================================== =======

Checks
======

The results of the checks are listed in the table below.

========================================= ==========================================
Check                                     Result
========================================= ==========================================
equivalence with the revision B RTL       equivalent (exit 0), 2 s
revision A netlist, same job              not equivalent (exit 1), as it must
scan chain structure                      pass
scan shift                                pass, 16 chains, 0 mismatches
sign-off structure, equiv, rtl            pass
sign-off frozen                           pass, the 8 new sinks allowed
sign-off placement, routing               pass
sign-off slack                            pass, setup 55.2 ps, hold 10.7 ps
sign-off clocks                           pass, 16 of 16 items
========================================= ==========================================

The equivalence job joins the partitions' scan inputs to the top's scan
ports, as the RTL does. Sign-off times the partitions from their Liberty
views, those of ECO 1 for pgp_buf. Its run ended in PARTIAL, as ``--only``
leaves the other groups out (``build/scratch/eco_fix/so_revb``)::

    PASS  slack        39 of 39 items passed, 149 s
    PASS  clocks       16 of 16 items passed, 282 s
    figures: ... setup_slack_ns=0.055214 hold_slack_ns=0.010722

Not run
=======

Sign-off was run with the groups named above only. The goals group was left
out, because its goal on tuples per cycle needs the bench, so the cell
budget was checked by the stage's own count alone. DRC, LVS, power, drop,
parasitics, crossings, the gate-level bench and the revision B bench were
not run with this record, and neither was the floorplan check. ``make eco``
was run with ``ECO_BASE`` set to the absolute path of the build folder, so
it read revision A as it stands and did not first run ``make final`` on it.
