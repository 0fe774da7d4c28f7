Coyote-RDO integration notes
============================

Coyote-RDO is handed to the chip top as one hard block, ``coyote_rdo``, on IHP SG13G2. It sits between the end-of-column circuits of the matrix above it and the link serializers below it, and it is the chip's whole digital periphery. The ports and registers are specified in *Coyote-RDO interface*, and the design in *Coyote-RDO specification*. These notes give what the chip top receives and what it must provide.

Views
-----

Every view is written by ``make views`` from the final layout of a build, into ``views`` in the build folder, and read back as the chip top reads it. A build that has a final layout is used as it stands, and only one without it is laid out first, so ``make gds`` must come first after a change to the flow or the RTL. Each timing view is written in an OpenROAD session of its own, with only its corner loaded and the final parasitics of that corner, and without the SDC's driving cells, so that no port arc carries our assumed driver. Until sign-off passes, the views come from the best routed database, and the README says that the block is not signed off.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - final layout of the block, with fill
   * - LEF abstract
     - outline, signal pins, TopMetal1 supply pins, and obstructions on Metal1 to Metal5 and TopMetal1, with TopMetal2 free
   * - Liberty
     - timing model of the block in the ``func`` mode at the slow, typical and fast corners
   * - netlist
     - final Verilog netlist with scan, for the chip's simulation and equivalence
   * - SPEF
     - parasitics of the routed block, ``max`` for the slow corner, ``nom`` for the typical and ``min`` for the fast
   * - SDC
     - the block's constraints for the ``func`` and ``shift`` modes, complete in themselves, for timing the block from its netlist and SPEF
   * - pin order
     - every pin with its direction, edge, layer and position (``coyote_rdo_pins.csv``)
   * - cell-list script
     - builds the approved cell list from the installed kit, for the chip's own check and for any cell that the chip adds around the block
   * - port table
     - the model's port arcs against the port budgets (see Port timing)

The committed SDC sets each port budget against the register nearest the mean clock arrival, which a script of our sign-off installation finds while the SDC is read. The hand-off SDC is written by ``write_sdc`` in a session that reads the committed SDC on the final layout after the parasitics of the slow and fast corners, so the reference registers are those of the final timing at both corners, named as pins. Read before the parasitics, the choice falls on other registers, and the ``func`` hold WNS at the fast corner moves from 0.041 to 0.100 ns on layout-7.

The Liberty model lists VDD and VSS as inputs without load, because its writer has no supply pins. The chip can leave them open in timing.

Read-back
~~~~~~~~~

``make views`` ends by reading each view back, and fails if one does not read. ``make views-read VIEWS=folder`` repeats the reading on another set of views.

.. list-table::
   :header-rows: 1

   * - Views read
     - Tool
     - Passes when
   * - LEF and slow Liberty
     - OpenROAD
     - a test top that wires every pin of ``coyote_rdo`` to a port of its own links without a warning, the block is placed as a macro in a die 200 um larger on every side, every signal pin lies on the outline at its place in the pin order file, the Liberty has the same pins, and the abstract leaves TopMetal2 free
   * - netlist, SPEF and SDC, each mode
     - OpenSTA
     - with the slow and fast corners loaded, the SDC holds no ``source`` line and no path under ``/opt`` and reads without a warning, every driver with a load is annotated, no endpoint is unconstrained, and the setup and hold WNS at each corner are within 1 ps of those of the committed SDC, read in a session of its own on the same netlist and parasitics
   * - GDS
     - KLayout
     - ``coyote_rdo`` is the only top cell, its boundary matches the LEF size, and every pin has a label on its own layer inside one of its shapes

The views of release 1.2, from the final layout of its release run clone-3 (``make views`` in its clone, written in 161 s and read back in 94 s), read back as follows.

.. list-table::
   :header-rows: 1

   * - Views read
     - Result
   * - LEF and slow Liberty
     - placed at (200.16, 200.34) um in a 3,478 x 1,426 um die, 240 signal pins on the outline at the pin order file's places and as in the slow Liberty, supply pins VDD and VSS
   * - ``func`` SDC
     - setup WNS 0.3888 ns (slow) and 3.7233 ns (fast), hold WNS 0.1876 ns (slow) and 0.0747 ns (fast), at most 0.36 ps from the committed SDC
   * - ``shift`` SDC
     - setup WNS 6.0870 ns (slow) and 8.4866 ns (fast), hold WNS 0.1876 ns (slow) and 0.0747 ns (fast), at most 0.36 ps from the committed SDC
   * - GDS
     - top cell ``coyote_rdo``, 3,078 x 1,026 um as in the LEF, a label on each of the 242 pins

Release 1.1's views (clone-1) read back setup WNS 0.157 ns and hold WNS 0.057 ns in the ``func`` mode, and release 1.0's (layout-10) 0.455 and 0.083 ns.

The differences from the committed SDC come from the reference register of ``clk_core``. OpenROAD, which writes the SDC, and OpenSTA rank two registers of nearly the same arrival apart.

Read-back and sign-off figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The read-back of release 1.0 gives setup WNS 0.455 ns (slow) and hold WNS 0.083 ns (fast), where its sign-off gave +0.634 and +0.101 ns. The parasitics are not the cause. On the final layout of run recover-4 the read-back gave the same slack with the flow's SPEFs and with sign-off's own extraction, and with both corners loaded in one session or each alone; it matched sign-off within 0.4 ps once the standard cells and the FIFO SRAM were read from the Liberty that sign-off uses (*Recovery runs towards release 1.1* in runs/). Sign-off then timed the standard cells with the copy in OpenROAD-flow-scripts' IHP platform (revision 0.1.3), while the flow, the Liberty models of the block and the read-back use the kit's own Liberty (revision 0.1.4), which is about 1.5% slower a cell.

For release 1.1 (release run clone-1) the read-back gave setup WNS 0.157 ns (slow) and hold WNS 0.057 ns (fast), and sign-off on the platform's Liberty +0.296 and +0.088 ns. From release 1.2 on, sign-off times the cells and both SRAM types with the kit's own Liberty (``runs/kit_library.rst``), so the two agree: on release 1.2 (clone-3) sign-off gives setup +0.3888 ns (slow) and hold +0.0733 ns (fast), and the read-back 0.3888 and 0.0747 ns, 1.4 ps apart. The SPEFs handed off are the flow's, sign-off's own extraction is its own, and the small difference in hold comes from the two.

Pins and sides
--------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in order
     - Layer
   * - top
     - ``drain[0]`` to ``drain[31]`` left to right at x = 3,078 (i + 0.5) / 32 um on the 0.48 um track (48.00 to 3,029.76 um), and ``time_gray[0]`` to ``time_gray[13]`` left to right at the centre between lines 15 and 16, 4.8 um apart (1,507.68 to 1,570.08 um)
     - Metal2
   * - bottom
     - ``link_data[7:0]`` (link 0) to ``link_data[63:56]`` (link 7) left to right at the centre, 100 um from link to link, 4.8 um from bit to bit (1,172.16 to 1,905.60 um)
     - Metal2
   * - left
     - from the top down above the left FIFO stack: ``clk_core`` (y = 1,004.64 um), ``clk_ctrl``, the resets, the control port, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` (lowest, y = 787.92 um), 1.68 um apart
     - Metal3
   * - right
     - none
     -

The positions are those of the frozen outline, 3,078 x 1,026 um, read from the placement checkpoint of run layout-8, which layout-10 reuses unchanged (pin centres, signal pins 0.2 x 0.8 um at the die edge). The pin order file of ``make views`` gives every pin's side and place. The supply pins are the TopMetal1 straps across the whole die height (see Supply).

Supply
------

VDD and VSS are TopMetal1 straps across the whole height of the block, 5.0 um wide, with VDD every 75.6 um and VSS between. They are the block's only supply pins. Both SRAM supplies (``VDD!`` and ``VDDARRAY!``) are on VDD inside the block. TopMetal2 over the block is left to the chip.

We assume that the chip's TopMetal2 straps cross the block horizontally, one VDD and one VSS strap in every 150 um of height, with vias at every crossing of a TopMetal1 pin of the same net. Counted from the block's lower edge, the VDD straps are taken at 37.5 um plus multiples of 150 um and the VSS straps at 112.5 um plus multiples of 150 um. ``make power-sources`` writes these crossings from the power grid into the sign-off configuration (280 VDD and 287 VSS points). Our IR analysis feeds each net only at those crossings, six or seven rows of crossings on each of the 40 straps of a net. A chip grid with a coarser pitch, or without vias at some crossings, needs our analysis repeated with its own pitch.

Our limit is 3% per rail (36 mV at 1.2 V), measured from the crossings. In a hierarchy the IR-drop limit is divided between the levels, because their drops add, so the chip must hold its own drop from the pads to the crossings within the rest of its budget. On the sustained workload the block draws 57.98 mW at the typical corner (15.31 mW of it in the clock network and 8.57 mW in the SRAMs), and its own drop from the crossings is 0.94 mV (0.079%) on VDD and 0.46 mV (0.038%) on VSS, by the sign-off of release 1.2's release run, clone-3, on the kit's Liberty (release 1.1's layout on the same Liberty: 58.03 mW; release 1.1 on the platform's Liberty: 57.6 mW, 1.51 and 0.51 mV; release 1.0: 63.6 mW, 20.1 mW in the clock network, 1.73 and 0.57 mV).

Clocks and resets
-----------------

- ``clk_core`` runs at 117.5 MHz (8.51 ns).
- ``clk_ctrl`` comes from the chip's divider of ``clk_core`` at 58.75 MHz. Its rising edges must coincide at our pins with every other ``clk_core`` rising edge. In the chip's constraints it is a generated clock, divided by 2 from the ``clk_core`` source, and at our boundary it must have the phase that our SDC gives it (both clocks with their rising edges at 0).
- The two clock pins must be balanced as one skew group. Our crossing paths are timed with both clocks ideal at our pins, so skew between the pins comes out of their margin. It must stay within 50 ps (the hold uncertainty of our constraints), or the chip must time the crossings flat with its own clock arrivals.
- Both clocks must run during a reset, because the reset synchronizers have no asynchronous clear. Outputs are undefined until both resets have been applied with both clocks running, so the chip must not use the links, ``time_gray`` or the control port before that.
- ``rst_core_n`` and ``rst_ctrl_n`` may fall and rise at any time relative to the clocks. Each must stay low for at least 10 ``clk_core`` cycles (85.1 ns). The order of release is free.
- After the later reset rises, the control port accepts an access within six ``clk_ctrl`` cycles.
- ``test_mode`` and ``scan_en`` must be 0 in operation.

Port timing
-----------

The budgets count from the mean clock arrival at our registers, at the slow corner. The chip's side of each port must fit in the outside share.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside share
     - Driver and load assumed
   * - ``drain``
     - ``clk_core``
     - 3.0 ns of 8.51 ns to our pins, and no change before the clock edge
     - driven like ``sg13g2_buf_2``
   * - ``time_gray``
     - ``clk_core``
     - 3.0 ns from our pins to the matrix's registers
     - 20 fF
   * - ``link_data``
     - ``clk_core``
     - 3.4 ns from our pins to the serializers' registers
     - 20 fF
   * - ``ctrl_*`` inputs
     - ``clk_ctrl``
     - 8.5 ns of 17.02 ns from the bridge's registers to our pins
     - driven like ``sg13g2_buf_4``
   * - ``ctrl_*`` outputs
     - ``clk_ctrl``
     - 8.5 ns of 17.02 ns from our pins to the bridge's registers
     - 15 fF
   * - ``scan_in``, ``scan_en``, ``scan_out``
     - ``clk_core``
     - 25% of the period
     - ``sg13g2_buf_4``, 15 fF
   * - ``clk_core``, ``clk_ctrl``
     -
     -
     - driven like ``sg13g2_buf_8``

The control bridge crosses the die, so it gets half of the ``clk_ctrl`` period in each direction. The AXI4-Lite slave has 13-bit byte addresses and 32-bit data, no AxPROT, and ignores ``ctrl_wstrb``.

Model against the budgets
~~~~~~~~~~~~~~~~~~~~~~~~~

The Liberty model's arcs count from our clock pins, with an ideal clock edge and ideal input slews, and without the derates and clock uncertainty of our SDC. To set them against the budgets, we add the mean register arrival from the clock pin, measured in the session that writes the model. For an input, the time left to the chip is the period less the setup arc and the mean arrival. For an output, it is the period plus the mean arrival less the clock-to-output arc at the load of the table above. The spare is what the chip has beyond its outside share, and its own uncertainty and derates come out of it.

The figures below are the worst pin of each interface in the views of release 1.2 (release run clone-3), in ns, as ``make views`` writes them to the port table. The fast corner has the standard cells at 1.32 V and -40 C, and the SRAMs at the kit's -55 C view, because the kit has no -40 C view of them.

.. list-table::
   :header-rows: 1

   * - Ports
     - Arc
     - Slow
     - Typical
     - Fast
     - Outside share
     - Spare (slow)
   * - ``drain``
     - setup
     - -1.624
     - -1.059
     - -0.706
     - 3.0
     - 4.418
   * - ``ctrl_*`` inputs
     - setup
     - -0.230
     - -0.164
     - -0.156
     - 8.5
     - 6.207
   * - ``time_gray``
     - clock to output
     - 3.076
     - 1.949
     - 1.319
     - 3.0
     - 5.150
   * - ``link_data``
     - clock to output
     - 3.683
     - 2.287
     - 1.506
     - 3.4
     - 4.143
   * - ``ctrl_*`` outputs
     - clock to output
     - 4.844
     - 3.026
     - 2.016
     - 8.5
     - 6.219

The time left to the chip at each corner, against release 1.0's (layout-10's views; its typical and fast figures are worked out from the arcs and mean arrivals that its notes gave) and release 1.1's (clone-1's views). Every interface leaves the chip at least release 1.0's time at every corner except the control outputs at the typical and fast corners, which leave 7 and 17 ps less. Release 1.2 gives the control outputs 0.10 ns less than release 1.1 at the slow corner, because their clock-to-output arc grew from 4.727 to 4.844 ns:

.. list-table::
   :header-rows: 1

   * - Ports
     - Slow, 1.0
     - Slow, 1.1
     - Slow, 1.2
     - Typical, 1.0
     - Typical, 1.1
     - Typical, 1.2
     - Fast, 1.0
     - Fast, 1.1
     - Fast, 1.2
   * - ``drain``
     - 6.837
     - 7.361
     - 7.418
     - 7.510
     - 7.794
     - 7.856
     - 7.876
     - 8.043
     - 8.066
   * - ``ctrl_*`` inputs
     - 14.381
     - 14.696
     - 14.707
     - 15.399
     - 15.584
     - 15.583
     - 15.976
     - 16.082
     - 16.083
   * - ``time_gray``
     - 7.958
     - 8.066
     - 8.150
     - 8.169
     - 8.227
     - 8.274
     - 8.288
     - 8.311
     - 8.341
   * - ``link_data``
     - 7.061
     - 7.589
     - 7.543
     - 7.665
     - 7.967
     - 7.935
     - 7.987
     - 8.173
     - 8.155
   * - ``ctrl_*`` outputs
     - 14.716
     - 14.823
     - 14.719
     - 15.602
     - 15.654
     - 15.595
     - 16.115
     - 16.129
     - 16.098

The time left to the chip is least at the slow corner on every interface. The mean register arrivals from the clock pins, measured in the sessions that write the model, are these (in ns). They are lower than with the SDC's ``sg13g2_buf_8`` driver on the clock pins.

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow, 1.0
     - Slow, 1.1
     - Slow, 1.2
     - Typical, 1.0
     - Typical, 1.1
     - Typical, 1.2
     - Fast, 1.0
     - Fast, 1.1
     - Fast, 1.2
   * - ``clk_core``
     - 2.699
     - 2.713
     - 2.716
     - 1.737
     - 1.705
     - 1.713
     - 1.197
     - 1.141
     - 1.151
   * - ``clk_ctrl``
     - 2.464
     - 2.530
     - 2.543
     - 1.556
     - 1.594
     - 1.601
     - 1.066
     - 1.090
     - 1.094

Of the 67 control inputs, 49 have arcs. The other 18 are the inputs that the block does not read (address bits 1:0, the write strobes and data bits 15:11 and 31:27), and they have none.

Matrix
------

The block drives the matrix's time bus. ``time_gray`` shows the Gray code of the low 14 bits of our time count in the same cycle, so the matrix stamps hits against our count with no offset at our pins.

- A hit's stop bit must be on its drain line less than 15,134 cycles (128.8 us) after ``time_gray`` showed the hit's time. The block adds at most 1,250 cycles before it extends the time, and the extension is exact up to an age of 16,383 cycles.
- A line that stays idle for the first 40 cycles after an acquisition start loses no frame. A start in back-to-back traffic drops about 19 frames per busy line while the receivers lock (*Coyote-RDO specification*, Receivers).
- Frames follow *Coyote-RDO interface* (Drain line frames). A drain line is 0 when idle.

SRAM test pins
--------------

The ten SRAMs have no test access from the block's pins. Their BIST, mask and delay pins are tied inside the block, and the chip has nothing to connect.

.. list-table::
   :header-rows: 1

   * - Pins
     - Tied to
     - Reason
   * - ``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``, ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``
     - 0
     - the BIST port is off, so the functional port is always selected
   * - ``A_BM``
     - 1
     - every write writes the whole word
   * - ``A_DLY``
     - 1
     - the setting that the kit's datasheet asks for
   * - ``A_DIN`` bits that the design writes as 0
     - 0
     - bits 15:12 and 31:28 of each table word, and the record bits that are 0 for a FIFO's own group

Neighbouring tied pins of one SRAM share a tie cell, up to eight pins each. The memories are tested through the functional path: the tables can be written and read back through the control port while acquisition is stopped, and the FIFOs are covered by the hit records and their parity.

Upset monitoring
----------------

Upsets in the triplicated state are corrected within a cycle and counted. The chip's software should read ``MISMATCH0`` and ``MISMATCH1`` (*Coyote-RDO interface*, Mismatch counters) at a regular interval and clear each by a write, and it should clear both once after every reset, because a reset release that the three chains of a synchronizer take on different edges can leave one count in the control port byte. Each byte counts the cycles in which any triplicated register of its unit held copies that differ, and saturates at 255. A byte covers every instance of its unit (all 32 receivers, for example), so it does not tell which one was struck.

- A byte that grows by a few counts between reads shows single upsets that were scrubbed. No data was lost through them.
- A byte that is at 255 at every read, or grows far faster than the upset rate explains, shows a copy that no longer follows its voter (a hard fault). It counts in every cycle in which the stuck copy differs from the voted value. The block goes on working on the other two copies, but that register has lost its protection.
- Upsets in untriplicated state (records, table words, receiver state) are not counted here. They show as parity errors in the records, as bad check bytes on the links, or in the ``LINE_STAT`` counters.

Scan and test
-------------

The block has eight scan chains from ``scan_in[i]`` to ``scan_out[i]``, without lockup latches. In the ``shift`` mode both clock pins run from one tester clock at 40 ns (25 MHz). ``scan_en`` is the shift enable and also opens every clock gate. ``test_mode`` at 1 takes both resets straight from their pins. The ``shift`` constraints hold ``test_mode`` at 1 and leave ``scan_en`` free as an input with 25% of the period, so the shift cycles, the capture cycle and the scan enable tree are all timed at the tester clock. Chains 0 to 3 hold 1,322 flops and chains 4 to 7 hold 1,321 (the chains restitched at the tree stage of release 1.2's release run, as in releases 1.0 and 1.1), so a load takes 1,322 shift cycles, 52.9 us at 25 MHz. The 60 spare flops are on no chain. The ``clk_ctrl`` flops (94) form one segment at the start of chain 0; the chain order is in the final netlist.

Spare cells
-----------

The layout holds clusters of spare cells for logic fixes in the metal layers alone. Every spare's name begins with ``spare_``: the clusters in the logic area are ``spare_m00`` upwards and the small clusters in the FIFO channels ``spare_f0`` to ``spare_f7`` (one under each FIFO), and each cell adds its place in the cluster and its type (``spare_m07_03_nand2_1``). ``runs/spares.rst`` lists every spare with its cell, place and band, and ``runs/spares.png`` shows the clusters.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Cells
   * - logic area
     - ``sdfrbpq_1``, ``mux2_1``, ``xor2_1``, ``xnor2_1``, ``a21oi_1``, ``o21ai_1``, ``and2_1``, ``or2_1``, ``nand2_1``, ``nor2_1``, ``inv_1``, ``inv_2``, ``buf_2``, two ``buf_4``, and four ``tielo``
   * - FIFO channel
     - ``sdfrbpq_1``, ``mux2_1``, ``nand2_1``, ``nor2_1``, ``inv_1``, ``buf_2``, two ``buf_4``, and two ``tielo``

Every spare input, the flip-flop's ``CLK``, ``RESET_B``, ``D``, ``SCD`` and ``SCE`` included, is on a tie-low cell of its own cluster, at most eight inputs to a tie cell, and every output is open. A spare flip-flop is therefore held in reset with its clock stopped. It draws no clock power, loads no tree and belongs to no scan chain. The spares are fixed, marked untouchable for the repair, and counted apart in the flow's reports.

A fix in the metal layers alone goes as follows:

1. Take the spares from the nearest cluster that holds the types needed (``runs/spares.rst``). Cut each used input from its tie net and wire it to its signal; unused inputs stay tied.
2. A spare flip-flop takes its clock from a leaf net of the branch that clocks the registers it joins: the same clock gate for gated registers (``u_*_gate.u_cell``), an ungated leaf otherwise. Its ``RESET_B`` takes the reset tree of its domain (the ``tree_*`` net behind ``u_core_reset`` or ``u_ctrl_reset``). ``SCE`` and ``SCD`` stay tied, so the new register is out of the chains, which keep their lengths.
3. The leaves of the clock, reset and scan-enable trees mostly hold eight loads, the fanout limit. Where the chosen leaf is full, split it through the cluster's spare buffer of that tree: a ``buf_4`` on the leaf buffer's own input net, as a second leaf beside it, for the clock (the tree's leaf buffer is ``sg13g2_buf_4``), and a ``buf_2`` or ``buf_4`` in the same way for the reset or scan enable. Move half of the leaf's loads and the new flip-flop to it. Where the leaf buffer's input net is itself full, put the spare buffer behind the leaf buffer instead, and time the moved registers' clock again.
4. Reroute incrementally: ``global_route -start_incremental``, the connections, ``odb::dbWire_destroy`` on every touched net, ``global_route -end_incremental``, ``detailed_route``, then the antenna check, extraction and sign-off as for the release.
