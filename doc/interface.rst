.. ============================================================================
.. interface.rst : ports, registers and ordering rules of the slice
.. ============================================================================

==========================================
Positano-GP slice: interface specification
==========================================

.. sectnum::

Overview
========

The Positano-GP slice sorts tuples into the cells of a four-dimension grid.
Tuples arrive four to a beat on the tuple input stream. Each of the four key
coordinates of a tuple is searched against a table of splitters, which gives a
6-bit interval index for each dimension. The indices are joined into an 8-bit
cell number, and the tuple is written into the buffer of its cell. When a cell
holds four tuples, they leave together as one 512-bit line on the line output
stream, tagged with the cell number. A register port on its own clock sets the
field widths and splitters, starts a drain and reads status and counters.

This document gives what is seen at the ports and registers, fully enough to
build a testbench from. Internal structure is in the design specification.

Parameters
==========

The parameters below are fixed in the package ``pgp_pkg`` and are never
overridden at an instance.

============== ======= ======================================================
Name           Value   Meaning
============== ======= ======================================================
SPLITTERS      63      splitters stored for each dimension (31 to 63 allowed)
DIM_LATENCY    9       core cycles from key input to index output in pgp_dim
LEVELS         6       levels of each search tree
LANE_CREDITS   16      entries of each lane FIFO in pgp_buf
MAX_WIDTH      6       largest field width (5 when SPLITTERS is 31 to 62)
============== ======= ======================================================

Top-level ports
===============

All ports are listed in the table below. Every port except the clocks, the
resets and the scan ports is synchronous to the clock given.

================= ===== ======== ==========================================================
Port              Dir   Clock    Function
================= ===== ======== ==========================================================
core_clk          in             core clock, 0.888 ns
cfg_clk           in             register port clock, 4.0 ns, asynchronous to core_clk.
                                 cfg_clk may run at any period of 4.0 ns or more. A
                                 register port reset then lasts at least four cfg_clk
                                 cycles. A core reset of the minimum length acts on
                                 the register port at any cfg_clk period.
core_rst_n        in             core reset, active low, asynchronous assertion
cfg_rst_n         in             register port reset, active low, asynchronous assertion
tin_valid         in    core_clk beat offered
tin_ready         out   core_clk beat accepted at this edge if tin_valid is high
tin_data[511:0]   in    core_clk four tuples, tuple t in bits [128t+127:128t]
tin_keep[3:0]     in    core_clk tin_keep[t] marks tuple t as present
lout_valid        out   core_clk line offered
lout_ready        in    core_clk line accepted at this edge if lout_valid is high
lout_data[511:0]  out   core_clk four tuples, tuple k in bits [128k+127:128k]
lout_cell[7:0]    out   core_clk cell of every tuple in the line
lout_keep[3:0]    out   core_clk lout_keep[k] marks tuple k as present
reg_req           in    cfg_clk  request, four-phase handshake
reg_write         in    cfg_clk  1 for a write, 0 for a read
reg_addr[15:0]    in    cfg_clk  byte address, bits [1:0] ignored
reg_wdata[31:0]   in    cfg_clk  write data
reg_ack           out   cfg_clk  acknowledge, four-phase handshake
reg_rdata[31:0]   out   cfg_clk  read data, valid while reg_ack is high after a read
scan_en           in             scan shift enable, 0 in functional operation
scan_in[15:0]     in             scan chain inputs
scan_out[15:0]    out            scan chain outputs
================= ===== ======== ==========================================================

Tuple format
============

A tuple has 128 bits. Key coordinate d (0 to 3) is in bits [24d+23:24d] and the
row ID is in bits [127:96]. A tuple leaves the slice exactly as it entered.

Tuple input stream
==================

A beat is transferred at a rising edge of core_clk when tin_valid and tin_ready
are both high. tin_ready does not depend on tin_valid in the same cycle. Tuple
t of a beat enters lane t. A beat with tin_keep equal to 0 is accepted and
discarded. While tin_valid is high and tin_ready is low, the source must keep
tin_valid high and hold the beat unchanged.

tin_ready is high when every lane has at least one free FIFO entry, counting
the tuples still on their way, no drain is in progress, and the core is out of
reset. Each lane has LANE_CREDITS entries. A lane entry is taken when a beat is
accepted with the lane's keep bit set, and is returned when the tuple has been
written into its bank. The longest time from acceptance to the return of the
entry, without conflicts, is 17 cycles. An entry taken by a beat accepted at
edge e can be taken again by a beat accepted at edge e + 18.

Cell number
===========

The cell of a tuple is formed from the four interval indices and the field
widths w0 to w3 of the WIDTHS register. Index d has 6 bits. The cell number
places the top wd bits of index d above the fields of the lower dimensions, so
dimension 0 is in the least significant bits::

    cell = {idx3[5 -: w3], idx2[5 -: w2], idx1[5 -: w1], idx0[5 -: w0]}

A field of width 0 is empty. The widths sum to 8.

Interval index
--------------

The index of key k in dimension d comes from a binary search of 6 levels. Level
l (0 to 5) holds 2^l splitters at positions i = 0 to 2^l - 1, stored at table
index n = 2^l - 1 + i. The search starts at level 0, position 0. At each level
the key is compared with the splitter at the current position, and the result
bit b is 1 when key >= splitter. The position at the next level is 2i + b. The
index is the six result bits, level 0 in bit 5.

A table index n of SPLITTERS or more is not stored. Such a splitter compares
as larger than every key, so its result bit is 0.

After a core reset the splitter at level l, position i, holds
(2i + 1) x 2^(23 - l), its value in an even 63-splitter tree. With these values
and SPLITTERS at 63 the index equals the top six bits of the key. With fewer
splitters the top five bits of the index equal the top five bits of the key,
which is all that a field width of at most 5 uses.

Buffering and line output
=========================

The cell number selects a bank, bank = cell[2:0], and a row within the bank,
cell[7:3]. Each cell has eight slots in two halves, slots 0 to 3 and 4 to 7.
Tuples of a cell fill one half, and a full half is sent as one line while the
other half fills. Tuple k of a line (lout_data[128k+127:128k]) comes from slot
k of its half.

A line is transferred at a rising edge of core_clk when lout_valid and
lout_ready are both high. While lout_valid is high and lout_ready is low, the
line stays unchanged. A line sent in normal operation has lout_keep equal to
4'b1111. Only a drain sends lines with fewer tuples. Such a line has n tuples
(1 to 3) in positions 0 to n-1, and lout_keep equal to (1 << n) - 1. Tuple
positions whose keep bit is 0 carry no defined data.

The slice accepts at least 2.5 tuples per cycle, sustained, on uniform keys
over 256 cells with lout_ready held high.

Register port
=============

The register port uses a four-phase handshake on cfg_clk:

1. The host sets reg_write, reg_addr and reg_wdata and raises reg_req.
2. The slice carries out the access and raises reg_ack. After a read,
   reg_rdata is valid from the cycle in which reg_ack rises.
3. The host lowers reg_req. The host may keep reg_req high for any time after
   it has seen reg_ack.
4. The slice lowers reg_ack. The host may raise the next request in the cycle
   after it sees reg_ack low.

The host must hold reg_write, reg_addr and reg_wdata unchanged while reg_req is
high. reg_ack changes only at rising edges of cfg_clk, except that it falls at
once, without a clock edge, when cfg_rst_n falls. A core reset lowers it at a
rising edge of cfg_clk (section "Core reset").

Register map
============

Registers are 32 bits wide, at byte addresses. A bit that is not listed reads
0 and ignores writes. An address that is not listed reads 0, ignores writes
and is acknowledged like any other. A read returns the register as it stood
at one core_clk edge between the request and the acknowledge. STATUS bits and
the counters follow the ports by up to three core cycles. The registers are
listed in the table below.

======= ========== ====== ==========================================================
Address Name       Access Function
======= ========== ====== ==========================================================
0x0000  ID         RO     0x5047_0100 + SPLITTERS
0x0004  CONTROL    WO     bit 0 DRAIN: writing 1 starts a drain, reads 0
0x0008  WIDTHS     RW     bits [3:0] w0, [7:4] w1, [11:8] w2, [15:12] w3; reset 0x2222
0x000C  STATUS     RW1C   see the status bits table
0x0010  TUPLES     RO     tuples accepted at the tuple input, modulo 2^32
0x0014  LINES      RO     lines sent at the line output, modulo 2^32
0x0018  CONFLICTS  RO     lane cycles lost to bank arbitration, modulo 2^32
0x1000  SPLITTER   RW     0x1000 + 0x100 x d + 4 x n: splitter n of dimension d, bits [23:0]
======= ========== ====== ==========================================================

The status bits are listed in the table below.

===== ============ ====== ===========================================================
Bit   Name         Access Meaning
===== ============ ====== ===========================================================
0     EMPTY        RO     no accepted tuple is held anywhere in the slice
1     DRAINING     RO     a drain is in progress
2     DRAIN_DONE   W1C    set when a drain ends, cleared by writing 1 or by a new drain
3     WIDTH_ERROR  W1C    set when a write to WIDTHS is refused, cleared by writing 1
31:4  reserved     RO     read 0
===== ============ ====== ===========================================================

A write to WIDTHS is refused, and leaves the register unchanged, when the four
fields do not sum to 8 or when any field exceeds MAX_WIDTH. Bits [31:16] of
the write data are ignored.

A splitter index n of SPLITTERS or more, and n = 63, reads 0 and ignores
writes. A splitter reads back the value last written, or its reset value.

TUPLES counts tuples, not beats: an accepted beat adds the number of its keep
bits that are set. LINES counts transferred lines, partial ones included.
CONFLICTS adds one for each lane, in each cycle, whose FIFO head is ready to be
written but is not granted its bank.

Drain
=====

A drain sends every tuple held in the slice, so that the slice is empty when
it ends. Writing 1 to CONTROL bit 0 starts it, and does nothing while a drain
is already in progress. During a drain:

1. tin_ready is held low, so no new tuple is accepted.
2. The slice waits until every tuple accepted before the drain has been
   written into its bank.
3. Every cell that holds tuples sends them. Full halves leave as full lines,
   and a partly filled half leaves as a partial line with its keep bits.
4. The drain ends when the last line has been transferred at the line output.
   STATUS.DRAINING then falls and STATUS.DRAIN_DONE is set, and tin_ready may
   rise again.

After a drain every cell is empty, and its next tuple goes to slot 0.

Clocks and resets
=================

Each reset clears only the logic of its own clock domain. Both resets are
asserted asynchronously at the pins and released synchronously inside the
slice. The minimum low time of each reset is 16 ns, which covers four cfg_clk
cycles and eighteen core_clk cycles.

Core reset
----------

While core_rst_n is low:

- tin_ready and lout_valid are low from the moment the pin falls.
- reg_ack is low from the first rising edge of cfg_clk after the pin falls, or
  from the second when the fall comes within the setup time of the slice's
  cfg_clk register of the core reset before the first, until after the reset
  has ended.
- Every core register returns to its reset value within 5 core cycles: the
  splitters, WIDTHS (0x2222), STATUS, the counters, and all tuples held in
  the slice, which are dropped.

After core_rst_n rises, tin_ready rises within 8 core cycles. A beat offered in
the first cycle after the reset ends is held by the source until tin_ready
rises, and is then accepted. lout_valid stays low until a line has been
formed from tuples accepted after the reset.

A register request is not carried out while the core is in reset. An access
is complete for the host once its register has taken reg_ack high at a rising
edge of cfg_clk. Since reg_ack falls for a core reset only at a cfg_clk edge,
it may still be taken high at the first edge after core_rst_n falls, and it may
rise at that edge when the fall comes within the setup time named above; the
access that it acknowledges was carried out before the reset.

- An access whose reg_ack the host has taken high is not carried out again. A
  write acknowledged in this way, before or as the core reset begins, is
  cleared by that reset, and a read reports the state before it.
- A request that is raised during a core reset, or whose reg_ack the host has
  not taken high when reg_ack falls for the core reset, is carried out after
  the core reset ends, and is then acknowledged. Whether it took effect before
  the reset is free. Its acknowledge reports the state after the reset.

The host keeps to the four-phase handshake throughout: it holds reg_req high
until it takes reg_ack high, may keep it high for any time after that, and may
raise its next request in the cycle after it takes reg_ack low. Its register
may take reg_ack through the board, up to the output delay that the port
timing gives reg_* outside the block.

Register port reset
-------------------

While cfg_rst_n is low, reg_ack is low and a raised request is dropped. A
request in flight when the reset begins may or may not take effect: the order
is free. The host must raise reg_req again after the reset ends. The tuple
streams and every core register are unaffected by a register port reset.

Both resets
-----------

With both resets low, both descriptions above hold. After both have ended, the
slice behaves as after power-up.

Requests that meet
==================

The table below gives the outcome wherever requests can meet on one address or
resource.

========================================= ===================================================================
Case                                      Outcome
========================================= ===================================================================
Same cell in consecutive cycles           Every tuple is stored, none is lost or repeated. The second tuple
                                          sees the count left by the first.
Same bank from several lanes in one cycle One lane is written per bank and cycle, in the order lane 0, 1, 2,
                                          3. The others wait in their FIFOs, which counts in CONFLICTS.
Flush reads against writes                A flush reads its line as four words, one in each bank cycle that
                                          it takes. A bank cycle that no lane claims goes to a word read. A
                                          word read that has waited 8 cycles takes the bank ahead of the
                                          lanes, so a line loses at most 32 cycles to lane writes.
A cell with both halves full              A tuple for that cell waits, and the flush read of the cell takes
                                          the bank ahead of the lanes. The tuple is written after the flush.
Order of tuples in a cell                 Tuples of one cell that entered on the same lane leave in their
                                          order of arrival. Across lanes the order is free.
Order of lines                            Lines of one cell leave in the order in which their halves filled.
                                          The order of lines of different cells is free.
Register writes while tuples flow         A tuple in flight when WIDTHS or a splitter is written may use the
                                          old or the new value at each step of its search and join, so its
                                          cell may be that of neither configuration. The host drains the
                                          slice before it changes them.
Drain during traffic                      tin_ready falls. Every tuple accepted before the drain started
                                          leaves before the drain ends.
Drain written during a drain              Ignored.
Register access during a core reset       Held until the reset ends, then carried out and acknowledged. An
                                          access whose reg_ack the host took high as the reset began is
                                          complete and is not carried out again.
Register access during a port reset       Dropped. Whether it took effect is free.
========================================= ===================================================================
