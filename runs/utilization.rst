Utilization
===========

The outline of 3,078 x 1,026 um was sized for 56% utilization of the placed design, that is the cells after placement and its repair, and the macros, over the core. The own floorplan check judges a placement checkpoint on its own figure. On a later checkpoint it judges the placement checkpoint of the same build (``PLACED_DATABASE``) and reports the later figure beside it, not judged. ``scripts/growth.tcl`` then breaks the growth after placement down by class, by the instance names and masters that the flow gives.

Runs
----

On layout-10, the final design, ``make check-floorplan`` and ``make check-final-layout`` ran on its build (the closure clone's build folder, OpenROAD at 2 threads), with ``GROWTH_REPORT`` outside the build, before its own scripts ran them again in ``make own-checks``. Both passed:

::

   PASS  utilization        55.6% (cells 978172 um2, macros 726239 um2, core 3062798 um2), target 56% within 2 points
   PASS  utilization        placed 56.1% (cells 992392 um2, macros 726239 um2, core 3062798 um2) in build/coyote_rdo/place/place.odb, target 56% within 2 points
   INFO  layout_utilization 60.4% (cells 1123593 um2, macros 726239 um2, core 3062798 um2), +4.3 points after placement in build/coyote_rdo/final/final.odb, not judged
   PASS  growth             4.28 points after placement, every class accounted (0.0 um2 left)

The growth report of layout-10 against that of layout-7, the last design before the fixes below:

::

   class                          layout-7 cells   area um2   points   layout-10 cells   area um2   points
   clock tree                               3214    71113.6    2.322              3224    71456.5    2.333
   hold buffers                             3807    62165.0    2.030              2377    38815.5    1.267
   setup and design repair                    86     1212.0    0.040               104     1375.3    0.045
   port buffers                              219     1589.4    0.052               219     1589.4    0.052
   ECO                                       712    10507.2    0.343              1042    15288.1    0.499
   tie cells                                  -8      -58.1   -0.002                -8      -58.1   -0.002
   antenna diodes                            396     2155.5    0.070               494     2688.9    0.088
   resizing                                   12       54.4    0.002                 9       45.4    0.001
   growth after placement                   8426   148739.1    4.856              7452   131201.1    4.284

   hold buffers by chain end      layout-7 buffers            layout-10 buffers
     scan links                             2251                          627
     SRAM inputs                             409                          328
     clock domain crossings                   44                           28
     ports                                   122                           62
     functional, all units                   981                         1332

   scan links by leaf net         layout-7 links  buffered    layout-10 links  buffered
     between different leaf nets            7541      2227               2104       619
     on the same leaf net                   2943         0               8460         3

   tie cells in the final layout            1541                          227

The figures of layout-7 below are kept as the record from which the fixes were chosen.

Fixes at the cause
------------------

Two fixes came from the layout-7 breakdown (commits before layout-8; layout-10 reuses layout-8's stages up to the first extraction unchanged):

- Each scan chain is stitched again after the clock tree, leaf by leaf (*Coyote-RDO specification*, Scan). Links that change leaf net fell from 7,541 to 2,104 of 10,572, and the scan-link hold buffers from 2,251 to 627. This is most of the fall of the hold class from 2.03 to 1.27 points.
- Neighbouring SRAM test and mask pins share one tie cell within the fanout limit. The tie cells of the final layout fell from 1,541 to 227. They belong to the placed design, so this fix lowers the placed figure, not the growth.

The functional hold buffers rose from 981 to 1,332, most of them on the receivers' paths (547 to 1,026); the next section reads where those sit on layout-10. The ECO class grew from 0.34 to 0.50 points, because the third and fourth ECO rounds buffer long nets as well (*Layout*, layout-9 and layout-10). 143 of the third round's 149 long-net buffers, and most of the fourth round's, sit on earlier ECO buffers that were under their own capacitance limit; a rule per driver limit would save them. The clock tree is unchanged (2.33 points). No fix was taken back for costing closure: layout-10 signs off with them.

Runs of layout-7
----------------

Both targets ran on the databases of layout-7 as signed off, in ``build/layout7``, with OpenROAD at 2 threads:

- ``make check-floorplan BUILD=build/layout7`` judges the global placement.
- ``make check-final-layout BUILD=build/layout7`` runs the floorplan check on the final database and the growth breakdown, each in its own OpenROAD session, in 14 s. ``GROWTH_REPORT`` was pointed outside the layout-7 folder, which is kept as it was signed off.

Both targets passed. The utilization lines of layout-7:

::

   PASS  utilization        55.7% (cells 978406 um2, macros 726239 um2, core 3062798 um2), target 56% within 2 points
   PASS  utilization        placed 56.1% (cells 992587 um2, macros 726239 um2, core 3062798 um2) in build/layout7/place/place.odb, target 56% within 2 points
   INFO  layout_utilization 61.0% (cells 1141327 um2, macros 726239 um2, core 3062798 um2), +4.9 points after placement in build/layout7/final/final.odb, not judged
   PASS  growth             4.86 points after placement, every class accounted (0.0 um2 left)

The first line is the global placement, and the next two come from the final database. The repair of the place stage adds 14,181 um2 (0.46 points) to the global placement on layout-7. It belongs to the placed design and is not part of the growth below.

Growth by class
---------------

The growth report of layout-7:

::

   class                                       cells     area um2   points
   clock tree                                   3214      71113.6    2.322
   hold buffers                                 3807      62165.0    2.030
   setup and design repair                        86       1212.0    0.040
   port buffers                                  219       1589.4    0.052
   ECO                                           712      10507.2    0.343
   tie cells                                      -8        -58.1   -0.002
   antenna diodes                                396       2155.5    0.070
   resizing                                       12         54.4    0.002
   unaccounted                                     0          0.0    0.000
   growth after placement                       8426     148739.1    4.856
   Resized cells are not in the cell total: 12 larger, 0 smaller.

The classes are taken from these names:

- clock tree: the tree builder's ``clkbuf_*``, ``clkload*`` and ``delaybuf_*``, the SRAM clock buffers (``sram_clock_*``) and the ``clk_ctrl`` delay cells (``clk_ctrl_delay_*``)
- hold buffers: ``hold*``, the name that ``repair_timing`` gives in the tree, global routing and ECO stages
- setup and design repair: ``wire*`` (81), ``rebuffer*`` (2) and ``load_slew*`` (3)
- port buffers: ``input*`` (92) and ``output*`` (127) from ``buffer_ports`` at stitching
- ECO: ``eco_net_*`` (369), ``eco_pin_*`` (145), ``eco_clock_*`` (19), ``eco2_net_*`` (172) and ``eco2_pin_*`` (7)
- tie cells: the 8 tie cells on ``scan_out``, which stitching removes
- antenna diodes: ``sg13g2_antennanp``
- resizing: the area change of cells that both databases hold under other masters

Where the hold buffers sit
--------------------------

A hold chain is followed from its driver through the hold buffers to its ends. It is counted under the first kind in the table that its ends show. The report of layout-7:

::

   hold buffers by chain end                 buffers   chains
     scan links                                 2251     2228
     SRAM inputs                                 409      319
     clock domain crossings                       44       32
     ports                                       122      122
     functional, u_ctrl                           23       23
     functional, u_dtab                           14       14
     functional, u_fifo                          110      103
     functional, u_grp                           213      210
     functional, u_rx                            547      547
     functional, u_xbar                           74       74
     included above, ends of two kinds           492      479

   scan links by leaf net                      links buffered  buffers
     between different leaf nets                7541     2227     2250
     on the same leaf net                       2943        0        0
     from scan_in                                  8        1        1
     from a gate                                   0        0        0
     of these, clk_ctrl to clk_core                1        1        1

   register to register, no logic between    buffers   chains
     between different leaf nets                2988     2952
     on the same leaf net                          0        0

Of the 479 chains with two kinds of end, 469 end at a scan link and at functional pins. They are counted as scan links.

Receivers' functional hold buffers on layout-10
-----------------------------------------------

``runs/rx_hold.tcl``, an analysis run by hand and not one of the own scripts, ran on layout-10's build (``CORNER=fast``, OpenROAD at 4 threads, with the final stage's fast-corner extraction). Each receiver line loads its frame into the skid entry (``single_entry.entry``, 37 bits) from the frame shift register (``frame_bits``, 39 bits; ``entry <= frame_bits[38:2]``) with no logic between them. The entry is clocked through the line's clock gate and the gate's own subtree; ``frame_bits`` is clocked by the line's free clock. The script counts, on each checkpoint, the entry D pins behind a hold buffer:

::

   stage     entries  D behind hold   hold buffers
   cts          1184            508            508
   grt          1184            669            669
   eco          1184           1124           1124
   eco2         1184           1125           1129
   eco3         1184           1126           1130
   eco4         1184           1126           1130
   final        1184           1126           1130

So 1,130 buffers (one ``sg13g2_dlygate4sd3_1`` on almost every bit) sit on these 1,184 paths alone: 508 from the hold repair after the tree, 161 from global routing, and 455 from the first ECO round, which repairs hold to 0.10 ns, twice the flow's margin (``flow/eco.tcl``, Repair). The growth report counts 1,026 of them as receiver functional; the others are in chains that end at a scan link as well and are counted there.

The clocks' mean arrivals hardly differ. At the fast corner the entry bit's early clock arrival is later than that of its frame bit by a median of 0.020 ns (least -0.091, most 0.236; more than 0.10 ns on 98 of the 1,184 bits). The hold checks read with ``report_checks -path_delay min`` on three of these endpoints (line 13 bits 5 and 20, line 2 bit 30) show where the need comes from: the launch clock is taken early and the capture clock late, and the tree builder has put the registers on their own tree (``clkbuf_regs_0_clk_core``, behind ``delaybuf_92_clk_core``) and the clock gates on the other (``clkbuf_0_clk_core``), so the two clock paths share only the ``clk_core`` port and clock reconvergence pessimism removes nothing (0.000 in each report). The script's count of clock pins by the tree above them shows that this holds for the whole design, not only for these three paths:

::

   clock pins by the clk_core tree above them
     clock gates  clkbuf_0_clk_core           237
     registers    clkbuf_0_clk_core          6120
     registers    clkbuf_regs_0_clk_core     4358
     registers    port clk_ctrl                94

Every clock gate, and so every gated register, hangs below ``clkbuf_0_clk_core``; the 4,358 registers below ``clkbuf_regs_0_clk_core`` pass no clock gate. Whether ungated registers hang below ``clkbuf_0_clk_core`` as well was not counted. In those three reports the capture clock reaches the entry at 1.305 to 1.332 ns late against 1.156 to 1.160 ns early for the frame bit, about 0.15 ns apart of which the early and late derates of 5% and the port's early and late delay (0.108 against 0.179 ns) make most; with a clock-to-output of 0.13 to 0.14 ns, 0.05 ns of uncertainty and a hold time of -0.10 ns, each path would meet hold by only a few hundredths of a nanosecond without its buffer, below the repair margins, and meets it by 0.26 to 0.29 ns with it.

The cause is therefore in the flow: clock gates and ungated registers on two trees joined only at the port, so that every path from an ungated register into a gated one carries the whole early and late spread of both trees. A tree in which each line's clock gate hangs on the same branch as that line's registers would give those paths a common clock path and most of the spread back. It would reach every gated register of the design, not only the receivers; it was not tried, since every stage from the tree on would have to run again, and it is listed in *Coyote-RDO release 1.0* under the known weaknesses.

Clock tree and tie cells
------------------------

On layout-7 every one of the 2,783 ``clkbuf_*`` cells and the 90 ``delaybuf_*`` cells is ``sg13g2_buf_8``, although the tree's buffer list also holds ``sg13g2_buf_2`` and ``sg13g2_buf_4``. The ``sg13g2_buf_8`` cells of the tree cover 69,158 um2 (2.26 points). The other tree cells are the 324 ``clkload*`` cells (``sg13g2_inv_1`` to ``_4`` and 59 ``sg13g2_buf_8``), the 10 SRAM clock buffers (``sg13g2_buf_4``) and the 7 ``clk_ctrl`` delay cells.

The final layout of layout-7 holds 1,541 tie cells, all of them in the placed design as well. 1,514 hold SRAM pins (1,028 test pins ``A_BIST_*``, 448 mask pins ``A_BM``, 28 ``A_DIN`` pins and 10 ``A_DLY`` pins) and 27 hold flop pins.

What layout-7 showed
--------------------

Every figure in this section is of layout-7. The first two fixes that it names were run from layout-8 on (above); the smaller tree buffers were not tried.

- The clock tree and the hold buffers make 4.35 of the 4.86 points of growth after placement. Both come mostly from the flow and can be reduced at their cause.
- The tree builder used only its largest buffer. A tree with smaller buffers at the leaves is where the clock class would shrink. Its effect on the clock pin slew at sign-off was not run.
- Every hold buffer between two registers with no logic between them joins registers on different leaf nets (2,988 buffers), and none sits between registers on one leaf net. The scan links carry 2,250 of them, because 7,541 of the 10,492 links change leaf net when the chains are stitched in location bands. Chains stitched along the tree's leaf clusters could keep most links on one leaf net, so the scan-link hold buffers (about 1.2 of the 2.03 points) are the first target.
- The design's own share is the hold buffers at the SRAM inputs (409), whose hold needs reach about 1 ns at the slow corner even with the early SRAM clocks, at the clock domain crossings (44), at the ports (122) and on the units' functional paths (981). The port buffers (0.05 points) come from the rule of one buffer on every switching port.
- The ECO rounds add 0.34 points, setup and design repair 0.04 and the antenna diodes 0.07. The tie cells on the SRAM pins are part of the placed design and add nothing after placement.

Failing inputs
--------------

Each of these was run once and failed as it must:

- the layout-7 placement with 3,300 more ``sg13g2_buf_8`` (2.5 points), made by ``tests/cases/placed_overfull.tcl``: ``FAIL utilization placed 58.7%``, and the growth fails on 3,300 removed cells of no class
- the layout-7 final database with every hold buffer renamed, made by ``tests/cases/growth_renamed_hold.tcl``: ``FAIL growth 62165.0 um2 in 3807 cells of no class``
- the final database without ``PLACED_DATABASE``, with a missing one, and with the tree checkpoint given as the placed one: ``FAIL utilization`` in each case

Not checked
-----------

- A hold chain is counted by the pins where it ends, from the netlist. Which of its paths needed the buffer, and which stage added it, was not read from the timer or the logs, except for the receivers' entry paths of layout-10 (above).
- Crossings through logic are found by walking the logic cones next to a chain. No cone reached the limit of 5,000 cells on layout-7.
- A clock tree with smaller buffers at the leaves was not tried in a run.
- Why the receivers' functional hold buffers doubled from layout-7 to layout-10 was not read: layout-7's database was not kept. Their place and cause on layout-10 are read above, from three of the paths and the clock arrivals at all 1,184 entry bits.
