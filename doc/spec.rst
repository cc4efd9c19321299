.. ============================================================================
.. spec.rst : design specification of the slice
.. ============================================================================

=========================================
Positano-GP slice: design specification
=========================================

.. sectnum::

Design
======

The slice is hardened in three levels. The top, ``pgp_top``, holds the tuple
input, the row-ID delay, the cell join, the register block, the control port
and the line output. Four copies of the dimension partition, ``pgp_dim``
(``u_dim0`` to ``u_dim3``), each search one key column for four lanes. The
buffer partition, ``pgp_buf`` (``u_buf``), holds the lane FIFOs, the
allocator, the crossbar, eight SRAM banks and the line picker. Ports and
registers are given in the interface specification.

Every partition is clocked by core_clk alone. Every clock-domain crossing is
in the top.

Units
=====

The units and their modules are listed in the table below.

================== ======================== ===================================================
Level              Module                   Function
================== ======================== ===================================================
top                pgp_top                  top level, reset tree, port gating
top                pgp_tuple_input          beat register, lane split, credits, tin_ready
top                pgp_rowid_delay          row-ID and valid delay of DIM_LATENCY cycles
top                pgp_cell_join            indices and widths to cell, tuple rebuild
top                pgp_reg_block            core-domain registers, splitter access, drain control
top                pgp_ctrl_port            cfg_clk side of the register handshake
top                pgp_ctrl_core            core side of the register handshake
top                pgp_line_output          two-entry skid buffer at the ``lout_`` pins
dim                pgp_dim                  partition top
dim                pgp_splitter_table       SPLITTERS x 24-bit registers, gated writes, read-back
dim                pgp_search_lane          pipelined six-level search of one lane
buf                pgp_buf                  partition top
buf                pgp_lane_fifo            16 x 136-bit lane FIFO with credit return
buf                pgp_allocator            fill tables, bank grants, flush decisions
buf                pgp_bank                 SRAM wrapper control, write and read registers, line staging
buf                pgp_line_picker          one staged line a cycle to the ``line_`` port
wrapper            pgp_sram_256x128         fakeram_256x128
wrapper            pgp_clock_gate           ICGx1 clock gate with test enable
wrapper            pgp_sync                 two-stage synchronizer
wrapper            pgp_reset_sync           reset synchronizer, asynchronous assertion
================== ======================== ===================================================

Latency
=======

The latency of each stage, in core cycles, is given in the table below. A
cycle count is the number of rising edges between a value at the input of the
stage and the same value at its output.

============================================================ ======
Stage                                                        Cycles
============================================================ ======
tuple input register (``tin_`` to ``key_`` and ``lane_``)    1
key_in to res_index and res_key in pgp_dim                   9
transport and cell join (``res_`` to ``lane_``)              2
lane register and FIFO write in pgp_buf                      2
credit return (FIFO pop to credit in the top)                3
credit round trip                                            17
============================================================ ======

Partition ports
===============

Dimension partition
-------------------

The ports of ``pgp_dim`` are listed in the table below. Lane t of a bus is in
bits [24t+23:24t] of a key bus and [6t+5:6t] of res_index.

================ ===== ===============================================================
Port             Dir   Function
================ ===== ===============================================================
core_clk         in    core clock
rst_n            in    synchronous reset, active low, from the top's reset tree
scan_en          in    scan shift enable, and test enable of the clock gates
scan_in[1:0]     in    scan chain inputs
scan_out[1:0]    out   scan chain outputs, driven 0 in the RTL
key_valid[3:0]   in    key of lane t is valid
key_in[95:0]     in    key column of four lanes
res_valid[3:0]   out   key_valid delayed by DIM_LATENCY
res_key[95:0]    out   key_in delayed by DIM_LATENCY
res_index[23:0]  out   interval index of each lane, DIM_LATENCY cycles after its key
spl_write        in    write splitter spl_addr with spl_wdata
spl_addr[5:0]    in    splitter table index n
spl_wdata[23:0]  in    splitter write data
spl_rdata[23:0]  out   splitter spl_addr, 0 for an index that is not stored
================ ===== ===============================================================

A splitter write is seen by searches from the second cycle after spl_write is
high. spl_rdata shows the splitter at spl_addr from the second cycle after
spl_addr is set. The top holds spl_addr for at least three cycles before it
samples spl_rdata. Every output is driven by a register.

Buffer partition
----------------

The ports of ``pgp_buf`` are listed in the table below. Lane t of a bus is in
bits [128t+127:128t] of lane_tuple and [8t+7:8t] of lane_cell.

================= ===== ===============================================================
Port              Dir   Function
================= ===== ===============================================================
core_clk          in    core clock
rst_n             in    synchronous reset, active low, from the top's reset tree
scan_en           in    scan shift enable, and test enable of the clock gates
scan_in[7:0]      in    scan chain inputs
scan_out[7:0]     out   scan chain outputs, driven 0 in the RTL
lane_valid[3:0]   in    a tuple for lane t
lane_tuple[511:0] in    tuples of four lanes
lane_cell[31:0]   in    cells of four lanes
lane_credit[3:0]  out   one pulse for each entry that lane t's FIFO frees
line_valid        out   a line is offered
line_ready        in    the top takes the line at this edge, driven by a register
line_data[511:0]  out   four tuples of one cell
line_cell[7:0]    out   cell of the line
line_keep[3:0]    out   tuples present in the line
ctl_drain         in    one-cycle pulse that starts the buffer's part of a drain
sts_draining      out   high from the cycle after ctl_drain until every cell is empty
                        and every line has been transferred at ``line_``
sts_empty         out   no tuple is held in pgp_buf
sts_lost[31:0]    out   CONFLICTS counter
================= ===== ===============================================================

The top sends a lane tuple only when that lane has a credit, so a lane FIFO
never overflows. The top starts ctl_drain only after every credit has
returned. On ctl_drain, pgp_buf first finishes the writes already granted,
then sends every full half and every partly filled half.

Resets
======

The top synchronizes core_rst_n with ``pgp_reset_sync`` (two stages,
asynchronous assertion) and sends it through a registered reset tree. The tree
has three register stages after the synchronizer: the first in the top, the
second as one register for each partition's rst_n port and one for the top's
own logic, and the third inside each partition and in the top. Every core
register therefore leaves reset in the same cycle. A partition registers rst_n
once before use, and may copy that register for fanout, always at the same
depth.

tin_ready and lout_valid are ANDed with the core_rst_n pin, and reg_ack with
both reset pins, so that they fall at once. These gates are timed as
asynchronous paths.

The cfg_clk domain holds only ``pgp_ctrl_port``. It is reset by cfg_rst_n
through its own ``pgp_reset_sync``. The core half of the handshake,
``pgp_ctrl_core``, is reset by cfg_rst_n synchronized into core_clk, and never
by the core reset. The core reset is also synchronized into cfg_clk with
asynchronous assertion, so that the port side sees every core reset, however
short.

Register handshake
==================

The port side raises an internal request, synchronized into core_clk. The core
side waits until the core is out of reset, carries out the access, places read
data in a holding register and raises an acknowledge, synchronized into
cfg_clk. The port side then captures the read data into reg_rdata and raises
reg_ack. When the host lowers reg_req, the port side lowers the internal
request, the core side lowers its acknowledge, and the port side lowers reg_ack
once that acknowledge is low.

When the port side sees a core reset while a request is raised and reg_ack has
not yet been seen by the host, it withdraws the internal request, waits until
the core side acknowledge is low and the core reset has ended, and raises the
request again. reg_ack can therefore rise only for an access carried out
after the last core reset. reg_ack rises only from a cfg_clk register, so the
host never samples it changing.

Clock gating and scan
=====================

Clock gates (``pgp_clock_gate``) gate the splitter registers, the lane FIFO
entries and the line staging registers. Their test enable is scan_en. Every
register is a scan flop after synthesis, except the flops of the reset
synchronizers. Scan chains are stitched in layout. In the RTL the scan inputs
are read by nothing and the scan outputs are driven 0.

SRAM
====

Each bank is a ``fakeram_256x128`` behind ``pgp_sram_256x128``. The project's
simulation model keeps the kit's read behaviour: read data changes after every
cycle with chip enable high (a write returns the old word), and is unknown
after a cycle with chip enable low. A write replaces the word.

Late changes
============

Two changes follow the frozen design as ECOs on the routed database. Revision
A is the frozen design and revision B carries both changes.

Bank grant with promotion
-------------------------

The allocator of revision B promotes a lane whose head has lost bank
arbitration in two consecutive cycles. A promoted lane wins its bank in the
next cycle ahead of the fixed lane order. When several promoted lanes want the
same bank, the lane with the most consecutive losses wins, and ties go in lane
order. A flush read that takes the bank ahead of the lanes (one that has waited
8 cycles, or one for a cell whose two halves are full) keeps that precedence
over a promoted lane. Serving promoted lanes in plain lane order is not
enough: with four lanes on one bank, lanes 0 to 2 take turns being promoted and
lane 3 never wins.

Input stall status
------------------

In revision B, STATUS bit 4 (STALL) is set when tin_valid is high and
tin_ready is low for more than 15 consecutive core cycles. It is cleared by
writing 1 or by a core reset. In revision A the bit is reserved and reads 0.
