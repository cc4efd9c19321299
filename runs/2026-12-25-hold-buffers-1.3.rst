.. ============================================================================
.. 2026-12-25-hold-buffers-1.3.rst : hold cells of release 1.3, by cause
.. ============================================================================

=========================================================
Positano-GP slice: run record, hold cells of release 1.3
=========================================================

.. sectnum::

The release 1.3 layouts, commit 7b0892b, carry 3,519 hold cells in the hierarchy: 99 in each of the
four ``pgp_dim`` copies, 1,773 in ``pgp_buf`` and 1,350 in the top, against 10,937 in release 1.2.
Hold repair now runs once, in the global-route stage, on estimates from the extraction rules, and
pads to a margin of 14 ps at every level. Of the 3,519 cells, 1,389 are the kit's HB3xp67 or HB4xp67
and the rest are BUFx2 and BUFx4, all at the RVT threshold.

The tuple inputs of the top remain the largest group, with 1,282 cells and a need of 35.0 ps at the
median, because their budget still counts from one reference register with the 0.95 and 1.05
derates. The 20 ps minimum input delay of the partitions lowered their input need by 17 to 20 ps, so
nearly all their input paths meet hold without a cell at FF and carry one cell each, which pads them
toward the margin. The top's join, line output and register block carry 26 cells against 2,337 in
release 1.2. At FF on the extracted layout no endpoint misses hold, but 165 endpoints of ``pgp_buf``
and 4 of the top lie under the 14 ps margin, the worst at 7.4 ps and 10.1 ps.

1. Method
---------

The method is that of the release 1.2 record (Hold buffers of release 1.2, section 1), with four
changes. A hold cell is any cell named ``holdNNNN`` that synthesis did not write, whatever its
master. The margin of a level is read from its flow settings (``hold_margin``), and a build routed
with other settings than the checkout's must be given its margin, which for release 1.2 was 8 ps in
the partitions and 10 ps at the top. The timing session reads the constraints that the build was
made with (the copy ``1_synth.sdc`` in the level's build folder), because the partitions' minimum
input delay changed between the releases. A setup repair is recognized by its own table as well as
by its messages, and a hold repair that finds no violation is kept as a pass without cells, so that
the input hold repair of the top keeps its name.

The release 1.2 figures of section 6 come from the session files of that record, read again by the
changed script, which gives its tables unchanged. The ``pgp_dim`` session of release 1.2 was also
run again from the start with the same result. At three threads the release 1.3 sessions took 43 s
for ``pgp_dim``, 73 s for the top and 7.6 minutes for ``pgp_buf``. A second FF session on each level
lists every endpoint under the margin, with or without hold cells, for section 7.

2. Passes
---------

The hold passes of the two repair stages are listed below with the figures that the stage logs give
and the cells each left in ``6_final`` (release 1.3 layouts, commit 7b0892b). WNS and TNS are those
of the log's first row, over both corners, on the stage's estimate.

=======  =========  ===================  ===============  ===============  ===============  =====  =============
level    pass       repair call          endpoints found  WNS before (ps)  TNS before (ps)  cells  cells resized
=======  =========  ===================  ===============  ===============  ===============  =====  =============
pgp_dim  5_2_grt.1  hold repair          102              -0.2             -0.2             99     3
pgp_buf  5_1_cts.1  inside setup repair  13               -10.6            -634.1           20     0
pgp_buf  5_2_grt.1  inside setup repair  16               -30.0            -9,240.3         27     0
pgp_buf  5_2_grt.2  hold repair          1,731            -11.8            -847.7           1,726  26
pgp_top  5_2_grt.1  inside setup repair  1                -55.2            -20,760.4        1      0
pgp_top  5_2_grt.2  hold repair          562              -46.2            -15,571.5        821    43
pgp_top  5_2_grt.3  input hold repair    530              -2.0             -86.0            528    30
=======  =========  ===================  ===============  ===============  ===============  =====  =============

The clock tree stage adds hold cells only inside its setup repair, 20 in ``pgp_buf``. The hold
repair of the global-route stage is the first to treat the tuple inputs, so at the top it starts
from a WNS of -46.2 ps and 562 endpoints, which took 821 cells. The input hold repair then times the
core inputs against -16 ps and adds 528 cells on 530 endpoints, one each. Every hold repair ends
with a WNS of 14.0 to 14.2 ps in its own estimate.

3. Group split
--------------

The top's hold cells are split by endpoint group and pass below (release 1.3 layouts, commit
7b0892b).

===============  =========  =========  =========  =====
group            5_2_grt.1  5_2_grt.2  5_2_grt.3  all
===============  =========  =========  =========  =====
tuple input      0          768        514        1,282
join from dims   0          25         0          25
line output      0          0          1          1
shift path (SI)  1          28         13         42
all              1          821        528        1,350
===============  =========  =========  =========  =====

The partitions' hold cells are split the same way below (release 1.3 layouts, commit 7b0892b).

=======  ===============  =========  =========  =========  =====
level    group            5_1_cts.1  5_2_grt.1  5_2_grt.2  all
=======  ===============  =========  =========  =========  =====
pgp_dim  input ports                 96                    96
pgp_dim  shift path (SI)             3                     3
pgp_buf  input ports      0          0          468        468
pgp_buf  shift path (SI)  6          7          1,047      1,060
pgp_buf  SRAM pins        14         20         211        245
=======  ===============  =========  =========  =========  =====

In ``pgp_dim`` the input paths end at the lanes' key and valid registers (``key_q``, ``valid_q``)
and at 3 splitter write registers, and in ``pgp_buf`` 466 of 468 end at the lane FIFO registers
(``push_entry_q``) behind ``lane_tuple``. The register block and the partitions' own register paths
no longer carry any hold cell.

The hold cells of each level are counted by master below (release 1.3 layouts, commit 7b0892b).

=======  =====  =====  =======  =======  =====
level    BUFx2  BUFx4  HB3xp67  HB4xp67  all
=======  =====  =====  =======  =======  =====
pgp_dim  98     0      1        0        99
pgp_buf  1,090  35     648      0        1,773
pgp_top  544    69     317      420      1,350
=======  =====  =====  =======  =======  =====

HB4xp67 is placed only at the top, where 410 of the 420 lie on tuple-input paths. In ``pgp_buf`` 380
of the 468 input-port cells are HB3xp67, about 30 ps at FF, for a need of at most 3.4 ps.

4. Need at FF
-------------

The need of each endpoint group at FF is given below (release 1.3 layouts, commit 7b0892b). Below
margin counts the endpoints whose slack without hold cells is under 14 ps. The final slack is that
of the routed layout with every hold cell, as a median and a minimum, and final below margin counts
the endpoints that stay under 14 ps.

=======  ===============  =========  =====  ============  ================  =============  =============  ============  ================  ==============  ==================
level    group            endpoints  cells  per endpoint  need median (ps)  need p90 (ps)  need max (ps)  below margin  final slack (ps)  final min (ps)  final below margin
=======  ===============  =========  =====  ============  ================  =============  =============  ============  ================  ==============  ==================
pgp_dim  input ports      96         96     1.0           -8.3              -6.6           -5.9           96            19.8              17.3            0
pgp_dim  shift path (SI)  3          3      1.0           -4.1              -2.7           -2.7           3             26.8              17.9            0
pgp_buf  input ports      468        468    1.0           -0.2              2.0            3.4            468           30.1              8.5             46
pgp_buf  shift path (SI)  1,058      1,060  1.0           -5.0              1.6            12.0           1,054         24.1              10.4            14
pgp_buf  SRAM pins        228        245    1.1           -1.3              9.6            18.5           227           39.0              13.7            1
pgp_top  tuple input      516        1,282  2.5           35.0              37.8           40.1           514           32.5              15.8            0
pgp_top  join from dims   25         25     1.0           -13.5             -12.6          -11.9          14            26.1              24.4            0
pgp_top  line output      1          1      1.0           -14.7             -14.7          -14.7          0             46.0              46.0            0
pgp_top  shift path (SI)  26         42     1.6           -5.8              32.8           38.2           23            29.3              22.2            0
=======  ===============  =========  =====  ============  ================  =============  =============  ============  ================  ==============  ==================

Every endpoint of ``pgp_dim`` meets hold without a cell, by 2.7 ps at least, and its 99 cells pad
slack from 8.2 ps to 19.8 ps at the median. In ``pgp_buf`` the input ports need -0.2 ps at the
median and 3.4 ps at most, and 61 endpoints stay under the margin with their cells in place. The
top's tuple inputs need 35.0 ps at the median, nearly as in release 1.2, and end at 32.5 ps. The
join and line output endpoints meet hold without a cell by 11.9 ps at least.

5. Terms of the need
--------------------

The terms of the need are given below as medians over each group (release 1.3 layouts, commit
7b0892b). Split branches is the share of register-launched paths whose credited common clock path
covers less than nine tenths of the capture latency.

=======  ===============  ===============  =========  ===========  =========  =================  ===============  =========================  ==============
level    group            clock term (ps)  skew (ps)  derate (ps)  CRPR (ps)  library hold (ps)  data delay (ps)  view clock to output (ps)  split branches
=======  ===============  ===============  =========  ===========  =========  =================  ===============  =========================  ==============
pgp_dim  input ports      21.4             11.0       10.4         0.0        7.8                45.0
pgp_dim  shift path (SI)  16.6             7.6        10.2         0.0        6.3                33.6                                        0 %
pgp_buf  input ports      31.3             13.9       17.5         0.0        6.0                45.3
pgp_buf  shift path (SI)  21.2             12.4       10.6         6.6        7.8                40.1                                        81 %
pgp_buf  SRAM pins        12.2             12.6       -1.9         20.1       50.0               69.4                                        48 %
pgp_top  tuple input      34.5             10.3       24.2         0.0        6.3                13.7
pgp_top  join from dims   17.3             6.9        10.4         14.0       7.9                46.9                                        100 %
pgp_top  line output      34.6             10.4       24.2         0.0        7.1                64.4
pgp_top  shift path (SI)  31.5             10.6       24.1         0.0        9.1                38.5                                        50 %
=======  ===============  ===============  =========  ===========  =========  =================  ===============  =========================  ==============

The clock terms of the input groups are those of release 1.2 within 1 ps. The data delay of the
partition inputs rose from 26.5 to 45.0 ps in ``pgp_dim`` and from 27.1 to 45.3 ps in ``pgp_buf``,
close to the 20 ps minimum input delay. The tuple input keeps a clock term of 34.5 ps, 24.2 ps of it
derate without common-path credit, against a data delay of 13.7 ps. The 25 join endpoints are the
join's own lane registers (``lane_tuple``), whose worst path with every hold cell at zero delay
starts at a top register (``tuple_q``) and not at a partition pin. The one line output endpoint is
timed from ``lout_ready``.

6. Release 1.2 and 1.3
----------------------

Release 1.2 (release 1.2 layouts, commit 35407f6, margins of 8, 8 and 10 ps) and release 1.3
(release 1.3 layouts, commit 7b0892b, margin 14 ps) compare per level and group as given below. The
final slack is the median at FF on the extracted layout over the endpoints that carry hold cells.

=========  ===============  =========  =========  =============  =============  ================  ================  ====================  ====================
level      group            cells 1.2  cells 1.3  endpoints 1.2  endpoints 1.3  per endpoint 1.2  per endpoint 1.3  final slack 1.2 (ps)  final slack 1.3 (ps)
=========  ===============  =========  =========  =============  =============  ================  ================  ====================  ====================
pgp_dim    input ports      260        96         132            96             2.0               1.0               22.3                  19.8
pgp_dim    shift path (SI)  5          3          3              3              1.7               1.0               21.8                  26.8
pgp_dim    all              265        99         135            99             2.0               1.0               22.3                  19.8
pgp_buf    input ports      2,408      468        537            468            4.5               1.0               46.3                  30.1
pgp_buf    shift path (SI)  1,831      1,060      1,302          1,058          1.4               1.0               29.2                  24.1
pgp_buf    SRAM pins        602        245        491            228            1.2               1.1               31.7                  39.0
pgp_buf    own logic        7          0          7              0              1.0                                 33.9
pgp_buf    all              4,848      1,773      2,337          1,754          2.1               1.0               33.1                  26.2
pgp_top    tuple input      2,592      1,282      513            516            5.1               2.5               43.4                  32.5
pgp_top    join from dims   1,088      25         372            25             2.9               1.0               78.8                  26.1
pgp_top    line output      1,014      1          359            1              2.8               1.0               75.7                  46.0
pgp_top    register block   235        0          53             0              4.4                                 105.5
pgp_top    shift path (SI)  100        42         31             26             3.2               1.6               36.3                  29.3
pgp_top    all              5,029      1,350      1,328          568            3.8               2.4               71.4                  31.8
hierarchy  all, four dims   10,937     3,519
=========  ===============  =========  =========  =============  =============  ================  ================  ====================  ====================

The top lost 3,679 cells, of which 2,311 were padding at the join, line output and register block
and 1,310 on the tuple inputs, where the cells per endpoint fell from 5.1 to 2.5 with the HB4xp67.
``pgp_buf`` lost 3,075 cells, 1,940 of them on the input ports, and ``pgp_dim`` 166 in each copy.
The final slack medians now lie 6 to 32 ps above the margin, against 14 to 96 ps in release 1.2.

7. Margin at FF
---------------

Every endpoint under the 14 ps margin at FF on the extracted layout, with or without hold cells, is
counted below by group (release 1.3 layouts, commit 7b0892b).

=======  ===============  ===========  ===============  ==========  ==========  =======
level    group            under 14 ps  with hold cells  worst (ps)  under 8 ps  under 0
=======  ===============  ===========  ===============  ==========  ==========  =======
pgp_dim  none             0
pgp_buf  input ports      60           46               8.5         0           0
pgp_buf  shift path (SI)  71           14               9.8         0           0
pgp_buf  SRAM pins        34           1                7.4         2           0
pgp_top  shift path (SI)  4            0                10.1        0           0
=======  ===============  ===========  ===============  ==========  ==========  =======

No endpoint misses hold at FF, and ``pgp_dim`` has none under the margin. In ``pgp_buf`` 165
endpoints lie under 14 ps: 34 SRAM data inputs, the worst
``g_bank[1].u_bank.u_sram.u_ram/wd_in[77]`` at 7.4 ps and one more under 8 ps, 60 lane FIFO
registers behind ``lane_tuple`` from 8.5 ps, and 71 shift paths from 9.8 ps. Only 61 of them carry
hold cells. The hold repair ended at 14.0 ps in its own estimate, while the route stage measured 5.7
ps at FF on the extracted layout before the clock trim and 7.3 ps after it. At the worst endpoint
the repair's view was therefore at least 8.3 ps more optimistic than the extracted layout, beyond
the 6 ps that the margin allows for.

The top has 4 shift-path endpoints under the margin, from 10.1 to 14.0 ps, none with hold cells. The
route stage measured 14.4 ps at FF before the clock trim and 10.1 ps after it, so these come from
the trim, which may spend hold slack down to its 5 ps floor. The figures of the FF session agree
with the flow's own final reports (7.4 ps in ``pgp_buf``, 10.1 ps at the top and 14.5 ps in
``pgp_dim``).

8. Not checked
--------------

The need was timed at FF alone, so the SS hold slack of the same paths without cells is not known.
The FF-only session picks its own reference register for the port budgets, which can differ from
that of the layout's two-corner session. Cells at zero delay keep their input loads and wires, so
the need is slightly optimistic where a chain was long. The route stage's estimate was not made
again, so the difference of 8.3 ps or more in ``pgp_buf`` is not split between the estimate,
detailed placement and detailed routing. The input hold repair's -16 ps is not part of the need in
these tables. Shift mode, the typical corner and flat timing across the hierarchy were not run. The
release 1.2 sessions of ``pgp_buf`` and the top were not run again.
