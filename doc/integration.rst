.. ============================================================================
.. integration.rst : notes for the chip team that places the slice
.. ============================================================================

=======================================
Positano-GP slice: integration notes
=======================================

.. sectnum::

Block
=====

The slice is delivered as one hard block, ``pgp_top``, with an L-shaped
outline in a bounding box of 297.0 x 309.42 um. The memory writer sits in the
notch at the northeast corner, and the slice's line output leaves on the
notch's two inner edges, facing it. The block contains four copies of the
dimension partition and one buffer partition, each hardened on its own and
placed as a macro, with eight SRAMs inside the buffer partition. Signals are
routed on M2 to M7 inside the block. M8 and M9 carry its power grid, which
the chip feeds on M9.

The outline given here is that of the first placement. The notch is at
present about 11% of the bounding box, against about a quarter in the
statement of work, and the outline is being corrected (section "Floorplan" of
the design specification). The chip team should take the outline from the
LEF of the release, not from this document.

Ports and registers are specified in the interface specification, and the
internal design in the design specification.

Hand-off views
==============

Every view is built by ``make`` from a clean checkout into ``build/LEVEL/``,
where LEVEL is ``pgp_top`` for the block and ``pgp_dim`` or ``pgp_buf`` for
a partition. The views are listed in the table below.

================= ======================================== ======================
View              File                                     Target
================= ======================================== ======================
GDS               ``build/LEVEL/6_final.gds``              ``make final-LEVEL``
LEF               ``build/LEVEL/LEVEL.lef``                ``make views-LEVEL``
Liberty, SS       ``build/LEVEL/LEVEL_slow.lib``           ``make views-LEVEL``
Liberty, TT       ``build/LEVEL/LEVEL_typical.lib``        ``make views-LEVEL``
Liberty, FF       ``build/LEVEL/LEVEL_fast.lib``           ``make views-LEVEL``
Netlist           ``build/LEVEL/6_final.v``                ``make final-LEVEL``
SPEF              ``build/LEVEL/6_final.spef``             ``make final-LEVEL``
SDC, functional   ``constraints/LEVEL_func.sdc``           source file
SDC, scan shift   ``constraints/LEVEL_shift.sdc``          source file
================= ======================================== ======================

The GDS of the top holds the partitions' own GDS and the kit's cell layouts,
so it stands alone. The Liberty corners are SS at 0.63 V and 100 C, TT at
25 C, and FF at 25 C. Each is a timing model of the routed block with its
extracted parasitics, made from the functional constraints. The netlist holds
scan flops and the stitched chains.

The SDC files count every port budget from the mean clock arrival at the
port registers, so the clock tree inside the block is not part of a budget.

Clocks and resets
=================

Clocks
------

The clocks at the pins are given in the table below. The two clocks are
asynchronous to each other and need no phase relation.

========= ============ ========== ===================================================
Pin       Functional   Shift      Use
========= ============ ========== ===================================================
core_clk  888 ps       5.0 ns     tuple streams, search, buffer, register block
cfg_clk   4.0 ns       5.0 ns     register port
========= ============ ========== ===================================================

Timing is closed with 27 ps of setup and 8 ps of hold uncertainty on both
clocks, at SS (0.63 V, 100 C) for setup and at SS and FF for hold, with 5%
on-chip variation. Jitter and skew of the chip's clock at the pins must stay
within that uncertainty.

Resets
------

core_rst_n and cfg_rst_n are active low. Each may be asserted at any time,
asynchronously, and is released synchronously inside the block. The
requirements at the pins are listed in the table below.

================================================ =========================
Requirement                                      Value
================================================ =========================
Minimum low time, each reset                     16 ns
Assertion                                        asynchronous, at any time
Release                                          any time, synchronized inside
tin_ready high after core_rst_n rises            within 8 core cycles
================================================ =========================

tin_ready and lout_valid fall as soon as core_rst_n falls, and reg_ack as
soon as either reset falls, without a clock edge. No stream transfer or
register acknowledge is offered while the logic behind it is in reset. A
core reset alone leaves the register port working, and a register request
raised during it is carried out after it ends. A register port reset alone
leaves the tuple streams and every core register untouched. The derivation
of the minimum length is in the design specification (section "Resets").

Ports
=====

Budgets
-------

Every port is registered inside the block. The input and output delays that
the chip may use outside the block are given in the table below, counted from
the mean clock arrival at the block's port registers. Every input is taken as
driven by ``BUFx2_ASAP7_75t_R`` and every output as loaded with 3 fF, and
every minimum delay is 0.

=============== ========= ================== ==================================
Interface       Clock     Budget, each way   Reason
=============== ========= ================== ==================================
``tin_``        core_clk  445 ps             the source is across the slice
``lout_``       core_clk  311 ps             the memory writer abuts
``reg_``        cfg_clk   1.8 ns
``scan_``       both      2.0 ns             scan shift only
=============== ========= ================== ==================================

The reset pins are bounded to one core period to the block's reset
synchronizers and to the gates of tin_ready, lout_valid and reg_ack, and have
no hold check.

Pin locations
-------------

The pins lie on the edges given in the table below. The east edge and the
north edge east of the notch carry no signal pin. The exact positions are in
the LEF, and their derivation is in the document "Positano-GP slice:
floorplan" (section "Top").

================================================================ ============== ======
Ports                                                            Edge           Pins
================================================================ ============== ======
tin_valid, tin_ready, tin_keep, tin_data                         west           518
core_clk, cfg_clk, core_rst_n, cfg_rst_n, ``reg_*``, ``scan_*``  south          120
lout_data                                                        notch, south   512
lout_valid, lout_ready, lout_keep, lout_cell                     notch, west    14
================================================================ ============== ======

Key column d of all four tuples of ``tin_data`` enters beside the dimension
partition that searches it, and the row IDs enter beside the southmost
one. The source should bring each field to the part of the west edge that the
LEF gives it. The south pins lie west of the buffer partition.

Scan
====

The block has 16 scan chains on scan_in[15:0] and scan_out[15:0], shifted
with scan_en at 1. Both clocks run at 5.0 ns in shift, and both reset pins
must be held high. The chains are listed in the table below.

========= ========= ====================================================
Chains    Clock     Flops
========= ========= ====================================================
0 to 14   core_clk  about 2,250 each, about 33,800 in all
15        cfg_clk   88, the register port
========= ========= ====================================================

Every register is on a chain except the eight flops of the four reset
synchronizers. The clock gates pass the clock while scan_en is high. The
longest chain is longer than the 1,800 flops first planned, as the design
specification explains (section "Clock gating and scan"), so a full load
takes about 11.5 us at 5.0 ns.

Power
=====

The block has one supply, VDD, and its ground, VSS. The top's grid runs on
M8 and M9, with straps 2 um wide every 10 um on each, over M7 straps (0.544 um
every 5.4 um) that meet the partitions' M6 supply pins. The chip connects to
the M9 straps through bumps of 16 um on a 50 um pitch, VDD and VSS in a
checkerboard, and two M9 straps of its net lie under each bump. ``make final-pgp_top`` writes these feed points to
``build/pgp_top/power_sources.toml``.

The static IR drop limit of 3% for each rail is shared as 2% in the top,
from the feed points on M9 to the partition pins, and 1% inside each
partition. Each SRAM is taken at 3 mW.

SRAM timing
===========

The kit provides a typical timing view of the SRAM only. Every timing
figure of the buffer partition and of the block that depends on an SRAM path
(the crossbar into the banks and the read data into line staging) is an
estimate, including those of the SS and FF Liberty views. The SRAM's
behavioural model in the testbench keeps the kit's read behaviour.

State
=====

The block is not signed off until the top level gives SIGNOFF PASS. Both
partitions have passed a whole sign-off run on their final layouts, and their
LEF, Liberty (slow, typical and fast, each written in a session of its own),
GDS, netlist and SPEF are built by ``make final``. The ECOs of revision B are
not yet built. Every run is in the runs table, and the project README
carries the current state and the figures.
