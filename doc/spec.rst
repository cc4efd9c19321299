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
top                pgp_reset_tree           core reset synchronizer and register tree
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

Sizes
=====

Cell counts
-----------

The statement of work estimates about 117,000 placed cells: 21,000 for each
dimension partition, 23,000 for the buffer partition and 10,000 for the top's
own logic. The plan's own estimates were 15,000 for ``pgp_dim`` and 35,000
for ``pgp_buf``. The counts of the first synthesis at the SS corner, of the
synthesis from which the outlines are derived, and of the first placement are
compared with these in the table below. Placed counts exclude tap cells and
include the buffers and resized cells of placement repair.

============= ====== ========= ========= ========= ======== ========= =========
Level         Copies Planned   Plan's    First     Present  Flops     Placed
                     (SOW)     own       synthesis          present
============= ====== ========= ========= ========= ======== ========= =========
pgp_dim       4      21,000    15,000    9,377     9,392    2,784     9,936
pgp_buf       1      23,000    35,000    50,564    49,219   18,394    55,452
pgp_top, own  1      10,000              11,103    11,084   4,399     14,585
Slice         6      117,000             99,175    97,871   33,929    109,781
============= ====== ========= ========= ========= ======== ========= =========

The synthesis figures come from the run of 2026-12-22 recorded in the runs
table (``build/LEVEL/reports/synth_cells.txt``), and the placed figures from
the first placement of each level on the same day. The top's placed count
rests on the partitions' views from their placement and is an estimate.

Splitter count
--------------

SPLITTERS stays at 63. This is its largest allowed value, and the only size
parameter that the statement of work leaves open. At 63 the slice
synthesizes to 97,871 cells and places to about 109,800, below the estimate
of about 117,000, and a smaller SPLITTERS would only move the count further
from it. Throughput does not depend on SPLITTERS. No logic is added to reach
the estimate, so the planned sizes are corrected here.

Corrected sizes
---------------

The corrected sizes of each level are given in the table below, with the
reason for each difference from the plan.

=========== ============ ============ ====================================================
Level       Synthesized  Placed       Reason for the difference
=========== ============ ============ ====================================================
pgp_dim     9,400        10,000       Each tree level reads its splitters through one
                                      multiplexer tree shared by the four lanes, so no
                                      lane holds a copy of the splitters. The splitter
                                      table (1,512 flops) and the lane pipelines make up
                                      the 2,784 flops.
pgp_buf     49,000       55,500       The partition holds 18,394 flops: lane FIFOs
                                      (8,704), line staging (4,096), fill state of the
                                      256 cells at 6 bits each (1,536), read-return
                                      registers (1,024), the line output register (524),
                                      the bank command and write registers and the lane
                                      registers. The allocator's fill lookups and grants
                                      add about 20,000 cells. The plan counted neither
                                      the read-return registers nor the lookup logic.
pgp_top     11,100       14,600       The join keeps two register stages of four tuples
                                      (1,185 flops) beside the row-ID delay (1,189), the
                                      line output (1,053) and the tuple input (547).
                                      Placement buffers the long wires between the
                                      partitions and the top's regions.
=========== ============ ============ ====================================================

Throughput
==========

The cycle model of the allocator and line path (``model/pgp_cycle.py``, uniform
cells, lanes always offered, 200,000 cycles) gives the rates in the table
below, in tuples per cycle. The required rate is 2.5.

============================================== ====================== ========
Variant                                        Tuples per cycle       Plan
============================================== ====================== ========
As built (seeds 1, 2 and 3)                    2.816, 2.811, 2.810    2.8
Flush reads ahead of writes                    1.736                  1.6
Lane FIFOs of 12 entries                       2.489                  2.5
One-entry line output                          1.994                  2.0
lout_ready high half of the cycles             1.993
============================================== ====================== ========

The unit testbench of ``pgp_buf`` measures 2.750 to 2.780 over 20,000 cycles
(seeds 1 to 10). The top-level testbench's workload run measures 2.77
(``FIGURE tuples_per_cycle 2.77``) in Verilator and 2.80 in the simulator.

Latency
=======

Stages
------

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

A beat accepted at ``tin_`` reaches the ``lane_`` port 12 cycles later. A
register access takes 5 core cycles in the core, between the synchronized
request and the acknowledge.

Search pipeline
---------------

The search lane registers its state at the edges listed in the table below,
counted from the edge that samples key_in. Synthesized for speed alone,
``pgp_dim`` reaches a period of 389 ps, so the stages have room at 888 ps.

==== ===============================================================
Edge Register contents
==== ===============================================================
1    input registers
2    level 0 compare
3    level 1 select of 2:1 and compare
4    level 2 select and compare
5    level 3 select and compare
6    level 4 select of 16:1 into a candidate register
7    level 4 compare
8    level 5 select of 32:1 into a candidate register
9    level 5 compare into res_index
==== ===============================================================

Each splitter is written through its own clock gate (63 ``pgp_clock_gate``
instances).

Allocator pipeline
------------------

The allocator closes its grant loop in one cycle. A grant in cycle t uses
only registers, as the table below shows.

====== ====================================================================
Cycle  Step
====== ====================================================================
t-2    lane register
t-1    FIFO entry written through its clock gate, head writable flag formed
t      grant, pop, fill state update and flush decision
t+1    command registers
t+2    bank command and write data registers, lane_credit
t+3    SRAM access
t+4    read data into the read-return register, then into line staging
t+5    line output register
====== ====================================================================

The head writable flag of each lane is registered a cycle ahead, with
forwarding of the cell just written, so the grant needs no lookup of all 256
cells. The fill state of each cell is a 3-bit slot pointer, a full flag for
each half and a redundant writable bit. A flush read goes round robin over
the 32 rows of its bank, is chosen a cycle ahead, and reads its line as four
128-bit words; each of its word reads takes the bank ahead of the lanes after
8 lost cycles, or at once when a lane head is stalled on a cell with both
halves full. The older half of a cell is flushed first.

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
scan_in[8:0]      in    scan chain inputs
scan_out[8:0]     out   scan chain outputs, driven 0 in the RTL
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

Port budgets
------------

Every partition port is registered on both sides of the boundary, and the
888 ps period is shared between the top and the partition. The input and
output delays of each interface, in functional mode and in scan shift, are
derived in the document "Positano-GP slice: partition port budgets"
(sections "Budgets" and "Scan shift").

Clocks and modes
================

The slice has two clocks, which are asynchronous to each other. They are
listed in the table below.

========= ======== ============ ========== ====================================================
Clock     Pin      Functional   Shift      Registers
========= ======== ============ ========== ====================================================
core_clk  core_clk 888 ps       5.0 ns     every register of the partitions, and of the top
                                           outside the port side of the register handshake
cfg_clk   cfg_clk  4.0 ns       5.0 ns     pgp_ctrl_port and its acknowledge synchronizer
========= ======== ============ ========== ====================================================

The timing conditions are the same for both clocks and both modes. They are
given in the table below.

============================ ===================================================
Condition                    Value
============================ ===================================================
Setup corner                 SS, 0.63 V, 100 C
Hold corners                 SS, and FF
On-chip variation            5% derate on cells and nets, early and late
Uncertainty, setup           27 ps
Uncertainty, hold            8 ps
============================ ===================================================

The modes are listed in the table below.

====== ======= ================================================================
Mode   scan_en Conditions
====== ======= ================================================================
func   0       core_clk 888 ps, cfg_clk 4.0 ns, port budgets of the
               specification's limits
shift  1       both clocks 5.0 ns, both reset pins held high, every port
               2.0 ns each way
====== ======= ================================================================

The register handshake crosses between the clocks through ``pgp_sync``. Its
address, write data and read data are held while the synchronized request
or acknowledge is raised. Each crossing path is bounded to one core period
and has no hold check. The paths from the reset pins to the synchronizers and
to the port gates are bounded the same way.

Resets
======

Reset tree
----------

The top synchronizes core_rst_n with ``pgp_reset_sync`` (two stages,
asynchronous assertion) and sends it through a registered reset tree. The tree
has three register stages after the synchronizer: the first in the top, the
second as one register for each partition's rst_n port and one for the top's
own logic, and the third inside each partition and in the top. Every core
register therefore leaves reset in the same cycle. A partition registers rst_n
once before use, and may copy that register for fanout, always at the same
depth.

A core register is reset at the fourth core_clk edge after core_rst_n falls.
Its first active edge is the sixth after core_rst_n rises, and tin_ready rises
at the sixth or seventh.

tin_ready and lout_valid are ANDed with the core_rst_n pin, and reg_ack with
the cfg_rst_n pin, so that they fall at once. These gates are timed as
asynchronous paths. A core reset lowers reg_ack at a cfg_clk edge instead,
through the port side's registered view of it (section "Register handshake").

The cfg_clk domain holds only ``pgp_ctrl_port``. It is reset by cfg_rst_n
through its own ``pgp_reset_sync``. The core half of the handshake,
``pgp_ctrl_core``, is reset by cfg_rst_n synchronized into core_clk, and never
by the core reset. The core reset is also synchronized into cfg_clk with
asynchronous assertion, so that the port side sees every core reset, however
short.

A synchronizer's output falls at once with its pin, asynchronously to its
clock. The two halves of the handshake keep state across the resets that they
read, so each of these three synchronizer outputs reaches them through one
more register of their own clock: the port side's reset and its view of the
core reset (``core_running``) through a cfg_clk register, the core side's
reset through a core_clk register. Every flop of the handshake therefore sees
one value of each reset at each edge of its clock. The port side's reset
takes effect at the second cfg_clk edge after cfg_rst_n falls, at least 4 ns
later, and the core side's at the second core_clk edge, at most 1.8 ns later,
so the core side is in reset before the request fields clear, and an access
that the core side issues is carried out whole or not at all.

What each reset clears
----------------------

The effect of each reset is given in the table below.

=========== ================================== ========================================
Reset       Clears                             Forced low
=========== ================================== ========================================
core_rst_n  every core register: splitters,    tin_ready and lout_valid at once; reg_ack
            WIDTHS, STATUS, counters, every    at the first cfg_clk edge after the fall
            held tuple and line. The port side (the second within the capture window
            withdraws a request whose reg_ack  of the port side's register)
            the host has not taken.
cfg_rst_n   pgp_ctrl_port, and pgp_ctrl_core   reg_ack, at once
            through its core_clk synchronizer
=========== ================================== ========================================

Minimum lengths
---------------

A reset must last as long as its synchronizer, plus its register tree, plus
one cycle, so that every register behind it sees at least one reset edge. The
need of each reset is derived in the table below.

=========== =========================================== ============== ========
Reset       Path                                        Cycles         Time
=========== =========================================== ============== ========
core_rst_n  synchronizer 2, tree 3, one cycle           6 core         5.3 ns
cfg_rst_n   port synchronizer 2, register 1, one cycle  4 cfg          16.0 ns
cfg_rst_n   handshake synchronizer 2, register 1, one   4 core         3.6 ns
            cycle
=========== =========================================== ============== ========

The minimum low time of both reset pins is 16 ns. It is one figure for both
pins, so that they can be driven alike and tested together. It is four
cfg_clk cycles, what the port side needs, and eighteen core_clk cycles, three
times what the core needs. The testbench applies both resets at exactly this
length, alone, together and overlapping.

Register handshake
==================

The port side raises an internal request, synchronized into core_clk. The core
side waits until the core is out of reset, carries out the access, places read
data in a holding register and raises an acknowledge, synchronized into
cfg_clk. The port side then captures the read data into reg_rdata and raises
reg_ack. When the host lowers reg_req, the port side lowers the internal
request, the core side lowers its acknowledge, and the port side lowers reg_ack
once that acknowledge is low.

The host's register takes reg_ack at rising edges of cfg_clk, through up to
1.8 ns of board (integration notes, "Port timing"), so at each edge it takes
reg_ack as driven in the cycle before. reg_ack leaves the slice from cfg_clk
registers alone: the port side's reg_ack register, ANDed inside
``pgp_ctrl_port`` with its registered view of the core reset
(``core_running``) and with its registered reset, and then in the top with the
cfg_rst_n pin. A core reset therefore lowers reg_ack at a cfg_clk edge: the
first after core_rst_n falls, at which ``core_running`` takes the fall, or the
second when the fall lies in the capture window of that register at the first.
At each edge the port side holds in its own registers what the host's
register takes there, and keeps in ``ack_seen`` whether the host has taken
reg_ack high since the request was raised.

The port side acts on a core reset at the edge after ``core_running`` falls,
and follows the host's view. If the host has not taken reg_ack high, the port
side withdraws the internal request, waits until the core side acknowledge is
low and the core reset has ended, and raises the request again, so that the
access is carried out after the reset and acknowledged with the state after
it. If the host has taken reg_ack high, the access is complete: the port side
lowers the internal request and its reg_ack register and does not raise the
request again. It then waits for reg_req to fall (COMPLETE) when reg_req is
still high at that edge, and returns to IDLE at once when reg_req is already
low, since a host that has taken reg_ack low may raise its next request in the
next cycle. No state waits for a level of reg_req that may already have come
and gone: COMPLETE is entered only while reg_req is high, and the host lowers
reg_req for at least one edge before its next request.

The gate on ``core_running`` opens again only at an edge at which
``core_running`` rises, at least one edge after the port side has cleared its
reg_ack register, because the synchronizer releases two edges after
core_rst_n rises; the gate on the registered port reset does the same after a
port reset. The old value of the register therefore never reaches the pin
after a reset, at any cfg_clk period.

reg_ack rises only at a cfg_clk edge, for an access that the core side carried
out while the core ran, and once for each request. It can rise at the edge in
whose capture window core_rst_n fell, where ``core_running`` takes the core as
still running; the access that it acknowledges was carried out before the
reset, and the host that takes it treats the access as complete, as the port
side does. The own check ``check-handshake`` forces that capture.

The port side's states are IDLE, REQUEST, ACKNOWLEDGE, RELEASE, WITHDRAW and
COMPLETE.
The core side's states are IDLE, ACCESS, ACKNOWLEDGE and ABANDON.

Clock gating and scan
=====================

Clock gating
------------

Clock gates (``pgp_clock_gate``) gate the splitter registers, the lane FIFO
entries and the line staging registers. Their test enable is scan_en.

Scan chains
-----------

Synthesis maps every register to a plain flop, and the floorplan stage
replaces each by its scan flop. The eight flops of the four reset
synchronizers are the exception, because they have an asynchronous reset and
no scan twin. Scan chains are stitched after the first placement. In the RTL the scan inputs are read by
nothing and the scan outputs are driven 0. Chains never mix clock domains,
and no chain ends on a synchronizer's first stage.

The chains of each level are listed in the table below.

=========== ======== ======== =================================================
Level       Chains   Flops    Chain lengths
=========== ======== ======== =================================================
pgp_dim     2        2,810    1,756 and 1,054
pgp_buf     9        18,614   2,068 or 2,069
pgp_top     16       34,297   chain 15 for the 81 cfg_clk flops, 15 core chains
                              of 2,268 to 2,282
=========== ======== ======== =================================================

The top's count holds every scanned flop of the slice, because the top joins
the partitions' chains into its own. The plan asks for 15 core chains of
equal length within 1% and one ``cfg_clk`` chain. The interface fixes 16
scan ports (``scan_in[15:0]``). With eight chains in ``pgp_buf``, each of
them already held about 2,300 flops before the top added any, more than the
15-chain mean, so ``pgp_buf`` has nine (``BUF_CHAINS``), and two dimension
partitions' short chains share a top chain. The longest chain takes 11.4 us
to load at the shift period of 5.0 ns.

SRAM
====

Each bank is a ``fakeram_256x128`` behind ``pgp_sram_256x128``. The project's
simulation model keeps the kit's read behaviour: read data changes after every
cycle with chip enable high (a write returns the old word), and is unknown
after a cycle with chip enable low. A write replaces the word.

The kit has a typical timing view of the SRAM only. Every timing figure of
``pgp_buf`` and of the top that depends on an SRAM is therefore an estimate.
Each SRAM is taken at 3 mW for the static IR drop.

Floorplan
=========

Every outline is derived from synthesized area at the starting utilization,
and is frozen with the RTL (section "Status" of the README gives the commit).
The derivation is given in the document "Positano-GP slice: floorplan". The
frozen outlines are summarized in the table below. Utilization counts every
flop as its scan flop and the SRAMs with the cells, and leaves out taps.

=========== ======================== ====================== ============ ===============
Level       Core, um                 Die, um                Start        At the
                                                                         floorplan
=========== ======================== ====================== ============ ===============
pgp_dim     59.832 x 59.94           64.152 x 64.26         50%          49.89%
pgp_buf     251.1 x 185.22           255.42 x 189.54        46%          45.94%
pgp_top     L in a 349.92 x 305.1    L in a 354.24 x 309.42 follows the  84.38%
            box                      box                    partitions
=========== ======================== ====================== ============ ===============

The dimension partitions are stacked from south to north east of the tuple
input column, with the join band east of them and channels of 11.964 um
between them. ``pgp_buf`` stands in the south arm with its eight SRAMs in one
row of four facing pairs along its south edge (section "Buffer partition" of
the floorplan document). Its width is chosen so that the notch at the
northeast corner, 255.504 x 107.19 um, takes 25.0% of the top's bounding box.

Partitions route on M2 to M6 and the top on M2 to M7. M8 and M9 carry the
top's power grid, fed from bumps on M9 straps at a 50 um pitch (section "Power
grid" of the floorplan document).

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
order. A flush read that takes the bank ahead of the lanes (a word read that
has waited 8 cycles, or one for a cell whose two halves are full) keeps that
precedence over a promoted lane.

The cycle model shows why the rule is needed, with all four lanes sending to
bank 0. The longest run of lost cycles of each lane is given in the table
below.

=========================================== ======= ======= ======= =======
Grant rule                                  Lane 0  Lane 1  Lane 2  Lane 3
=========================================== ======= ======= ======= =======
Fixed lane order (revision A)               4       39      84      145
Promoted lanes served in lane order         6       8       10      60
Most consecutive losses first               10      11      11      11
=========================================== ======= ======= ======= =======

Each lane needs a 3-bit loss counter. With a 2-bit counter the rule behaves
like promoted lanes served in lane order.

Input stall status
------------------

In revision B, STATUS bit 4 (STALL) is set when tin_valid is high and
tin_ready is low for more than 15 consecutive core cycles. It is cleared by
writing 1 or by a core reset. In revision A the bit is reserved and reads 0.
