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

ECO after routing
-----------------

The flow's own extraction of layout-1 wrote a SPEF but never read it back, so its timing after routing had no wire parasitics. That is why it reported +1.844 ns of setup and an early clock where sign-off found -0.567 ns, and why the record above blamed the ``clk_ctrl`` root delay. The extraction now writes a nominal SPEF with OpenRCX and two scaled copies (capacitance 12% higher for the slow corner and 12% lower for the fast one, as sign-off scales the kit's nominal rules), and reads each into its corner. On the routed database of layout-1 it then gives what sign-off gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - layout-1, sign-off
     - route of this flow, own extraction
   * - setup WNS, slow (ns)
     - -0.567
     - -0.644
   * - hold WNS, slow (ns)
     - -0.303
     - -0.328
   * - hold WNS, fast (ns)
     - -0.076
     - -0.089
   * - clock pins over 150 ps, typical
     - 45, worst 258 ps
     - 45, worst 259 ps
   * - slew and capacitance violations, slow
     - 89 and 63
     - 90 and 65

The worst hold paths end at the input registers of FIFO 3. Their gated subtree is fed by the FIFO's clock gate (``sg13g2_slgcp_1``, one size in the kit), which sits by its enable logic and drives 132 fF of wire to the subtree's root buffer:

::

   0.132    0.348    0.273    1.531 ^ u_fifo[3].hfifo.u_input_gate.u_cell/GCLK (sg13g2_slgcp_1)
   0.037    0.034    0.206    1.737 ^ clkbuf_0_u_fifo[3].hfifo.input_clock/X (sg13g2_buf_8)

At the slow corner that edge is 1.2 ns long. The setup miss and the slew and capacitance misses come from gates of size 1 that global placement left far from their loads (a ``nand3_1`` with 0.24 pF to the table address register, a ``buf_1`` with 0.6 pF on the time bus to all eight groups), and from SRAM inputs with long wires (0.6 ns allowed).

The ``eco`` stage is a scripted round on the routed database with the extracted parasitics: a ``buf_8`` after every clock gate whose output edge exceeds 0.2 ns, a ``buf_8`` at each cluster of registers of every leaf whose clock pins exceed 135 ps at the typical corner (registers spread over more than 100 um, width and height together, split in two by two-means until each cluster fits), a split of every clock net with more than 8 loads (antenna diodes aside), a ``buf_4`` beside the driver of every net whose driver edge exceeds 1.5 ns or whose load exceeds 0.27 pF, a ``buf_4`` beside every SRAM input whose edge exceeds 0.45 ns, then setup and hold repair (``scan_en`` free for hold, to a margin of 0.1 ns, twice the flow's). Unchanged cells are locked during legalization, the wires of every net whose pins changed or moved are removed, and the nets are routed again incrementally, with antenna repair and fill. The ``extract`` stage ahead of it writes the three SPEFs and the typical-corner clock pin list from a session of its own, because extraction drops the router's patches from the database in memory.

The runs that led to it:

- eco-1 (one round, ``repair_design`` with a margin of 10%, R and C both scaled by 10%): setup -0.026 ns and hold +0.028 ns by the flow's extraction, but 127 lines of slew, capacitance and fanout violations. ``repair_design`` sees every net that it changes with no wire (``EST-0027``, wire load models), so it rebuilt the long nets with ``buf_1`` cells.
- eco-2 (eco-1 with ``-max_wire_length 800``): setup -1.027 ns on the table address path, whose net grew to 0.29 pF. Rejected.
- layout-2 (driver and SRAM pin buffers added ahead of ``repair_design``, and the slow leaf buffers moved to their registers): whole sign-off run, see below. The moved leaf buffers made their input wires long, and one register clock pin reached 482 ps.
- layout-3 (two rounds, the second on the extraction of the first; leaf buffers relieved by a new buffer instead of moved; no ``repair_design``): hold -0.034 ns at the fast corner on 6 endpoints at sign-off, the ``u_grp[5]`` body field registers behind a relieved leaf.
- layout-4 (a third full round on layout-3): hold fell to -0.275 ns at the slow corner and -0.149 ns at the fast one. The third round put a second relief buffer at the centre of the same spread leaf, and split two clock nets whose load count included antenna diodes, and the hold repair estimated those new clock nets with no wire. Rejected.
- layout-5 (layout-3 and a third round of timing repair alone, ``TIMING_ONLY=1``, which leaves every clock net as it is): 18 hold buffers, 36 nets routed again. Whole sign-off: 4 clock pins at 181 ps, see *Sign-off runs*.
- layout-6 (commits fccd32d and 43c4811: the leaf split into clusters, diodes out of the fanout count, hold repaired to 0.1 ns; all three rounds again from the routed database of layout-5): no clock pin over 150 ps, hold +0.069 ns at sign-off. See *Leaf split*.
- layout-7 (``make signoff`` on a clean checkout of 43c4811): the same netlist as layout-6, rebuilt from nothing. The final database.

The rounds of layout-3, by the flow's extraction (round 1's report was lost when its stage was started again by mistake and stopped; its figures are from the console log):

.. list-table::
   :header-rows: 1

   * - Figure
     - round 1 in
     - round 1 out, estimated
     - round 2 in
     - round 2 out, estimated
     - final
   * - setup WNS, slow (ns)
     - -0.644
     - 0.050
     - 0.426
     - 0.426
     - 0.408
   * - hold WNS, slow (ns)
     - -0.328
     - 0.063
     - 0.049
     - 0.161
     - 0.005
   * - hold WNS, fast (ns)
     - -0.089
     - 0.050
     - -0.048
     - 0.050
     - -0.057
   * - slew and capacitance violations
     - 90 and 65
     - 18 and 64
     - 0 and 1
     - 0 and 1
     -
   * - cells added, nets routed again
     -
     - 749, 1,474
     -
     - 255, 510
     -

Round 2 added 153 driver buffers, 6 SRAM pin buffers and 93 hold buffers. Round 3 of layout-5 started from hold -0.057 ns at the fast corner (own extraction) and ended at +0.051 ns, with setup unchanged at +0.408 ns. Each detailed route of a round ended with no violation and no antenna violation.

Leaf split
----------

The four clock pins over 150 ps on layout-5 hang on one leaf of ``u_grp[5].grp.body_clk``: ``body_fields[34]`` at (2909.8, 408.2) um and ``body_fields[27]`` to ``[29]`` at (2664.0 to 2698.1, 733.3 to 737.1) um, about 330 um apart. Round 1 had relieved the leaf by ``eco_clock_4``, and round 2 relieved that buffer again by ``eco2_clock_1`` at the centre of its loads, antenna diodes included, at (2802.7, 585.9) um, which left about 250 um of wire to every register: 0.182 ns by the flow's extraction, 180.85 ps at sign-off.

The relief now splits a leaf's registers into clusters first. A set wider and taller together than 100 um is split in two by two-means, seeded at its extremes along its longer side, and each part again, and each cluster gets its own ``buf_8`` at its centre. Antenna diodes take no part in the centres and go with the nearest cluster, and they no longer count as loads in the fanout split (sign-off counts them as capacitance, not fanout). The ECO's hold repair margin went from 0.05 to 0.1 ns, since in both rounds of layout-3 the fast-corner hold lost about 0.1 ns between the estimate and the routed extraction, and layout-5 kept only 6 ps at sign-off.

layout-6 ran the three rounds again on the routed database of layout-5, in a build folder of its own. Round 1 relieved 13 leaves, 5 of them in two clusters, among them the leaf above (``eco_clock_6`` at ``body_fields[34]``, ``eco_clock_7`` at the other three), and no clock net was split for fanout. By the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - round 1 in
     - round 1 out, estimated
     - round 2 in
     - round 2 out, estimated
     - round 3 in
     - final
   * - setup WNS, slow (ns)
     - -0.644
     - 0.050
     - 0.290
     - 0.290
     - 0.310
     - 0.310
   * - hold WNS, fast (ns)
     - -0.089
     - 0.100
     - -0.042
     - 0.100
     - 0.002
     - 0.100
   * - worst clock pin slew, typical (ns)
     - 0.259
     -
     - 0.123
     -
     - 0.132
     -
   * - cells added, nets routed again
     -
     - 1,459, 2,888
     -
     - 338, 674
     -
     - 11, 22

Round 1 added 19 clock buffers, 369 driver buffers, 145 SRAM pin buffers and 926 hold buffers; round 2 172 driver, 7 pin and 159 hold buffers; round 3 11 hold buffers. ``signoff run --only clocks,slack,electrical`` then passed all three (clock pin slew 131.1 ps, setup +0.588 ns, hold +0.069 ns), and a whole run passed every check that does not read the synthesized netlist, which that folder did not hold (DRC 0 markers in 2,268 s, LVS 11 of 11).

Sign-off runs
-------------

layout-2 had a whole ``signoff run`` (``--record``). It passed lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, crossings, placement, macros, grid, routing, antenna, drc (0 markers, 2,391 s), lvs (11 of 11, 553 s), corners, sdc, constrained, exceptions and goals. power (62.4 mW on the workload) and ir (1.95 mV, 0.16%, fed at the 567 assumed TopMetal2 crossings) passed too and failed only on their stale pending rows, as did parasitics. structure failed on 18 unread control inputs, which are now listed under ``[[allow]]`` with their reason. The misses:

::

   hold/func/fast_1p32V_m40C: -0.054856 ns, u_rx[7].rx_line.single_entry.entry[5]$_DFF_PN0_/Q to u_rx[6].rx_line.single_entry.entry[5]$_DFF_PN0_/SCD; 6 of 21738 endpoints miss
   slew/func/typ_1p20V_25C: 482.38 ps (at most 150), u_grp[5].grp.body_fields[28]$_DFF_PN0_/CLK; 11 of 10492 pins over
   slew/func/slow_1p08V_125C: 38 pins over; worst u_grp[7].grp.lookup_time[9]$_DFF_PN0_/D 4.025 ns (at most 2.507)
   capacitance/func/slow_1p08V_125C: 7 pins over; worst fanout19133/X 639.4 fF (at most 300)

layout-3 had a whole run as well, which was stopped in drc once layout-5 was built. Every other check had ended: slack and clocks were open on the figures below, structure passed with the listed inputs, and power, ir, parasitics and electrical passed and failed only on their stale pending rows. layout-5 then had a whole run (``--record``, which renewed ``runs/signoff.csv``), see *Final database*.

.. list-table::
   :header-rows: 1

   * - Figure
     - layout-1
     - layout-2
     - layout-3
     - layout-5
     - layout-7
   * - setup WNS, slow (ns)
     - -0.567
     - 0.543
     - 0.655
     - 0.655
     - 0.588
   * - hold WNS, worst corner (ns)
     - -0.303
     - -0.055
     - -0.034
     - 0.006
     - 0.069
   * - clock pins over 150 ps, typical
     - 45 (258 ps)
     - 11 (482 ps)
     - 4 (181 ps)
     - 4 (181 ps)
     - 0 (131 ps)
   * - slew and capacitance pins over, slow
     - 89 and 63
     - 38 and 7
     - 0 and 0
     - 0 and 0
     - 0 and 0
   * - placed cells
     - 51,996
     - 52,972
     - 53,339
     - 53,358
     - 54,200
   * - utilization
     - 60.0%
     - 60.4%
     - 60.5%
     - 60.5%
     - 61.0%

Final database
--------------

layout-5 was ``make gds`` on commit 53cb448, in a build folder of its own, judged with ``signoff run signoff/coyote_rdo.toml -D build=coyote_rdo_b --record``. The verdict was SIGNOFF FAIL (27 checks passed, slack failed only on its stale pending row, clocks open):

::

   FAIL  slack        39 of 40 items passed
           fail pending/*: nothing fails under the pending row coyote_rdo:slack: remove the row
   OPEN  clocks       14 of 16 items passed
           fail slew/func/typ_1p20V_25C: 180.85 ps (at most 150), u_grp[5].grp.body_fields[28]$_DFF_PN0_/CLK; 4 of 10492 pins over
           fail slew/shift/typ_1p20V_25C: 180.85 ps (at most 150), u_grp[5].grp.body_fields[28]$_DFF_PN0_/CLK; 4 of 10492 pins over
   SIGNOFF FAIL coyote_rdo (not signed off): 27 passed; failed: slack; open: clocks

Its figures: setup +0.655 ns (slow), hold +0.006 ns (fast), clock pin slew 181 ps, power 62.5 mW, IR drop 1.95 mV (0.16%), 53,358 placed cells, 1.128 mm2 of cells, 60.5%, 3,599 mm of wire, DRC 0 markers (2,175 s), LVS 11 of 11 (563 s). The clock miss led to the leaf split (*Leaf split*).

layout-7 is the final database: ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit 43c4811 (``git clone``, an empty build folder, an empty HOME), in 154 minutes at 8 threads: 112 for the rebuild to GDS (global route 2,052 s, detailed route 895 s, the three ECO rounds 1,065, 1,121 and 837 s), 39 for the sign-off command and 3 for the own scripts. The command's last lines:

::

   PASS  drc          3 of 3 items passed, 2346 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS coyote_rdo: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Its lock check read that no lock lay beside the checkout, so nothing was compared: the clean checkout had no copy of the locked limits beside it. The lock check of the working checkout, on the same limits file, passed (2 of 2). ``signoff/pending`` held only the planned-size row, which names no check.

Main figures of the run: setup slack +0.588 ns (slow), hold slack +0.069 ns (fast; +0.169 typical, +0.307 slow; the worst path is ``drain[25]`` into its line register), shift mode setup +4.066 ns and hold +0.069 ns, clock pin slew 131.1 ps, port skew 0.162 ns, power 62.6 mW (clock 19.7, macros 8.6), IR drop 2.01 mV (0.17%) on VDD and 0.54 mV on VSS, 54,200 placed cells, 1.141 mm2 of cells, 61.0% utilization, 3,651 mm of wire, DRC 0 markers (2,346 s), LVS 11 of 11 (551 s), line coverage 99.0% and branch coverage 98.4%, mutants 26 of 30 and 19 of 20.

The own scripts of ``make signoff`` on layout-7: the cell-list check passed on the synthesized netlist and on the scan, placement, tree, route, all three ECO rounds' and final databases; the floorplan check passed on the global placement (55.7%); the scan shift simulation passed on every chain of the final database; the model self-test, the four-state reset simulation and the upset injection passed. The floorplan check on the final database failed:

::

   FAIL  utilization        61.0% (cells 1141327 um2, macros 726239 um2, core 3062798 um2), target 56% within 2 points
   check_floorplan: 12 passed, 1 failed, 0 open

The outline is sized for 56% at placement (the architecture's floorplan section), and the tree, repair and ECO buffers add 5.3 points after it, so no outline holds both the global placement and the final layout to 56% within 2 points: the first needs a core of at most 3.16 mm2, the second one of at least 3.22 mm2. The miss stays listed, and ``make signoff`` ends with an error on it.

Not checked
-----------

- The hand-off views were rebuilt from layout-7 by ``make views``; only their file list was looked at. No tool of the chip top has read them.
- The flow's own timing of layout-7 reads setup 0.28 ns worse than sign-off's (+0.310 against +0.588 ns) and fast-corner hold 31 ps better (+0.100 against +0.069 ns). The ECO's hold margin of 0.1 ns covered that gap.
- layout-6 and layout-7 were judged by the typical-corner clock list of the flow's own extraction and by sign-off; no other leaf was looked at by hand.

layout-8
--------

layout-8 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 5d39810 beside the project checkout, pulled to a664624 before its sign-off step (documents, reports and ``signoff/pending`` only). It rebuilt every stage from an empty build folder: global route 4,879 s, detailed route 1,867 s, ECO rounds 2,563 s and 3,564 s, then the third round. Its sign-off ended:

::

   FAIL  electrical   15 of 19 items passed, 360 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_grp[4].grp.body_fields[32]$_DFF_PN0_/Q 338.3 fF (at most 300)
   PASS  drc          3 of 3 items passed, 4576 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF FAIL coyote_rdo (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

The third ECO round reported ``slew, capacitance violations 0 1`` after its repair, the same net. ``signoff run --release`` on the same build: SIGNOFF FAIL on electrical alone, 29 passed, record 18 of 18. The own scripts all passed.

Before and after (layout-7, layout-8): hold buffers 3,807 and 2,369, growth after placement 4.86 and 4.12 points, final utilization 61.0% and 60.2%, placed cells 54,200 and 52,067, setup +0.588 and +0.429 ns, hold +0.069 and +0.103 ns, power 62.6 and 63.5 mW.

Not done: the views of layout-8 were not built, the worst-path excerpts and the layout picture were not renewed, and no fix of the capacitance miss was run. All of these were done on layout-10 (below).

layout-9
--------

layout-9 is the fix of layout-8's capacitance miss, run in layout-8's clone and build folder on commit 989f3e2: every ECO round now buffers long nets, the timing-only third round too (``flow/eco.tcl``, LONG NETS). Only ``flow/eco.tcl`` changed, so ``make gds`` found every stage up to the first extraction unchanged by its input hash and reran the three ECO rounds (2,418, 3,628 and 2,161 s) and the final stage. The first two rounds wrote reports identical to layout-8's, line for line.

The third round buffered 149 nets, among them ``group_fifo_record[234]`` (0.340 pF on the flop output that layout-8 left at 338 fF). The final stage's own extraction then gave no capacitance violation, but hold at the fast corner failed on one path:

::

   setup WNS, TNS slow     0.224      0.000 ns
   hold  WNS, TNS fast    -0.016     -0.016 ns
   u_ctrl.u_regs.table_write_data[0]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    1.32    1.30   -0.02 (VIOLATED)

Six of the 149 buffers sit on nets whose driver edge was over 1.5 ns, one of them on ``u_ctrl.u_axi.request_data[0]``, the only startpoint of that register's input (``get_fanin`` on the third round's database; the path runs through the new ``eco3_net_0``). A buffer there makes the far loads' edge fast and their path shorter. The round's hold repair left the path above its margin of 0.1 ns by its own estimate, and its report still counted one capacitance violation after the repair, which points to the changed nets being timed with their parasitics from before the edit. No round came after it. The sign-off run of layout-9 was stopped in its first checks, since the hold figure of the final extraction had failed.

The other 143 buffers sit on the outputs of earlier rounds' ``sg13g2_buf_4`` cells with 0.27 to 0.39 pF. The long-net rule compares every driver with one load of 0.27 pF, 90% of the 0.3 pF limit of the smallest cells, while ``sg13g2_buf_4`` allows 1.2 pF, so these buffers were not needed. The rule is left as it is in the runs that follow, which reuse the first three rounds; comparing each driver with 90% of its own Liberty limit is the fix.

layout-10
---------

layout-10 adds a fourth ECO round, timing-only like the third and with the same script, on the third round's extraction (commit 8426ca2, ``mk/flow.mk``). No stage script changed, so ``make gds`` in the same clone and build reran only the fourth extraction (59 s), the fourth round (2,297 s) and the final stage (222 s); every earlier stage, the third round included, is layout-9's by its input hash.

The fourth round's input had no slew or capacitance violation and the one hold path of layout-9 at -0.016 ns. It buffered 148 long nets (138 of them on earlier rounds' ``sg13g2_buf_4`` outputs, as in layout-9, and 10 on drivers whose edge had grown just over 1.5 ns), inserted 8 hold buffers and rerouted 312 nets. The final stage's own extraction:

::

   setup WNS, TNS slow     0.455      0.000 ns
   hold  WNS, TNS slow     0.240      0.000 ns
   setup WNS, TNS fast     3.698      0.000 ns
   hold  WNS, TNS fast     0.083      0.000 ns

with no slew, capacitance or hold violation in the stage's reports. The ten new buffers on slow drivers are the same kind of edit that broke hold in layout-9; here the final extraction meets hold with 0.083 ns to spare at the fast corner, but nothing in the flow guarantees that after the last round, and a later edit of the rule should (limit per driver, and no speed-up of a net in the last round).

Its sign-off, ``signoff run signoff/coyote_rdo.toml --out build/signoff/coyote_rdo --record`` on that build with the committed ``signoff/pending`` of the time, which still held layout-8's row:

::

   FAIL  electrical   19 of 20 items passed, 211 s
           fail pending/*: nothing fails under the pending row coyote_rdo:electrical: remove the row
   PASS  slack        39 of 39 items passed, 226 s
   PASS  lvs          11 of 11 items passed, 1224 s
   PASS  drc          3 of 3 items passed, 5248 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL coyote_rdo (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

Every electrical item passed; the only failing item is the stale row, which the command asks to remove. The row was removed (``signoff/pending`` is empty) and ``runs/signoff.csv`` renewed from this run. The DRC ran the kit's main and extra rules. The own scripts that follow in ``make signoff`` ran on the final database: ``own checks: all passed`` (cell list on the synthesized netlist and the scan, global placement, placement, tree, route, four ECO rounds' and final databases; floorplan at global placement and on the final layout with the growth breakdown; scan shift on every chain; model self-test; four-state reset; upset injection, 10 of whose 40 upsets strike a credit-loop pulse copy while it is 1).

``signoff run signoff/coyote_rdo.toml --release`` on the same build, in a second clean clone whose build folder is a link to it:

- with ``signoff/pending`` empty and layout-8's record: 29 passed, record failed on the moved setup slack (+0.634 against +0.429 ns) and on 21,150 excepted endpoints against 21,152, as expected for a changed design;
- with layout-10's record (commit 0552078): ``SIGNOFF PASS coyote_rdo: 30 passed; not applicable: frozen, rebuilt, levels, faults``, record 18 of 18, DRC 3 of 3 (1,397 s), LVS 11 of 11 (1,191 s).

Main figures (sign-off's): setup +0.634 ns (slow), hold +0.101 ns (fast; +0.178 typical, +0.278 slow), shift setup +2.864 ns and hold +0.101 ns, clock pin slew 137.7 ps, port skew 0.200 ns, worst capacitance 255 fF (slow, limit 300), power 63.6 mW (clock 20.1, macros 8.6), IR drop 1.73 mV (0.14%) on VDD and 0.57 mV on VSS, 52,490 placed cells, 1.124 mm2 of cells, 60.4% on the final layout (56.1% placed), 3,753 mm of wire, DRC 0 markers, LVS 11 of 11, mutants 28 of 30 and 19 of 20, line coverage 99.0% and branch coverage 98.3%. ``make views`` on the build wrote every view in 340 s and read each back (PASS lef, sdc func, sdc shift, gds). The worst paths are in *Worst paths of run layout-10* (``runs/worst_paths.rst``, from the ``--release`` run's timing reports of the same build).

What layout-10 is not: a rebuild from an empty build folder. Its stages up to the first extraction were built by ``make signoff`` for layout-8, the first three ECO rounds by ``make gds`` for layout-9 and the fourth by ``make gds`` for layout-10, all in one clean clone from committed files; the sign-off runs were started by hand on that build. The rebuild from an empty build folder is release-1, below.

release-1
---------

release-1 is the release run of *Coyote-RDO release 1.0*: ``make signoff SIGNOFF_ARGS=--release`` in a clean clone of commit dc876d1 beside the project checkout, with its build folder a link to a new, empty folder under ``/var/cache``, OpenROAD at 8 threads. No stage was reused: the target removes every stage folder first, and the folder was empty. The flow files of dc876d1 are those of layout-10 (commit 8426ca2); the commits between them changed only documents and the record.

As each stage ended, every report that it writes was compared byte for byte with layout-10's. Every one is the same, from the cell list and the synthesized netlist (``synth.v``) to the final stage's reports. The input hashes of the four ECO rounds differ, and only because each round hashes the extraction's SPEF files, whose ``*DATE`` line holds the time of the run. The final artefacts:

::

   final.v, final_pg.v             same bytes
   final.def                       same bytes
   final.sdc                       same apart from its date line
   max.spef, nom.spef, min.spef    same apart from their *DATE line
   final.gds                       bytes differ; KLayout's LayoutDiff: same layout
   final.png                       same bytes

Stage times against layout-10's (s):

::

   stage      release-1  layout-10
   synth             67         62
   floorplan          3          4
   scan               2          1
   pdn                5          4
   gpl              221        198
   place            102         92
   stitch            40         40
   cts              380        330
   grt             5423       4879
   route           1978       1867
   extract           51         51
   eco             2358       2418
   extract2          52         61
   eco2            3676       3628
   extract3          75         59
   eco3            2110       2161
   extract4          53         59
   eco4            1942       2297
   final            192        222

Its sign-off step, ``signoff run signoff/coyote_rdo.toml --out build/signoff/coyote_rdo --release``, with ``signoff/pending`` empty:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          11 of 11 items passed, 1082 s
   PASS  drc          3 of 3 items passed, 1254 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_link_hits_per_cycle=0.8 bench_workload_from_ns=43937 bench_workload_to_ns=1.801e+05 synth_cells=38801 die_area_um2=3.158e+06 core_area_um2=3.0628e+06 cell_area_um2=1.1236e+06 wire_length_um=3.7532e+06 power_mw=63.613 period_ns=8.51 setup_slack_ns=0.63358 hold_slack_ns=0.10115 timed_endpoints=65179 exceptions=8 excepted_endpoints=21150 max_delays_ns=24
   SIGNOFF PASS coyote_rdo: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures line is that of layout-10's ``--release`` run to the last digit. Every timing, power and IR report of the two sign-off runs is the same, apart from the SDC paths in the timing scripts' tables and a date line. The own scripts that follow in the target: ``own checks: all passed``, with the same utilization and growth lines as layout-10's (``growth.rpt`` byte for byte). Beside the run, and on the same machine, ran the receiver hold analysis of *Utilization* (OpenROAD sessions at 4 threads, during global routing) and two CI runs (during global and detailed routing). ``make views`` in the same clone, started when the GDS was written, wrote every view in 312 s and read each back in 158 s:

::

   [views] written in 312 s
   PASS lef: coyote_rdo (3078.00 x 1026.00 um) placed at (200.16, 200.34) in a 3478 x 1426 um die, 240 signal pins on the outline at the pin order file's places and as in the slow Liberty, supply pins VDD and VSS
   PASS sdc func: reads alone, no unconstrained endpoint, slow setup 0.4550 hold 0.2405, fast setup 3.6979 hold 0.0830 ns, at most 0.00 ps from the committed SDC
   PASS sdc shift: reads alone, no unconstrained endpoint, slow setup 2.8196 hold 0.2405, fast setup 7.2174 hold 0.0829 ns, at most 0.00 ps from the committed SDC
   PASS gds: top cell coyote_rdo, outline 3078 x 1026 um as in the LEF, a label on every one of the 242 pins
   [views] read back in 158 s

The worst paths of each mode are in *Worst paths of run release-1* (``runs/worst_paths.rst``, from this run's timing reports).
