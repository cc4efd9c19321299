.. ============================================================================
.. 2026-12-25-hold-buffers-1.2.rst : hold buffers of release 1.2, by cause
.. ============================================================================

==========================================================
Positano-GP slice: run record, hold buffers of release 1.2
==========================================================

.. sectnum::

The release 1.2 layouts, rebuilt from commit 35407f6, carry 10,937 hold buffers in the hierarchy:
265 in each of the four ``pgp_dim`` copies, 4,848 in ``pgp_buf`` and 5,029 in the top. Every one is
a BUFx2 or BUFx4 at the RVT threshold. The kit's hold cells HB1xp67 to HB4xp67 are never chosen,
because the layout's list of barred cells (``*xp*_ASAP7*``) holds them.

On the extracted layouts at FF the need comes from three places: the input budgets, which count from
one reference register with the 0.95 and 1.05 derates and no common-path credit, the scan links
between registers on different branches of the tree, and the 50 ps hold constraint of the SRAM
model. The paths that the top launches from its partitions (join, line output, register block) need
no hold buffer at all on the extracted layout, yet carry 2,337 of the top's buffers. Nearly all of
these come from the route stage's hold repair, which worked on clock estimates that place the top's
deep leaves 47 to 67 ps later than extraction does.

1. Method
---------

A hold buffer is a cell named ``holdNNNN`` that synthesis did not write, as
``scripts/cell_growth.py`` finds it, and its stage is the first stage DEF (``4_place_global`` to
``6_final``) from which it stays. Within a stage the instance counter runs on through all hold
passes. The insertions that each pass logs (RSZ-0032) add up exactly to the stage's count in the DEF
at every level, and no hold buffer is removed later, so the k-th buffer of a stage in counter order
belongs to the pass that logged the k-th insertion. A pass logged before the setup repair's summary
runs inside the setup repair. The next pass is the hold repair of the stage, and the one after it
the input hold repair of the top.

Each buffer is given to the endpoint of the worst FF hold path through its output, and the
endpoint's pin, module or port sets its group. For the top, the module of the first sink gives a
slightly different split (tuple input 2,586, join 1,056, line output 723, register block 224, and
440 whose first sink is a gate).

The timing session reads ``6_final.def`` and ``6_final.spef``, the FF libraries of the three
thresholds, the partitions' fast views at the top, and the level's functional constraints. The scan
enable is left free with its own paths false, as in the repair's scene, so the shift paths are
timed. FF is the only corner in the session. Each pass is then taken back, newest first, by
annotating zero delay on its buffers through an SDF file, which keeps their pin loads and wires. The
last report has every hold buffer at zero delay, and the need of an endpoint is its hold slack
there, negated. A need below zero means that the endpoint meets hold without any hold buffer.

The terms of the need are taken from that last report. The clock term is the capture clock's late
arrival less the launch clock's early arrival and less the reconvergence credit. Its skew part is
the same difference at nominal delay (late arrival over 1.05, early arrival over 0.95), and its
derate part is the rest. A port launches at the early arrival of its reference register. The data
delay runs from the launch clock pin and includes clock to output, of a register or of a partition's
view, and the port's drive cell. The need is then the clock term plus library hold plus 8 ps
uncertainty less the data delay.

``scripts/hold_causes.py LEVEL --build DIR`` does all of this (it drives
``scripts/hold_causes.tcl``) and writes the tables below and a list of endpoints. At four threads it
took 1 minute for ``pgp_dim``, 3 minutes for the top and 14 minutes for ``pgp_buf``.

2. Passes
---------

The hold passes of the two repair stages are listed below with the figures that the stage logs give
and the buffers each left in ``6_final`` (release 1.2 layouts, rebuilt from commit 35407f6). WNS and
TNS are those of the log's first row, over both corners, on the stage's estimated wires.

=======  =========  ===================  ===============  ===============  ===============  =======  =============
level    pass       repair call          endpoints found  WNS before (ps)  TNS before (ps)  buffers  cells resized
=======  =========  ===================  ===============  ===============  ===============  =======  =============
pgp_dim  5_1_cts.1  hold repair          134              -16.1            -1,259.1         233      3
pgp_dim  5_2_grt.1  inside setup repair  8                5.7              0.0              0        8
pgp_dim  5_2_grt.2  hold repair          36               5.7              0.0              32       186
pgp_buf  5_1_cts.1  inside setup repair  13               -30.6            -9,918.6         20       0
pgp_buf  5_1_cts.2  hold repair          1,029            -30.6            -9,894.9         2,152    38
pgp_buf  5_2_grt.1  inside setup repair  33               -11.7            -1,209.5         41       0
pgp_buf  5_2_grt.2  inside setup repair  61               -11.7            -1,209.5         9        53
pgp_buf  5_2_grt.3  inside setup repair  368              -11.7            -1,173.9         619      1
pgp_buf  5_2_grt.4  hold repair          420              -1.2             -5.4             2,007    790
pgp_top  5_1_cts.1  hold repair          545              -47.3            -20,735.2        1,991    6
pgp_top  5_1_cts.2  input hold repair    420              4.6              0.0              343      163
pgp_top  5_2_grt.1  inside setup repair  17               -17.8            -381.4           14       3
pgp_top  5_2_grt.2  inside setup repair  10               -17.8            -381.4           4        6
pgp_top  5_2_grt.3  inside setup repair  71               -17.8            -372.2           127      1
pgp_top  5_2_grt.4  hold repair          142              -0.1             -0.1             2,295    985
pgp_top  5_2_grt.5  input hold repair    32               6.6              0.0              255      370
=======  =========  ===================  ===============  ===============  ===============  =======  =============

The input hold repair times the tuple inputs against a minimum input delay of -6 ps, so its
endpoints start above zero and are padded to the 10 ps margin. Between the two stage DEFs of the
top, 922 hold buffers of the clock tree stage, 907 of them on the tuple inputs, were changed from
BUFx2 to BUFx4 by the resizing of the route stage's hold passes.

The top's buffers are split by endpoint group and pass below (release 1.2 layouts, rebuilt from
commit 35407f6).

===============  =========  =========  =========  =========  =========  =========  =========  =====
group            5_1_cts.1  5_1_cts.2  5_2_grt.1  5_2_grt.2  5_2_grt.3  5_2_grt.4  5_2_grt.5  all
===============  =========  =========  =========  =========  =========  =========  =========  =====
tuple input      1,920      343        1          0          0          139        189        2,592
join from dims   21         0          9          4          65         937        52         1,088
line output      0          0          2          0          2          998        12         1,014
register block   0          0          1          0          57         175        2          235
shift path (SI)  50         0          1          0          3          46         0          100
all              1,991      343        14         4          127        2,295      255        5,029
===============  =========  =========  =========  =========  =========  =========  =========  =====

The partitions' buffers are split the same way below (release 1.2 layouts, rebuilt from commit
35407f6).

=======  ===============  =========  =========  =========  =========  =========  =========  =====
level    group            5_1_cts.1  5_1_cts.2  5_2_grt.1  5_2_grt.2  5_2_grt.3  5_2_grt.4  all
=======  ===============  =========  =========  =========  =========  =========  =========  =====
pgp_dim  input ports      229                              31                               260
pgp_dim  shift path (SI)  4                                1                                5
pgp_buf  input ports      1          1,094      3          5          549        756        2,408
pgp_buf  shift path (SI)  5          648        19         4          70         1,085      1,831
pgp_buf  SRAM pins        14         410        19         0          0          159        602
pgp_buf  own logic        0          0          0          0          0          7          7
=======  ===============  =========  =========  =========  =========  =========  =========  =====

In ``pgp_dim`` the pass 5_1_cts.1 is the hold repair and 5_2_grt.2 the route stage's hold repair.
The dims' input paths start at ``key_in`` (96 endpoints), ``spl_wdata`` and ``spl_addr`` (30) and
five control inputs. In ``pgp_buf`` they start at ``lane_tuple`` (512 endpoints) and 25 other
inputs. The class split of ``scripts/cell_growth.py`` calls most of the input-port buffers of both
partitions own logic, because they sit behind the port buffer and a gate.

3. Need at FF
-------------

The need of each endpoint group at FF is given below (release 1.2 layouts, rebuilt from commit
35407f6). Buffers per endpoint count the buffers whose worst path ends there, and the final slack is
that of the routed layout with every buffer.

=======  ===============  =========  =======  ============  ================  =============  =============  ============  ================
level    group            endpoints  buffers  per endpoint  need median (ps)  need p90 (ps)  need max (ps)  below margin  final slack (ps)
=======  ===============  =========  =======  ============  ================  =============  =============  ============  ================
pgp_dim  input ports      132        260      2.0           9.0               12.2           12.8           132           22.3
pgp_dim  shift path (SI)  3          5        1.7           11.4              15.6           15.6           2             21.8
pgp_buf  input ports      537        2,408    4.5           19.9              23.8           26.3           524           46.3
pgp_buf  shift path (SI)  1,302      1,831    1.4           -6.9              2.0            34.2           752           29.2
pgp_buf  SRAM pins        491        602      1.2           -5.7              4.2            19.1           312           31.7
pgp_buf  own logic        7          7        1.0           -20.5             -19.5          -19.4          0             33.9
pgp_top  tuple input      513        2,592    5.1           35.4              40.5           41.8           512           43.4
pgp_top  join from dims   372        1,088    2.9           -35.6             -10.5          -6.9           27            78.8
pgp_top  line output      359        1,014    2.8           -44.3             -41.2          -18.2          0             75.7
pgp_top  register block   53         235      4.4           -32.4             -27.2          -24.5          0             105.5
pgp_top  shift path (SI)  31         100      3.2           -5.8              33.2           41.5           21            36.3
=======  ===============  =========  =======  ============  ================  =============  =============  ============  ================

Below margin counts the endpoints whose slack without hold buffers is under the level's repair
margin (8 ps in the partitions, 10 ps at the top). The final slack lies 14 to 96 ps above that
margin at the median, so every group is padded well past what the repair aims at.

The terms of the need are given below as medians over each group (release 1.2 layouts, rebuilt from
commit 35407f6). Split branches is the share of register-launched paths whose credited common clock
path covers less than nine tenths of the capture latency.

=======  ===============  ===============  =========  ===========  =========  =================  ===============  =========================  ==============
level    group            clock term (ps)  skew (ps)  derate (ps)  CRPR (ps)  library hold (ps)  data delay (ps)  view clock to output (ps)  split branches
=======  ===============  ===============  =========  ===========  =========  =================  ===============  =========================  ==============
pgp_dim  input ports      20.5             10.1       10.4         0.0        7.6                26.5
pgp_buf  input ports      31.8             14.3       17.5         0.0        7.9                27.1
pgp_buf  shift path (SI)  20.4             12.3       10.5         6.7        7.8                41.4                                        83 %
pgp_buf  SRAM pins        11.6             12.8       -1.9         20.2       50.0               74.5                                        49 %
pgp_top  tuple input      35.5             10.8       24.7         0.0        7.6                14.0
pgp_top  join from dims   127.1            121.1      6.1          13.0       7.7                177.6            154.1
pgp_top  register block   196.6            188.9      7.8          8.0        7.8                240.0            227.0
pgp_top  line output      0.0              10.7       -10.6        35.2       7.8                60.8             229.8                      0 %
pgp_top  shift path (SI)  38.4             14.0       7.9          8.0        8.3                37.4
=======  ===============  ===============  =========  ===========  =========  =================  ===============  =========================  ==============

The input groups are set by the reference-register budget. At the top the reference register
(``u_rowid_delay.rowid_q[8][47]`` in the FF session) is clocked at 229.3 ps early and 264.8 ps late,
and the tuple-input registers are clocked 10.8 ps after it at nominal delay. The derates then add
24.7 ps, because the port's launch takes the early arrival of a register that shares no credited
path with the capture register. In ``pgp_dim`` the same terms are 10.1 and 10.4 ps, in ``pgp_buf``
14.3 and 17.5 ps. The tuple input's data delay of 14 ps (drive cell, input buffer, wire) leaves a
need of 35 ps, which the input hold repair raises by 6 ps more.

The top's join and register block are launched at the partitions' clock pins, which the tree reaches
at 141 to 147 ps (``pgp_dim``) and 70 ps (``pgp_buf``) against 245 to 276 ps at the registers of the
whole hierarchy (the level's FF clock report). The fast views' clock to output (154 ps from
``res_key`` of ``pgp_dim_fast.lib``, 227 to 230 ps from ``line_data`` and the status pins of
``pgp_buf_fast.lib``) more than covers that lead, so these paths meet hold without a buffer by at
least 6.9 ps and by 32 to 44 ps at the median. With all hold buffers at zero delay, the worst line
output paths start at the top's own line registers, with a large reconvergence credit.

The shift paths of ``pgp_buf`` link registers whose clocks part high in the tree: 83 % of them share
less than nine tenths of the capture latency, and the median credited common path is 67 ps of a 180
ps capture latency at nominal delay. The nominal skew of 12.3 ps and the uncredited derate of 10.5
ps against a clock to output of about 40 ps leave 752 of 1,302 links under the 8 ps margin, and 222
of them under zero.

4. The route stage's hold repair at the top
--------------------------------------------

The hold repair of the top's route stage (5_2_grt.4) logged 142 endpoints under the 10 ps margin,
one of them under zero (``u_cell_join.tuple_q[2][45]``, -0.07 ps), and inserted 2,295 buffers while
resizing 985 cells. On the routed layout (release 1.2 layouts, rebuilt from commit 35407f6) its
buffers lie on the worst FF paths of 895 endpoints: 348 line output, 335 join, 134 tuple input, 51
register block and 27 shift paths, 2.6 buffers each and at most 7. The state before the pass is not
saved, so it was rebuilt by giving the buffers of that pass and of the later input pass zero delay.

The endpoints of the pass are given below as each view sees them before the pass (release 1.2
layouts, rebuilt from commit 35407f6, FF only). The route estimate was made again in memory from
``5_2_grt.def`` with the kit's wire values, as the stage makes it. It is not the stage's own
estimate.

=========================  ==========================  =======  ===========  ==========  ===========
view                       wires                       below 0  below 10 ps  worst (ps)  median (ps)
=========================  ==========================  =======  ===========  ==========  ===========
stage log (all endpoints)  stage's route estimate      1        142          -0.07
5_2_grt.def                route estimate, made again  48       191          -16.6       17.7
5_2_grt.def                placement estimate          7        50           -3.8        24.4
6_final.def                extracted                   0        7            7.5         42.8
=========================  ==========================  =======  ===========  ==========  ===========

The worst endpoint is the same in the log and in both estimates. On the extracted layout none of the
895 endpoints misses hold before the pass, and only 7 lie under the margin.

The clock arrivals at FF of these endpoints differ between the estimates and extraction as given
below, as medians of estimate less extraction (release 1.2 layouts, rebuilt from commit 35407f6).

===============  ============================  ================================  ===============================  ===================================
group            capture, route estimate (ps)  capture, placement estimate (ps)  launch pin, route estimate (ps)  launch pin, placement estimate (ps)
===============  ============================  ================================  ===============================  ===================================
join from dims   +60.1                         +47.4                             +33.1                            +27.2
register block   +63.9                         +48.9                             +20.7                            +17.1
line output      +67.4                         +50.2                             +20.7                            +17.1
tuple input      +66.2                         +51.0
shift path (SI)  +66.1                         +51.7
===============  ============================  ================================  ===============================  ===================================

The line output's launch pin figure is that of ``u_buf/core_clk`` on the path to
``u_line_output.skid_data[314]``. The top's join and line registers sit 14 clock cells deep, behind
the clock balance's delay buffer (``clock_delay5298``, 28.2 ps extracted and 39.6 ps in the route
estimate) on branch ``clkbuf_6_3_0``, while the dims' clock pins sit 8 cells deep and the buffer
partition's 4. The estimates overstate every clock net (the stage log notes that they go by the wire
values alone, without the extraction rules), so the deep capture branches gain 47 to 67 ps and the
partition pins 17 to 33 ps. A path launched at a partition pin therefore looks 20 to 47 ps tighter
in the repair than after extraction. A threshold swap made between the two stage DEFs lies on the
final hold path of at most 95 of the 895 endpoints, so the setup pass's sizing explains little of
the pass.

The count of about 16 buffers for each logged endpoint does not come from the delay of one cell. At
FF a BUFx2 gives 12.3 ps and a BUFx4 16.8 ps, so a need of at most 10.1 ps (from -0.07 ps to the
margin) takes one cell per endpoint, 142 in all. The pass instead padded many endpoints that met the
margin in its own view. In the remade route estimate 191 of the 895 lay under 10 ps, and 1,605 of
the 2,295 buffers went to endpoints with 10 to 50 ps of slack. The pass gained 41 ps per endpoint at
the median in that estimate: ``u_line_output.skid_data[314]``, which missed by 16.6 ps, got 6
buffers and 72 ps. The number is thus set by how many endpoints the estimate puts near the margin
and by how far past the margin the repair pads them. After extraction the pass's endpoints have 42.8
ps of slack at the median even without its buffers, against the 10 ps aimed at.

5. Join, line output and register block
---------------------------------------

Release 1.1 layouts are not available, so the rise from release 1.1 (join 187, line output 465,
register block 81) can only be placed in the release 1.2 passes. Of the buffers of the release 1.2
layouts, rebuilt from commit 35407f6, in these groups, the route stage's hold repair added 937 of
1,088 at the join, 998 of 1,014 at the line output and 175 of 235 at the register block, the passes
inside the route stage's setup repair 78, 4 and 58, and its input hold repair 52, 12 and 2. The
clock tree stage added 21 join buffers and none to the other two groups. At FF on the extracted
layout every endpoint of the three groups meets hold without a buffer (need at most -6.9, -18.2 and
-24.5 ps), so the whole rise is padding on estimated clock skew. The 48 spare flops of release 1.2
are clocked from ungated leaves of the top's tree, and the delay buffer on ``clkbuf_6_3_0`` leads to
the join and line output leaves. Which of these moved the estimate between the releases cannot be
told without the release 1.1 tree.

6. Buffer partition
-------------------

Of the 4,848 buffers of ``pgp_buf`` (release 1.2 layouts, rebuilt from commit 35407f6), 2,408 lie on
paths from the input ports (the ``lane_`` inputs behind their port buffers), 1,831 on shift paths,
602 on SRAM inputs and 7 on the partition's own register paths. None lies on a path to an output
port. The input paths need 19.9 ps at the median and carry 4.5 buffers each, ending 46 ps above
zero. The route stage's hold repair (2,007 buffers, 420 endpoints logged) found on the extracted
layout 3 endpoints under zero and 185 under the 8 ps margin among the 1,682 that its buffers reach,
and the last pass inside its setup repair (619 buffers) found 2 and 24 among 368.

The SRAM model holds every input (``addr_in``, ``wd_in``, ``we_in``, ``ce_in``) for 50 ps after the
clock, as a flat table of its typical view, which serves all corners. With the 8 ps uncertainty an
SRAM input needs 58 ps of data delay past its clock term, and the register paths that feed it give
74.5 ps at the median (register clock to output, logic and wire). The SRAM clock is a copy of the
nearest leaf, so its clock term is 11.6 ps. At FF 312 of the 491 SRAM endpoints lie under the 8 ps
margin without a buffer and 93 under zero, the worst by 19.1 ps, and 602 buffers are placed for
them. These figures rest on the typical-only SRAM model and are estimates.

7. Cell delay and cells needed
------------------------------

The delay of each candidate cell, the mean of rise and fall from the kit's tables, is given below
for the typical hold-buffer load of the top (0.61 fF, a slew of 6.5 ps at FF and 26 ps at SS), with
the median delay of the placed buffers on the reported paths (release 1.2 layouts, rebuilt from
commit 35407f6).

==========  =======  =======  ======================
cell (RVT)  FF (ps)  SS (ps)  placed, FF median (ps)
==========  =======  =======  ======================
BUFx2       12.3     30.6     11.9
BUFx4       16.8     39.6     16.5
HB1xp67     13.5     33.7
HB2xp67     21.2     50.9
HB3xp67     30.0     69.7
HB4xp67     39.8     90.3
==========  =======  =======  ======================

The partitions' loads (0.62 and 0.63 fF) give the same delays at FF within 0.4 ps.

The cells that each group would need to reach its repair margin at FF on the extracted layout, with
one kind of cell for every endpoint and no sharing, are given below (release 1.2 layouts, rebuilt
from commit 35407f6).

=========  ===============  ======  =====  =====  =======  =======  =======  =======
level      group            placed  BUFx2  BUFx4  HB1xp67  HB2xp67  HB3xp67  HB4xp67
=========  ===============  ======  =====  =====  =======  =======  =======  =======
pgp_dim    input ports      260     240    207    233      132      132      132
pgp_dim    shift path (SI)  5       4      4      4        3        2        2
pgp_buf    input ports      2,408   1,402  1,018  1,326    999      667      524
pgp_buf    shift path (SI)  1,831   832    772    800      760      757      755
pgp_buf    SRAM pins        602     364    333    355      318      312      312
pgp_buf    own logic        7       0      0      0        0        0        0
pgp_top    tuple input      2,592   2,174  1,589  1,972    1,426    1,024    976
pgp_top    join from dims   1,088   27     27     27       27       27       27
pgp_top    line output      1,014   0      0      0        0        0        0
pgp_top    register block   235     0      0      0        0        0        0
pgp_top    shift path (SI)  100     65     51     58       40       35       34
hierarchy  all, four dims   10,937  5,840  4,634  5,486    4,110    3,358    3,164
=========  ===============  ======  =====  =====  =======  =======  =======  =======

The kit's hold cells would cut the cells on the input paths, where the need is largest, by 40 to 50
%, and change little on the shift paths and SRAM inputs, where one cell of any kind covers the need.

8. Not checked
--------------

The need was timed at FF alone, so the SS hold slack of the same paths without buffers is not known.
The FF-only session picks its own reference register for the port budgets, which can differ from the
one of the layout's two-corner session. Buffers at zero delay keep their input loads and the wire
pieces between them, so the need is slightly optimistic where a chain was long. The route estimate
of section 4 was made by the open tool's global route, not by the stage's own estimate, and differs
from the log in count (191 against 142 under the margin). Shift mode, the typical corner and flat
timing across the hierarchy were not run. The input hold repair's 6 ps on the tuple inputs is not
part of the tuple input's need in these tables. Release 1.1 layouts were not available for
comparison.
