Coyote-RDO specification
========================

Coyote-RDO is the digital readout periphery of a hybrid photon-counting pixel chip on IHP SG13G2. It receives hits from the 128x128 matrix on 32 serial drain lines, decodes each frame, looks its count up in a decode table, buffers the hit as a 48-bit record and sends it in packets on eight 8-bit links to the serializers below the block. The block is one flat level, ``coyote_rdo``, clocked at 117.5 MHz and built from the approved cell list only. The behaviour at the ports and registers is specified in *Coyote-RDO interface* and is not repeated here. This note gives the units, how they are pipelined and connected, the floorplan and clocking, and the derivation of the main sizes and margins.

Units
-----

================ ======= ==================================================================================
Module           Copies  Job
================ ======= ==================================================================================
``rx_line``      32      input register, deserializer with lock rule, stop and parity check, skid buffer, line counters
``grp``          8       line order queue, line selection, Gray decode, time extension, table request, record and parity
``dtab``         2       decode table on one 512x32 macro, round robin over four groups, control access
``hfifo``        8       hit FIFO on one 256x48 macro, triplicated pointers, prefetch to the crossbar
``xbar``         1       crossbar queues, round-robin allocator, 48-bit selection for each link, the eight framers
``framer``       8       packets of one link: hit packets, time packets, idle bytes
``ctrl``         1       AXI4-Lite slave on ``clk_ctrl``, register file and counters on ``clk_core``
``timebase``     1       triplicated 32-bit time count, ``time_gray``, time packet request
``tmr_register`` many    three copies with a voter each and a mismatch flag
``reset_sync``   2       three voted synchronizer chains with test bypass
``clock_gate``   many    wrapper of ``sg13g2_slgcp_1``
``sram_256x48``  8       wrapper of RM_IHPSG13_1P_256x48_c2_bm_bist
``sram_512x32``  2       wrapper of RM_IHPSG13_1P_512x32_c2_bm_bist
================ ======= ==================================================================================

Every unit's registers are reset by its domain's synchronized reset (``rst_n``), which changes only on a clock edge. Triplicated state uses ``tmr_register``. Each unit registers the OR of its ``tmr_register`` mismatch flags before it leaves the unit as ``mismatch``. Clock gates take ``scan_en`` on ``test_enable``.

Unit ports
^^^^^^^^^^

Cycle numbers count from cycle 0, in which the stop bit is in the input register of ``rx_line``.

``rx_line #(SKID_DEPTH)``

======================================== ===== ======================================================================
Port                                     Dir   Function
======================================== ===== ======================================================================
``clk``, ``rst_n``                       in    core clock and reset
``test_enable``                          in    ``scan_en``
``acq_run``                              in    ``ACQ.RUN``
``drain_bit``                            in    the line, straight from the port; registered here first
``frame_written``                        out   one-cycle pulse in cycle 1, when a frame is written to the skid buffer
``frame_valid``                          out   the skid buffer holds a frame
``frame_payload[36:0]``                  out   the oldest frame: sub-column 36:35, row 34:28, Gray time 27:14, fine 13:10, code 9:0
``frame_pop``                            in    removes the oldest frame at the end of this cycle
``locked``                               out   lock state
``overflow_count[7:0]``                  out   LINE_STAT.OVERFLOW
``error_count[7:0]``                     out   LINE_STAT.ERROR
``unlocked_count[7:0]``                  out   LINE_STAT.UNLOCKED
``count_clear``                          in    clears the three counters
``idle``                                 out   the skid buffer is empty
``mismatch``                             out   registered OR of the unit's mismatch flags
======================================== ===== ======================================================================

``grp #(GROUP)``

======================================== ===== ======================================================================
Port                                     Dir   Function
======================================== ===== ======================================================================
``clk``, ``rst_n``, ``test_enable``      in
``frame_written[3:0]``                   in    from its lines 4g to 4g+3
``frame_valid[3:0]``                     in
``frame_payload[147:0]``                 in    line k of the group on bits 37k+36:37k
``frame_pop[3:0]``                       out
``time_count[18:0]``                     in    time count from ``timebase``
``table_request``                        out   a table read is wanted in this cycle
``table_address[8:0]``                   out   code bits 9:1
``table_grant``                          in    the read is taken in this cycle (cycle c)
``table_data[31:0]``                     in    the word, valid in cycle c+3
``fifo_write``                           out   writes ``fifo_record`` at the end of this cycle
``fifo_record[47:0]``                    out
``fifo_ready``                           in    the FIFO can take every record that a new table request may bring
``table_invalid``                        out   pulse: an invalid entry was read
``table_parity_error``                   out   pulse: an entry failed its parity
``idle``                                 out   no frame in the group's pipeline and its order queue empty
``mismatch``                             out
======================================== ===== ======================================================================

``dtab``

======================================== ===== ======================================================================
Port                                     Dir   Function
======================================== ===== ======================================================================
``clk``, ``rst_n``                       in
``group_request[3:0]``                   in    from groups 4t to 4t+3
``group_address[35:0]``                  in    group k on bits 9k+8:9k
``group_grant[3:0]``                     out   round robin, in the same cycle as the request
``read_data[31:0]``                      out   to all four groups, valid in cycle c+3 for a grant in cycle c
``ctrl_request``                         in    level, held until ``ctrl_ack``
``ctrl_write``                           in
``ctrl_address[8:0]``                    in
``ctrl_write_data[31:0]``                in    the table sets the parity bits and clears bits 15:12 and 31:28
``ctrl_ack``                             out   one-cycle pulse when the access is done
``ctrl_read_data[31:0]``                 out   valid with ``ctrl_ack``
``idle``                                 out   no group read in flight
======================================== ===== ======================================================================

``hfifo``

======================================== ===== ======================================================================
Port                                     Dir   Function
======================================== ===== ======================================================================
``clk``, ``rst_n``, ``test_enable``      in
``write``, ``write_record[47:0]``        in    from the group
``write_ready``                          out   registered: at least 8 free places
``out_valid``                            out   a record leaves on ``out_record`` in this cycle, toward the crossbar queue
``out_record[47:0]``                     out   registered at the FIFO
``out_credit``                           in    one pulse for each record that the crossbar queue has freed
``mismatch``                             out
======================================== ===== ======================================================================

``xbar``

======================================== ===== ======================================================================
Port                                     Dir   Function
======================================== ===== ======================================================================
``clk``, ``rst_n``, ``test_enable``      in
``fifo_valid[7:0]``                      in    from each ``hfifo``
``fifo_record[383:0]``                   in    FIFO f on bits 48f+47:48f
``fifo_credit[7:0]``                     out   to each ``hfifo``
``link_mask[7:0]``                       in    ``LINK_MASK``
``time_tick``                            in    pulse in the cycle when the time count's low 14 bits are 0
``time_epoch[17:0]``                     in    time count bits 31:14, valid with ``time_tick``
``link_data[63:0]``                      out   to the ports, registered
``mismatch``                             out   queues and allocator
``framer_mismatch``                      out   framers
======================================== ===== ======================================================================

``framer`` (inside ``xbar``, one per link)

===================================== ===== ======================================================================
Port                                  Dir   Function
===================================== ===== ======================================================================
``clk``, ``rst_n``, ``test_enable``   in
``in_service``                        in    the link's registered ``LINK_MASK`` bit
``grant``                             in    a grant from the allocator, taken into the triplicated pending register
``grant_fifo[2:0]``                   in    the granted FIFO
``grant_count[1:0]``                  in    records in the packet, 1 to 3
``time_tick``, ``time_epoch[17:0]``   in    registered tick and the epoch held in the crossbar
``head_record[47:0]``                 in    head of the queue named by ``select_fifo``
``select_fifo[2:0]``                  out   the FIFO whose queue head the framer reads
``take``                              out   the head record is loaded into the framer's record register
``take_last``                         out   that record is the packet's last, so the link is free from the next cycle
``packet_end``                        out   the check byte is loaded into the port register, so ownership ends
``packet_fifo[2:0]``                  out   the FIFO whose ownership ends
``time_pending``                      out   a time packet waits, so the link takes no grant
``link_data[7:0]``                    out   the port register
``mismatch``                          out  
===================================== ===== ======================================================================

``timebase``

======================================== ===== ======================================================================
Port                                     Dir   Function
======================================== ===== ======================================================================
``clk``, ``rst_n``                       in
``time_count[31:0]``                     out   the count shown on ``time_gray`` in this cycle
``time_gray[13:0]``                      out   to the port, registered
``time_tick``, ``time_epoch[17:0]``      out
``mismatch``                             out
======================================== ===== ======================================================================

A table's control port is a level request held until ``ctrl_ack``. ``ctrl`` lowers ``ctrl_request`` in the cycle after ``ctrl_ack``, because the table starts the access again while the request stays high.

``ctrl`` holds the AXI4-Lite slave on ``clk_ctrl`` and the register file on ``clk_core``, which drives ``acq_run``, ``link_mask``, the counter clears and the tables' control ports, and reads the status, lock, counter, time and mismatch inputs. Its two halves exchange a four-phase request and acknowledge. Every register that launches into the other domain is cleared by its own domain's synchronized reset.

Data flow and rates
-------------------

A frame is 40 bits, so a busy line delivers one frame every 40 cycles. A group of four lines then offers 4/40 = 0.1 hits per cycle, and the block 32/40 = 0.8. Each decode table serves four groups and sees 0.4 reads per cycle. Each hit FIFO takes 0.1 writes per cycle and gives the same number of reads.

A hit packet is a header, one to three records of six bytes and a check byte. The link capacity for eight links is:

.. list-table::
   :header-rows: 1

   * - Packets
     - Link cycles per packet
     - Hits per cycle, eight links
   * - three records, one idle byte between packets
     - 20 + 1 = 21
     - 8 x 3 / 21 = 1.14
   * - one record, one idle byte between packets
     - 8 + 1 = 9
     - 8 x 1 / 9 = 0.89
   * - three records, back to back
     - 20
     - 8 x 3 / 20 = 1.20
   * - one record, back to back
     - 8
     - 8 x 1 / 8 = 1.00

Back-to-back full packets need a FIFO that is free when each link finishes. With eight FIFOs on eight links every FIFO is owned until its check byte leaves, and its next header follows two cycles later, so a saturated block carries 8 x 3/21 = 1.14 hits per cycle, which the unit run of the crossbar measured (1.143). That is still 43% above the offered 0.8.

Packets must grow under load for two reasons. One-record packets leave only 11% above the offered 0.8, before time packets and gaps in allocation. More important is the order rule, because a FIFO is owned from its grant until its check byte is on the port. With r records in a packet and L cycles from grant to header, one FIFO can send at most r records every L + 6r + 2 cycles (header, records, check byte, and the cycle in which the allocator sees it free again):

.. list-table::
   :header-rows: 1

   * - Records per packet
     - One FIFO, L = 2 (plan)
     - One FIFO, L = 5 (limit)
   * - 1
     - 1/10 = 0.100
     - 1/13 = 0.077
   * - 2
     - 2/16 = 0.125
     - 2/19 = 0.105
   * - 3
     - 3/22 = 0.136
     - 3/25 = 0.120

A group offers 0.1, so a FIFO sending one record at a time cannot keep pace. Its crossbar queue fills until each grant finds more than one record. In steady state r = 0.1 (L + 6r + 2), which gives r = (L + 2) / 4: one record per packet at L = 2 and 1.75 at L = 5, with full packets as the reserve for bursts. That is why the crossbar queue holds four records and a grant takes up to three of them. The allocator then makes 0.8 / r grants per cycle at full load, against its limit of one. Time packets take five bytes per link every 16,384 cycles, which is negligible.

The sustained workload run of the testbench measures the figure (``link_hits_per_cycle``, at least 0.8).

Pipeline and latency
--------------------

Cycles are numbered as in the unit ports. The stop bit is on the drain line in cycle -1 and in the input register of ``rx_line`` in cycle 0.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Unit
     - Step
   * - 0
     - ``rx_line``
     - stop bit in the input register, frame complete in the deserializer
   * - 1
     - ``rx_line``, ``grp``
     - stop and parity checked and ``frame_written`` raised, so the frame enters the skid buffer and its line number the group's order queue
   * - 2
     - ``grp``
     - head of the order queue selects the line, ``frame_pop``, request stage loaded
   * - 3
     - ``grp``, ``dtab``
     - table request and grant (cycle c), address registered beside the macro, ``time_count`` registered in the group
   * - 4
     - ``dtab``, ``grp``
     - address at the macro inputs, read edge of the macro at the end of the cycle, Gray decode and time extension in the group
   * - 5
     - ``dtab``
     - clock to DOUT, word captured directly below the DOUT pins
   * - 6
     - ``grp``
     - entry selected and checked, record parity completed and ``fifo_write`` raised, so the record enters the FIFO's input register

The record reaches the FIFO in cycle 6, six cycles after the stop bit is in the input register. The budget is eight, so up to two registers can still be added, for example on the table's read data to the far groups, if placement needs them. Under contention a frame waits in its skid buffer (cycle 2) or in the request stage (cycle 3), and nowhere else.

The bound on the time extension under table contention follows from the same steps. A frame is queued in cycle 1, popped in cycle 2 and requests the table in cycle 3. The round robin over four groups grants a request that stays high within three cycles, so the extension comes by cycle 6, which is cycle s + 7 when the stop bit is on the line in cycle s. After a grant in cycle c the request stage is empty in cycle c + 1, takes the next frame of the order queue in that cycle and requests again in cycle c + 2, so the group's next grant comes by cycle c + 5. Only a FIFO below eight free places holds a request back, which is why the rule applies while every FIFO has room. The order run of the testbench checks the bound with probes on aligned lines, where all four groups of a table contend.

From grant to link, the allocator decides in cycle g from registered state and registers the grant. For a link that is idle at the grant, the framer forms the header in cycle g+1 and the header byte is in the port register in cycle g+2, against a budget of five cycles. A link granted before its current packet ends sends the header directly after the check byte.

Order and ownership
-------------------

These rules keep a group's hits in the order of their stop bits. The allocation and ordering protocol of the crossbar is model-checked, and the findings are in the note on the protocol models.

- A group's order queue takes one line number for every frame written to its skid buffers, in the cycle of ``frame_written``. Stop bits captured in one cycle are queued lowest line first. A dropped frame takes no entry.
- The group serves its lines only in queue order and never reorders after that. Its records enter its own FIFO in that order.
- The allocator keeps round-robin pointers over FIFOs and over links. In each cycle it grants at most one FIFO that has records in its crossbar queue and no owner, to one free link in service that has no time packet pending.
- The order of the round robin is fixed. Both pointers reset to 0. The allocator takes the lowest-numbered eligible FIFO at or above the FIFO pointer, or the lowest-numbered eligible FIFO if there is none above it, and chooses the link from the link pointer in the same way. It grants when both exist, and then sets each pointer to the granted number plus one, modulo 8.
- A packet takes only records that are in the FIFO's crossbar queue at the grant, three at most. No other link can take them.
- The FIFO is owned until its packet's check byte is in the port register. A link is free again once the packet's last record has been taken, so its next packet can be granted early and its header follows the check byte directly.
- Every link in service gets one time packet at each time tick, the cycle in which the low 14 bits of the time count are 0. It is sent after the current packet and any packet already granted. A packet granted in the tick cycle or the cycle after it goes before the time packet, and from the second cycle after the tick the link gets no grant until the time header is on the port.

Backpressure and the longest skid wait
--------------------------------------

Backpressure goes upstream only. A FIFO lowers ``write_ready`` when fewer than eight places are free. A table request in cycle 3 writes in cycle 6, and the ready signal is registered once at the FIFO and once at the group, so at most six records can arrive after ``write_ready`` falls and two places remain spare. A stopped group leaves its frames in the skid buffers, and a receiver with a full skid buffer drops the next good frame and counts it as an overflow. Links never stall.

With one link in service the links carry at most 3/20 = 0.15 records per cycle against 0.8 offered. The FIFOs fill, every group waits on ``write_ready``, the skid buffers fill, and the receivers drop about (0.8 - 0.15) / 0.8 = 81% of the frames. The frames that are accepted must still be extended within the exact range of the time extension. The worst case for an accepted frame of group g, with D = ``SKID_DEPTH``, is built up as follows:

- At most 4D frames are ahead of it: the rest of the group's skid places and the request stage.
- The frame gets its table grant once those have been granted and ``write_ready`` shows eight free places again. Counted from its arrival, at most N = 4D + 8 records must leave the FIFO.
- Records leave the FIFO as the link takes them from the crossbar queue. With every FIFO busy, the round robin grants FIFO g at least once in every eight packets. A packet takes at most 21 link cycles (20 bytes and an idle byte), so FIFO g loses three records in every round of at most 8 x 21 = 168 cycles, the first round included.
- A time packet adds six cycles at most once in the wait. The credit path, the refill from the macro, the two ready registers and the table arbitration add less than 20 cycles.

The wait is therefore W <= 168 x ceil(N / 3) + 26 cycles:

.. list-table::
   :header-rows: 1

   * - ``SKID_DEPTH``
     - N
     - Rounds
     - W, cycles
   * - 1
     - 12
     - 4
     - 698
   * - 2
     - 16
     - 6
     - 1,034
   * - 3
     - 20
     - 7
     - 1,202

The typical wait is shorter. Group g is served at 0.15 / 8 = 0.019 records per cycle, one every 53 cycles, so eight frames ahead take about 430 cycles. Adding the pipeline ahead of the wait (cycles -1 to 3, and up to three cycles of table arbitration), we take 1,250 cycles as the block's own bound on the age that it adds to a hit, for every ``SKID_DEPTH`` from 1 to 3. That is 15% of 8,192 and 8% of 16,384 cycles. The one-link run of the testbench records the longest wait and compares it with W for the built depth.

The matrix keeps the rest of the range. Time extension is exact for an age of at most 16,383 cycles, so a hit's stop bit must be on its drain line less than 16,384 - 1,250 = 15,134 cycles (128.8 us) after ``time_gray`` showed its time. This is an interface condition of the chip, stated in the integration notes.

Time extension
--------------

The group decodes the 14-bit Gray time to binary t (binary bit 13 is Gray bit 13, and each lower binary bit is its Gray bit XOR the binary bit above) and extends it in the cycle of its table grant, against the time count n of that cycle. The result is the latest value not after n whose low 14 bits equal t:

  v = n - ((n - t) mod 2\ :sup:`14`)

In hardware the low 14 bits are t, and the bits above are n[18:14], less one when t is greater than n[13:0]. The record keeps v modulo 2\ :sup:`19`. The result is exact when the age n - v is at most 16,383 cycles, and the age is the matrix part plus the block part bounded above. A value past that range comes out one 14-bit wrap too late, with good parity, so the condition must hold by design rather than be detected.

Receivers
---------

The lock rule is stated in *Coyote-RDO interface* (Receiver and lock rule). It keeps frames taken at a wrong bit phase from leaving as hits. Two choices in it come from working the rule through back-to-back traffic.

- The stop bit is 0. With a stop bit of 1, the window one bit early starts on the previous frame's stop bit, and it passes both checks exactly when the frame's parity bit is 1. A search through back-to-back traffic reaches that phase before the true one, so about one line in eight locked one bit early and forwarded false hits. With a stop bit of 0 that window never starts, and the window one bit late always fails: its stop position holds the next start bit, or, after an idle gap, its parity is odd because it lost bit 1, which is 1 whenever the window opens there.
- The lock run is eight good frames. A window at any other wrong phase passes about one time in four with random payload, so a run of three lets about 5% of lines lock on a wrong phase at each start in back-to-back traffic. The rule's rates come from ``model/lock_rule_rates.py`` (4,000 lines of 80 random frames each, random start phase, seed 1):

  ============ ========== ====================== ======================= ========================
  Stop bit     Lock run   False records per line Lines with a false one  Frames lost per line
  ============ ========== ====================== ======================= ========================
  1            3          0.507                  14.1%                   16.3
  1            8          0.020                  0.37%                   20.6
  0            3          0.072                  4.6%                    13.5
  0            6          0.004                  0.15%                   16.4
  0            8          0.0003                 0.03%                   18.6
  ============ ========== ====================== ======================= ========================

The costs of the rule are then:

- A flipped bit among bits 1 to 39 of a frame in a locked stream costs that frame and no other. Parity or the stop bit fails, the frame is counted as an error, and the receiver looks for the next start bit at once. It unlocks only on a second bad frame in a row.
- A flipped start bit is not seen as an error. The receiver takes the next 1 as a start bit, and that window passes about one time in four, so it can leave one false record. The following windows fail, and two failures in a row unlock the receiver.
- A 1 on an idle line followed by 39 zeros is a good frame with every field 0, so a locked receiver forwards it as one false record.
- At an acquisition start after an idle line, no frame is lost. The zero count runs while acquisition is stopped, so a line idle for 40 cycles is locked when ``ACQ.RUN`` reaches the core domain.
- At an acquisition start in back-to-back traffic there is no run of 40 zeros. The search starts at a random phase and moves at least one bit on each failure. About 19 frames per busy line (760 cycles) are dropped and counted as unlocked, eight of them for the lock run.

Decode tables and drain
-----------------------

A table serves four groups at 0.4 reads per cycle at full load. Its round-robin arbiter grants one group read per cycle, in the cycle of the request, so a group waits three cycles at most. The control port reaches a table only while acquisition is stopped and ``STATUS.DRAINED`` is 1. Then no group reads, and a control access takes the first cycle without a group request and uses the same address and capture registers.

``DRAINED`` is the AND of a stopped acquisition and the ``idle`` outputs of every ``rx_line``, ``grp`` and ``dtab``. Records in the FIFOs and on the links do not hold it. When the FIFOs have room it rises within about 40 cycles of a stop, the time for a table to serve the 32 frames that its four groups can hold. A group held by a full FIFO keeps its frames, so with one link in service ``DRAINED`` can take up to the skid wait W.

A table word that is upset in the macro stays wrong until it is written again. Its entry parity fails on every read, so each affected hit gets the count 1023 and ``TABLE_STAT.PARITY`` counts it.

Upsets
------

Control state whose upset would cost more than a few frames is triplicated in ``tmr_register``, with one voter per copy. Each copy reloads its own voted value in every cycle that it is not written, so a single upset is scrubbed in one cycle, and a transient on one voter reaches one copy only.

.. list-table::
   :header-rows: 1

   * - Unit
     - Triplicated state
   * - ``ctrl``
     - configuration (``ACQ``, ``LINK_MASK``), the AXI slave's handshake and response state, both halves of the four-phase request and acknowledge
   * - ``timebase``
     - the 32-bit time count
   * - ``rx_line``
     - skid buffer pointers and occupancy
   * - ``grp``
     - line order queue entries, pointers and count
   * - ``hfifo``
     - read and write pointers, fill and credit counts, the read, record valid and credit return pulses
   * - ``xbar``
     - crossbar queue pointers and counts, the record arrival and credit pulses, allocator state (owners, busy links, round-robin pointers)
   * - ``framer``
     - packet state, byte counter, pending grant, pending time packet
   * - ``reset_sync``
     - three synchronizer chains, one voter each

The copies are kept through synthesis (``keep_hierarchy`` and ``keep``) and are never clock gated, because a gated copy would stop scrubbing. Every ``tmr_register`` has a mismatch flag. Each unit registers the OR of its flags, and ``MISMATCH0`` and ``MISMATCH1`` count them per unit. Every testbench run checks that these counters stay at zero, and the upset-injection test checks that each injection adds exactly one.

An upset elsewhere costs at most one hit or one frame, except in the table words and the lock state:

.. list-table::
   :header-rows: 1

   * - Upset in
     - Cost
   * - skid buffer payload, group stage registers before the record parity
     - one hit with a wrong field and good parity
   * - group stage valid flags
     - one hit lost, or one stale record written
   * - FIFO word, crossbar queue entry, framer record, link port register
     - one record with bad parity, or one packet with a bad check byte
   * - receiver deserializer, lock state, zero counter
     - the frame in progress, or a new lock (about 19 frames in back-to-back traffic)
   * - table word in the macro
     - the count 1023 for every read of that entry until the word is written again
   * - status counters
     - a wrong count

The credit loop between a hit FIFO and its crossbar queue holds its count partly in flight, as the read, record valid and credit pulses on their way between the units. Those pulses are counter state like the credit count itself, so each of them is a ``tmr_register`` too. With single registers, one upset on a pulse lost a credit (or a record) until the next core reset, and a FIFO that lost all four credits stopped. The upset-injection test flips one copy of each pulse register while the pulse is high and checks that every credit count is back at 4 once traffic has drained.

Clocks and resets
-----------------

``clk_ctrl`` comes from the chip's divider at half the core frequency, with its rising edges aligned to every other ``clk_core`` rising edge at our pins. The two clocks are synchronous, so paths between them are timed as ordinary paths, with one core period (8.51 ns) from a launch on one clock to the next capture on the other. The ``clk_ctrl`` tree is delayed at its root to match the ``clk_core`` insertion delay at the crossing registers, which keeps their hold margin.

The clock tree stage of release 1.1's record run, ports-3, whose every stage the release run clone-1 rebuilt byte for byte (``runs/clock_tree.tcl`` on the tree stage's database of ports-3, which hold-1 built; estimated wires) gives these mean arrivals at the registers from the clock pins:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow corner
     - Fast corner
   * - ``clk_core`` registers
     - 2.592 ns
     - 1.176 ns
   * - ``clk_ctrl`` registers
     - 2.565 ns
     - 1.107 ns
   * - table clock pins
     - 1.540 to 1.547 ns
     - 0.739 to 0.743 ns
   * - FIFO clock pins
     - 1.807 to 2.135 ns
     - 0.858 to 1.020 ns

The two register means differ by 27 ps (slow) and 69 ps (fast) on that tree. On release 1.2's final layout (release run clone-3), timed by sign-off with extracted wires, the kit's Liberty and the SDC's drivers on the clock pins, the ``clk_core`` mean is 2.867 ns (slow), 1.788 ns (typical) and 1.191 ns (fast), and the ``clk_ctrl`` mean 2.592, 1.627 and 1.107 ns, so ``clk_ctrl`` arrives 275 ps earlier at the slow corner (release 1.1's layout on the same Liberty: 2.848, 1.776 and 1.179 ns for ``clk_core``). Paths between the domains are timed with these arrivals and meet setup and hold in that run. The widest spread of the port registers around their clock's mean is 0.373 ns for ``clk_core`` and 0.006 ns for ``clk_ctrl`` (slow; sign-off's limit is 0.5 ns). The port budgets count from the register means of the database being timed (``at_mean_arrival`` in the SDC); the hand-off SDC carries the final layout's means as numbers.

Each domain has its own ``reset_sync`` of three chains, each with its own voter and no asynchronous clear, with five stages on ``clk_core`` and three on ``clk_ctrl``. The domain therefore enters and leaves reset only after a clock edge. The core synchronizer also votes at its third stage, and gives that vote (``rst_early_n``) to the AXI slave, two ``clk_core`` edges before the core domain enters reset.

Registers behind a synchronizer may use their clear pins, because the synchronized reset is a timed signal like data. Its release is timed by recovery and removal. Its assertion is timed through the clear arcs to the register outputs (``sta_preset_clear_arcs_enabled`` in the operating-mode SDC), so a change that a reset makes at a register read by the other domain or at an SRAM pin is timed as a path from the synchronizer. Inside a domain such a path can also end at a register that the same reset clears. That register is held from the edge at which the reset asserts until the reset ends, so it never captures the change, and the SDC makes those paths false. Registers without a reset stay timed. ``scripts/reset_arcs.tcl`` checks on the final layout that every register with a clear is cleared from its own domain's synchronizer through buffers and inverters only, and reports the worst slack of each crossing at each corner; on main's final layout (run reset-4) every crossing meets setup at the slow corner and hold at the fast one, the least being +0.227 ns of setup (the core reset into the FIFO macros) and +0.479 ns of hold (the control reset into the core registers) (*Reset assertion runs* in runs/). The tester holds both resets inactive in test, so the shift SDC leaves the clear arcs untimed.

The raw reset reaches only the first stages, over a path bounded to 4.0 ns (about half a core period) so that the three chains see a change close together. In scan test, ``test_mode`` takes each domain's reset straight from its pin.

The minimum reset length covers the synchronizer and the handshake between the domains. A chain may hold any value before the low level has passed its stages (after power-up, scan or an upset). Once a domain is in reset, the other domain needs two ``clk_ctrl`` cycles, one to register the in-reset flag and one to end a pending access. Counted in ``clk_ctrl`` cycles for both resets:

  3 stages + 2 cycles = 5 ``clk_ctrl`` cycles = 10 ``clk_core`` cycles = 10 x 8.51 ns = 85.1 ns

The core reset alone would need 5 ``clk_core`` + 2 ``clk_ctrl`` cycles = 9 ``clk_core`` cycles, but both resets use the one figure. The first edge after the falling input may resolve either way. A pulse of exactly 85.1 ns is still sampled low at four ``clk_ctrl`` edges at least, and the domain stays in reset for as many cycles, twice what the handshake needs. Both clocks must run during the reset.

What each reset does alone is stated in *Coyote-RDO interface* (Resets). Inside the block it works as follows:

- A core reset clears every core register, including the core half of the control handshake. The AXI slave sees the core's in-reset flag and the early vote on timed paths. It raises no ready output once the early vote has fallen, so the last access that it can accept is the one at the edge at which the core domain enters reset, and it ends an access in flight with SLVERR. The tables are SRAM and keep their contents. A table write that reached the macro before the reset stays written, even though its response is SLVERR.
- A control reset clears the AXI slave and its half of the handshake. The core half sees the control in-reset flag, completes an access that it has already taken, and drops its acknowledge. Acquisition goes on.
- No port accepts a transfer while the logic behind it is in reset. The receivers ignore the drain lines during a core reset, and the AXI slave holds ``ctrl_awready``, ``ctrl_wready`` and ``ctrl_arready`` low while either domain is in reset.

Clock gating
------------

Clock gates are instances of ``clock_gate`` on ``sg13g2_slgcp_1``, each enabled by the valid or write signal of the register group that it feeds:

- skid buffer entries (one gate per entry)
- group stage registers (request, lookup, body, record)
- FIFO input and output data registers
- crossbar queue entries and framer record registers
- line counters in ``rx_line`` and status counters in ``ctrl``

Triplicated registers, reset synchronizers and the time count are never gated, because they must scrub or count in every cycle. ``scan_en`` is the test enable of every gate, so every gate is open in shift. The clock tree places its own buffers below each gate to respect the fanout limit of 8.

Each gate hangs on the ``clk_core`` tree of the ungated registers among which its own registers sit, not on a tree of gates of its own. The tree stage takes the gates' clock pins off the port net, builds the ungated tree and every gated subtree in one run, and then hangs each gate, or a feed buffer shared by up to 8 nearby gates of like latency, on the register tree net whose arrival plus the gate's latency meets the mean arrival of the ungated registers below that net. A gated register and its ungated neighbours therefore share the tree down to the gate's tap, so paths between them carry the on-chip variation of the branch below the tap only, not of two trees from the port. Gates whose registers are on port paths aim at the mean of the whole tree instead, since the port budgets count from it. The tree and its figures are recorded in runs/ (*Clock tree of clk_core*).

Scan
----

The design has eight chains, ``scan_in[i]`` to ``scan_out[i]``, stitched after placement and balanced in length. Every one of the 10,572 flops of the synthesized netlist is a scan flop. The chains of release 1.2's release run (clone-3, restitched at its tree stage) hold 1,322 flops (chains 0 to 3) and 1,321 flops (chains 4 to 7), as in releases 1.0 and 1.1, and the 60 spare flops belong to none, so a load takes 1,322 shift cycles, 52.9 us at the 25 MHz shift clock. The 94 ``clk_ctrl`` flops form one segment at the start of chain 0. In shift both clock pins run from one tester clock at 40 ns.

- The approved list has no latch other than the clock gates, so chains have no lockup latches. A chain may change clock domain only once, at one link that is hold-fixed in shift mode.
- After the clock tree is built, each chain is stitched again in the same flops, leaf by leaf: the leaves of a chain follow the placement serpentine by their centres, and the flops of one leaf are taken nearest first. A link inside one leaf has no skew, so only the links between leaves can need hold buffers in shift.
- No chain ends on the first stage of a synchronizer. That stage can go metastable in operation, and as the last flop of a chain it would drive ``scan_out`` directly.
- Copies of triplicated registers are scanned like other flops and stay in their kept hierarchy.
- ``test_mode`` bypasses the reset synchronizers, so capture is not disturbed by the synchronizer stages.

Scan adds about 0.18 ns to every path (scan flop and scan wiring), which the timing budget keeps.

Floorplan
---------

The floorplan follows the data flow, from the drain lines on the top edge down to the links on the bottom edge. Over an SRAM only Metal5 (horizontal) is free for signals, so no signal can cross a macro vertically and the macros stay off the centre columns. The first trial placed the design on a 3,000 x 1,000 um die. The outline below is sized from that trial (run trial-skid1 in the run table):

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - Derivation
   * - outline
     - die 3,078 x 1,026 um (3:1)
     - 56% of the core for the cell area of the trial at ``SKID_DEPTH`` 1, with core margins of 21 sites (10.08 um) and 3 rows (11.34 um)
   * - macro area
     - 0.726 mm2
     - 8 x 596.48 x 118.78 + 2 x 416.64 x 191.34 = 566,799 + 159,440 = 726,239 um2
   * - FIFO stacks
     - FIFOs 0 to 3 at the left end and 4 to 7 at the right end, on the bottom edge, unrotated, pins down, FIFOs 3 and 4 on top
     - 4 x (118.78 + 60) = 715.1 um tall, with a 60 um channel below each FIFO for its controller and DOUT capture registers
   * - receiver band
     - along the whole top edge, about 200 um tall at ``SKID_DEPTH`` 1 by estimate (255 um at 2)
     - about 155 flops per line at 63.5 um2 and 35% more for logic, 32 lines at 56% over 2,980 um
   * - group band
     - below the receivers, between the stacks, about 100 um tall
     - about 145 flops per group at the same rates, over about 1,790 um
   * - tables
     - centred near x = 900 and 2,100 um, pins down, top edges 350 um below the top of the die
     - 60 um corridor at least to each stack for the top FIFO's nets, 85.1 um in this plan (691.68 - 606.56)
   * - crossbar, allocator, framers
     - bottom centre between the tables' columns, link pins under the framers
     - FIFO head records run along the bottom, registered at both ends
   * - ``ctrl``
     - AXI slave beside the control port in the top-left corner, register file at the top centre between the receiver and group bands
     - the register file has 1,007 status and 75 configuration nets to the other units, against 108 port pins (*Ctrl band* in runs/)
   * - ``timebase``
     - top centre, below the receiver band
     - ``time_gray`` pins at the centre of the top edge
   * - spare cells
     - 52 clusters of 16 cells and 4 tie cells over the logic area, and one of 8 cells and 2 tie cells in each FIFO channel's rows, placed at global placement and fixed
     - every cell and pin of the logic within 165 um of a cluster's centre, for at most 0.5 points of utilization (integration notes, Spare cells; *Runs towards release 1.2* in runs/)

At ``SKID_DEPTH`` 2 the band would need about 255 um against 257 um free above the stacks on the first trial's outline, and depth 3 about 60 um more. Depth 1 leaves margin above the stacks. Macros have a 5.04 um halo.

The flow fixes the macros, their halos and the pins, and leaves the units to timing- and routability-driven global placement, with no region for any unit; the fanout trees are planned between its two passes. The placed units therefore do not keep the planned bands. Where the cells lie on the placement checkpoint of release 1.1's record run (``make bands`` on the placement of hold-1, whose stages ports-3 reuses; the middle half of each unit's cell area, distances below the top of the die):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - From the top
     - Height
     - x
   * - ``rx_line`` (32)
     - 9,444
     - 135.8 to 328.6 um
     - 192.8 um
     - 917 to 1,975 um
   * - ``grp`` (8)
     - 6,326
     - 241.6 to 653.7 um
     - 412.0 um
     - 687 to 2,291 um
   * - ``dtab`` logic (2)
     - 350
     - 343.7 to 555.4 um
     - 211.7 um
     - 919 to 2,050 um
   * - ``hfifo`` logic (8)
     - 6,550
     - 434.4 to 835.1 um
     - 400.7 um
     - 631 to 2,443 um
   * - ``xbar``
     - 12,883
     - 593.2 to 816.2 um
     - 223.0 um
     - 1,231 to 1,785 um
   * - ``ctrl``
     - 2,789
     - 166.0 to 298.4 um
     - 132.3 um
     - 1,102 to 1,468 um
   * - ``timebase``
     - 613
     - 298.4 to 411.8 um
     - 113.4 um
     - 1,514 to 1,581 um

The order from the top down follows the plan (receivers, groups, tables, FIFO logic, crossbar), but the bands overlap and gather towards the centre. The receivers' middle half starts 136 um below the top edge, not at it (release 1.0's placement: 140 um). The ``ctrl`` band above is that of its register file, which holds 89% of the unit's cell area. The AXI slave with its 94 ``clk_ctrl`` registers lies beside the control port. That placement is at 56.1% utilization with setup met at the slow corner (+0.997 ns, estimated wires; release 1.0's: +0.338 ns), so the plan's bands were not enforced. A region that held ``ctrl`` right of the left stack and below table 0, where the first plan put it, made the design's wires 12% longer and was left out (*Ctrl band* in runs/).

The pin sides are:

- top edge: ``drain[i]`` over receiver i at x = 3,000 (i + 0.5) / 32 um, in line order, and ``time_gray[13:0]`` at the centre between lines 15 and 16, 4.8 um apart
- bottom edge: ``link_data`` in link order under the framers, 100 um from link to link and 4.8 um from bit to bit
- left edge above the left stack, from the top down: clocks, resets, the control port, ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` (130 pins at 1.68 um)

The outline is frozen from the trial placement. With A\ :sub:`cells` the measured cell area and utilization counting cells and macros over the core:

  A\ :sub:`core` = (A\ :sub:`cells` + 726,239 um2) / 0.56 = (3H - 2 x 10.08 um)(H - 2 x 11.34 um), with the die 3H x H

The die is rounded up to whole rows (3.78 um) and sites (0.48 um). With the cell area of trial-skid1 (991,239 um2) the core is (991,239 + 726,239) / 0.56 = 3,066,925 um2, and (3H - 20.16)(H - 22.68) = 3,066,925 um2 gives a die height H of 1,025.8 um, so the die is 3,078 x 1,026 um (3,158,028 um2). The die is frozen there, and the sign-off command holds it by its die-area goal of at most 3,158,100 um2. ``SKID_DEPTH`` was chosen in the same step to come nearest 31,000 placed cells. No depth comes near it: the trial placed 45,614 cells at depth 1 and 53,392 at depth 2, because the RTL of the trial mapped to 38,269 cells at depth 1 against the plan's estimate of 27,700. Depth 1 was therefore chosen. It leaves one frame of burst tolerance per line, which is enough for the sustained load of one frame per line every 40 cycles, and the longest skid wait derived above is shortest at depth 1.

Planned size
^^^^^^^^^^^^

The plan estimated 27,700 cells at synthesis, about 11,000 of them scan flops, and 20% or more of growth to placement. The requirement's "about 31,000 placed cells" is that estimate. The design maps to 38,853 cells with 10,572 flops at ``SKID_DEPTH`` 1 (synthesis of run layout-8, which layout-10 reuses):

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
     - Flops
     - Cells in triplicated registers
   * - ``rx_line``
     - 32
     - 9,476
     - 3,968
     - 736
   * - ``grp``
     - 8
     - 6,334
     - 1,087
     - 1,728
   * - ``dtab``
     - 2
     - 324
     - 150
     - 0
   * - ``hfifo``
     - 8
     - 6,404
     - 1,519
     - 4,752
   * - ``xbar`` with the framers
     - 1
     - 12,870
     - 3,183
     - 4,640
   * - ``ctrl``
     - 1
     - 2,789
     - 535
     - 401
   * - ``timebase``
     - 1
     - 615
     - 112
     - 496
   * - ``reset_sync``
     - 2
     - 40
     - 18
     - 40
   * - top
     - 1
     - 1
     - 0
     - 0
   * - total
     -
     - 38,853
     - 10,572
     - 12,793

The table counts the three-stage core synchronizer of releases up to 1.2. With five core stages the two ``reset_sync`` instances hold 24 flops in 52 cells, and the synthesis of run reset-2 maps 38,886 cells with 10,578 flops (``ctrl`` 2,810 cells). The flop count is near the plan's. The other cells are not, for these reasons:

- Triplication. The triplicated registers (658 bits) and the two reset synchronizers take 1,992 flops and 12,793 cells in their kept modules, with a voter, a scrub path and a mismatch term for every copy. As single registers the 658 bits would need 658 flops and their enable logic.
- Status counters. The ``LINE_STAT`` counters of the 32 lines (24 bits each), the ``TABLE_STAT`` and the ``MISMATCH`` counters hold 864 flops, each bit with its share of a saturating incrementer and clear logic.
- Scan. Every flop is a scan flop, which adds area (19% at the scan stage) but no cells.

After synthesis the flow adds cells at every stage. The counts of release 1.2's release run (``make stage-counts`` on the build of clone-3, macros and fill left out, the spare cells apart) and of release 1.1's (ports-3):

::

   stage         cells    added     area_um2    flops    release 1.1: cells    added     area_um2
   floorplan     39003                794542    10572                 39003                794542
   scan          39003        0       947997    10572                 39003        0       947997
   gpl           44575     5572       991118    10572                 44588     5585       991209
   place         44575        0       991118    10572                 44589        1       991232
   stitch        44795      220       992849    10572                 44808      219       992939
   cts           48398     3603      1063217    10572                 48412     3604      1063260
   grt           48861      463      1069113    10572                 48874      462      1069184
   route         48891       30      1069277    10572                 48898       24      1069315
   eco           50077     1186      1086630    10572                 50122     1224      1087203
   eco2          50200      123      1088391    10572                 50242      120      1088909
   eco3          50220       20      1088651    10572                 50252       10      1089066
   eco4          50221        1      1088667    10572                 50252        0      1089066
   ports         50221        0      1089139    10572                 50252        0      1089085
   final         50221        0      1089139    10572                 50252        0      1089085

The 1,068 spare cells (13,782 um2, 60 of them flops) come in at global placement and stay to the end, so the final layout holds 51,289 cells.

Global placement builds the nets over the kit's fanout limit of 8 (scan enable, the resets, the clock gates' enables, and wide logic nets) as planned trees, which is where its cells come from. The growth after placement is the clock tree, the hold buffers and the ECO rounds (see Utilization). The port paths stage resizes cells and adds none.

The locked ceiling of 62,000 cells holds the design with its growth.

Utilization
^^^^^^^^^^^

Utilization is the area of the standard cells and the macros over the core area. The 56% target is set for die cost, so it is judged where it sets the die: on the placed design, that is the cells after global and detailed placement and the repair of those stages, before the clock tree. The outline above is sized from exactly that figure, and the own floorplan check judges it on the placement checkpoint.

The clock tree, the hold repair, the setup repair after the tree, the ECO rounds and the antenna diodes add cells after placement. They do not move the die, so the final layout's utilization is reported beside the judged figure, with its growth broken down by class (see the utilization record in runs/), and is not held to 56%. On release 1.2 (release run clone-3, with the figures of the record run spare-3) the placed design is at 56.5% and the final layout at 59.7%, 3.20 points of growth: the clock tree 2.12, hold buffers 0.63, ECO 0.26, and the rest 0.19. The spare cells take 0.45 points of the placed figure (release 1.1: 56.1% and 59.3%, 3.19 points; release 1.0: 60.4%, 4.28 points; *Recovery runs towards release 1.1* in runs/).

Power grid
----------

The grid has Metal1 followpin rails (0.44 um) on every row and TopMetal1 straps across the whole die height, 5.0 um wide, VDD to VDD every 75.6 um with VSS between. The TopMetal1 straps are the block's supply pins. Over each SRAM, Metal5 straps (2.0 um wide, 40 um apart, horizontal) cross its Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and are tied up to TopMetal1. Both SRAM supplies are on the block's VDD. TopMetal2 stays empty for the chip.

The IR budget at this level is 3% per rail, 36 mV at the 1.2 V of the typical corner at which the drop is analysed. The block is fed only where the chip's TopMetal2 straps cross our TopMetal1 pins, at the pitch assumed in the integration notes. In a hierarchy the IR-drop limit is divided between the levels, because their drops add. Our 3% is measured from those crossings, and the chip must keep its own drop down to them within the rest of its budget.

The rails are not the limit. A Metal1 rail has 0.135 / 0.44 = 0.31 ohm/um, and a VDD point is at most 37.8 um from a strap, so a 75.6 um segment (23 ohm, drop I R / 8 when fed from both ends) would need more than 1 mA to use a tenth of the budget, far more than its cells draw. The drop will come from the via stacks and the SRAM feeds. On the final layout of release 1.2 (release run clone-3), with the workload's activity (57.98 mW at the typical corner on the kit's Liberty), sign-off measured 0.94 mV (0.079%) on VDD and 0.46 mV (0.038%) on VSS (release 1.1, on the platform's Liberty: 57.6 mW, 1.51 and 0.51 mV; release 1.0: 63.6 mW, 1.73 and 0.57 mV).

Timing budget
-------------

The slow corner is 1.08 V and 125 C, and hold is also checked at the fast corner. Setup uncertainty is 250 ps and hold uncertainty 50 ps, with 5% OCV on cells and nets.

The SRAM reads bind. Clock to DOUT at the slow corner is 5.32 ns for the FIFO macro and 6.45 ns for the table macro (the kit's Liberty, at a moderate load and input slew). By hand:

.. list-table::
   :header-rows: 1

   * - ns
     - FIFO read
     - Table read
   * - period
     - 8.51
     - 8.51
   * - clock to DOUT
     - -5.32
     - -6.45
   * - 5% late derate on it
     - -0.27
     - -0.32
   * - setup uncertainty
     - -0.25
     - -0.25
   * - 5% of the period for skew and derate on the clock paths
     - -0.43
     - -0.43
   * - left for the wire and the capture flop's setup
     - 2.25
     - 1.06

The table leaves about 1.1 ns, so each DOUT pin goes straight to a capture register directly below it, with no logic in between. Entry selection and parity checks come a cycle later.

Each macro type's clock pin is clocked early by its own amount, which the read path gains. The macro inputs pay for it in setup, but their paths start at registers beside the macro and have more than 5 ns to spare. They gain in hold, which matters because the kit's models ask up to about 1.4 ns of hold at the slow corner (address, at the slowest input slew). The limit on the early amount is hold at the capture registers, since the shortest clock to DOUT at the fast corner is 2.3 ns for the table and 1.9 ns for the FIFO. The flow sets 1.0 ns for the tables and 0.5 ns for the FIFOs (``table_clock_advance`` and ``fifo_clock_advance`` in the flow settings), and the tree builder drives each macro's clock pin from the tree net that arrives nearest that amount ahead of the registers' mean. On the tree of release 1.1's record run (its tree stage, hold-1's, by ``runs/clock_tree.tcl``), the table clock pins arrive 1.045 to 1.052 ns, and the FIFO clock pins 0.457 to 0.785 ns, ahead of the ``clk_core`` registers' mean arrival of 2.592 ns at the slow corner (release 1.0's tree: 1.07 and 1.09 ns, and 0.42 to 0.61 ns, against 2.546 ns). The fast-corner SRAM models are characterized at -55 C and stand in for -40 C.

The port budgets count from the mean clock arrival at our registers:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside
     - Inside, after uncertainty
     - Register
   * - ``drain``
     - ``clk_core``
     - 3.0 ns in
     - 5.26 ns
     - ``rx_line`` input register, under the pin
   * - ``time_gray``
     - ``clk_core``
     - 3.0 ns out
     - 5.26 ns
     - ``timebase`` port register
   * - ``link_data``
     - ``clk_core``
     - 3.4 ns out
     - 4.86 ns
     - framer port register
   * - ``ctrl_*``
     - ``clk_ctrl``
     - 8.5 ns in and out
     - 8.27 ns
     - AXI slave registers in ``ctrl``, beside the pins
   * - ``scan_in``, ``scan_en``, ``scan_out``
     - ``clk_core``
     - 25% of the period
     - 6.13 ns
     - first and last flops of the chains

Any path longer than about 1,000 um is registered at both ends. These are the FIFO head records to the crossbar, the table read data to the far groups, the group writes to the FIFOs and ``write_ready`` back, the configuration from ``ctrl``, the time count to the groups, and the line counters to ``ctrl``. Long paths are fixed in the RTL until the placed slack at the slow corner, with scan, clock gates, OCV and uncertainty, is within about 5% of the period (0.43 ns).
