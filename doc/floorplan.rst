.. ============================================================================
.. floorplan.rst : outlines, scan chains, clock trees and routing of each level
.. ============================================================================

=====================================
Positano-GP slice: floorplan
=====================================

.. sectnum::

Design
======

The slice is laid out in three levels. The dimension partition ``pgp_dim``
and the buffer partition ``pgp_buf`` are placed and hardened on their own,
and the top ``pgp_top`` places four copies of the first and one of the second
from their LEF and Liberty views. Data flows from west to east at every
level. Tuples enter the top on its west edge, pass through the four dimension
partitions, are joined into cells in a band east of them, and are buffered in
``pgp_buf``, whose lines leave towards the memory writer in the notch of the
top's L outline.

Every outline follows from synthesized area and a starting utilization, and
never grows after the RTL is frozen. Utilization is the standard-cell area
with every flop counted as its scan flop, plus macro area, over the core
area. Tap cells are not counted. The script ``flow/floorplan.py`` derives
each outline from the level's netlist and writes it to the build folder,
where the floorplan stage reads it. Once an outline is frozen, its core size
is written into the level's settings (``core_size``) and the derivation only
reports the utilization that it gives.

The figures in this document come from the netlists whose cell counts are
given in the tables, which are those of the frozen RTL. The cores of
``pgp_dim`` (59.832 x 59.94 um) and ``pgp_buf`` (251.1 x 185.22 um) are
written into their settings, and the floorplan check fails a layout whose
core differs from them. The top's outline follows from the two partitions.

Common rules
============

The rules below hold at every level.

========================== ========== ===================================================
Rule                       Value      Reason
========================== ========== ===================================================
Die to core margin         2.16 um    8 rows, and 45 M4 pitches, so that rows, M2 and M4
                                      tracks start in step at the core's corner
Core width step            0.108 um   two sites, on the M1 and M3 pitch of 0.036 um
Core height step           0.54 um    an even number of rows, so that both core edges are VSS rails
Tap distance               25 um      below the 30 um that a cell may lie from a tap
Scan flop area (SDFHx1)    0.3645 um2 against 0.2916 um2 for DFFHQNx1
Signal layers, partitions  M2 to M6   the specification's limit
Signal layers, top         M2 to M7   the specification's limit
========================== ========== ===================================================

Short rows beside macros can come out of the tap insertion with no tap, so
the floorplan stage gives every row that has none a tap at its west end.

Dimension partition
===================

Outline
-------

The dimension partition holds no macro, so its core is a square at the
starting utilization of 50%. The derivation is given in the table below.

================================ ============
Figure                           Value
================================ ============
Cells after synthesis            9,392
Flops                            2,784
Cell area after synthesis        1,586.1 um2
Cell area with scan flops        1,789.1 um2
Core area at 50%                 3,578.2 um2
Core                             59.832 x 59.94 um
Die                              64.152 x 64.26 um
Utilization at the floorplan     49.89%
================================ ============

Pins
----

Keys enter on the west edge and results leave on the east edge, in four lane
bands from south to north, lane 0 lowest, in the same order on both edges.
The splitter port, the clock, the reset and the scan pins sit at the south
end of the east edge. In the top every copy stands in the same orientation
with its east edge on the join band, which holds the register block at its
south end and carries the splitter buses north. A south edge would face the
channel under the copy for three of the four copies, and the 55 splitter
signals of each copy would then have to turn into a channel 12 um high.

The pin sides are listed in the table below.

============================================== ======= ======
Ports                                          Edge    Pins
============================================== ======= ======
key_valid, key_in                              west    100
res_valid, res_index, res_key                  east    124
spl_write, spl_addr, spl_wdata, spl_rdata      east    55
core_clk, rst_n, scan_en, scan_in, scan_out    east    7
============================================== ======= ======

Pins alternate between M4 and M6, so that neighbouring pins are on
different layers.

Placement guidance
------------------

The partition was expected to be bound by wiring, because every splitter
table level fans out to the four lanes. At the present size it is not: a
trial global route after placement used 17% of the routing resources, with
0.1% of the die over the capacity that detailed routing can fill. No region
or fence is set, and the placer is left to arrange the splitter levels
between the lanes that read them.

Buffer partition
================

SRAM row
--------

The eight SRAMs (``fakeram_256x128``, 16.72 x 84 um) stand in one row along
the south edge of the core, flush with its west end. Their pins lie on one
84 um edge, on M4. The SRAMs form four pairs, the first of each pair in MY
and the second in R0, so that the two pin edges of a pair face each other
across a channel that holds the pair's bank logic. Neighbouring pairs stand
back to back. The row is flush with the core's west and south edges, so that
no row of cells is left beside an SRAM that is too short for a tap. East of
the row the south edge takes logic, from the back of SRAM 7 to the core's
east edge. The row is given in the table below.

================================ ============
Figure                           Value
================================ ============
SRAMs                            8
SRAM size                        16.72 x 84.0 um
Pin channel                      15.0 um
Row width, 8 x 16.72 + 4 x 15    193.76 um
Logic east of the row            57.34 um wide, 84 um high
Halo around each SRAM            2.16 um
Rows in each channel             10.68 um wide
================================ ============

SRAM *i* holds bank *i*, from west to east, found by the first number in its
instance name. The halo removes the rows within 2.16 um of every SRAM, which
leaves the router room to reach the pins. The SRAMs block M1 to M4, so M5 and
M6 cross the row.

Outline
-------

The partition is wider than its SRAM row, so that the top's notch comes to a
quarter of the top's bounding box. The top's height *H* is set by the four
dimension partitions stacked in the west column, and the west column's width
*x*\ :sub:`b` by the input column, a dimension partition and the join band.
With a core *w* x *h* of fixed area *A* at the starting utilization, the
partition's die is *w* + 2\ *m* wide and *h* + 2\ *m* high (*m* the core
margin), and it stands at *y*\ :sub:`b` above the top's south edge with the
line band *l* over it. The notch is then

.. math::

   n_w = w + m, \qquad n_h = H - y_b - (h + 2m) - l - m, \qquad h = A / w

and its share of the bounding box is

.. math::

   s(w) = \frac{(w + m)\,(H - y_b - A/w - 3m - l)}{(x_b + w + 2m)\,H}

The width is the root of *s*\ (*w*) = 0.25, found numerically and rounded to
two sites. The figures are given in the table below.

================================ ==================
Figure                           Value
================================ ==================
Cells after synthesis            49,307
Flops                            18,458
Cell area after synthesis        8,786.7 um2
Cell area with scan flops        10,132.3 um2
SRAM area                        11,235.8 um2
Core area *A* at 46%             46,452 um2
Top height *H*                   309.42 um
West column *x*\ :sub:`b`        96.576 um
South offset *y*\ :sub:`b`       2.304 um
Line band *l*                    8.0 um
Core margin *m*                  2.16 um
Core width *w* for *s* = 0.25    251.1 um
Core height, *A* / *w*           185.22 um
Die                              255.42 x 189.54 um
Utilization at the floorplan     45.94%
================================ ==================

The share changes slowly with the width: 244 um gives 23.5% and 258 um gives
26.3%. Both sides are now frozen in the partition's settings
(``core_size``).

Pins
----

Lanes enter on the west edge and lines leave on the north edge. The pins are
listed in the table below.

============================================================ ====== ======
Ports                                                        Edge   Pins
============================================================ ====== ======
lane_tuple, lane_cell, lane_valid, lane_credit               west   552
ctl_drain, sts_draining, sts_empty, sts_lost                 west   35
core_clk, rst_n, scan_en, scan_in, scan_out                  west   19
line_data, line_valid, line_ready, line_keep, line_cell      north  526
============================================================ ====== ======

The west pins keep clear of the SRAM row, whose M1 to M4 blockage lines the
lower 88 um of that edge, so they take the upper 97 um. From south to north they hold the control, clock,
reset and scan pins, the credits and valids, the cells, the row IDs and then
key columns 0 to 3. Within each group bit *b* of lanes 0 to 3 stands side by
side. This is the order in which the top brings the lanes down its join band,
with key column *d* coming from the dimension partition at the same height.

On the north edge the tuples of line positions 0 and 1 lie west, those of
positions 2 and 3 east, and the handshake and tag in the middle. With the
handshake at the west end, ``line_ready`` missed the line picker's registers
by 10.6 ps after placement. In the middle it met them with 8.9 ps to spare.

Top
===

Outline
-------

The top is an L. Its west column holds the four dimension partitions, stacked
from south to north, with the tuple input column west of them and the join
band east of them. The buffer partition stands in the south arm, east of the
join band and flush with the core's south edge. The notch at the northeast
corner takes the memory writer, and a band along its south edge holds the
line output.

The sizes of the top's own regions are listed in the table below. Each is
sized for the wires that cross it, because the top's cells fill each region
to less than a third.

==================== ======== ================================================================
Region               Size     Derivation
==================== ======== ================================================================
Tuple input column   10 um    tuple registers (547 flops) beside the 518 west pins, and the
                              row IDs and credits turning south to the channel under u_dim0
South channel        12 um    row IDs (128), valids and credits between the input column and
                              the join band, under the dimension partitions
Channels             11.964   the 12 um limit, rounded down to the partitions' grid of 0.192 um
Join band            20 um    124 result pins of each partition and 606 west pins of u_buf,
                              on 555 M3, 416 M5 and 312 M7 tracks across the band
Line band            8 um     line output registers (1,053 flops) between u_buf and the notch
==================== ======== ================================================================

Partitions stand on a grid of 0.192 um, the least common step of the M4 to M7
pitches, so that their signal pins and M6 supply pins stay on the top's
tracks. Each has a halo of 1.08 um.

The outline follows from the partitions and these regions. The derivation is
given in the table below.

================================== ==================
Figure                             Value
================================== ==================
Dimension partition                64.152 x 64.26 um
Buffer partition                   255.42 x 189.54 um
Bounding box width                 354.24 um
Bounding box height                309.42 um
Notch, west and south inner edges  x 98.736 um, y 202.23 um
Notch                              255.504 x 107.19 um
Notch share of the bounding box    25.0%
Cells after synthesis, own         11,084
Flops, own                         4,399
Cell area with scan flops, own     2,069.5 um2
Partition area                     64,901.9 um2
Core area of the L                 79,373.1 um2
Utilization at the floorplan       84.38%
================================== ==================

The bounding box is 354 x 309 um against the first estimate of 325 x 325 um.
The height is set by the four dimension partitions and their channels, and
the width by the buffer partition, whose aspect is chosen for the notch as
derived above. The floorplan check requires the notch to lie between 22.5%
and 27.5% of the bounding box.

Partition positions are given in the table below, as the lower left corner
of each.

============ ========== ==========
Instance     x, um      y, um
============ ========== ==========
u_dim0       12.288     14.208
u_dim1       12.288     90.432
u_dim2       12.288     166.656
u_dim3       12.288     242.880
u_buf        96.576     2.304
============ ========== ==========

Pins
----

The top's pins are listed in the table below.

================================================================== ============= ======
Ports                                                              Edge          Pins
================================================================== ============= ======
tin_valid, tin_ready, tin_keep, tin_data                           west          518
core_clk, cfg_clk, core_rst_n, cfg_rst_n, ``reg_*``, ``scan_*``    south         120
lout_data                                                          notch, south  512
lout_valid, lout_ready, lout_keep, lout_cell                       notch, west   14
================================================================== ============= ======

Each key pin of ``tin_data`` stands level with the key pin of its
dimension partition, so key column *d* of all four tuples lies beside
``u_dim<d>``. The row IDs, valid, ready and keep pins lie beside ``u_dim0``
and the south channel. The south pins keep to the part of the south edge
west of ``u_buf``. The east edge and the bounding box's north edge east of
the notch carry no signal pin. The lines leave on M5 and M7 along the notch's
south edge, above the line band.

The router takes the notch for an obstruction, so a pin that ends on a notch
edge breaks the end-of-line spacing to it. The notch pins are therefore
0.2 um long and stand 0.1 um inside the edge. With the pins on the edge the
first route left 1,052 such markers, and none with the gap.

Power grid
==========

Each partition has M1 and M2 rails on every row, M5 straps (0.12 um every
5.4 um) and M6 straps (0.288 um every 5.4 um), and its M6 straps are its
supply pins. The SRAMs' M4 supply bars are joined by the M5 straps that cross
them. In ``pgp_buf`` the M5 straps start 2.268 um from the core edge, so that
every strap keeps 1.7 um off the pin edges of the SRAMs. With the straps
0.3 um from the edge, one of them ran along the pin edge of SRAM 2, and its
vias to the SRAM's supply bars came 37 nm from the wires on the SRAM's pins,
under the 40 nm of the M4.S.2 rule.

The top has the same rails and M5 and M6 straps over its own cells, and
carries its grid over the partitions on M7 (0.544 um every 5.4 um), M8 and
M9 (2 um every 10 um). Its M7 straps meet each partition's M6 pins. The top
metals are thin (0.4 ohm a square), so each strap is as wide as its layer
allows and the straps are dense. A first grid with M7 every 10.8 um and M8
and M9 of 1.6 um every 25 um dropped 5.7% at the top against the top's share
of 2%, most of it along the M6 pins of ``pgp_buf`` between M7 straps and in
the M8 and M9 straps next to each bump (run record "Top IR drop"). The
vias from M6 to M7 have a cut pitch of 0.078 um, and those from M8 to M9
0.114 um, because the kit's default via arrays break the V6 and V8 spacing
rules. M8 and M9 have no resistance in the kit's estimate, so the layout
gives them 8.4 and 8.9 ohm/um, the values of the extraction rules.

The top is fed by bumps of 16 um on a 50 um pitch, VDD and VSS in a
checkerboard. M9 is thin, so a bump feeds the straps of its net under its
whole pad, and the M9 straps are offset so that two straps of each net lie
under every pad. ``flow/bumps.py`` models each bump as five feed points along each
such strap, 4 um apart, and writes them to ``build/pgp_top/power_sources.toml``
for the drop analysis. Each SRAM is taken at 3 mW for the IR drop.

Scan
====

Scan flops
----------

Synthesis maps every register to a plain flop (DFFHQNx1 to x3, or the
DFFLQN flops), and the floorplan stage replaces each by its scan flop (SDFHx1
to x3, SDFLx1 to x3) under the same name. Both kinds give QN only, so the
data path keeps its polarity. Every SE pin is tied to ``scan_en``. The reset
synchronizers' flops (DFFASRHQNx1) have no scan twin and stay off the chains.

Each scan flop drives the next one's SI from QN, so a chain inverts once for
every flop on it. A bit shifted in at ``scan_in[k]`` leaves ``scan_out[k]``
after *L* clocks, inverted if the chain length *L* is odd. Partition chains
count into a top chain with their own length, so the rule holds for the top
chains as a whole.

Stitching
---------

The chains are stitched by location after the first global placement. The
order is planned from the placed flops and written to
``build/LEVEL/scan_chains.json``, which lists every chain with its ports,
clock, length, whether it inverts, the segments that it passes and its flops
in shift order, the partitions' flops under their instance names. A
partition's flops are cut into horizontal strips, one a chain, and each strip
is walked in a serpentine of sub-bands about 3 um high, an even number of
them, so that the chain starts and ends on the edge that holds its ports.

The top's chains pass the partitions' chains and its own flops. Chain 15
holds the ``cfg_clk`` flops alone, and chains 0 to 14 the ``core_clk`` flops,
so no chain mixes the two clocks. A synchronizer's first stage is followed on
its chain by the stage that it feeds, so no chain ends on a first stage and
its output stays inside the pair. Each top chain starts on the top's own flop
nearest its scan input and ends on the one nearest its scan output, so that
neither port's budget is spent on the way into or out of a partition. With a
scan input wired straight to ``u_buf``, that path missed setup in functional
mode by 13.4 ps. The partition chains that each top chain passes are given in
the table below.

========== ========================================== ==============
Top chain  Partition chains                           Clock
========== ========================================== ==============
0 to 3     chain 0 of ``u_dim0`` to ``u_dim3``        ``core_clk``
4, 5       chain 1 of ``u_dim0`` and of ``u_dim1``    ``core_clk``
6          chain 1 of ``u_dim2``, then of ``u_dim3``  ``core_clk``
7 to 14    chains 0 to 7 of ``u_buf``                 ``core_clk``
15         none                                       ``cfg_clk``
========== ========================================== ==============

The buffer partition's eight chains of 2,307 flops set the least length that
the longest top chain can have. A dimension partition's flops are split five
to three between its two chains, so that the short chains of ``u_dim2`` and
``u_dim3`` fit one top chain together. The top's own flops then fill the
seven chains that pass the dimension partitions up to one common length, the
nearest flops first. The lengths are given in the table below.

================================ ========== ========== ==========
Chains                           pgp_dim    pgp_buf    pgp_top
================================ ========== ========== ==========
Chains                           2          8          16
Scan flops of the level          2,784      18,458     4,391
Longest chain                    1,740      2,308      2,310
Shortest chain                   1,044      2,307      78
================================ ========== ========== ==========

The top chains hold 2,203 to 2,205 flops on chains 0 to 6, 2,309 or 2,310
on chains 7 to 14 and 78 on chain 15, 33,985 in all. The 15 core chains
average 2,260 flops, so no order of the chains meets the plan's 1,800 flops a
chain with 16 scan ports. The longest chain is a buffer partition chain with
a top flop on either side, 2% over that average.

Placement
=========

Global placement is timing driven, at the period of 0.888 ns with the
functional constraints and the derates of 5% that they set, at the SS corner.
The scan chains are stitched after it. Every port that switches then gets a
buffer of its own at its pin, and the placement gets electrical repair and
detailed placement. The placement densities are 0.65 in ``pgp_dim``, 0.62 in
``pgp_buf`` and 0.60 in the top.

The buffer partition was first laid out as narrow as its SRAM row. Its
present outline, derived under Buffer partition, also placed and routed
better, as the table below shows. Both columns are placements with ideal
clocks and a trial global route that is not kept, and the RTL of the line
picker changed between the two.

=============================== ================= =================
Figure                          198.18 x 244.08   255.42 x 189.54
=============================== ================= =================
WNS at SS, placement, ps        18.1              -19.9
WNS at SS, trial route, ps      -45.3             -24.7
TNS at SS, trial route, ps      -144.8            -58.6
Routing use, trial route        18.0%             17.7%
Overflow, trial route           2.2% of the die   none
=============================== ================= =================

The worst placement paths of ``pgp_buf`` run from ``line_ready`` through the
line picker's choice to its select registers, 15 levels of logic behind an
input budget of 375 ps. Repair after the clock tree closes them.

Clock trees
===========

Trees
-----

Each level builds its trees after detailed placement, from LVT buffers
(BUFx4, BUFx8 and BUFx12, with a BUFx12 at the root), with the skew bounded
to 30 ps. Clock wires are estimated at the resistance of M5, 19 ohm/um,
because the kit's estimate of 51 ohm/um for clock wires would make the tree
builder buffer far more than the routed wires need. The partitions' clock
layers are M4 to M6, the top's M4 to M7.

The SRAMs' clock pins are taken off the clock net before the tree is built,
because the tree builder would put them on a tree of their own and clock them
well ahead of the registers. Once the register tree stands, each SRAM gets a
buffer of the same cell as its nearest leaf buffer, driven from that leaf's
input net, so it is clocked with the registers beside it.

The top balances its tree against the partitions' insertion delay, which
their Liberty views give as the clock tree path of their clock pin. The
partition pins are therefore clocked early, and the top's own registers late,
so that all registers of ``core_clk`` meet within the skew bound.

Scan order after the tree
-------------------------

Once the tree stands, every run of a level's own flops on a chain is
regrouped by clock leaf, in the order in which the run first meets each
leaf, and the links that change are stitched again. The regrouping starts
from the order as stitched at placement, which is kept as
``build/LEVEL/scan_chains_placed.json``, so that a new run of the stage
starts from the database's own order. A shift path between two flops of one leaf sees no
skew, so it needs no hold buffer. The first and last flop of each run keep
their places next to the partition pins and the scan ports.

Repair
------

The constraints are read again after the tree with the tree flag set, so
that the port budgets count from the mean clock arrival at the registers.
The scan enable is left free in the layout, so that the shift paths get hold
repair, and paths from the enable itself are not timed, because sign-off
holds it constant in both modes. Setup is repaired at SS with 10 ps in hand,
and hold at FF with 8 ps in the partitions and 10 ps in the top. Hold inside
a partition can read 4 to 6 ps worse in flat timing than in the partition
alone, which the partitions' margin covers. The SRAMs' inputs need about 50 ps of
hold, which the repair gives them with buffers.

Routing
=======

Global routing must end without overflow, or the stage stops. Timing is
repaired again on the global routes, setup and hold, and the changed nets are
routed again before detailed routing. The partitions route on M2 to M6, and
the top on M2 to M7, where M7 crosses the partitions from north to south.
ASAP7 has no antenna rules, so the antenna check after detailed routing finds
nothing to repair. The rows are then filled with filler cells of each
threshold's implant. Decap cells are not used, because placed after routing
they can break spacing to the wires.

The final database is ``build/LEVEL/6_final.odb``, with its DEF, netlist and
SPEF beside it. Its timing is read with parasitics extracted by the kit's
rules, at SS and FF.

Views and GDS
=============

Each partition's LEF blocks every layer up to M6 over the whole die, so the
top crosses a partition only on M7 and reaches its pins and M6 supply pins
from above. Its Liberty views are written at SS, TT and FF, each in a session
with that corner alone, from the final database with its extracted
parasitics and propagated clocks, and from the constraints without their
driving cell, which would otherwise add its delay to every arc. The scan
enable is free there too, so the views carry the arcs of the scan inputs and
outputs, and the enable itself gets no arc, as in the layout. The views are
listed in the table below.

======================================== ==========================================
File                                     Content
======================================== ==========================================
``build/LEVEL/LEVEL.lef``                abstract, pins on M4 to M6, supply pins on M6
``build/LEVEL/LEVEL_slow.lib``           SS, 0.63 V, 100 C
``build/LEVEL/LEVEL_typical.lib``        TT, 0.7 V, 25 C
``build/LEVEL/LEVEL_fast.lib``           FF, 0.77 V, 0 C
``build/LEVEL/6_final.gds``              layout, with the cells' GDS
``build/LEVEL/scan_chains.json``         chain order, as described under Scan
``build/LEVEL/reports/clock_CORNER.txt`` insertion delay and skew at the registers
======================================== ==========================================

The GDS is streamed from the final DEF with the platform's layer map and the
kit's cell layouts, and the top's GDS takes the partitions' GDS as they are.
The SRAMs have no layout in the kit and stay empty cells. Pins lie on
datatype 251 in the cells and in the streamed DEF alike, so no pin shape
needs copying between datatypes.

Results
=======

The results of the last run of each level, from a clean build of the three
levels in turn, are given in the table below. Timing is that of the final
database with extracted parasitics, as the flow reads it. Every figure that
involves the SRAMs rests on their typical-only model, and the top's figures
rest on the partitions' views, so both are estimates.

================================== ========== ========== ==========
Figure                             pgp_dim    pgp_buf    pgp_top
================================== ========== ========== ==========
Cells, taps and fill excluded      10,684     61,382     18,779
Utilization                        54.05%     48.47%     85.26%
SLVT share of the cells            0.1%       2.3%       2.3%
Clock buffers                      262        1,289      247
Hold buffers                       239        4,032      2,567
Setup WNS at SS, ps                25.4       30.5       87.7
Setup TNS at SS, ps                0.0        0.0        0.0
Hold WNS at FF, ps                 14.9       8.4        10.7
Hold TNS at FF, ps                 0.0        0.0        0.0
Global route use                   20.4%      20.3%      5.2%
Global route overflow              none       none       none
Router markers after routing       0          0          0
Insertion delay at SS, mean, ps    213.1      389.1      511.6
Skew at SS, ps                     15.8       43.2       91.2
Insertion delay at FF, mean, ps    123.6      222.9      301.6
Skew at FF, ps                     9.9        26.6       54.0
Layout run time, floorplan to end  25 s       69 s       28 s
Peak memory of a stage             0.8 GB     2.1 GB     1.2 GB
================================== ========== ========== ==========

Sign-off's own extraction and timing of the same layouts, with its layout,
timing and deck checks, passed at every level. It read a setup slack of
31.5, 38.0 and 89.0 ps and a hold slack of 14.6, 7.7 and 11.5 ps for
``pgp_dim``, ``pgp_buf`` and the top.

The top's insertion delay and skew count the partitions' registers, as the
arrival at each partition's clock pin plus the partition's own arrivals. At
SS the top's tree reaches ``u_buf`` at 144 ps and the dimension partitions
at 272 to 281 ps, and its own registers from 465 ps on. The registers of
``u_buf`` then lie at 513 to 556 ps and those of the dimension partitions at
478 to 503 ps. The top's tree sees each partition as one sink with one
insertion delay, so the 43 ps spread inside ``u_buf``, and the 30 ps by
which its earliest registers lie behind the dimension partitions', make
most of the flat skew. Timing at the top reads the partitions' views, whose
arcs carry each pin's own inner latency, so the spread is timed there.
``cfg_clk`` reaches its 82 registers at 108 ps with a skew of 1.2 ps.

Regrouping the chains by clock leaf after the tree, with the hold margin of
8 ps in the partitions, cut the hold buffers of ``pgp_buf`` from 15,626 to
4,032 and its cells from 75,173 to 61,382, as the table below shows. The
chain order as stitched at placement ran across many leaves, and most shift
paths then carried the skew between two leaves. The smaller margin alone
gave about 10,100 hold buffers in a trial of the clock tree and global route
stages. Only the links that the regrouping changes are made again, so that
the buffers of the scan output ports stay. The first column's netlist had
64 flops fewer, from an earlier line picker.

================================== ================= =================
Figure, ``pgp_buf``                placement order   by clock leaf
================================== ================= =================
Hold margin at FF                  15 ps             8 ps
Hold buffers                       15,626            4,032
Cells                              75,173            61,382
Utilization                        50.76%            48.47%
Setup WNS at SS, ps                30.8              30.5
Hold WNS at FF, ps                 10.8              8.4
================================== ================= =================

Floorplan check
===============

``scripts/check_floorplan.py`` holds a placed DEF and the flow's settings to
the targets of this document. It fails on any of the faults below.

================== ====================================================================
Check              Fault
================== ====================================================================
Utilization        over the level's highest value, or more than 2 points under its start
Keep-outs          a row or a cell within the halo of a macro
Pin sides          a pin on another edge than the settings give, or above the top
                   routing layer, or supply pins off the planned layer
SRAMs              a count other than 8, an SRAM off the south edge, orientations other
                   than MY and R0 in turn, pairs that do not stand back to back, or a pin
                   channel outside 14 to 19 um
Partitions         dimension partitions out of order or orientation, a channel over
                   12 um, the buffer partition not east of them or inside the notch, a key
                   pin beside the wrong dimension partition
Scan               a plain flop that has a scan twin, a scan flop whose SE is not driven
                   by scan_en through buffers, open SI pins once the chains are stitched
Chains             a scan input that does not reach the scan output of its number, a
                   fork or loop, a scan flop on no chain, a chain count other than
                   planned, a chain with two clocks or ending on a synchronizer's
                   first stage, a chain that inverts otherwise than its record says
                   or leaves its record's order (the placed record for a placement),
                   a chain longer than its share or than the mean of its clock's
                   chains (or the longest partition chain) by over 1%
Notch              a notch of the top outside 22.5% to 27.5% of the bounding box
Layers             settings or wires above the specification's top layer
================== ====================================================================

``make check-floorplan`` runs the check on each level's placement and, with
``--routed``, on its final layout, where utilization is only reported
because the clock tree and the repairs add to it. The case in
``tests/cases/bad_floorplan`` breaks every one of these but the notch for the
buffer partition, and ``make check-floorplan`` requires it to fail. The notch
check was seen to fail on the top's placement with a planned range of 30% to
40%, and the order check on final layouts whose stage had been run again
from a chain record that an earlier run had already regrouped.
