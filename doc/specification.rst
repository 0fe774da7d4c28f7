Coyote-RDO specification
========================

Coyote-RDO is the digital readout periphery of a hybrid photon-counting pixel chip on IHP SG13G2. It receives hits from the 128x128 matrix on 32 serial drain lines, decodes each frame, looks its count up in a decode table, buffers the hit as a 48-bit record and sends it in packets on eight 8-bit links. The block is one flat level, ``coyote_rdo``, clocked at 117.5 MHz. The behaviour at the ports and registers is in the interface note. This note gives the units, how they are pipelined and connected, and the floorplan and clocking.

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

================================ ===== ======================================================================
Port                             Dir   Function
================================ ===== ======================================================================
``clk``, ``rst_n``               in    core clock and reset
``test_enable``                  in    ``scan_en``
``acq_run``                      in    ``ACQ.RUN``
``drain_bit``                    in    the line, straight from the port; registered here first
``frame_written``                out   one-cycle pulse in cycle 1, when a frame is written to the skid buffer
``frame_valid``                  out   the skid buffer holds a frame
``frame_payload[36:0]``          out   the oldest frame: sub-column 36:35, row 34:28, Gray time 27:14, fine 13:10, code 9:0
``frame_pop``                    in    removes the oldest frame at the end of this cycle
``locked``                       out   lock state
``overflow_count[7:0]``          out   LINE_STAT.OVERFLOW
``error_count[7:0]``             out   LINE_STAT.ERROR
``unlocked_count[7:0]``          out   LINE_STAT.UNLOCKED
``count_clear``                  in    clears the three counters
``idle``                         out   the skid buffer is empty
``mismatch``                     out   registered OR of the unit's mismatch flags
================================ ===== ======================================================================

``grp #(GROUP)``

================================ ===== ======================================================================
Port                             Dir   Function
================================ ===== ======================================================================
``clk``, ``rst_n``, ``test_enable`` in
``frame_written[3:0]``           in    from its lines 4g to 4g+3
``frame_valid[3:0]``             in
``frame_payload[147:0]``         in    line k of the group on bits 37k+36:37k
``frame_pop[3:0]``               out
``time_count[18:0]``             in    time count from ``timebase``
``table_request``                out   a table read is wanted in this cycle
``table_address[8:0]``           out   code bits 9:1
``table_grant``                  in    the read is taken in this cycle (cycle c)
``table_data[31:0]``             in    the word, valid in cycle c+3
``fifo_write``                   out   writes ``fifo_record`` at the end of this cycle
``fifo_record[47:0]``            out
``fifo_ready``                   in    the FIFO can take every record that a new table request may bring
``table_invalid``                out   pulse: an invalid entry was read
``table_parity_error``           out   pulse: an entry failed its parity
``idle``                         out   no frame in the group's pipeline and its order queue empty
``mismatch``                     out
================================ ===== ======================================================================

``dtab``

================================ ===== ======================================================================
Port                             Dir   Function
================================ ===== ======================================================================
``clk``, ``rst_n``               in
``group_request[3:0]``           in    from groups 4t to 4t+3
``group_address[35:0]``          in    group k on bits 9k+8:9k
``group_grant[3:0]``             out   round robin, in the same cycle as the request
``read_data[31:0]``              out   to all four groups, valid in cycle c+3 for a grant in cycle c
``ctrl_request``                 in    level, held until ``ctrl_ack``
``ctrl_write``                   in
``ctrl_address[8:0]``            in
``ctrl_write_data[31:0]``        in    the table sets the parity bits and clears bits 15:12 and 31:28
``ctrl_ack``                     out   one-cycle pulse when the access is done
``ctrl_read_data[31:0]``         out   valid with ``ctrl_ack``
``idle``                         out   no group read in flight
================================ ===== ======================================================================

``hfifo``

================================ ===== ======================================================================
Port                             Dir   Function
================================ ===== ======================================================================
``clk``, ``rst_n``, ``test_enable`` in
``write``, ``write_record[47:0]`` in   from the group
``write_ready``                  out   registered: at least 8 free places
``out_valid``                    out   a record leaves on ``out_record`` in this cycle, toward the crossbar queue
``out_record[47:0]``             out   registered at the FIFO
``out_credit``                   in    one pulse for each record that the crossbar queue has freed
``mismatch``                     out
================================ ===== ======================================================================

``xbar``

================================ ===== ======================================================================
Port                             Dir   Function
================================ ===== ======================================================================
``clk``, ``rst_n``, ``test_enable`` in
``fifo_valid[7:0]``              in    from each ``hfifo``
``fifo_record[383:0]``           in    FIFO f on bits 48f+47:48f
``fifo_credit[7:0]``             out   to each ``hfifo``
``link_mask[7:0]``               in    ``LINK_MASK``
``time_tick``                    in    pulse in the cycle when the time count's low 14 bits are 0
``time_epoch[17:0]``             in    time count bits 31:14, valid with ``time_tick``
``link_data[63:0]``              out   to the ports, registered
``mismatch``                     out   queues and allocator
``framer_mismatch``              out   framers
================================ ===== ======================================================================

``timebase``

================================ ===== ======================================================================
Port                             Dir   Function
================================ ===== ======================================================================
``clk``, ``rst_n``               in
``time_count[31:0]``             out   the count shown on ``time_gray`` in this cycle
``time_gray[13:0]``              out   to the port, registered
``time_tick``, ``time_epoch[17:0]`` out
``mismatch``                     out
================================ ===== ======================================================================

``ctrl`` holds the AXI4-Lite slave on ``clk_ctrl`` and the register file on ``clk_core``, which drives ``acq_run``, ``link_mask``, the counter clears and the tables' control ports, and reads the status, lock, counter, time and mismatch inputs. Its two halves exchange a four-phase request and acknowledge. Every register that launches into the other domain is cleared by its own domain's synchronized reset.
