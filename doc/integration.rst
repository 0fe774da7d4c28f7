Coyote-RDO integration notes
============================

Coyote-RDO is handed to the chip top as one hard block, ``coyote_rdo``, on IHP SG13G2. It sits between the end-of-column circuits of the matrix above it and the link serializers below it, and it is the chip's whole digital periphery. The ports and registers are specified in *Coyote-RDO interface*, and the design in *Coyote-RDO specification*. These notes give what the chip top receives and what it must provide.

Views
-----

Every view is built by ``make views`` from a clean checkout, into ``build/coyote_rdo/views``. Each timing view is written in an OpenROAD session of its own, with only its corner loaded and the final parasitics of that corner, and without the SDC's driving cells, so that no port arc carries our assumed driver. Until sign-off passes, the views come from the best routed database, and the README says that the block is not signed off.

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
     - parasitics of the routed block at each corner
   * - SDC
     - the block's constraints for the ``func`` and ``shift`` modes; they source ``/opt/signoff/sdc.tcl`` of the sign-off installation for ``at_mean_arrival``, so the chip reads them where that script is installed
   * - pin order
     - every pin with its direction, edge, layer and position (``coyote_rdo_pins.csv``)
   * - cell-list script
     - builds the approved cell list from the installed kit, for the chip's own check and for any cell that the chip adds around the block

Pins and sides
--------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in order
     - Layer
   * - top
     - ``drain[0]`` to ``drain[31]`` left to right, one over each receiver at x = 3,000 (i + 0.5) / 32 um, and ``time_gray[13:0]`` at the centre between lines 15 and 16, 4.8 um apart
     - Metal2
   * - bottom
     - ``link_data[7:0]`` (link 0) to ``link_data[63:56]`` (link 7) left to right at the centre, 100 um from link to link, 4.8 um from bit to bit
     - Metal2
   * - left
     - from the top down above the left FIFO stack: ``clk_core``, ``clk_ctrl``, the resets, the control port, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, 1.68 um apart
     - Metal3
   * - right
     - none
     -

The positions above are for the trial outline of 3,000 x 1,000 um. The frozen outline keeps the order and the sides, and the pin order file gives the final positions.

Supply
------

VDD and VSS are TopMetal1 straps across the whole height of the block, 5.0 um wide, with VDD every 75.6 um and VSS between. They are the block's only supply pins. Both SRAM supplies (``VDD!`` and ``VDDARRAY!``) are on VDD inside the block. TopMetal2 over the block is left to the chip.

We assume that the chip's TopMetal2 straps cross the block horizontally, one VDD and one VSS strap in every 150 um of height, with vias at every crossing of a TopMetal1 pin of the same net. Counted from the block's lower edge, the VDD straps are taken at 37.5 um plus multiples of 150 um and the VSS straps at 112.5 um plus multiples of 150 um. ``make power-sources`` writes these crossings from the power grid into the sign-off configuration (280 VDD and 287 VSS points). Our IR analysis feeds each net only at those crossings, six or seven rows of crossings on each of the 40 straps of a net. A chip grid with a coarser pitch, or without vias at some crossings, needs our analysis repeated with its own pitch.

Our limit is 3% per rail (36 mV at 1.2 V), measured from the crossings. In a hierarchy the IR-drop limit is divided between the levels, because their drops add, so the chip must hold its own drop from the pads to the crossings within the rest of its budget. On the sustained workload the block draws 62.6 mW at the typical corner (19.7 mW of it in the clock network and 8.6 mW in the SRAMs), and its own drop from the crossings is 2.01 mV (0.17%) on VDD and 0.54 mV on VSS, by the sign-off run of layout-7.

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

Matrix
------

The block drives the matrix's time bus. ``time_gray`` shows the Gray code of the low 14 bits of our time count in the same cycle, so the matrix stamps hits against our count with no offset at our pins.

- A hit's stop bit must be on its drain line less than 15,134 cycles (128.8 us) after ``time_gray`` showed the hit's time. The block adds at most 1,250 cycles before it extends the time, and the extension is exact up to an age of 16,383 cycles.
- A line that stays idle for the first 40 cycles after an acquisition start loses no frame. A start in back-to-back traffic drops about 15 frames per line while the receivers lock.
- Frames follow *Coyote-RDO interface* (Drain line frames). A drain line is 0 when idle.

Scan and test
-------------

The block has eight scan chains from ``scan_in[i]`` to ``scan_out[i]``, without lockup latches. In the ``shift`` mode both clock pins run from one tester clock at 40 ns (25 MHz). ``scan_en`` is the shift enable and also opens every clock gate. ``test_mode`` at 1 takes both resets straight from their pins. Chain lengths come with the netlist and are about 1,375 flops each until scan insertion measures them.
