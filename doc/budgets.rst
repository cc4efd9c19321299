.. ============================================================================
.. budgets.rst : port budgets of the hardened partitions
.. ============================================================================

=============================================
Positano-GP slice: partition port budgets
=============================================

.. sectnum::

Boundary
========

Every port of ``pgp_dim`` and ``pgp_buf`` is driven by a register on one side
of the boundary and read by a register on the other, and both levels run on
core_clk. A path across the boundary therefore holds one register in the top
and one in the partition, and the 888 ps period is split between them. The
budget of a partition port is the share that the top uses. It is written as
an input or output delay counted from the mean clock arrival at the
registers, so the clock trees of both levels fall outside it. The same rule
holds for the top-level ports in the specification's limits.

The figures below are taken at the SS corner (0.63 V, 100 C) with the late
derate of 5% on cells and nets. The clock uncertainty of 27 ps is set on
core_clk at both levels and is not part of a budget.

Delays outside the partition
============================

The longest route in the top between a boundary register and a partition pin
is taken as 240 um. A line signal leaves the north edge of ``u_buf`` and turns
the corner of the L into the line output band, and a lane signal runs from the
join band along the west edge of ``u_buf``. Either spans at most the width of
``u_buf`` (205 um) with the 12 um channel and the 20 um band beside it. The
route is built from four segments of 60 um, each driven by an LVT BUFx4 on M4
to M7. The elements of a path are given in the table below.

=================================================== ========
Element                                             Time, ps
=================================================== ========
Clock to output, DFFHQNx2 RVT, 2 fF                 94
Buffer, LVT BUFx4 into 60 um and one pin            52
Wire, 60 um at 32 ohm/um and 0.173 fF/um (RC/2)     10
Route of four segments                              248
Setup, DFFHQNx2 RVT                                 10
Spread of clock arrival between the two levels      30
=================================================== ========

The spread of clock arrival is the window that sign-off allows between the
port registers of a level and the mean clock arrival (30 ps on ASAP7). It is
counted once on each side of the boundary.

Budgets
=======

An input of a partition arrives after the top's clock to output and route,
so its delay is 94 + 248 + 30 = 372 ps, taken as 375 ps. An output of a
partition leaves time for the route and the top's setup, so its delay is
248 + 10 + 30 = 288 ps, taken as 290 ps. The partition keeps 486 ps for the
logic behind an input and 571 ps for the clock to output and drive of an
output, after the uncertainty. The budgets by interface are listed in the
table below.

========= ================================================ ======= ======
Level     Ports                                            In, ps  Out, ps
========= ================================================ ======= ======
pgp_dim   key_valid, key_in                                375
pgp_dim   res_valid, res_key, res_index                            290
pgp_dim   spl_write, spl_addr, spl_wdata                   375
pgp_dim   spl_rdata                                                290
pgp_buf   lane_valid, lane_tuple, lane_cell                375
pgp_buf   lane_credit                                              290
pgp_buf   line_ready                                       375
pgp_buf   line_valid, line_data, line_cell, line_keep              290
pgp_buf   ctl_drain                                        375
pgp_buf   sts_draining, sts_empty, sts_lost                        290
both      rst_n, scan_en, scan_in                          375
both      scan_out                                                 290
========= ================================================ ======= ======

Every input has a minimum delay of 20 ps and every output one of 0 ps. An
input changes no earlier than the clock to output of the top register that
drives it, whose least value at FF is 22 ps (SDFHx1 SLVT), 21 ps with the
early derate, so the partition holds its own paths to that arrival. The rest of
the hold check at the boundary is made at the top, which times each
partition input against the partition's fast view with the clocks of both
levels known, and pads there what its own skew takes. With a minimum of 0 ps
each partition padded every input for the whole clock-to-output of the top
(about 20 ps at FF), which release 1.2 did with 2,408 buffers in
``pgp_buf`` and 260 in each ``pgp_dim``. Inputs are driven by
BUFx2_ASAP7_75t_R and outputs carry 3 fF, as at the top-level ports.

Scan shift
==========

In scan shift both partitions run at 5000 ps with scan_en held at 1. Every
port then takes 2000 ps each way, the top's budget for its scan ports, which
leaves the chain segments at the boundary more than 2900 ps. The minimum
input delay is 20 ps here too, for the same reason as in functional mode.
