.. ============================================================================
.. 2026-12-22-pgp_buf-synthesis.rst : allocator timing at first synthesis
.. ============================================================================

================================================================
Run record: buffer partition timing at its first synthesis
================================================================

.. sectnum::

Failure
=======

The first synthesis of ``pgp_buf``, run by the RTL author on 2026-12-22 at
the SS corner (run S1 of the runs table, ``build/scratch/buf/syn/syn1.log``),
missed the 888 ps clock by 276 ps with ideal clocks and by 102 ps on the
layout estimate. The worst endpoints were the flush decision registers of the
allocator::

    worst slack -275.7436
    Endpoint u_allocator.flush_partial_q[1]$_DFFE_PP_/D, slack -275.7436
    Endpoint u_allocator.flush_last_q[3]$_DFF_P_/D, slack -275.1171
    Endpoint u_allocator.flush_half_q[1]$_DFFE_PP_/D, slack -265.8835

The latest path on the layout estimate ran from a lane FIFO entry through the
fill lookup of its cell into the full flags of the allocator. In one cycle the
allocator read the head cell of each lane out of 16 FIFO entries, looked up
its fill state among 256 cells, granted the banks, and chose the next flush
row of each bank from the same state.

Fix
===

The RTL was changed in six places, each taking work out of the grant cycle:

1. The flush row of each bank is chosen over two cycles, one cycle ahead of
   its use.
2. Each lane FIFO registers a pre-decoded copy of its head entry, so the head
   cell is read from a register.
3. The fill lookups are reduction ORs over one-hot row selects.
4. A registered writable flag for each lane head is formed a cycle ahead,
   with forwarding of the cell just written.
5. The line picker makes its choice a cycle ahead.
6. The fill state is updated in each bank's own table.

Result
======

The figures before and after the change are given in the table below. The
grant loop, which review finding R6 of the design review covers, is met on
the layout estimate.

=========================== ============== ============== ==============
Figure                      S1, before     S3, first      S6, after
=========================== ============== ============== ==============
Cells                       52,008         50,564         49,219
Registers                   17,130         17,154         18,394
Area, um2                   18,824.7       19,585         19,791.3
WNS, ideal clocks, ps       -275.7         -234           -191.7
Layout estimate             missed, 102 ps met, 1 ps      met, 4 ps
SLVT                        n.r.           14.1%          2.0%
=========================== ============== ============== ==============

In the RTL author's last run the latest path on the layout estimate ran from
``g_lane[0].u_fifo/count_q[1]`` to ``u_allocator/head_writable_q[0]``, the
grant loop, and met with 7 ps to spare. After the change the worst ideal-clock
endpoints are the line picker's select, from the line_ready port::

    Endpoint u_picker.pick_q[2]$_DFF_P_/D, slack -191.6591, from line_ready

Unchecked
=========

The ideal-clock slack stays negative because it counts unbuffered nets of
high fanout as they stand, and only the placement confirms the estimate. The
margin of the grant loop is a few ps, so the placed and routed timing of this
path must be watched. Every figure rests on the typical-only SRAM model.
