.. ============================================================================
.. floorplan.rst : outlines, channels and margins of every level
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
given in the tables. They are derived again at every synthesis until the RTL
is frozen.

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
the south edge of the core. Their pins lie on one 84 um edge, on M4. The
SRAMs form four pairs, the first of each pair in MY and the second in R0, so
that the two pin edges of a pair face each other across a channel that holds
the pair's bank logic. Neighbouring pairs stand back to back, and the row is
flush with the core's west, south and east edges, so that no row of cells is
left beside an SRAM that is too short for a tap.

The core width is the row width, rounded up to two sites, and the pin
channel takes what the rounding adds. The row is given in the table below.

================================ ============
Figure                           Value
================================ ============
SRAMs                            8
SRAM size                        16.72 x 84.0 um
Planned pin channel              15.0 um
Row width, 8 x 16.72 + 4 x 15    193.76 um
Core width                       193.86 um
Pin channel as laid              15.025 um
Halo around each SRAM            2.16 um
Rows in each channel             10.705 um wide
================================ ============

SRAM *i* holds bank *i*, from west to east, found by the first number in its
instance name. The halo removes the rows within 2.16 um of every SRAM, which
leaves the router room to reach the pins. The SRAMs block M1 to M4, so M5 and
M6 cross the row.

Outline
-------

The core height follows from the starting utilization of 46% over the fixed
width. The derivation is given in the table below.

================================ ============
Figure                           Value
================================ ============
Cells after synthesis            49,219
Flops                            18,394
Cell area after synthesis        8,783.8 um2
Cell area with scan flops        10,124.7 um2
SRAM area                        11,235.8 um2
Core area at 46%                 46,435.9 um2
Core                             193.86 x 239.76 um
Die                              198.18 x 244.08 um
Utilization at the floorplan     45.96%
================================ ============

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
lower 88 um of that edge. From south to north they hold the control, clock,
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
Buffer partition                   198.18 x 244.08 um
Bounding box width                 297.0 um
Bounding box height                309.42 um
Notch, west and south inner edges  x 98.736 um, y 256.77 um
Notch                              198.264 x 52.65 um
Cells after synthesis, own         11,084
Flops, own                         4,399
Cell area with scan flops, own     2,069.5 um2
Partition area                     64,861.4 um2
Core area of the L                 78,858.1 um2
Utilization at the floorplan       84.88%
================================== ==================

The bounding box is 297 x 309 um against the first estimate of 325 x 325 um.
The height is set by the four dimension partitions and their channels. The
notch is 11% of the bounding box rather than a quarter, because the buffer
partition came out 244 um high at 46% against the 200 um first estimated, so
the south arm reaches higher.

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

Power grid
==========

Each partition has M1 and M2 rails on every row, M5 straps (0.12 um every
5.4 um) and M6 straps (0.288 um every 5.4 um), and its M6 straps are its
supply pins. The SRAMs' M4 supply bars are joined by the M5 straps that cross
them.

The top has the same rails and M5 and M6 straps over its own cells, and
carries its grid over the partitions on M7 (0.544 um every 10.8 um), M8 and
M9 (1.6 um every 25 um). Its M7 straps meet each partition's M6 pins. The
vias from M6 to M7 have a cut pitch of 0.078 um, and those from M8 to M9
0.114 um, because the kit's default via arrays break the V6 and V8 spacing
rules. The feed points are bumps on M9 straps at a pitch of 50 um. Each SRAM
is taken at 3 mW for the IR drop.

Scan
====

Synthesis maps every register to a plain flop (DFFHQNx1 to x3, or the
DFFLQN flops), and the floorplan stage replaces each by its scan flop (SDFHx1
to x3, SDFLx1 to x3) under the same name. Both kinds give QN only, so the
data path keeps its polarity. Every SE pin is tied to ``scan_en``. The SI
pins stay open until the chains are stitched after the first placement. The
reset synchronizers' flops (DFFASRHQNx1) have no scan twin and stay as they
are.

Placement
=========

Global placement is timing driven, at the period of 0.888 ns with the
functional constraints and the derates of 5% that they set, at the SS corner.
The placement then gets electrical repair and detailed placement. The
placement densities are 0.65 in ``pgp_dim``, 0.62 in ``pgp_buf`` and 0.60 in
the top.

The results of the last placement of each level are given in the table below.
Slack is the placement estimate with ideal clocks. Congestion is from a trial
global route of the placement, which is not kept. Figures of the top rest on
the partitions' views from their placement, and every figure that involves
the SRAMs rests on their typical-only model, so all are estimates.

=============================== ========== ========== ==========
Figure                          pgp_dim    pgp_buf    pgp_top
=============================== ========== ========== ==========
Cells placed, taps excluded     9,936      55,452     14,585
Utilization after placement     51.35%     46.97%     85.30%
WNS at SS, ps                   80.4       18.1       20.1
TNS at SS, ps                   0.0        0.0        0.0
WNS on the trial route, ps      72.1       -45.3      75.7
TNS on the trial route, ps      0.0        -144.8     0.0
Routing use, trial route        17.4%      18.0%      4.5%
Die over routable capacity      0.1%       2.2%       0.0%
=============================== ========== ========== ==========

The hot spots of ``pgp_buf`` lie at the foot of the SRAM pin channels, where
the pins of two SRAMs meet the bank logic. Its worst paths on the trial route
run from the line picker's select register through the 8:1 line multiplexer,
whose inputs are the staging registers beside all eight SRAMs, 194 um apart.

A lower placement density of 0.45 in ``pgp_buf`` spread its cells over the
empty north part of the core. It is not taken for now. It helped the trial
route but cost more on the placement estimate, as the table below shows, so
the choice waits for timing repair, which the placement does not run.

=============================== ========== ==========
Figure                          0.62       0.45
=============================== ========== ==========
WNS at SS, placement, ps        18.1       -53.3
WNS at SS, trial route, ps      -45.3      -26.7
TNS at SS, trial route, ps      -144.8     -60.1
Routing use, trial route        18.0%      19.9%
Die over routable capacity      2.2%       1.6%
=============================== ========== ==========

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
Layers             settings or wires above the specification's top layer
================== ====================================================================

The case in ``tests/cases/bad_floorplan`` breaks every one of these for the
buffer partition, and ``make check-floorplan`` requires it to fail.
