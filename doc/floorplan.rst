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

The rows of a channel between two SRAMs end at the halos, and the 5.4 um
pitch meets the channel ends in a different place in each channel. In the
channel between SRAMs 4 and 5 the VSS rails ran 5.3 um past their last
via, and sign-off read a drop of 1.02% on VSS there, against the
partition's 1%, on the nine-chain build. The grid is therefore built twice
(``flow/stages/pdn.tcl``). The first build gives the straps, and every
channel row end with no strap of a supply within 1 um of it then gets a
single strap of that supply, 0.16 um inside the end, moved inward until it
keeps 0.384 um from every other strap. ``pgp_buf`` gets eleven such straps.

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
4          chain 1 of ``u_dim0``, then of ``u_dim1``  ``core_clk``
5          chain 1 of ``u_dim2``, then of ``u_dim3``  ``core_clk``
6 to 14    chains 0 to 8 of ``u_buf``                 ``core_clk``
15         none                                       ``cfg_clk``
========== ========================================== ==============

The 15 ``core_clk`` chains share 33,907 flops, about 2,260 a chain. The
buffer partition has nine chains of 2,050 or 2,051 flops, a dimension
partition two, split five to three, so that the short chains of two
neighbouring partitions fit one top chain together. The top's own flops
then fill every core chain up to one common length, the nearest flops
first. The lengths in release 1.1 are given in the table below.

================================ ========== ========== ==========
Chains                           pgp_dim    pgp_buf    pgp_top
================================ ========== ========== ==========
Chains                           2          9          16
Scan flops of the level          2,784      18,458     4,391
Longest chain                    1,740      2,051      2,261
Shortest chain                   1,044      2,050      78
================================ ========== ========== ==========

The top chains hold 2,253 flops on chain 0, 2,261 on chains 1 to 14 and 78
on chain 15, 33,985 in all. The 15 core chains are therefore 0.35% apart,
within the plan's 1%, and the longest takes 11.3 us to load at the shift
period of 5.0 ns. The spare flops of the present base (section "Spare
cells") lengthen the dimension partition chains to 1,756 and 1,054 flops
and the buffer partition chains to 2,068 or 2,069, and the top's own flops
then fill the 15 core chains to 2,268 to 2,282 flops (0.61% apart).

With eight buffer partition chains of 2,308 flops, no order of the top's
chains could meet the balance (4.7% apart in release 1.0). The ninth chain
was added after RTL freeze as a change of the test structure alone. Its
first attempt was taken back, because the first ECO found no equivalent
patch within 300 cells on the new netlist ("Run record: a ninth pgp_buf
scan chain, and ECO 1 behind it"). The second kept it, once the ECO's patch
search proves its matches and searches over more states ("Run record: a
ninth pgp_buf scan chain, second attempt").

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

Spare cells
===========

Every level carries spare cells in its base layers from placement on, so
that a change after the base masks are made can be wired in metal alone
(revision A1). The spares are placed by ``flow/stages/spares.tcl``, which
``flow/stages/place_global.tcl`` runs after global placement and before the
scan stitch. The map of every level, with its tables by region and by
module, is "Positano-GP slice: spare cell map", which
``scripts/spare_map.py`` generates from the routed layouts.

Group
-----

A spare group holds the cells in the table below. The cells and their tie
levels are set in ``flow/asap7.tcl``.

======== ======================= ===== ======= =================================================
Kind     Cell                    Count Tied to Reason
======== ======================= ===== ======= =================================================
dff      SDFHx1_ASAP7_75t_R      2     low     the design's scan flop, for a new register
nand2    NAND2x1_ASAP7_75t_R     2     high    any logic can be mapped to NAND and NOR
nor2     NOR2x1_ASAP7_75t_R      2     low     with NAND, and for active-low terms
inv      INVx1_ASAP7_75t_R       2     low     polarity of enables, resets and flop outputs
buf      BUFx2_ASAP7_75t_R       1     low     isolates a new load on a net with little slack
bufx4    BUFx4f_ASAP7_75t_R      1     low     drives a long wire to a distant load
xor2     XOR2x1_ASAP7_75t_R      1     low     compares and counter bits
aoi22    AOI22x1_ASAP7_75t_R     1     high    a two-way select or set/hold term in one cell
oai22    OAI22x1_ASAP7_75t_R     1     low     the dual of AOI22
tielo    TIELOx1_ASAP7_75t_R     2             ties of the low inputs
tiehi    TIEHIx1_ASAP7_75t_R     1             ties of the high inputs
======== ======================= ===== ======= =================================================

All spares are RVT, the threshold of 94% to 99% of the synthesized logic of
every level, so a mapped change keeps the timing of the cells around it and
the SLVT share only falls. The x1 cells are used rather than the thin xp
cells, because the flow bars the xp cells for their crowded pins, and a
metal-only change cannot move a cell to reach a pin. Each gate input is tied
to the level that turns on the gate's series stack (high for the NAND and the
AOI, low for the rest), so that no inner node of a spare floats. A tie cell
drives at most 8 inputs, which gives the 16 low and 8 high inputs of a group
three tie cells, and 16 cells a group.

Count and room
--------------

Spares are about 2% of each level's cells, counted against the routed cells
of release 1.1, as the table below shows. Area and utilization include the
tie cells.

=================================== ========== ========== ==========
Figure                              pgp_dim    pgp_buf    pgp_top
=================================== ========== ========== ==========
Cells of release 1.1                10,641     62,291     19,542
Groups                              13         78         24
Spare cells                         208        1,248      384
Share of the release cells          1.95%      2.00%      1.97%
Spare area, um2                     25.4       152.4      46.9
Placed utilization without spares   52.04%     47.27%     84.92%
Placed utilization with spares      52.75%     47.60%     84.98%
Ceiling of placed utilization       53%        48%        87%
=================================== ========== ========== ==========

Outlines never grow, so a level whose spares would pass its ceiling would
get fewer groups. ``pgp_dim`` is the only level where this is close. Its
room under the ceiling is 0.96% of 3,586.3 um2, or 34.4 um2, which holds 17
groups of 1.95 um2. The 13 groups of the 2% figure fit with 0.25 points to
spare, so no level's count is cut by room.

Placement rule
--------------

Rows stop at macro halos, and no level has a placement blockage or a row
kept for pin access, so the spares are placed on rows alone. Each row is
cut at every x where some row of the level ends, and the pieces of one x
extent that touch are joined into a region. In the top this gives the input
column, the south channel, the three channels between the dimension
partitions, the join band and the line band. In ``pgp_buf`` it gives a
column over each SRAM pin channel, the columns over the SRAM pairs and the
strip east of the SRAM row, and ``pgp_dim`` is one region. Regions narrower
than 5 um or smaller than 100 um2 (the slivers beside a halo) take no
spares.

Each region is cut into bins (10 um in ``pgp_dim``, 20 um in the others),
and each bin is weighted by the globally placed cells whose centres it
holds. A cell counts 1, or the weight of the first pattern in the table
below that its instance name matches. Registers carry the hierarchical
names, so control logic is found by its registers, and the synthesized
gates, whose names are flat, count 1 wherever they lie. Every region first
gets one group in its heaviest bin. The remaining groups are spread over
the bins in proportion to weight, in bin order, so that the density of
spares follows the placed logic. Groups in one bin take equal shares of its
weight along its longer side, and each is placed at the centroid of its
share. A group's cells are set in three rows about 2.5 um long around that
point, and the detailed placement legalizes them with every other cell.

The control patterns and weights of each level are given in the table
below. The wide data registers are listed with weight 1 ahead of the
broader patterns that would otherwise match them.

========= ======================================================= ======
Level     Patterns                                                Weight
========= ======================================================= ======
pgp_dim   ``*.valid_q*``, ``u_table.address_q*``,                 4
          ``u_table.write_q*``, clock gates ``*.u_gate*``
pgp_dim   search results ``*.index_*``                            2
pgp_dim   keys ``*.key_q*``, splitters ``*.splitter*``            1
pgp_buf   allocator ``u_allocator.*``, FIFO counts and slots,     4
          line picker ``u_picker.*`` (not ``line_data``)
pgp_buf   FIFO push and head registers, bank address, return      2
          and keep registers
pgp_buf   FIFO entries, bank words and write data, line data      1
pgp_top   tuple input ``u_tuple_input.*`` (credits, ready,        6
          valids, counters), register block, control port and
          its core side
pgp_top   valids, line output control                             3
pgp_top   tuples, row IDs, joined tuples, line data               1
========= ======================================================= ======

Connections
-----------

Gate outputs are left open. Each spare flop's D is tied low, its SE joins
the scan enable net of the nearest scan flop, and its CLK joins the clock
net of the nearest register on an ungated ``core_clk`` net. Before the tree
that net is the clock root, so the tree builder balances the spares with the
other registers, and the clock tree stage fails if any spare flop is not on
a leaf that traces back to the root without a clock gate. The flops are
then stitched into the chains by location and regrouped by leaf with every
other flop, so chain balance and skew are measured with them. Supplies are
joined by the global connections.

Names and holds
---------------

A spare is named ``spare_g<group>_<kind>_<n>``, for example
``spare_g017_nand2_1``, ``spare_g017_dff_0`` and ``spare_g017_tielo_0``, with
the kinds of the group table, and a tie net ``spare_g<group>_tie<n>``. A
metal-only change finds the spares by these names.

Right after detailed placement every spare and tie cell is set to FIRM, so
no later legalization moves it. The gates, the tie cells and the tie nets
are marked don't-touch when they are made, so repair, hold repair, the
clock trim and fill never size, buffer or remove them. The flops are marked
after the scan regrouping of the clock tree stage, because the tree builder
and the regrouping must still connect their clock and scan pins. The map
script fails if a spare of the placement is missing from the routed layout
or netlist, has moved or changed its cell, or if a tie net has more than 8
loads.

Clock trees
===========

Trees
-----

The clock structure of each level is built in three steps after detailed
placement. First, every clock gate is moved to the centre of the registers
that it drives. Placement leaves a gate beside its enable logic, in
``pgp_buf`` up to 65 um from its 128 to 136 registers, and the long wire
behind the gate was the part of the tree that routing moved most. Second, the
tree builder builds the tree from the clock pin with one SLVT pair, BUFx12f
and BUFx16f (BUFx16f at the root), and a BUFx12f at every leaf, so that leaf
delays differ only by their load. Mixed leaf sizes had spread the leaf delay
of ``pgp_buf`` over 21 to 45 ps. The tree is built to 10 ps of skew, because
routing adds about 15 ps to the builder's estimate and each level's bound is
30 ps at SS. The tree builder's own wire rule is kept, since a double-width
rule on every level gave 34 ps inside ``pgp_buf`` against 26 ps. Clock wires
are estimated at the resistance of M5, 19 ohm/um. The partitions' clock
layers are M4 to M6, the top's M4 to M7.

The SRAMs' clock pins are taken off the clock net before the tree is built,
because the tree builder would put them on a tree of their own and clock them
well ahead of the registers. Once the register tree stands, each SRAM gets a
buffer of the same cell as its nearest leaf buffer, driven from that leaf's
input net, so it is clocked with the registers beside it. Only leaves that
clock a register, and reach the clock pin through buffers alone, are taken.
A buffer near the root that clocks only a clock gate is no leaf: a copy of
one clocked an SRAM 175 ps ahead of the others on a nine-chain build.

Partition branches at the top
-----------------------------

The top's tree builder sees each partition as one sink whose delay is the
clock tree path of its view, a single figure (270 to 293 ps for ``pgp_buf``
at SS against 276.5 to 302.2 ps at its registers). Third, therefore, the
top's tree is timed branch by branch from the clock port
(``flow/stages/clock_balance.tcl``). A branch's range runs from its earliest
to its latest register, where a partition's registers count as the arrival
at its clock pin plus the range of its own clock report at SS. Every branch
whose range is centred more than 4 ps ahead of the latest branch of the same
net gets BUFx2 (SLVT) delay cells at its root until it is centred with it. A
cell that would leave the branch further off is taken out again. The step is
repeated down every branch that holds a partition pin, and timed on the
placement estimate.

Trim after routing
------------------

The branch delays are set on placement estimates, and extraction moves whole
branches by up to 10 ps. At the end of detailed routing the layout of
``pgp_buf`` and of the top is therefore extracted and trimmed
(``flow/stages/clock_trim.tcl``). Every leaf is a BUFx12f and every branch
buffer a BUFx12f or BUFx16f in SLVT, and their LVT and RVT cells have the
same footprint, so a swap delays the registers below a buffer without moving
a wire, by about 5.5 and 14.4 ps for a leaf of 50 registers at SS. The
registers below each buffer are timed at each threshold, a partition's as
its pin's arrival plus the range of its own clock report. The window of
least spread in which every buffer has a threshold is taken, and each
buffer then takes its least delayed threshold that fits. The top trims the
buffers one level above its leaves first, because its earliest branches
need more than a leaf's 14.4 ps. The swaps are taken back if setup at SS
falls below 10 ps or hold at FF below 5 ps (or below what it was). The
hierarchy's skew then comes down to ``pgp_buf``'s own spread.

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
holds it constant in both modes. Setup is repaired at SS with 20 ps in hand
in the clock tree stage and on global routes, on estimates from the kit's
wire values. Hold is repaired once, on global routes after the setup
repair, at FF with 14 ps in hand on top of the 8 ps hold uncertainty of the
constraints. It times on estimates that the router makes from the kit's
extraction rules, which put each register's FF clock arrival within 7 ps of
extraction, where the wire values put it 20 to 46 ps late and doubled the
skew. It pads only the endpoints under its margin, and may use the kit's
HB3xp67 and HB4xp67 hold cells, which no other repair adds. Hold inside a
partition can read 4 to 6 ps worse in flat timing than in the partition
alone, which the margin covers. The SRAMs' inputs need about 50 ps of hold,
which the repair gives them with hold cells.

The top's core clock inputs (``tin_*``, ``lout_ready`` and the fifteen core
scan inputs) get a second hold repair against a minimum input delay of
-16 ps in place of the constraints' 0. Their budgets count from the mean
clock arrival, which the top's own timing takes from one of its own
registers and flat timing from any register of the hierarchy, up to 11 ps
ahead at FF. The clock trim after routing then slows the tuple input's
leaves, the earliest of the level, by up to 10 ps at FF. Flat hold at FF
read +0.4 ps with -6 ps on the tuple inputs alone, and +7.4 ps with -16 ps
on every core input (run record "Hold repair recovered"). Sign-off's hold
slack after the clock work is given under Results, beside the 8 ps of
uncertainty that it is measured against.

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

The results of the build of commit 1056107, built in the clean checkout of
release 1.1, are given in the table below. Timing is that of the final
database with extracted parasitics, as the flow reads it. Every figure that
involves the SRAMs rests on their typical-only model, and the top's figures
rest on the partitions' views, so both are estimates.

================================== ========== ========== ==========
Figure                             pgp_dim    pgp_buf    pgp_top
================================== ========== ========== ==========
Cells, taps and fill excluded      10,641     62,291     19,542
Utilization                        54.17%     48.82%     85.33%
SLVT share of the cells            2.5%       4.7%       5.0%
Clock buffers                      204        1,546      144
Hold buffers                       263        4,088      3,384
Setup WNS at SS, ps                34.0       28.9       96.8
Setup TNS at SS, ps                0.0        0.0        0.0
Hold WNS at FF, ps                 12.8       5.6        14.5
Hold TNS at FF, ps                 0.0        0.0        0.0
Global route use                   20.4%      20.4%      5.6%
Global route overflow              none       none       none
Router markers after routing       0          0          0
Insertion delay at SS, mean, ps    175.8      279.0      383.6
Skew at SS, ps                     11.8       23.1       23.5
Insertion delay at FF, mean, ps    110.2      183.6      253.1
Skew at FF, ps                     13.2       28.1       30.4
Layout run time, floorplan to end  24 s       105 s      39 s
Peak memory of a stage             0.8 GB     2.1 GB     1.2 GB
================================== ========== ========== ==========

The top's insertion delay and skew count the partitions' registers, as the
arrival at each partition's clock pin plus the partition's own arrivals. At
SS the top's tree reaches ``u_buf`` at 104.0 ps and the dimension
partitions at 207.7 to 210.4 ps. The registers of ``u_buf`` then lie at
378.1 to 401.2 ps, those of the dimension partitions at 378.3 to 392.9 ps,
and the top's own inside the same window. Every level meets the bound of
30 ps at SS. The trim of ``pgp_buf`` swapped 656 buffers and took its
spread from 33.3 to 23.1 ps, at a cost of 3.7 ps of hold at FF (9.3 to
5.6 ps). The top's took the hierarchy from 46.6 to 23.5 ps with 24 swaps.
Skew at FF has no target, and the trims, made at SS, leave it at 28.1 and
30.4 ps. Sign-off reads a hold slack of 12.7, 4.3 and 14.1 ps at
``pgp_dim``, ``pgp_buf`` and the top (runs W18 to W20), beside the 8 ps of
uncertainty that it is measured against. The attempts, with their figures, are in
``runs/2026-12-23-clock-structure.rst`` and ``runs/2026-12-24-clock-trim.rst``.
``cfg_clk`` reaches its 82 registers at 87 ps with a skew of 1.7 ps.

The build of release 1.2 (commit cba10c9, with the spare cells of section
"Spare cells") changed these figures as given in the table below. Its
DEFs equal those of run R14 byte for byte.

================================== ========== ========== ==========
Figure                             pgp_dim    pgp_buf    pgp_top
================================== ========== ========== ==========
Cells, taps and fill excluded      10,857     64,332     21,548
Spare cells among them             208        1,248      384
Utilization                        55.06%     49.30%     85.59%
SLVT share of the cells            2.1%       4.9%       4.0%
Hold buffers                       265        4,848      5,029
Setup WNS at SS, ps                49.3       18.6       59.6
Hold WNS at FF, ps                 12.4       5.6        11.7
Insertion delay at SS, mean, ps    177.2      284.6      389.1
Skew at SS, ps                     10.3       21.4       21.4
Insertion delay at FF, mean, ps    111.3      189.0      258.3
Skew at FF, ps                     13.0       28.7       31.0
================================== ========== ========== ==========

Sign-off reads a hold slack of 14.2, 4.7 and 11.0 ps at ``pgp_dim``,
``pgp_buf`` and the top in release 1.2 (runs W26 to W28).

The build of release 1.3 (commit d8c3de3, the clean checkout of runs W46
to W51) changed them again as given in the table below. Its hold cells are
counted by ``scripts/cell_growth.py``; slack is the flow's own, with
extracted parasitics.

================================== ========== ========== ==========
Figure                             pgp_dim    pgp_buf    pgp_top
================================== ========== ========== ==========
Cells, taps and fill excluded      10,662     61,195     17,928
Spare cells among them             208        1,248      384
Utilization                        54.64%     48.71%     85.15%
SLVT share of the cells            4.1%       5.6%       2.7%
Hold cells                         99         1,773      1,350
Setup WNS at SS, ps                88.4       19.5       68.7
Hold WNS at FF, ps                 14.5       7.4        10.1
Insertion delay at SS, mean, ps    177.2      284.1      397.2
Skew at SS, ps                     11.9       20.5       21.4
Insertion delay at FF, mean, ps    111.3      188.4      261.8
Skew at FF, ps                     13.6       25.6       29.2
================================== ========== ========== ==========

Sign-off reads a hold slack of 14.1, 4.5 and 10.7 ps and a setup slack of
95.0, 30.2 and 71.4 ps at ``pgp_dim``, ``pgp_buf`` and the top in release
1.3 (runs W46 to W48).

Release 1.4 (commit 77323df, the clean checkout of runs W58 to W63) mends
the register handshake in the top alone. The partitions' layouts and ECO 1
are those of release 1.3 byte for byte, and the top changed as given in the
table below.

================================== ========== ========== ==========
Figure                             pgp_dim    pgp_buf    pgp_top
================================== ========== ========== ==========
Cells, taps and fill excluded      10,662     61,195     19,623
Spare cells among them             208        1,248      384
Utilization                        54.64%     48.71%     85.29%
SLVT share of the cells            4.1%       5.6%       3.8%
Hold cells                         99         1,773      1,712
Setup WNS at SS, ps                88.4       19.5       73.1
Hold WNS at FF, ps                 14.5       7.4        13.1
Insertion delay at SS, mean, ps    177.2      284.1      398.7
Skew at SS, ps                     11.9       20.5       20.5
Insertion delay at FF, mean, ps    111.3      188.4      267.3
Skew at FF, ps                     13.6       25.6       37.1
================================== ========== ========== ==========

The top grew by 1,695 cells. Synthesis maps the line output's 1,024 skid
and output register bits with three cells each where it took one before
(run record "Release 1.4"), and the top holds 1,712 hold cells against
1,350, 1,532 of them on its input ports. The clock of the tuple input's
registers now arrives at up to 292.3 ps at FF (277.9 ps in release 1.3),
which sets the skew at FF over the hierarchy; it has no target.
Sign-off reads a hold slack of 14.1, 4.5 and 11.2 ps and a setup slack of
95.0, 30.2 and 71.4 ps at ``pgp_dim``, ``pgp_buf`` and the top in release
1.4 (runs W58 to W60).

Release 1.5 mends the register handshake again, in the top alone. The
partitions' layouts and ECO 1 are again those of release 1.3 byte for byte,
and the top's figures, from the working build whose layouts equal those of
the release clone byte for byte, are given in the table below beside those
of release 1.4.

================================== ========== ==========
Figure of pgp_top                  1.4        1.5
================================== ========== ==========
Cells, taps and fill excluded      19,623     18,064
Spare cells among them             384        384
Utilization                        85.29%     85.16%
SLVT share of the cells            3.8%       3.4%
Hold cells                         1,712      1,487
Setup WNS at SS, ps                73.1       41.1
Hold WNS at FF, ps                 13.1       12.7
Insertion delay at SS, mean, ps    398.7      395.6
Skew at SS, ps                     20.5       21.1
Insertion delay at FF, mean, ps    267.3      260.1
Skew at FF, ps                     37.1       26.9
================================== ========== ==========

Synthesis maps the line output's register bits with one cell each again,
as in release 1.3, so the top lost 1,559 cells. Its worst setup path is
again tin_valid into a lane_valid register of the tuple input, which now
carries two hold cells (105 ps) of the input ports' hold repair, so the
flow's setup slack at SS fell by 32 ps. The skew at FF over the hierarchy
is back under 30 ps.

The routed layouts of release 1.5, as the flow's picture step draws them
from the final databases of the same build, are shown below; those of the
partitions are the layouts of release 1.3.

.. image:: img/pgp_dim_final.png
   :alt: routed pgp_dim of releases 1.3 to 1.5

.. image:: img/pgp_buf_final.png
   :alt: routed pgp_buf of releases 1.3 to 1.5

.. image:: img/pgp_top_final.png
   :alt: routed pgp_top of release 1.5

The build of commit 6e4ca20 (release 1.0) had eight buffer partition chains,
none of the channel straps and no trim. Its figures were 61,555 and 20,255
cells in ``pgp_buf`` and the top, 4,108 and 4,139 hold buffers, 25.7 ps of
skew inside ``pgp_buf`` and 39.8 ps over the hierarchy at SS.

Inside ``pgp_buf`` the hold buffers follow the hold margin more than the
skew, and their count hardly moved. At the top they fell from 4,139 to
3,384 in release 1.1: 2,436 on the ``tin_*`` inputs, 233 at partition pins,
634 in the top's own logic and 81 on shift paths. Their number moved with
each ``pgp_buf`` layout (4,906 on the build of commit b48f4c5, whose
``pgp_buf`` had no channel straps). Release 1.2 has 5,029. Counted by the
register that each chain of hold buffers ends at, about 2,580 stand before
the tuple input's registers on the ``tin_*`` inputs (2,430 in release 1.1),
1,050 before the join's registers on the paths from the dimension
partitions (190), 770 before the line output's registers (465) and 220
before the register block's (80). Most of the rise came in one hold pass of
the route stage, which padded 142 endpoints with 2,295 buffers after a
sizing pass had moved 349 cells to faster thresholds. The run record "Hold
buffers of release 1.2" traces that pass to the wire-value estimate of the
clock, which put the top's deep leaves 60 to 67 ps late, and to a repair
that padded endpoints already over its margin. None of the buffers at the
join, line output and register block is needed on the extracted layout.
Release 1.3 repairs hold once, on estimates from the extraction rules, and
holds 3,519 hold cells in the hierarchy against 10,937 (run record "Hold
repair recovered").

The input hold buffers follow from how the budgets are timed. An input's
minimum delay counts from the clock arrival at a reference register near
the mean, and that register shares the clock path with the input registers
down to the last branch buffer, about 210 ps at FF. Timing gives the
reference its early arrival and the input register its late one, with 5%
of variation on each, and removes no common-path pessimism for a reference
pin. On the build of commit b48f4c5, at ``tin_data[133]``, the input
register's clock was 34 ps later than the reference's, so with 8 ps of
uncertainty and 7.6 ps of hold time the input path needed about 50 ps at
FF, four or five BUFx2. Fewer of them would take a shorter insertion delay
at the top, which the partitions' own trees set.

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

The figures of the next two sections come from the layouts signed off in
runs W4 to W6 (``pgp_dim`` and ``pgp_buf`` built at 04:46 and 04:47,
``pgp_top`` at 06:26 on 2026-12-23), before the clock work. The placement
of the build of commit 6e4ca20 is the same. Its cell split, by
``scripts/cell_growth.py``, is given at the end of the first section.

Cell growth
===========

Every level grows between synthesis and routing, because placement, the clock
trees and the repairs add cells. The top grows most, from 11,084 cells at
synthesis to 18,753 routed, which is 69%. The dimension partition grows 14%
(9,392 to 10,684) and the buffer partition 24% (49,307 to 61,382). Taps,
filler and the partitions and SRAMs are not counted. A scan flop replaces its
plain flop under the same name, so the scan swap adds no cell, and a resized
cell is not new.

``scripts/cell_growth.py LEVEL`` reads the level's ``1_synth.v`` and
``6_final.def`` and classifies each instance that synthesis did not make by
the step that made it, its master and the net that it sits on. The rules are
given in the table below.

=============================== =================================================================
Class                           Rule
=============================== =================================================================
Clock tree buffers              ``clkbuf_*`` and ``sram_clock_buffer_*``, or a cell on a clock net
Port buffers                    ``input*`` and ``output*``, one at every port that switches
Repeaters                       a repair buffer on a net that, with its buffers taken out,
                                joins a partition or SRAM pin
Repair buffers, own logic       any other ``rebuffer*``, ``load_slew*`` or ``max_length*`` cell
Hold buffers                    ``hold*``, split by the first cell ahead of it (an input port, a
                                partition or SRAM pin, or the level's own logic)
Scan                            a hold or repair buffer whose loads, through later buffers, are
                                only SI and SE pins, partition scan pins or scan outputs
Rebuilt logic                   logic cells of rebuilt cones (``remap*``), against the
                                synthesized cells that the repair removed
Tie cells                       ``TIE*`` masters
=============================== =================================================================

The split of each level is given in the table below.

=================================== ========== ========== ==========
Class                               pgp_dim    pgp_buf    pgp_top
=================================== ========== ========== ==========
Cells at synthesis                  9,392      49,307     11,084
Repeaters, partition or SRAM wires  0          96         1,371
Hold buffers, input ports           9          33         2,144
Hold buffers, partition or SRAM     0          440        239
Hold buffers, own logic             223        2,432      130
Clock tree buffers                  262        1,297      247
Scan, hold on shift paths           7          1,127      57
Scan, repair on shift paths         0          17         238
Scan, enable tree                   163        980        602
Port buffers                        284        1,119      1,104
Repair buffers, own logic           380        4,777      1,551
Tie cells                           0          0          4
Rebuilt logic, added                62         845        20
Rebuilt logic, removed              -98        -1,088     -38
Cells routed                        10,684     61,382     18,753
=================================== ========== ========== ==========

The top's 7,669 added cells therefore come to 1,371 repeaters, 2,513 hold
buffers off the shift paths, 247 clock buffers and 897 scan cells, with
1,104 port buffers, 1,551 repair buffers on its own logic and a net of -14
from rebuilt logic and tie cells. The clock buffers of ``pgp_buf`` count
its 8 SRAM clock buffers, and its hold buffers add up to the 4,032 of the
results table.

On the build of commit 1056107 the top grows from 11,090 cells to 19,542.
Its 8,452 added cells come to 1,359 repeaters, 3,303 hold buffers off the
shift paths, 144 clock buffers, 982 scan cells, 1,104 port buffers and
1,568 repair buffers on its own logic, with a net of -8 from rebuilt logic
and tie cells (``scripts/cell_growth.py pgp_top``).

The stage logs of the top show which step added the cells, as the table
below gives. The counts are those of each stage's report, and the added and
removed cells are the differences between the stage databases.

=========================== ======== ======== ================================================
Stage                       Cells    Change   Added and removed
=========================== ======== ======== ================================================
Floorplan and scan swap     11,084   0        4,391 flops swapped in place
Global placement            14,522   +3,438   3,455 buffers of the timing-driven repair
                                              (+15.8% area), 17 synthesized cells removed
Port buffers and repair     15,777   +1,255   529 input and 575 output buffers, 147 repair
                                              buffers in 58 nets, 4 tie cells
Clock tree and repair       16,499   +722     247 clock buffers, 1,868 hold buffers, 53 repair
                                              buffers and 19 rebuilt cells, against 1,445
                                              earlier buffers (1,418 in the setup repair's
                                              own count) and 20 synthesized cells removed
Global route and repair     18,753   +2,254   1,554 repair buffers in 1,551 nets, after 1,586
                                              nets into or over partitions were found, and
                                              702 hold buffers
Detailed route and fill     18,753   0
=========================== ======== ======== ================================================

Most of the added cells have three causes, and each is seen in its own place
in the figure below. The cells are drawn at their routed positions.

.. figure:: img/pgp_top_growth.png

   Cells added to ``pgp_top`` after synthesis, by class (``6_final.def`` of
   the build of 06:26 UTC)

Hold on the tuple inputs
   2,144 of the top's 2,570 hold buffers stand in the input column between
   the ``tin_*`` ports and their registers, about four on every input. The
   input budgets count from the constraints' mean-arrival reference, which
   the paths of the input column see at 268.6 ps at FF, while their
   registers are clocked at about 302 ps. With the 8 ps uncertainty, the
   7.1 ps hold time and the 10 ps margin, the path of ``tin_data[8]`` needs
   about 45 ps more than its port buffer and wire give, which four hold
   buffers of 11 ps make up. Clocking the input column from an earlier
   branch of the tree, or a minimum input delay that reflects the sender,
   would remove most of them. Neither was tried, and the second needs the
   interface's agreement.

Repeaters in the join band
   1,305 of the 1,371 repeaters lie in the 20 um join band between the
   dimension partitions and ``u_buf``. They drive the result buses
   (``res_key`` 586, ``res_index`` 200) into the join registers and the
   splitter buses (``spl_rdata`` 250, ``spl_wdata`` 204, ``spl_addr`` 48)
   from the register block, whose cells lie about 170 um south of the
   splitter pins of ``u_dim3``. 810 of them date from the timing-driven
   repair of global placement, and the repair on global routes added 554.

Repair of the top's own logic and scan
   The other 1,551 repair buffers lie in the join band (622), in the
   channels between dimension partitions (409, mostly on the row-ID delay
   line), in the line band (344) and in the input column and south channel
   (176). The scan cells are mostly the enable tree (602), which reaches
   4,391 scan flops and five partitions.

In ``pgp_buf`` the repair of its own logic (4,777) and the hold buffers
(4,032) lead. 604 of the repair buffers lie on the 512 ``line_data`` outputs,
between the line picker's registers and the port buffers, as described
below.

With the new clock trees (build of commit 6e4ca20) the top grows from 11,084
to 20,255 cells. Clock buffers fall from 247 to 153, while the hold buffers
on the input ports rise from 2,144 to 2,743 and those on the top's own logic
from 130 to 853, for the reason given under Results. ``pgp_buf`` grows to
61,555 with 1,557 clock buffers (1,297 before) and 4,108 hold buffers, and
``pgp_dim`` to 10,641 with 204 clock buffers and 263 hold buffers.


East of the buffer partition
============================

The partition's core is 251.1 x 185.22 um, and its SRAM row is 193.76 um
wide and flush with the west edge. SRAM 7 ends at x = 195.92 um, so a strip
55 um wide runs from its halo to the east edge over the whole core height.
The east fifth of the die (x from 204.3 um) then holds 440 cells, 44.9 um2
in 9,062 um2 of core, against about 44% of the area outside the SRAMs in the
west half. The cell area of each region is given in the table below, with
every cell assigned to the module of the named registers that it connects
to.

==================== =========== ============ ============ ============
Module               Area, um2   West half    Middle       East fifth
==================== =========== ============ ============ ============
Lane FIFOs           4,938.5     4,729        210          0
Banks                3,019.1     1,954        1,065        0
Allocator            2,689.3     153          2,508        29
Line picker          425.9       206          203          16
Unassigned           233.2       172          62           0
Total                11,306.0    7,213        4,048        45
Area outside SRAMs               16,232       9,979        9,062
Local use                        44.4%        40.6%        0.5%
==================== =========== ============ ============ ============

The density map below shows the same, in 5 um bins.

.. figure:: img/pgp_buf_density.png

   Placement density of ``pgp_buf`` (``5_2_grt.def`` of the build of
   04:47 UTC, the cells of the final layout)

The modules sit as the table below gives, by the 10th, 50th and 90th
percentile of their cells' positions. The lane pins lie on the west edge
from y = 97 to 185.5 um, and the 512 ``line_data`` pins along the whole north
edge from x = 4.2 to 251.2 um, 0.48 um apart.

================================ ==================== ====================
Cells                            x, um                y, um
================================ ==================== ====================
Lane FIFOs                       6, 50, 119           107, 142, 165
Banks                            60, 118, 169         19, 89, 108
Allocator                        132, 161, 193        119, 147, 172
Line picker, 512 line registers  78, 128, 189         14, 110, 157
Line picker, control registers   125, 128, 130        106, 114, 127
Port buffers of line outputs     29, 128, 227         187, 187, 187
================================ ==================== ====================

.. figure:: img/pgp_buf_modules.png

   Cells of ``pgp_buf`` by module (``6_final.def`` of the build of
   04:47 UTC)

The placement follows the data flow for the lanes and the banks. The lane
FIFOs fill the west half against their pins, and the bank logic fills the
pin channels and a band about 20 um high over the SRAM row. The allocator
sits north of the banks and east of the lanes, in the middle of the
partition. The line picker does not lie along the north edge. Its 512 line
registers sit near the banks' staging words, from whose eight copies they
select, at a median height of 110 um, and only the port buffers line the
north edge. A register then drives its pin over a median of 106 um, 127 um
for the 100 pins over the east fifth, and the repair put 604 buffers on these
wires, one to five for each bit.

The east fifth is sparse because nothing in the netlist draws cells there.

- The outline is 57 um wider than the SRAM row only so that the top's notch
  comes to a quarter of its bounding box.
- SRAM 7 stands in R0 with its pins on its west edge, facing SRAM 6, so its
  back faces the strip.
- The lanes enter on the west edge, 200 um away.
- The strip's only pins are 100 of the ``line_data`` pins, each on a single
  wire from a line register near the banks.

Its cells are the 100 port buffers of those pins, 113 repair buffers on
their wires and the east edge of the allocator, below x = 215 um. Routing
does not gain from the free area either. The global route used 20.3% of the resources with no overflow, and its
tightest spot (119% of what detailed routing can fill) lies over SRAM 3 at
(93.5, 16.0) um. The congestion estimate is highest at the north ends
of the pin channels, just above the SRAM row, and lowest in the east fifth.

No change is needed for timing or routing. Setup is met by 30.5 ps, and its
worst paths lie inside the allocator (``slot_q`` to ``choice_row_q``), not on
the line outputs. A keep-out would change nothing, because the strip is
empty rather than blocked. Packing the ``line_data`` pins towards the middle
would move the wire into the top's 8 um line band, because the pins stand in
line with the top's ``lout_data`` pins in the notch.

The one change that follows the plan is a region along the north edge, about
10 um deep, for the line picker's 512 registers. It is expected to put each
register under its pin, about 100 of them in the east fifth, to remove most
of the 604 repair buffers on the line outputs, and to move about 80 um of wire from the
output paths to the paths from the staging words, which have the whole
cycle. With the outline frozen and timing met, it is a trial for the next
rebuild rather than a fix. Until then the strip holds about 9,000 um2 of
free rows next to the allocator, which the layout ECO can use.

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
