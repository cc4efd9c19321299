.. ============================================================================
.. 2026-12-24-revision-a1.rst : the stall status in metal on spare cells
.. ============================================================================

==================================================
Run record: revision A1, the stall status in metal
==================================================

.. sectnum::

Cause
=====

The stall status (STATUS bit 4) waits on the approval of the register map,
which comes after revision A's base masks. Revision A1 therefore takes the
change in metal alone, on the spare cells that revision A's base now holds
(run R14), while revision B keeps the first change as an all-layer ECO.

Change
======

``make eco`` runs the metal-only stage of ``eco/metal.mk`` on the routed top
of R14 (commit 2002ccb, the stage of commit 3a7f33f), as "Revision A1: the
stall status in metal" in the ECO notes describes. The patch search found
one rewired net (the STATUS read) and 8 new registers with 23 copied cells
of logic. Synthesis mapped the logic onto the spare kinds, and the mapping
was proved equal at its 9 outputs. The stages logged the lines below.

.. code-block:: text

   spares: 8 flops, 23 copied cells, 1 rewired nets, 26 inputs, in build/eco/pgp_top-reva1/patch/logic.v
        2   AOI22x1_ASAP7_75t_R
       10   INVx1_ASAP7_75t_R
        7   NAND2x1_ASAP7_75t_R
       12   NOR2x1_ASAP7_75t_R
        4   OAI22x1_ASAP7_75t_R
   spares: 47 spares wired, 686.2 um of fan-in and fan-out spans, in build/eco/pgp_top-reva1/patch/patch.tcl
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   base_layers: 0 cells differ PASS
   check_grid: PASS, 57289 shapes of VDD and VSS and 5 macros and partitions against the start
   eco_cells: 0 of 300 PASS

The detailed router met one violation in its first pass and none in the
second, in under a second. No cell was placed, sized or buffered, and the
fill of revision A stayed in place.

Spares used
===========

The spares used by kind, with the longest and mean Manhattan distance from
each spare to its fan-in and to its fan-out, are given in the table below
(``reports/spares.txt``). A tap buffer's fan-in is the old pin that it taps.

====== ==== ================== ==================
Kind   Used Fan-in, max / mean Fan-out, max / mean
====== ==== ================== ==================
dff    8    15.4 / 3.1 um      25.3 / 9.1 um
nand2  7    23.4 / 10.2 um     10.0 / 4.7 um
nor2   12   25.3 / 11.6 um     26.9 / 8.2 um
inv    10   12.4 / 3.9 um      17.3 / 5.8 um
aoi22  2    26.9 / 17.9 um     5.4 / 3.9 um
oai22  4    9.5 / 7.5 um       12.2 / 4.1 um
buf    2    9.7 / 8.4 um       21.0 / 15.3 um
bufx4  2    5.0 / 5.0 um       2.3 / 1.4 um
xor2   0
all    47   26.9 / 7.8 um      26.9 / 6.8 um
====== ==== ================== ==================

Four old nets under 200 ps of setup slack at SS gained loads, and each took
them through a spare buffer at the pin of its buffer chain nearest the new
loads: ``tin_valid`` (59.6 ps, tapped at a net of its input buffer chain),
the output of the registered ``tin_ready`` (176.2 ps) and both polarities of
the reset tree's ``unit_reset_n[4]`` (101.3 and 119.7 ps). The used spares
lie in seven groups (5 to 9, 15 and 16), between x 71 and 87 um and y 60
and 93 um.

Of the 384 spares of the top, 337 are left. "Positano-GP slice: spare
cell map", section "pgp_top at revision A1", counts 59 of them within 20 um
of the tuple input's control registers and 114 within 20 um of the
register block. ``reports/spares.txt`` counts, within 20 um of the box of
each unit's registers, 200 free spares at the tuple input (30 flops) and
109 at the register block (16 flops), tie cells left out.

Results
=======

The table below compares revision A (R14, with W25 for sign-off) with
revision A1. Flow figures are those of the final reports after extraction,
sign-off figures those of run G9 (logic, layout and timing groups of
``signoff/pgp_top-reva1.toml``, without the bench, power and DRC), and flat
figures those of the project's check over the hierarchy.

=================================== ============== ==============
Figure                              Revision A     Revision A1
=================================== ============== ==============
Setup at SS, flow                   +59.6 ps       +55.2 ps
Hold at FF, flow                    +11.7 ps       +11.7 ps
Setup at SS, sign-off               +61.3 ps       +56.7 ps
Hold at FF, sign-off                +11.0 ps       +11.0 ps
Flat setup at SS, func              +18.6 ps       +18.6 ps
Flat hold at FF, func               +4.2 ps        +5.6 ps
Skew at SS over the hierarchy       21.4 ps        21.4 ps
Cells, fill and taps included       357,926        357,926
Nets routed again                                  83
=================================== ============== ==============

The worst setup path of revision A1 at SS is ``tin_valid`` to
``u_tuple_input.tin_ready``, the path that the tap buffer on ``tin_valid``
loads. Its slack fell by 4.6 ps, and no path through the new logic is among
the worst three of either mode.

Checks
======

On the A1 layout the equivalence checker proved the netlist equal to the A1
RTL (9 s). It needs the stages of revision A's synthesis as hints and the
used spare flops named after their registers in its copy: without them it
found no relation between the registers and stopped undecided (exit 2,
38 s). The scan shift check passes on every chain with revision A's chain
record, and the X-after-reset, flat timing and target checks pass
(``make eco-checks-reva1``). Run G9 passed 18 groups, frozen 10 of 10
(base layers, ports, pins, pin order, outline, clock tree, and V7 to M9),
equiv, rtl, routing and slack among them. Its power, IR and goals checks
failed for want of the bench file, which that checkout had not built, and
the function, DRC and LVS checks were left out. The whole sign-off of
revision A1 is part of the release 1.2 run.

The base check was seen to fail on a copy of the A1 DEF with one
component moved by one site (``make eco-metal-base-case``).
