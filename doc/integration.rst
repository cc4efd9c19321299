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
outline in a bounding box of 354.24 x 309.42 um. The notch at the northeast
corner is 255.504 x 107.19 um, with its inner edges at x = 98.736 um and
y = 202.23 um, and takes the memory writer. The line output leaves on the
two inner edges of the notch, facing it. The block contains four copies of
the dimension partition ``pgp_dim`` and one buffer partition ``pgp_buf``,
each hardened on its own and placed as a macro, with eight SRAMs inside the
buffer partition. Signals are routed on M2 to M7 inside the block. M8 and M9
carry its power grid, which the chip feeds on M9.

Ports and registers are specified in the interface specification, and the
internal design in the design specification. The derivation of the outline
is in "Positano-GP slice: floorplan", section "Top".

Hand-off views
==============

Views
-----

``make handoff`` writes the views of both revisions from the routed
databases, revision A to ``build/handoff/revA/`` and revision B to
``build/handoff/revB/``, with one folder for each level. The target takes
every layout as it stands in its build folder and rebuilds none, so the
layouts must be finished first. The views of each level are listed in the
table below, where LEVEL is ``pgp_top``, ``pgp_dim`` or ``pgp_buf``.

=========================== ========================================================
File                        Content
=========================== ========================================================
``LEVEL.gds``               layout, with the cells' and the partitions' GDS
``LEVEL.lef``               abstract
``LEVEL_slow.lib``          timing model at SS, 0.63 V, 100 C
``LEVEL_typical.lib``       timing model at TT, 0.7 V, 25 C
``LEVEL_fast.lib``          timing model at FF, 0.77 V, 0 C
``LEVEL.v``                 netlist, with scan flops and the stitched chains
``LEVEL_slow.spef``         parasitics for the SS corner
``LEVEL_typical.spef``      parasitics for the TT corner
``LEVEL_fast.spef``         parasitics for the FF corner
``LEVEL_func.sdc``          constraints of the functional mode
``LEVEL_shift.sdc``         constraints of scan shift
=========================== ========================================================

The GDS, netlist and the partitions' LEF and Liberty views are copies of
the build's own files. The top's LEF and Liberty views are written by
``make handoff``, each Liberty corner in a session of its own, with the
partitions' Liberty views of the same corner and revision. The parasitics
are extracted again from the final database with the kit's rules, one
corner a session. The kit's rules hold a single process corner, so the
three SPEF files carry the same resistances and capacitances and differ
only in their corner.

The model writer leaves out the path exceptions that name an end, the reset
and clock-crossing bounds among them. The top's Liberty views therefore give
core_rst_n and cfg_rst_n setup checks against both clocks, where the
constraints bound the reset paths to one core period instead.

A LEF outline is a rectangle. The top's LEF therefore gives the bounding
box, blocks M1 to M7 over the L, and blocks the notch on every layer, M8
and M9 included. The chip's floorplan must let the memory writer overlap
the block's bounding box in the notch.

Revisions
---------

The sources of each revision are listed in the table below. The dimension
partition is the same in every revision. Revision A1 changes the top alone,
in metal, and revision B's top is the layout of revision A1 with the buffer
partition of ECO 1.

========= ===================== ============================ ============================
Level     Revision A            Revision A1                  Revision B
========= ===================== ============================ ============================
pgp_top   ``build/pgp_top/``    ``build/eco/pgp_top-reva1/`` ``build/eco/pgp_top-revb/``
pgp_buf   ``build/pgp_buf/``    ``build/pgp_buf/``           ``build/eco/pgp_buf-eco1/``
pgp_dim   ``build/pgp_dim/``    ``build/pgp_dim/``           ``build/pgp_dim/``
========= ===================== ============================ ============================

``make handoff`` stops at the first input of a revision that is missing
and names it, so the views of revisions A1 and B need ``make eco`` first.
``make handoff-revA``, ``make handoff-revA1`` and ``make handoff-revB``
write one revision alone.

Constraints
-----------

The project's constraints count every port budget from the mean clock
arrival at the block's registers, through a helper of the sign-off
installation. The hand-off constraints are written by the timer from the
routed design, its parasitics and the project's constraints, with every
budget resolved. Each budget names the register whose clock pin lies
nearest the mean arrival at all three corners as its reference pin, so the
file stands alone and sources nothing. The reference pins of revision A are
given in the table below.

========= ======== ==========================================================
Level     Clock    Reference pin
========= ======== ==========================================================
pgp_top   core_clk ``u_cell_join.field_q[0][2][2]$_DFF_P_/CLK``
pgp_top   cfg_clk  ``u_ctrl_port.ack_q$_DFFE_PP_/CLK``
pgp_buf   core_clk ``g_lane[3].u_fifo.g_entry[10].entry_q[41]$_SDFF_PP0_/CLK``
pgp_dim   core_clk ``g_lane[1].u_lane.key_q[211]$_SDFF_PP0_/CLK``
========= ======== ==========================================================

``make handoff`` reads each hand-off SDC back with the hand-off netlist and
SPEF at all three corners, in a session in which any ``source`` command
stops the run, and compares it with the project's SDC read with the helper.
The check fails on an unconstrained endpoint, on a count of checked
endpoints or of timed ports that differs, or on a worst slack that differs
by more than 0.5 ps. Its reports are ``build/handoff/REV/reports/``. The
figures of revision A, from ``make handoff`` on the layouts of release 1.5
(run H6, in the working checkout, whose layouts equal those of the release
clone byte for byte), are given in the table below. Each figure was the same under both
constraints, and all 18 files of the three revisions passed.

========= ===== ========= ============ ========= ========== =========
Level     Mode  Endpoints Timed ports  Setup SS  Hold FF    Result
========= ===== ========= ============ ========= ========== =========
pgp_top   func  10,521    1,153        +41.1 ps  +12.7 ps   pass
pgp_top   shift 10,513    1,151        +633.3 ps +12.7 ps   pass
pgp_buf   func  38,845    1,133        +19.5 ps  +7.4 ps    pass
pgp_buf   shift 38,845    1,133        +2508 ps  +7.4 ps    pass
pgp_dim   func  5,807     285          +88.4 ps  +14.5 ps   pass
pgp_dim   shift 5,807     285          +2695 ps  +14.5 ps   pass
========= ===== ========= ============ ========= ========== =========

The figures of revision B, from the same run, are given in the table
below. Its top is the layout of revision A1, whose views read the same,
and revision A1 keeps the partitions of revision A.

========= ===== ========= ============ ========= ========== =========
Level     Mode  Endpoints Timed ports  Setup SS  Hold FF    Result
========= ===== ========= ============ ========= ========== =========
pgp_top   func  10,529    1,153        +36.6 ps  +12.7 ps   pass
pgp_top   shift 10,521    1,151        +633.3 ps +12.7 ps   pass
pgp_buf   func  38,869    1,133        +21.0 ps  +4.5 ps    pass
pgp_buf   shift 38,869    1,133        +2509 ps  +4.5 ps    pass
pgp_dim   func  5,807     285          +88.4 ps  +14.5 ps   pass
pgp_dim   shift 5,807     285          +2695 ps  +14.5 ps   pass
========= ===== ========= ============ ========= ========== =========

These are the timer's figures on the hand-off views, with parasitics
extracted again in the hand-off sessions; sign-off's own figures are in
"Positano-GP slice: runs".

Every endpoint is checked. The ports left untimed are those held constant
(scan_en, and both resets in shift) and the ten register-port inputs that
the register map does not read (reg_addr[1:0], reg_wdata[31:24]). The top
leaves the 16 res_valid outputs of its dimension partitions and the carry
outputs of six adder cells open. These drive nothing and are not counted as
endpoints. The case ``tests/cases/bad_handoff_sdc`` drops the input delays
of key_in[5] of ``pgp_dim``, and ``make handoff-sdc-case`` requires the
check to fail on it.

Pins
====

The pins of the top lie on the edges given in the table below. The east
edge and the north edge east of the notch carry no signal pin.

================================================================ ============= ====== ========
Ports                                                            Edge          Pins   Layers
================================================================ ============= ====== ========
tin_valid, tin_ready, tin_keep, tin_data                         west          518    M4, M6
core_clk, cfg_clk, core_rst_n, cfg_rst_n, ``reg_*``, ``scan_*``  south         120    M5, M7
lout_valid, lout_ready, lout_keep, lout_cell                     notch, west   14     M4, M6
lout_data                                                        notch, south  512    M5, M7
================================================================ ============= ====== ========

The order of every pin along its edge, with its layer and position, is
given in "pgp_top: pin order", and for the partitions in "pgp_dim: pin
order" and "pgp_buf: pin order". These tables are written from the routed
DEF of revision A by ``make pin-tables``. Revision B changes no port.

Key column d of all four tuples of tin_data enters beside the dimension
partition that searches it, and the row IDs enter beside the southmost one,
so the source should bring each field to its part of the west edge. The
south pins lie west of the buffer partition.

Port timing
===========

Top
---

Every port is registered inside the block. The input and output delays that
the chip may use outside the block are given in the table below. They are
counted from the mean clock arrival at the block's own registers, which is
the arrival at the reference pin of section "Constraints". Every input is
taken as driven by ``BUFx2_ASAP7_75t_R`` and every output as loaded with
3 fF, and every minimum delay is 0.

================== ========= ========== ========== ================================
Ports              Clock     Functional Shift      Reason
================== ========= ========== ========== ================================
``tin_*``          core_clk  445 ps     2.0 ns     the source is across the slice
``lout_*``         core_clk  311 ps     2.0 ns     the memory writer abuts
``reg_*``          cfg_clk   1.8 ns     2.0 ns
scan_in[14:0],     core_clk  445 ps     2.0 ns
scan_out[14:0],
scan_en
scan_in[15],       cfg_clk   445 ps     2.0 ns     chain 15 holds the cfg_clk flops
scan_out[15]
================== ========= ========== ========== ================================

The reset pins have no budget. In the functional mode they are bounded to
one core period (888 ps, clock latency ignored) to the block's reset
synchronizers and to tin_ready and lout_valid, and they have no hold check.
In scan shift both are held high. The gate by which cfg_rst_n forces
reg_ack low is bounded to one core period by the project's flat timing
check, because the 1.8 ns budget of reg_ack leaves no room for that bound at
the port. A core reset lowers reg_ack at a cfg_clk edge, from registers, so
its path to reg_ack is timed within the port's 1.8 ns budget. The paths between core_clk and cfg_clk are bounded to one core
period in both modes, with no hold check.

Partitions
----------

Every partition port is registered on both sides of its boundary. Inputs
take 375 ps and outputs 290 ps from the mean clock arrival, and every port
takes 2000 ps in scan shift. The derivation is in "Positano-GP slice:
partition port budgets". Drive and load are those of the top. Every input
has a minimum delay of 20 ps, the least clock-to-output of a top register
at FF, and every output one of 0 ps; the top times each partition input
against the partition's fast view and pads there what its own skew takes.

Clocks
======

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
on-chip variation on cells and nets. Jitter and skew of the chip's clock at
the pins must stay within that uncertainty.

The insertion delay and skew at the registers are given in the table below,
from the clock reports of release 1.5's revision-A build (the working
build, whose layouts equal those of runs W79 to W81 byte for byte). The top's core_clk counts the registers of every partition, as the
arrival at the partition's clock pin plus the partition's own arrivals.

========== ======== ======== ========= ========= ========= ========== =========
Clock      Level    Corner   Registers Min, ps   Mean, ps  Max, ps    Skew, ps
========== ======== ======== ========= ========= ========= ========== =========
core_clk   pgp_top  SS       34,220    388.1     395.6     409.2      21.1
core_clk   pgp_top  FF       34,220    249.1     260.1     276.0      26.9
cfg_clk    pgp_top  SS       85        85.3      85.9      86.6       1.3
cfg_clk    pgp_top  FF       85        55.1      55.9      56.9       1.8
core_clk   pgp_buf  SS       18,614    279.1     284.1     299.6      20.5
core_clk   pgp_buf  FF       18,614    178.3     188.4     203.9      25.6
core_clk   pgp_dim  SS       2,810     173.2     177.2     185.1      11.9
core_clk   pgp_dim  FF       2,810     103.4     111.3     117.0      13.6
========== ======== ======== ========= ========= ========= ========== =========

The top's tree reaches the partitions' clock pins at the latencies given in
the table below, from the same reports.

========== ========== ==========
Instance   SS, ps     FF, ps
========== ========== ==========
u_buf      109.6      72.1
u_dim0     223.6      150.4
u_dim1     224.2      150.9
u_dim2     219.5      145.8
u_dim3     222.0      148.2
========== ========== ==========

Resets
======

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

The minimum low time covers what each reset needs to reach every register
behind it, as the table below shows. It is one figure for both pins, so
that they can be driven alike. It is four cfg_clk cycles and eighteen
core_clk cycles. cfg_clk may run at any period of 4.0 ns or more. A register
port reset then lasts at least four cfg_clk cycles.

=========== =========================================== ============== ========
Reset       Path                                        Cycles         Time
=========== =========================================== ============== ========
core_rst_n  synchronizer 2, tree 3, one cycle           6 core         5.3 ns
cfg_rst_n   port synchronizer 2, register 1, one cycle  4 cfg          16.0 ns
cfg_rst_n   handshake synchronizer 2, register 1, one   4 core         3.6 ns
            cycle
=========== =========================================== ============== ========

tin_ready and lout_valid fall as soon as core_rst_n falls, without a clock
edge, and reg_ack as soon as cfg_rst_n falls. A core reset lowers reg_ack at
the first cfg_clk edge after core_rst_n falls (the second when the fall lies
in the capture window of the block's register of it), at any cfg_clk period,
so that the host's register takes from reg_ack only values that the block's
registers hold. An access whose reg_ack the host has taken high is complete
and is not carried out again; a request whose reg_ack it has not taken, or
one raised during the reset, is carried out after the reset ends and then
acknowledged (interface specification, "Core reset"). The host needs no
knowledge of core resets: it keeps to the four-phase handshake. A core reset
alone leaves the register port working. A register port reset alone leaves the tuple
streams and every core register untouched.

Registers
=========

The register port is a four-phase handshake on cfg_clk, specified in the
interface specification. Three revisions ship. Revision A is the frozen
design, revision A1 adds the STALL bit to revision A in metal alone on the
top's spare cells, and revision B adds the STALL bit and the new bank grant.
The registers of each revision are listed in the table below.

======= ========== ====== ========================== ================= ====================
Address Name       Access Revision A                 Revision A1       Revision B
======= ========== ====== ========================== ================= ====================
0x0000  ID         RO     0x5047_0100 + SPLITTERS    same              same
0x0004  CONTROL    WO     bit 0 DRAIN                same              same
0x0008  WIDTHS     RW     four field widths, reset   same              same
                          0x2222
0x000C  STATUS     RW1C   bits 0 to 3, bits [31:4]   adds bit 4 STALL, adds bit 4 STALL,
                          read 0                     bits [31:5] read  bits [31:5] read 0
                                                     0
0x0010  TUPLES     RO     tuples accepted            same              same
0x0014  LINES      RO     lines sent                 same              same
0x0018  CONFLICTS  RO     lane cycles lost to bank   same              same count, new
                          arbitration                                  grant order
0x1000  SPLITTER   RW     splitter n of dimension d  same              same
======= ========== ====== ========================== ================= ====================

In revisions A1 and B, STALL is set when tin_valid is high and tin_ready is
low at more than 15 consecutive core_clk edges, and is cleared by writing 1
to bit 4 or by a core reset. The ID register does not change between
revisions. Revision B also changes the
bank grant inside the buffer partition, so that a lane that has lost its
bank twice in a row is granted ahead of the lower lanes. Lines of one cell
keep their order, and no port of the block or of a partition changes in
any revision.

Scan
====

The block has 16 scan chains on scan_in[15:0] and scan_out[15:0], shifted
with scan_en at 1. Both clocks run at 5.0 ns in shift, and both reset pins
must be held high. The chains are listed in the table below.

========= ========= ====================================================
Chains    Clock     Flops
========= ========= ====================================================
0 to 14   core_clk  2,268 to 2,282, spare flops included
15        cfg_clk   81, the register port
========= ========= ====================================================

Every register is on a chain except the flops of the reset synchronizers.
The clock gates pass the clock while scan_en is high. A full load takes
about 11.4 us at 5.0 ns. Revisions A1 and B keep the chains of revision A
at the top, and ECO 1 adds its 12 flops to the buffer partition's chains.

Spare cells
===========

Every level holds spare groups in its base for changes in metal alone
("Positano-GP slice: floorplan", section "Spare cells", and "Positano-GP
slice: spare cell map"). Revision A1 wires 47 of the top's spares into the
stall status, and revision B's top is the same layout. ECO 1 is an
all-layer change and uses no spare of the buffer partition. The spares left for later changes are
given in the table below.

=========== ======= ===== ===== ======================================
Level       Base    Used  Left  Flops left
=========== ======= ===== ===== ======================================
pgp_dim     208     0     208   26, in each of the four instances
pgp_buf     1,248   0     1,248 156
pgp_top     384     47    337   40, 4 within 20 um of the tuple
                                input's control registers and 13
                                of the register block
=========== ======= ===== ===== ======================================

Each group has two scan flops, two each of NAND2, NOR2 and inverters, a
BUFx2 and a BUFx4f, an XOR2, an AOI22 and an OAI22, with tie cells. The
spare flops sit on ungated ``core_clk`` leaves and in the scan chains.

Power
=====

The block has one supply, VDD, and its ground, VSS, each on M9 only. The
top's grid runs on M8 and M9, with straps 2 um wide every 10 um on each, over
M7 straps (0.544 um every 5.4 um) that meet the partitions' M6 supply pins.
The chip connects to the M9 straps through bumps of 16 um on a 50 um pitch,
VDD and VSS in a checkerboard, and two M9 straps of its net lie under each
bump. The bumps that sign-off takes as feed points are listed in the table
below, each as the centre of its feed points in um. Each bump feeds five
points on each of its two straps, 160 points for each net in all.

===== =============================================================================
Net   Bumps, x, y in um
===== =============================================================================
VDD   (26.5, 25), (126.5, 25), (226.5, 25), (326.5, 25), (76.5, 75), (176.5, 75),
      (276.5, 75), (26.5, 125), (126.5, 125), (226.5, 125), (326.5, 125),
      (76.5, 175), (176.5, 175), (276.5, 175), (26.5, 225), (76.5, 275)
VSS   (73.5, 25), (173.5, 25), (273.5, 25), (23.5, 75), (123.5, 75), (223.5, 75),
      (323.5, 75), (73.5, 125), (173.5, 125), (273.5, 125), (23.5, 175),
      (123.5, 175), (223.5, 175), (323.5, 175), (73.5, 225), (23.5, 275)
===== =============================================================================

``make final-pgp_top`` writes these points to
``build/pgp_top/power_sources.toml``, and the top's sign-off configuration
holds them. The static IR drop limit of 3% for each rail is shared as 2% in
the top, from the feed points on M9 to the partition pins, and 1% inside
each partition. The shares and the drops measured by sign-off are given in
the table below.

========= ======= ============================== ========== ====
Level     Share   Drop, worst net                Power      Run
========= ======= ============================== ========== ====
pgp_top   2%      1.60%                          106.8 mW   W81
pgp_buf   1%      0.46%                          78.2 mW    W80
pgp_dim   1%      0.55%                          4.26 mW    W79
========= ======= ============================== ========== ====

Power is that of the sign-off workload at TT. The top's figure includes its
partitions, and each SRAM is taken at 3 mW.

SRAM views
==========

The buffer partition holds eight ``fakeram_256x128`` SRAMs. The kit gives
them a LEF and a typical Liberty view only, and no layout, so they stay
empty cells in the GDS. The same typical view is read at every corner, with
a derate of 10% on its cell delays, early and late, against 5% elsewhere.
Every timing figure that depends on an SRAM path is therefore an estimate:
the crossbar into the banks, the read data into line staging, the SS and
FF Liberty views of ``pgp_buf`` and of the top, and the slack of both levels.
The SRAM's behavioural model in the testbench keeps the kit's read
behaviour.

Open items
==========

Release 1.5 is signed off: SIGNOFF PASS at every configuration in one
clean checkout (runs W79 to W84 in "Positano-GP slice: runs"), and at the
release bars of all six configurations (W85 to W90). Revisions A, A1
and B pass every own check, clock skew, chain balance and the register
handshake check included. The open items are listed in the table below.

================================= ==========================================================
Item                              State
================================= ==========================================================
Hold margin of ``pgp_buf``        +4.5 ps at sign-off beside the 8 ps hold uncertainty
                                  (+4.0 ps with ECO 1)
Skew at FF                        no target; 25.6 ps in ``pgp_buf`` and 26.9 ps over the
                                  hierarchy
Hold cells                        1,487 at the top, 1,430 of them on its input ports, the
                                  ``tin_*`` inputs' budgets counting from a reference
                                  register without common-path credit
Setup at the top                  +38.6 ps at sign-off (+71.4 ps in release 1.4); the
                                  tin_valid path carries 105 ps of hold cells
Port reset with reg_req held      a host that keeps reg_req high through a port reset
                                  after it took reg_ack gets the access carried out and
                                  acknowledged again; the host lowers reg_req while
                                  cfg_rst_n is low
Revision B testbench              the S4 bound on lane 3's losing run is taken from the
                                  testbench's own replay of the grant rule
SRAM timing                       typical-only model, every figure through it is an estimate
================================= ==========================================================
