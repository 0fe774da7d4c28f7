Clock tree of clk_core
======================

On release-1 the tree builder hung all 237 clock gates on one tree (below ``clkbuf_0_clk_core``) and the 4,358 ungated registers on another (below ``clkbuf_regs_0_clk_core``), joined only at the ``clk_core`` port and balanced by 93 ``delaybuf`` cells. A path from an ungated register into a gated one therefore carries the early and late derates over the whole latency of both trees, about 2.7 ns each at the slow corner, and the hold repair put a buffer on 508 of the 1,184 receiver entry bits at the tree stage alone (*Utilization*, "Receivers' functional hold buffers on layout-10").

Tree
----

``flow/cts.tcl`` now takes the gates' ``CLK`` pins off the port net together with the SRAM clock pins, and builds the ungated tree, the ``clk_ctrl`` tree and every gated subtree in one ``clock_tree_synthesis -clk_nets`` run. The gates are then hung on the ungated tree as units:

- Gates of like latency (within 0.1 ns) within 100 um of each other share a gate feed buffer (``clkbuf_gate_*``, ``sg13g2_buf_4``), up to 8 of them. The rest hang on their own.
- A unit's latency, from its input to the mean arrival of its registers, is measured with a clock of its own on the gates' ``CLK`` pins, and measured again after a first hanging.
- Each unit goes on the tree net with room under the fanout limit of 8, and at most 2 units per net, whose arrival plus the unit's latency comes nearest the mean of the ungated registers below that net. A wire to the net costs 0.5 ps per um. A unit whose registers are on port paths aims at the mean of the whole tree instead, since sign-off holds those registers within 300 ps of the mean.
- A unit that comes out more than 0.05 ns off its reference moves to a better net, for 3 rounds at most.

So a gated register and its ungated neighbours share the tree down to the unit's tap, and the derates act only below it. The SRAM early clocks, the ``clk_ctrl`` delay cells and the chain restitch by leaf net are unchanged, except that the SRAM buffers are not fed from gate feed nets. Leaf clusters of the ungated tree take ``sg13g2_buf_4`` (``cts_leaf_buffer``). The tool would otherwise take ``sg13g2_buf_8``, which it sizes for a wire across the die. Every gate, feed buffer and placement of a unit is listed in ``cts/gates.rpt``.

Runs
----

Every run is the cts stage at 4 OpenROAD threads on the same stitched database. Figures come from ``cts.log``, ``cts.rpt`` and from ``runs/clock_tree.tcl`` (``clock_tree.rpt`` in each folder), whose slew and power use placement parasitics and the default activity, so they compare trees and are no sign-off figures.

- baseline-cts: release-1's ``flow/cts.tcl``, ``make cts``, copied to ``build/baseline_cts``. ``runs/clock_tree.tcl`` gives exactly the same report on release-1's own cts database (8 threads, ``r1_build``).
- clock-cts-1: commit a024140, ``make cts``, copied to ``build/clock_cts_1``. ``make grt`` continues from it.
- clock-cts-2: commit b9c213c (port units and the refinement rounds), the committed scripts run by hand, ``build/clock_cts_2``.

.. list-table::
   :header-rows: 1

   * - Figure
     - baseline-cts
     - clock-cts-1
     - clock-cts-2
   * - hold buffers inserted at the tree stage
     - 873
     - 293
     - 299
   * - of them on the receivers' entry paths
     - 508
     - 0
     - 0
   * - hold chains ending at SRAM inputs, scan links
     - 157, 176
     - 145, 53
     - 144, 52
   * - entry and frame bit, shared clock path (median, slow, late)
     - 0.000 ns
     - 1.524 ns
     - 1.405 ns
   * - clk_core mean register arrival, slow and fast
     - 2.546, 1.166 ns
     - 2.531, 1.144 ns
     - 2.542, 1.148 ns
   * - clk_ctrl mean register arrival, slow and fast
     - 2.487, 1.082 ns
     - 2.487, 1.082 ns
     - 2.487, 1.082 ns
   * - FIFO and table clock pins, slow
     - 1.93 to 2.12, 1.45 to 1.47 ns
     - 1.92 to 2.07, 0.99 to 1.02 ns
     - 1.92 to 2.04, 0.99 to 1.02 ns
   * - port register farthest from the clk_core mean, slow
     - 0.094 ns
     - 0.287 ns
     - 0.246 ns
   * - setup WNS slow, hold WNS fast
     - 0.141, 0.044 ns
     - 0.058, 0.051 ns
     - 0.161, 0.050 ns
   * - worst register clock pin slew, typical
     - 149.1 ps
     - 149.1 ps
     - 149.1 ps
   * - worst clock gate CLK slew, typical
     - 87.8 ps
     - 169.6 ps
     - 167.2 ps
   * - clock tree cells, area
     - 3,224, 71,457 um2
     - 3,059, 61,555 um2
     - 3,059, 61,555 um2
   * - clock network power, typical (estimate)
     - 20.2 mW
     - 14.9 mW
     - 14.9 mW
   * - cts stage time
     - 287 s
     - 365 s
     - not timed

The worst register clock pin is the same gated ``u_ctrl`` register in all three, on a net that the gate drives directly. Setup WNS of clock-cts-1 is on the ``u_timebase`` count, a path between ungated registers whose leaves changed with the smaller leaf buffer.

Global route
------------

``make grt`` continued from clock-cts-1 (4 threads, 4,976 s) and is compared with release-1's own grt stage (``r1_build``, 8 threads). The counts come from ``runs/clock_tree.tcl`` on each ``grt.odb`` (``build/coyote_rdo/grt/clock_tree.rpt`` and ``build/release1_grt/clock_tree.rpt``), the slack from ``grt.rpt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release-1
     - Clock-cts-1
   * - hold buffers inserted at the grt stage
     - 509
     - 206
   * - hold buffers (``hold*``) after grt
     - 1,327
     - 731
   * - of them on the receivers' entry paths
     - 669
     - 227
   * - hold chains ending at scan links
     - 276
     - 102
   * - setup WNS slow
     - 0.075 ns
     - 0.129 ns
   * - hold WNS and TNS fast, after the final route
     - -0.109, -1.281 ns
     - -0.142, -2.656 ns
   * - port register farthest from the clk_core mean, slow
     - 0.095 ns
     - 0.288 ns

The entry paths that met hold after the tree lose it again with routed parasitics on 227 bits. The taps and feed wires of the units were timed with placement parasitics when the units were hung, so the gated registers come out later than aimed. The worst hold endpoints after the final route are the ``u_fifo[0]`` SRAM data inputs and ``u_fifo[2].hfifo.input_record`` (-0.14 to -0.06 ns). They are left for the first ECO round, as on release-1, whose own worst endpoints at this stage were ``u_ctrl.u_regs`` registers.

Tree by kind of cell
--------------------

From ``clock_tree.rpt`` of release-1's cts database and of clock-cts-2 (clock-cts-1 has one gate feed buffer more and one trunk buffer less):

.. list-table::
   :header-rows: 1

   * - Kind
     - Release-1
     - Clock-cts-2
     - Reason
   * - root and trunk
     - 954, 22,502 um2
     - 879, 20,733 um2
     - from the port to the leaves, all ``sg13g2_buf_8``
   * - gate feeds
     - 34, 802 um2
     - 42, 610 um2
     - buffers that drive only clock gates, ``buf_8`` before and ``buf_4`` now
   * - leaf buffers, ungated
     - 613, 14,459 um2
     - 613, 9,134 um2
     - 8 register clock pins at most, now ``buf_4`` but for 26
   * - leaf buffers, gated
     - 1,192, 28,116 um2
     - 1,192, 28,116 um2
     - below the gates, ``buf_8``
   * - delay cells
     - 93, 2,194 um2
     - none
     - the tool's balancing of the gate tree against the register tree
   * - load cells
     - 324, 3,181 um2
     - 319, 2,760 um2
     - the tool's dummy loads (``clkload*``) on light leaves
   * - SRAM clock buffers
     - 10, 145 um2
     - 10, 145 um2
     - early clock of each SRAM
   * - clk_ctrl delay cells
     - 4, 58 um2
     - 4, 58 um2
     - bring the ``clk_ctrl`` mean to that of ``clk_core``
   * - total
     - 3,224, 71,457 um2
     - 3,059, 61,555 um2
     -

The tree shrinks by 9,901 um2, 0.32 points of the core, and the tree stage's hold buffers by 8,818 um2 (13,635 to 4,817 um2 by the cells named ``hold*``).

Trials
------

Before the committed settings, the same scheme ran with other settings in ``build/dev``. The hold buffers at the tree stage move a lot with small changes, because a unit can only take one of the tree's nets, whose arrivals step by about 0.1 ns, and near the tree's upper levels few of them have room:

- all 8 gates of a region on one net, no feed buffers: gates up to 0.47 ns late against their neighbours (tree only, not repaired)
- ``sg13g2_buf_2`` leaves (v_B): 273 hold buffers, clock power 13.5 mW, worst clock pin unchanged
- ``-tree_buf sg13g2_buf_4`` (v_C): 429
- 1 ps per um of wire (v_D): 443
- 3 units per net (v_E): 695, of them 222 on the receivers' entry paths
- aiming each unit at the ungated registers wired to its own (v_F): 437
- the buffers below the gates that drive only registers resized to ``sg13g2_buf_4``, 1,029 of 1,192, on top of clock-cts-2 (``build/dev2/v2``): 526, of them 178 on the receivers' entry paths, and a register clock pin at 203 ps at the typical corner

Not checked
-----------

- Global routing ran on clock-cts-1 only. Nothing after it ran, so no extracted slew, port skew, ECO count or sign-off figure exists for the new tree, and the target of at most 300 functional hold buffers for the whole flow is not shown: 731 hold buffers stand after global routing, of which the chains that end at scan links hold about a hundred.
- The port register farthest from the mean (``u_fifo[7].hfifo.out_record``) is 0.246 ns from it at the slow corner with placement parasitics, against sign-off's 300 ps. Its gate finds no net early enough near it.
- Eight units hang on a net more than 400 um away (26 more than 200 um), and the worst gate ``CLK`` pin slew rose to 167 ps at the typical corner. Sign-off's 150 ps limit is for register clock pins, and whether it reads gate pins too was not checked.
- The table SRAMs are now clocked 1.5 ns ahead of the registers instead of 1.1 ns, because the net that their buffer picks arrives earlier. Their input setup paths were not read; setup WNS stays positive.
- The buffers below the gates are still ``sg13g2_buf_8``.
