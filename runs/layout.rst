Layout
======

These runs take the design at ``SKID_DEPTH`` 1 from synthesis to GDS with ``make gds``, at 8 OpenROAD threads. The stages after detailed placement are scan stitching, the clock tree with timing repair at both corners, global routing with antenna repair, detailed routing with fill, and the final views.

Outline at depth 1
------------------

The rule of *Trial placement* (Outline) with the cell area of trial-skid1 gives a core of (991,239 + 726,239) / 0.56 = 3,066,925 um2 and H = 1,025.8 um, so the die is 3,078 x 1,026 um. The first placement on it (outline-3078) measured 56.1%, within the point that we allow, so no second iteration was needed:

::

   placed cells        45706
   cell area           992063 um2
   macro area          726239 um2
   core area           3062798 um2
   utilization         56.1 %

The corridors from the tables to the stacks are 108.6 and 108.0 um, and ``make check-floorplan`` passed.

Scan chains
-----------

The stitch stage orders the flops by location after detailed placement and joins eight chains of 1,311 or 1,312 flops. The core flops are split into eight strips by x, and each strip is walked in bands of eight rows, left to right and back. The 94 ``clk_ctrl`` flops form one segment at the start of chain 0, so that chain changes domain once, at its link into the core flops. No chain ends on a reset synchronizer stage. The chain list for the scan shift simulation is written to ``stitch/chains.txt`` in the build folder, with the database's instance names in shift order from ``scan_in``. The same stage puts a buffer on every switching port.

``make check-floorplan`` on the stitched database fails ``scan_chains``:

::

   FAIL  scan_chains        3 of 8 chains complete: chain 0 reaches 2 scan inputs or ports from net net15610; ...

The check counts every output port that a chain net reaches through buffers as a chain end. A flop that also drives a functional output (``ctrl_rdata``, ``link_data``, ``time_gray``) then looks like a fork. With only ``scan_out`` ports counted, the same check gives:

::

   PASS  scan_chains        8 chains of 1311 to 1312 flops, 10492 of 10492 registers

The check script now counts only ``scan_out`` ports, and gives that result.

Clock tree
----------

The tree is built with clusters of 8 sinks at most, for the kit's fanout limit. The SRAMs are taken off the clock net while it is built, and each is then driven by a buffer of its own from the ungated tree net whose arrival lies nearest its type's advance ahead of the registers' mean. ``clk_ctrl`` gets delay cells at its root until its registers' mean arrival is within 0.1 ns of that of ``clk_core``. The SDC is then read again with ``clock_tree_built`` set, and setup and hold are repaired with both corners loaded. The case analysis on ``scan_en`` is lifted for the hold repair, so that the chain links are repaired too.

Results of the tree on cts-2 (register arrivals from the mean measure of the port budgets):

.. list-table::
   :header-rows: 1

   * - Clock pins
     - Slow (ns)
     - Fast (ns)
   * - ``clk_core`` registers, mean
     - 2.585
     - 1.195
   * - ``clk_ctrl`` registers, mean
     - 2.566
     - 1.106
   * - FIFO macros
     - 2.04 to 2.09
     - 0.98 to 1.01
   * - table macros
     - 1.49 to 1.52
     - 0.73 to 0.74

So the FIFOs are clocked about 0.5 ns and the tables about 1.08 ns ahead of the registers at the slow corner. The hold repair after the tree inserted 1,890 buffers, most of them on the SRAM data and address inputs and on the chain links.

Global route
------------

The first global route (grt-1) ended in overflow with 29% of the resources in use:

::

   Metal2          196243         90473           46.10%             0 /  1 / 261
   Metal3          377240        175440           46.51%             3 /  0 / 203
   Metal4          485080         76884           15.85%             1 /  2 / 624
   Metal5          639484        149024           23.30%             4 /  0 / 89
   [ERROR GRT-0116] Global routing finished with congestion.

Of the 1,177 overflows, 1,095 lay on edges of no capacity, 823 of them vertical over the FIFOs. They came from 71 nets, each crossing one FIFO of a stack (17 cells of 7.2 um, the FIFO's height). The channel under each FIFO is closed by the FIFO below it and by the die edge, and opens only at the stack's inner end. The placer had filled these channels with unrelated logic (group multiplexers, the FIFOs' input registers of the FIFO above, leaf clock buffers), so a net between two channels had to cross a FIFO or detour by up to 600 um through a crowded mouth. For example:

::

   net16751  u_fifo[2].hfifo.u_store.u_macro  A_DIN[17]  204.6  431.1
             hold16762    sg13g2_dlygate4sd3_1  X        215.5  565.0

The placement stage now puts a hard blockage in each FIFO channel below the capture registers and two spare rows. The channels then carry only the capture registers and the routes to the FIFO pins. The SRAM clock taps also weigh distance more (1 ns against 200 um, from 1 mm), so that a tap stays near its macro. With both changes the global route of grt-2 had no overflow:

.. list-table::
   :header-rows: 1

   * - Figure
     - grt-1
     - grt-2
   * - overflow
     - 1,177
     - 0
   * - setup WNS after placement, slow (ns)
     - 0.212
     - 0.580
   * - setup WNS after the tree, slow (ns)
     - 0.199
     - 0.431
   * - setup WNS after global route, slow (ns)
     - not run
     - 0.174
   * - hold WNS after global route, fast (ns)
     - not run
     - -0.049
   * - wire length (mm)
     - 4,792
     - 4,674

The repair with global-route parasitics started from 1,314 hold misses (worst -0.440 ns, on a chain link into ``u_fifo[3]``), and took 34 minutes for 16 hold buffers. It left eight endpoints at the fast corner between -0.049 and 0 ns, on ``u_fifo[3]`` input registers and ``u_fifo[0]`` data inputs. Antenna repair inserted 6 diodes, after which ``check_antennas`` found no violation.

Detailed route and GDS
----------------------

layout-1 continued from the database of grt-2. Fill cells (``sg13g2_fill_1`` to ``_8``, no decap) were placed before detailed routing, which ended with no violation after 1,038 s for the stage. The check after routing found 14 nets over the antenna ratio, so the fill was taken out, 27 diodes were added, the fill was placed again and the touched nets routed again:

::

   [INFO ANT-0002] Found 14 net violations.
   [INFO GRT-0015] Inserted 27 diodes.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The first attempt stopped at this point (``DPL-0036``), because the diodes found no room between the fill cells. The stage now removes the fill before the antenna repair.

The GDS is streamed with KLayout from the DEF with the kit's layer map and absolute LEF paths, and the kit's GDS of the cells and SRAMs. The stream script checks that every placed cell has a layout and that the routing has cuts on every via layer:

::

   Via1 cuts of the routing: 285625
   Via2 cuts of the routing: 285712
   Via3 cuts of the routing: 123290
   Via4 cuts of the routing: 186630
   pin labels in the top cell: 242

.. list-table::
   :header-rows: 1

   * - Figure
     - grt-2, estimated
     - layout-1, flow extraction
     - layout-1, sign-off
   * - setup WNS, slow (ns)
     - 0.174
     - 1.844
     - -0.567
   * - hold WNS, fast (ns)
     - -0.049
     - -0.173
     - -0.076
   * - hold WNS, slow (ns)
     - 0.040
     - -0.424
     - -0.303
   * - ``clk_core`` register arrival, slow (ns)
     - 2.585 (after the tree)
     - 1.674 to 2.137, mean 1.858
     -
   * - ``clk_ctrl`` register arrival, slow (ns)
     - 2.566 (after the tree)
     - 2.454
     -
   * - wire length (mm)
     - 4,674
     - 3,543
     - 3,543
   * - router violations
     -
     - 0
     - 0

The extracted clock latency is about 0.7 ns below the estimate, because the clock wires are estimated with the Metal4 and Metal5 resistance while they are routed mostly lower. The delay cells of the ``clk_ctrl`` root were sized on the estimate, so ``clk_ctrl`` now arrives about 0.6 ns after ``clk_core``, and the crossings into ``u_ctrl.u_axi`` (``rdata``) miss hold. The SRAM advances shrink in the same way.

Sign-off of layout and timing
-----------------------------

``signoff run signoff/coyote_rdo.toml --only layout,timing`` on layout-1 passed placement, antenna, grid, macros, corners, routing, exceptions, constrained and sdc. It failed:

::

   FAIL  parasitics   0 of 3 items passed
        fail slow_1p08V_125C: 7 of 52151 loaded nets have no or partial parasitics (unrouted or open?): sram_clock_3, sram_clock_5, sram_clock_8, sram_clock_9, clk_ctrl_delay_1 and 2 more
   FAIL  slack        32 of 39 items passed
        fail setup/func/slow_1p08V_125C: -0.56684 ns (at least 0), u_grp[1].grp.ready$_DFF_PN0_/Q to u_dtab[0].dtab.macro_address[7]$_DFF_PN0_/D; 1 of 21746 endpoints miss
        fail hold/func/slow_1p08V_125C: -0.30279 ns (at least 0), u_grp[3].grp.lookup_time[0]$_DFF_PN0_/Q to u_fifo[3].hfifo.input_record[39]$_DFF_PN0_/SCD; 1 of 21738 endpoints miss
        fail hold/func/fast_1p32V_m40C: -0.075926 ns (at least 0), ...; 5 of 21738 endpoints miss
   FAIL  clocks       14 of 16 items passed
        fail slew/func/typ_1p20V_25C: 257.83 ps (at most 150), u_rx[6].rx_line.single_entry.entry[6]$_DFF_PN0_/CLK; 45 of 10492 pins over
   FAIL  electrical   7 of 19 items passed
        fail slew/func/slow_1p08V_125C: 89 pins over; worst u_dtab[1].dtab._132_/B 3.628 ns (at most 2.507)
        fail capacitance/func/slow_1p08V_125C: 63 pins over; worst u_ctrl.u_regs.table_write_data[20]$_DFF_PN0_/Q 444.3 fF (at most 300)

power and ir could not run:

::

   ERROR power        0 of 1 items passed
        error run: yosys exited with 1: .../layout/final.v:52172: ERROR: Cannot add cell `\clk_ctrl_delay_0' because a signal with the same name was already created at .../layout/final.v:49254.7-49254.23!

The nets without parasitics are the ones that the tree stage creates itself, for the SRAM clock buffers and the ``clk_ctrl`` delay cells, and each of them had the name of its driving cell. The stage now names them with the suffix ``_out``. This cures the netlist; whether it also cures the parasitics check is to be seen on the next run. The setup miss is the slew of the table address register, on the same nets that break the slew and capacitance limits. The flow's own reports with the kit's extraction show neither, so the repair after routing has still to be run on sign-off's parasitics.

Not checked yet
---------------

- The scan shift simulation through the chains has not been run on layout-1.
- The chain check now counts only ``scan_out`` ports as chain ends, and passes on the stitched database of layout-1.
- ``signoff run --only drc,lvs`` on layout-1: lvs passed (11 of 11 items, the SRAMs as the kit's black boxes) in 540 s. drc had not given its verdict when this record was written. Its logs showed the front-end, back-end and well decks and five of the six extra-rule parts complete with no marker, and the sixth still running.
- The route and final stages and the GDS of layout-1 were run by hand with the make environment, on the database that ``make grt`` wrote before its congestion picture failed (``GUI-0019``, now fixed). The next ``make gds`` will run global routing again.
