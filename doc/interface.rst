Coyote-RDO interface
====================

Coyote-RDO takes hits from the pixel matrix on 32 serial drain lines and sends them as 48-bit records in packets on eight 8-bit links. This note gives everything that is seen at the ports and in the registers, so that the block can be verified from it alone. All numbers in clock cycles are ``clk_core`` cycles unless stated otherwise.

Ports
-----

========================= ===== ====== ========== ====================================================================
Port                      Dir   Width  Clock      Function
========================= ===== ====== ========== ====================================================================
``clk_core``              in    1                 core clock, 117.5 MHz (8.51 ns)
``clk_ctrl``              in    1                 control clock, 58.75 MHz, rising edges on every other ``clk_core`` rising edge
``rst_core_n``            in    1      async      core domain reset, low active
``rst_ctrl_n``            in    1      async      control domain reset, low active
``drain[31:0]``           in    32     clk_core   drain line i on bit i, one frame bit per cycle
``time_gray[13:0]``       out   14     clk_core   Gray code of the low 14 bits of the time count, to the matrix
``link_data[63:0]``       out   64     clk_core   link n on bits 8n+7 to 8n, one byte per cycle
``ctrl_awvalid``          in    1      clk_ctrl   AXI4-Lite write address valid
``ctrl_awready``          out   1      clk_ctrl   write address ready
``ctrl_awaddr[12:0]``     in    13     clk_ctrl   write byte address
``ctrl_wvalid``           in    1      clk_ctrl   write data valid
``ctrl_wready``           out   1      clk_ctrl   write data ready
``ctrl_wdata[31:0]``      in    32     clk_ctrl   write data
``ctrl_wstrb[3:0]``       in    4      clk_ctrl   write strobes (not used, every write is a full word)
``ctrl_bvalid``           out   1      clk_ctrl   write response valid
``ctrl_bready``           in    1      clk_ctrl   write response ready
``ctrl_bresp[1:0]``       out   2      clk_ctrl   write response
``ctrl_arvalid``          in    1      clk_ctrl   read address valid
``ctrl_arready``          out   1      clk_ctrl   read address ready
``ctrl_araddr[12:0]``     in    13     clk_ctrl   read byte address
``ctrl_rvalid``           out   1      clk_ctrl   read data valid
``ctrl_rready``           in    1      clk_ctrl   read data ready
``ctrl_rdata[31:0]``      out   32     clk_ctrl   read data
``ctrl_rresp[1:0]``       out   2      clk_ctrl   read response
``scan_en``               in    1                 scan shift enable, also the clock gates' test enable; 0 in operation
``test_mode``             in    1                 reset bypass for scan test; 0 in operation
``scan_in[7:0]``          in    8      clk_core   scan chain inputs, unconnected in the RTL (chains are stitched later)
``scan_out[7:0]``         out   8      clk_core   scan chain outputs, tied to 0 in the RTL
========================= ===== ====== ========== ====================================================================

The two clocks are synchronous. Every output changes only after a rising edge of its clock, and every input is sampled on a rising edge of its clock.

Drain line frames
-----------------

A drain line is 0 when idle. A frame is 40 bits, one per cycle, sent first bit first. Fields of more than one bit are sent most significant bit first.

====== ======= ================================================================
Bits   Width   Field
====== ======= ================================================================
0      1       start, always 1
1-2    2       sub-column
3-9    7       row
10-23  14      arrival time, the Gray code that ``time_gray`` showed at the hit
24-27  4       fine time
28-37  10      count code (LFSR state of time over threshold, or of photons in counting mode)
38     1       parity: bits 1 to 38 together have even parity
39     1       stop, always 0
====== ======= ================================================================

A frame may follow the previous one's stop bit at once, or after any number of idle cycles.

Receiver and lock rule
^^^^^^^^^^^^^^^^^^^^^^

Each line has its own receiver. A receiver takes frames only while acquisition runs (``ACQ.RUN`` = 1). When acquisition starts, and while it is stopped, the receiver is unlocked and outside a frame. When acquisition stops, a frame in progress is discarded without being counted. The count of zero cycles below runs also while acquisition is stopped, so a line that has been idle for 40 cycles when acquisition starts is locked at once.

Outside a frame, a cycle with the line at 1 is taken as a start bit, and the 39 cycles that follow complete the frame. A frame is good when its stop bit is 0 and its parity holds, and bad otherwise. The stop bit is 0 so that the windows one bit early or late of a back-to-back frame always fail: one bit early the window would start on the previous stop bit, and one bit late its stop position holds the next start bit, or its parity fails.

A locked receiver handles each frame as follows:

- A good frame is written to the line's skid buffer, or dropped and counted as an overflow when the buffer already holds ``SKID_DEPTH`` frames (1 in this build). The check uses the occupancy at the start of the cycle, so a frame that the group takes from the buffer in the same cycle still counts.
- A bad frame is dropped and counted as an error. The receiver stays locked and looks for the next start bit at once. If the frame before it was also bad, the frame is still counted as an error, but the receiver unlocks and goes on as an unlocked receiver after a bad frame. Only a frame that ended while the receiver was locked counts as the frame before it.

An unlocked receiver drops every complete frame and counts it as unlocked. It locks in either of two ways:

- after eight good frames in a row, all eight dropped, so that the ninth frame is the first to be forwarded;
- when the line has been 0 for 40 cycles in a row outside a frame, so that the next frame is forwarded. No frame holds more than 39 zeros after its start bit, so such a gap proves that the next 1 is a start bit.

After a bad frame, an unlocked receiver ignores the line for one cycle before it looks for a start bit again, so that each failure moves its search by one bit. The ignored cycle counts toward the 40 when the line is 0.

A single bit error in a payload, parity or stop bit of a locked stream of frames therefore costs exactly the frame that holds it. A start bit turned to 0 makes the receiver take the next 1 as a start bit, and that window passes both checks about one time in four, so it can leave one false record before the receiver finds the frames again. A 1 on an idle line followed by 39 zeros is a good frame with every field 0, so a locked receiver forwards it as one false record.

Records
-------

Lines 4g to 4g+3 form group g (g = 0 to 7), which turns the frames of its four lines into records and writes them to hit FIFO g. A record is 48 bits and is stored and sent as it is.

======= ======= ====================================================================
Bits    Width   Field
======= ======= ====================================================================
47      1       parity: all 48 bits together have even parity
46-40   7       column: line x 4 + sub-column
39-33   7       row
32-14   19      extended arrival time (see below)
13-10   4       fine time
9-0     10      decoded count, or 1023 when the table entry is invalid or fails its parity
======= ======= ====================================================================

Time count and time extension
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The time count is a 32-bit counter that is 0 in the first cycle after the core reset ends and rises by one every cycle. ``time_gray`` shows the Gray code of its low 14 bits in the same cycle, so a binary value b of the 14 bits is shown as b ^ (b >> 1).

The group extends a frame's time in the cycle of the frame's table grant. The record's arrival time is the latest value v of the time count, not later than the count in that cycle, whose low 14 bits equal the frame's arrival time decoded from Gray code. The record holds v modulo 2\ :sup:`19`. The result is exact when the hit is extended less than 16,384 cycles after ``time_gray`` showed its time. The age of a hit at its extension is its wait in the matrix plus its wait in the skid buffer and group, and Latency and Backpressure below bound the block's part. The sum must stay below 16,384 cycles, and *Coyote-RDO integration notes* (Matrix) give the limit for the matrix.

Decode tables
^^^^^^^^^^^^^

The count code selects an entry of the group's table: lines 0 to 15 use table 0 and lines 16 to 31 use table 1. Entry e lies in word e / 2, in bits 15:0 for an even e and bits 31:16 for an odd e.

======= ===== =========================================================================
Bits    Width Field
======= ===== =========================================================================
9-0     10    count
10      1     invalid code
11      1     parity, written by the block: bits 11:0 together have even parity
15-12   4     always 0
======= ===== =========================================================================

Every read by a group checks the entry. A parity failure gives the count 1023 and adds one to ``TABLE_STAT.PARITY``. Otherwise an invalid entry gives 1023 and adds one to ``TABLE_STAT.INVALID``.

Links
-----

Each link carries one byte per cycle. A link is idle (0x00) between packets. A packet is one of the following, sent first byte first:

=============== ================================================================================
Packet          Bytes
=============== ================================================================================
hit             header, then 1 to 3 records of six bytes each (bits 47:40 first), then the check byte
time            0xC0, then the epoch in three bytes (bits 17:16 in the low bits of the first), then the check byte
=============== ================================================================================

The hit header is ``{2'b10, fifo[2:0], 1'b0, count[1:0]}``, where fifo is the group number and count the number of records, 1 to 3. The check byte is the XOR of every earlier byte of the packet. A header is never 0x00, so a packet may follow another at once, without an idle byte.

Allocation and order
^^^^^^^^^^^^^^^^^^^^

Each group writes its records to its hit FIFO (256 records) in the order of the frames' stop bits. When stop bits of two of its lines are captured in the same cycle, the lower line goes first.

A record is offered to the links once it has reached the FIFO's queue in the crossbar, which holds four records. The allocator gives a free link in service to a FIFO whose queue holds records, at most one grant per cycle. The packet takes the records that are in the queue at the grant, three at most. A FIFO is owned by at most one link at a time. Ownership starts at the grant and ends in the cycle in which the packet's check byte is on the port, so a FIFO's next packet never starts before its previous packet's check byte has left, on whichever link.

The allocator grants in a fixed round-robin order. It keeps a FIFO pointer and a link pointer, both 0 after a core reset. Among the FIFOs whose queues hold records and that have no owner, it takes the lowest-numbered one at or above the FIFO pointer, or else the lowest-numbered one. Among the links in service that are free and have no time packet pending, it takes a link from the link pointer in the same way. It grants whenever both exist, and after a grant each pointer is the granted number plus one, modulo 8.

A link is free from the cycle after the one in which it takes its current packet's last record from the queue. It may therefore be granted its next packet before the current one ends, and the next header then follows the check byte at once.

Time packets
^^^^^^^^^^^^

In every cycle in which the low 14 bits of the time count are 0 (the tick cycle), the first cycle after the core reset among them, every link in service is given one time packet to send. The epoch is bits 31:14 of the time count in that cycle. The link sends the time packet as soon as its current packet and any packet already granted to it have ended. A packet granted in the tick cycle or the cycle after it still goes before the time packet. From the second cycle after the tick the link gets no grant until the time header is on the port. It can be granted again in that cycle, and the next hit header then follows the time packet's check byte at once.

A link taken out of service finishes its current packet and any packet already granted to it, drops a time packet that it has not started, and then stays idle. A link put back into service gets its next time packet in the next cycle in which the low 14 bits of the time count are 0, and it can carry hit packets before then.

Latency
^^^^^^^

Without contention, a frame's record is written to its FIFO at most 8 cycles after the cycle in which the stop bit is in the input register, and the header of a packet granted to an idle link is on the link at most 5 cycles after its grant. A time packet on a link that has no hit packet to send meanwhile has its header on the link 3 cycles after the cycle in which the low 14 bits of the time count are 0.

While every hit FIFO has room, a group extends its frames in the order of their stop bits. A frame whose stop bit is on its drain line in cycle s is extended no later than cycle s + 7, or 5 cycles after the latest extension cycle allowed for the frame of its group before it, whichever is later. Table contention between the four groups of a table is included in this bound.

Backpressure
^^^^^^^^^^^^

A hit FIFO stops its group's table requests while fewer than 8 of its 256 places are free. Frames then wait in the skid buffers, and when a skid buffer is full the receiver drops the next good frame and counts it as an overflow. Links never stop.

The link mask can never take every link out of service. With one link in service and every line busy, the longest wait of a frame in a skid buffer is bounded far below 16,384 cycles, as derived in *Coyote-RDO specification* (Backpressure and the longest skid wait).

Control port
------------

The control port is an AXI4-Lite slave on ``clk_ctrl`` with 13-bit byte addresses and 32-bit data. Address bits 1:0 are ignored and ``ctrl_wstrb`` is not used, so every access is a full word. The slave takes one access at a time. It accepts a write only when the address and data are both valid, and raises ``ctrl_awready`` and ``ctrl_wready`` together for one cycle. When such a write and a read are both waiting, the write goes first. An access takes several cycles, since the registers lie in the core domain.

Responses are OKAY (0), SLVERR (2) and DECERR (3). Read data is 0 with any error response. An access with an error changes nothing, except a table write that has reached the table when the core reset cuts it short.

=============================================== ==========
Case                                            Response
=============================================== ==========
address outside the map below                   DECERR
write to a read-only register                   SLVERR
write to ``LINK_MASK`` with bits 7:0 at 0       SLVERR
table access while ``STATUS.DRAINED`` is 0      SLVERR
access in flight when the core domain resets    SLVERR
=============================================== ==========

Registers
^^^^^^^^^

============== ============ ===== ============ ===========================================================================
Address        Name         Type  Reset        Fields
============== ============ ===== ============ ===========================================================================
0x0000         ID           RO    0x52444F01   block identifier
0x0004         ACQ          RW    0x00000000   bit 0 RUN: 1 starts acquisition, 0 stops it
0x0008         LINK_MASK    RW    0x000000FF   bits 7:0: 1 puts the link in service
0x000C         STATUS       RO    0x00000001   bit 0 DRAINED, bit 1 RUN (the value of ``ACQ.RUN``)
0x0010         LOCKED       RO    0x00000000   bit i: receiver i is locked
0x0014         TIME         RO                 the time count when the read reaches the core domain
0x0018         TABLE_STAT   RC    0x00000000   bits 15:0 INVALID, bits 31:16 PARITY
0x0020         MISMATCH0    RC    0x00000000   bits 7:0 configuration, 15:8 time base, 23:16 receivers, 31:24 groups
0x0024         MISMATCH1    RC    0x00000000   bits 7:0 hit FIFOs, 15:8 crossbar and allocator, 23:16 framers, 31:24 control port
0x0100 + 4i    LINE_STAT    RC    0x00000000   line i, i = 0 to 31: bits 7:0 OVERFLOW, bits 15:8 ERROR, bits 23:16 UNLOCKED
0x1000 + 4w    TABLE0       RW    none         word w of table 0, w = 0 to 511
0x1800 + 4w    TABLE1       RW    none         word w of table 1, w = 0 to 511
============== ============ ===== ============ ===========================================================================

Bits that the table does not name read as 0 and are ignored on writes.

RC registers are counters that any write clears, whatever its data. Reads leave them unchanged. A write to ``TABLE_STAT`` clears both fields, a write to ``MISMATCH0`` or ``MISMATCH1`` clears its four bytes, and a write to ``LINE_STAT`` of line i clears the three fields of that line. All counters saturate: LINE_STAT fields and MISMATCH bytes at 255, TABLE_STAT fields at 65,535.

``STATUS.DRAINED`` is 1 while acquisition is stopped and every skid buffer, group and table pipeline is empty. It is 0 while acquisition runs. After a stop it rises no earlier than 8 cycles after ``ACQ.RUN`` has fallen in the core domain. Records already in the hit FIFOs and on the links go on after it rises.

A write to ``TABLE0`` or ``TABLE1`` stores bits 10:0 and 26:16 of the data, sets each entry's parity bit, and stores 0 in bits 15:12 and 31:28. A read returns the stored word. The tables have no reset value, so both must be written before the first acquisition. They keep their contents through either reset.

Mismatch counters
^^^^^^^^^^^^^^^^^

Control state whose upset would cost more than a few frames is held in triplicated registers. Each byte of ``MISMATCH0`` and ``MISMATCH1`` counts the triplicated registers of one unit:

============ ====== ======================= ==============================================================================================
Register     Bits   Unit                    Triplicated registers
============ ====== ======================= ==============================================================================================
MISMATCH0    7:0    configuration           ``ACQ.RUN`` and ``LINK_MASK``
MISMATCH0    15:8   time base               time count
MISMATCH0    23:16  receivers               skid buffer occupancy of every line, and its pointers when ``SKID_DEPTH`` is above 1
MISMATCH0    31:24  groups                  line order queue and its count in every group
MISMATCH1    7:0    hit FIFOs               write and read pointers, fill and credit count, and the read, record valid and credit return pulses of every FIFO
MISMATCH1    15:8   crossbar and allocator  queue pointers and counts, the record arrival and credit pulses, owners, busy links, FIFO and link pointers
MISMATCH1    23:16  framers                 packet state and byte position, pending grant and pending time packet of every link
MISMATCH1    31:24  control port            access state and response of the register file and of the AXI4-Lite slave, the slave's write flag, both reset synchronizers
============ ====== ======================= ==============================================================================================

A byte adds one for each cycle in which any of its registers holds copies that differ. A single upset leaves the copies different for one cycle of their clock, so it adds exactly one. The control port byte counts its ``clk_ctrl`` registers and the control reset synchronizer once per ``clk_ctrl`` cycle. A reset release that the three chains of a synchronizer take on different edges can also add one to this byte.

Between a hit FIFO and its crossbar queue the four credits of the queue are partly in flight, as the read, record valid and credit pulses between the two units. Each of these pulses is triplicated too. An upset of one copy is outvoted, so the pulse reaches the other unit unchanged and no record or credit is lost. The upset adds one to the hit FIFOs byte when it strikes a FIFO's read, record valid or credit return pulse, and one to the crossbar and allocator byte when it strikes the crossbar's record arrival or credit pulse.

Where requests meet
^^^^^^^^^^^^^^^^^^^

- A table's single port: a group's read always goes first. A control access can only reach a table after acquisition has stopped and the pipeline has drained, so the two never meet, and a control access that comes earlier gets SLVERR without touching the table.
- Configuration writes while acquisition runs: ``ACQ`` can be written at any time. A new ``LINK_MASK`` applies to every grant from the cycle in which ``ctrl_bvalid`` rises for its write, and links leave and rejoin service as described under Time packets.
- A counter that is cleared in the same cycle as it counts ends at 0.
- Two writes to one register take effect in the order in which they were accepted.

Resets
------

Both resets assert and release inside the block on a rising edge of their own clock, the core reset through five synchronizer stages of ``clk_core`` and the control reset through three of ``clk_ctrl``. Each must be held low for at least 10 ``clk_core`` cycles (5 ``clk_ctrl`` cycles, 85.1 ns) with both clocks running. That covers the three stages of ``clk_ctrl`` plus two ``clk_ctrl`` cycles in which the other domain sees the reset and ends a pending access.

A core reset alone clears every register of the core domain: configuration (acquisition stops, every link in service), receivers, groups, FIFOs, crossbar, framers, counters and the time count. The tables keep their contents. The links show 0x00 and ``time_gray`` shows 0 while the reset lasts. An access in flight on the control port ends with SLVERR.

A control reset alone clears the AXI4-Lite slave. Acquisition goes on. An access that the core domain has already taken completes there, and its response is lost.

No port accepts a transfer while the logic behind it is in reset. Frames on the drain lines are ignored during a core reset. The control port accepts no access at a ``clk_ctrl`` edge after either domain's reset has asserted inside the block, and accepts one again from the first ``clk_ctrl`` cycle after both resets have ended inside the block, which is at most six ``clk_ctrl`` cycles after the later reset input rises. It stops raising ``ctrl_awready``, ``ctrl_wready`` and ``ctrl_arready`` two ``clk_core`` cycles before the core reset asserts inside the block, so the last access that it can accept is the one at the edge at which a reset asserts. That access ends with SLVERR after a core reset, and its response is lost after a control reset.

In scan test, ``test_mode`` at 1 takes both resets straight from their ports.
