Recovery runs towards release 1.1
=================================

These runs take release 1.0's RTL, bench, outline and pins (commit e89cfbc) through the flow with the changes of the power and area recovery: clock gates hung on their registers' branch of the tree (*Clock tree of clk_core*), planned fanout trees at global placement (*Fanout trees*), the ECO long-net rule against each driver's own Liberty limit, and ``scan_en`` timed in the shift mode. Every run is at 8 OpenROAD threads unless it says otherwise. Release-1's figures are those of its records (*Layout*, *Utilization*) and of the release note.

recover-1 and recover-2
-----------------------

The fanout trees (commit 191ce25) and the clock gates on the register tree (commit 77bbfff) together, before commit 9878e9f. Global routing left 55 and then 18 overflows, all by the left FIFO stack. The planned trees had made 466 nets that touch a FIFO channel and another zone (release-1: 356): a tree net that joins two channels must leave both by their inner ends. Both build folders were lost when the machine was replaced, so these figures stand only as the message of commit 9878e9f gives them.

recover-3
---------

Commit 9878e9f: the fanout trees group loads within their FIFO channel before joining others, and the first placement pass is routability-driven (196 such nets at placement). Global routing converged with no overflow after 9 extra iterations. The run stopped in the repair of the global-route stage when the machine was shut down, and its build folder was lost with it. Its tree stage, read by ``runs/clock_tree.tcl``: setup WNS +0.666 ns (slow), hold WNS +0.050 ns (fast), 3,067 tree cells of 61,844 um2 (release-1: 3,224 and 71,457 um2), 301 hold buffers, and ``clkbuf_0_clk_ctrl`` at fanout 16, which the stage's electrical report gave as a violation.

recover-4
---------

Commit 767ec9d, ``make gds`` in a new build folder: recover-3 with the clock nets over the fanout limit split after the tree (``CLOCK NET FANOUT`` in ``flow/cts.tcl``: 2 buffers under ``clk_ctrl``), the ECO long-net rule against each driver's own limit (``flow/eco.tcl``) and the final stage's capacitance report.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Figures
   * - gpl
     - 389
     - two passes with the planned trees
   * - place
     - 105
     - 44,588 cells, 991,225 um2 of cells, utilization 56.1%, setup WNS +0.995 ns (slow)
   * - cts
     - 573
     - setup WNS +0.646 ns (slow), hold WNS +0.050 ns (fast); 304 hold buffers inserted; no electrical violation but four SRAM ``A_DIN`` slews (0.66 to 0.83 ns against 0.60), which the first ECO round's SRAM input rule takes
   * - grt
     - 2,491
     - no overflow after 8 extra iterations, 4,758,825 um of wire; 124 hold buffers; setup WNS +0.108 ns (slow), hold WNS -0.011 ns (fast, one endpoint); 1,791,876 um2 with the SRAMs (58.5% of the core); no antenna violation

The tree of recover-4 after the tree stage, by ``runs/clock_tree.tcl`` (placement parasitics, default activity; for comparing trees, not a sign-off figure):

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
   * - root and trunk
     - 901
     - 21,252.1
   * - gate feeds
     - 47
     - 682.2
   * - leaf buffers over ungated registers
     - 602
     - 8,955.9
   * - leaf buffers over gated registers
     - 1,192
     - 28,115.9
   * - delay cells
     - 0
     - 0
   * - load cells
     - 310
     - 2,654.5
   * - SRAM clock buffers
     - 10
     - 145.2
   * - ``clk_ctrl`` delay cells
     - 7
     - 85.3
   * - total
     - 3,069
     - 61,891.0

Largest clock fanout 8; hold buffers 301 by name (``hold*``), 42 of the 1,184 receiver entry D pins behind one; mean register arrival of ``clk_core`` 2.600 ns (slow), 1.692 ns (typical), 1.179 ns (fast), of ``clk_ctrl`` 2.559, 1.615 and 1.104 ns; the port register farthest from the ``clk_core`` mean 0.187 ns (slow); worst register clock pin slew 85.8 ps and worst clock gate ``CLK`` slew 125.2 ps at the typical corner; clock network power 16.7 mW of 96.2 mW at the default activity.

Leaf size of the gated branches
-------------------------------

In recover-4, 1,043 tree buffers of ``sg13g2_buf_8`` drive only register clock pins: where a branch ends on 8 sinks or fewer, the tree builder lets its last branch buffer drive the registers itself, sized for the branch wire, and in the gated subtrees that is nearly every buffer above the registers. The cluster buffers of the ungated tree are ``sg13g2_buf_4`` (``cts_leaf_buffer``). Trials on recover-4's stitched database, the tree stage alone by ``openroad flow/cts.tcl``, on branch ``leafsize``:

.. list-table::
   :header-rows: 1

   * - Figure
     - recover-4
     - leaf-1, all 1,043
     - leaf-2, within 120 um
   * - tree area (um2)
     - 61,891
     - 52,400
     - 54,329
   * - hold buffers (``hold*``)
     - 301
     - 332
     - 299
   * - receiver entry D pins behind a hold buffer
     - 42
     - 66
     - 17
   * - port register farthest from the ``clk_core`` mean, slow (ns)
     - 0.187
     - 0.346
     - 0.170
   * - worst register clock pin slew, typical (ps)
     - 85.8
     - 144.7
     - 85.8
   * - worst clock gate ``CLK`` slew, typical (ps)
     - 125.2
     - 139.5
     - 142.8
   * - clock network power (mW)
     - 16.7
     - 16.0
     - 16.1
   * - setup WNS after the tree, slow (ns)
     - +0.646
     - +0.609
     - +0.628

leaf-1 takes every such buffer and puts a port register over sign-off's 300 ps from the mean and a register clock pin near the 150 ps limit. leaf-2 takes only the 832 whose pins lie within twice the cluster diameter (120 um, half perimeter). Its worst gate ``CLK`` slew comes from a gate hung on a leaf-size buffer's net, which recover-4 allows as well; leaf-3 (commit f004241) therefore gives any leaf-size tree buffer that receives a gate unit or an SRAM clock buffer the branch size. leaf-3 ran on from recover-4's stitched database as a layout run of its own (8 threads, in a worktree): after the tree 55,154 um2 of tree cells (recover-4: 61,891), 304 hold buffers inserted, 19 receiver entry bits behind one, the worst gate ``CLK`` slew still 142.8 ps, clock power 16.6 mW; at global route setup WNS -0.475 ns (recover-4: +0.108) and 191 hold buffers (124). It was stopped in the first ECO round, since it shares recover-4's global placement and so the port fault below.

Fanout trees of recover-4
-------------------------

``runs/fanout_trees.tcl`` on recover-4's placement (slow corner, placement parasitics, ``scan_en`` and ``test_mode`` free), against release-1's placement (*Fanout trees*, baseline). The least count is a full tree, ceil(n/8) buffers on every level.

.. list-table::
   :header-rows: 1

   * - Class
     - Loads
     - Least
     - Buffers, release-1
     - Buffers, recover-4
     - Area, release-1 (um2)
     - Area, recover-4 (um2)
     - Worst slew, release-1 (ns)
     - Worst slew, recover-4 (ns)
   * - ``scan_en``
     - 10,809
     - 1,546
     - 1,958
     - 1,563
     - 14,210
     - 11,656
     - 1.441
     - 0.667
   * - resets
     - 10,554
     - 1,510
     - 1,734
     - 1,528
     - 12,755
     - 11,630
     - 1.003
     - 0.773
   * - clock gate enables
     - 275
     - 54
     - 29
     - 36
     - 220
     - 330
     - 1.314
     - 1.144
   * - other
     - 13,427
     - 2,042
     - 1,808
     - 1,865
     - 13,280
     - 14,920
     - 1.626
     - 1.048

``scan_en`` and ``core_rst_n`` are 1.1% and 1.2% over their least counts (17 and 18 buffers over; the trees run of *Fanout trees*, before the grouping within the FIFO channels, had 1,547 and 1,511). Four nets are more than 15% over theirs, each by one buffer: ``u_ctrl._99_`` (34 loads, 6 buffers against 5), ``u_ctrl._743_`` (33, 6 against 5), ``u_ctrl._730_`` and ``u_ctrl._732_`` (32, 5 against 4). No ``test_mode`` or tie net has more than 8 loads.

Read-back against sign-off (item of the hand-off parasitics)
------------------------------------------------------------

Release 1.0's views read back setup WNS 0.455 ns at the slow corner and hold 0.083 ns at the fast corner where its sign-off gave +0.634 and +0.101 ns. On recover-4's final layout, ``runs/readback_gap.tcl`` timed the final netlist with the committed ``func`` SDC as the read-back does, six ways: with the flow's SPEFs and with sign-off's (``signoff run --only slack,clocks,electrical,parasitics,corners``, its ``parasitics/*.spef``), each with both corners loaded in one session and with each corner alone. All six give the same figures, setup WNS +0.0828 ns (slow) and hold WNS +0.0948 ns (fast), on the same worst paths, and sign-off gives +0.2601 and +0.0917 ns on the same setup path (``u_grp[2].grp.body_odd`` to ``u_fifo[2].hfifo.input_record[4]``). Neither the extraction nor the corners in one session nor the reference registers make the gap: the reference register of ``clk_core`` changes with the corners loaded, but no worst path here runs through a port.

The cause is the Liberty. Sign-off times the standard cells with the copy in OpenROAD-flow-scripts' IHP platform (``sg13g2_stdcell_slow_1p08V_125C.lib``, revision 0.1.3 of June 2025) and the FIFO SRAM with that platform's view, as its ``sta.tcl`` lists them; the flow, the views and the read-back use the kit's ``libs.ref`` Liberty (revision 0.1.4 of November 2025). With the platform's views put in place of the kit's in a copy of the script, the read-back gives +0.2601 ns (slow setup) and +0.0921 ns (fast hold), sign-off's figures within 0.4 ps. The kit's later revision is slower: the same path arrives 0.167 ns later, about 1.5% on each cell.

recover-4 after routing
-----------------------

Detailed routing took 3,036 s and left one antenna violation on ``tree_3167_net``, which the first ECO round repaired. The extraction after routing read setup WNS -1.469 ns (slow) and hold -0.093 ns (fast), 101 slew and 62 capacitance violations, and 48 register clock pins over 150 ps at the typical corner (worst 0.285 ns, the gated leaves of ``u_rx`` entries and ``u_grp`` request registers); the first round's clock driver rule relieved them.

.. list-table::
   :header-rows: 1

   * - Round
     - Time (s)
     - Long nets: buffered, resized, split
     - SRAM pin buffers
     - Hold buffers inserted
     - Input, setup WNS slow / hold WNS fast (ns)
   * - eco
     - 2,368
     - 402, 46, 0
     - 116
     - 560
     - -1.469 / -0.093
   * - eco2
     - 2,085
     - 40, 7, 0
     - 9
     - 110
     - -0.350 / -0.063
   * - eco3
     - 762
     - 3, 1, 0
     - (rule not in the timing-only rounds then)
     - 8
     - -0.153 / +0.071
   * - eco4
     - 787
     - none listed
     - none
     - 0
     - after eco3's repair: +0.117 / +0.100 (estimated)

No round buffered a net driven by a buffer under 90% of its own limit, and no round twinned a buffer. The fourth round stopped at its last line, after its work, because ``flow/eco.tcl`` was edited while it ran: OpenROAD reads a script as it runs it, and the edit moved the text under it. The round and the final stage were run again by hand with the earlier script (``flow/eco.tcl`` of commit 65cc81a's parent, copied outside the checkout) into the same build folder, so recover-4's final layout is that flow's; ``make`` would now rerun the ECO rounds, whose script has changed since. The final stage's own extraction: setup WNS +0.083 ns (slow), hold WNS +0.100 ns (fast), +0.207 ns (slow hold); ``capacitance.rpt``: 50,225 driver pins with a limit, none over 90% (worst 79.2%, a FIFO output register).

Final layout against release-1
------------------------------

``make check-final-layout`` on recover-4: placed 56.1% (judged, passes), final 59.2% (release-1: 60.4%), growth after placement 3.13 points (release-1: 4.28), every class accounted; the capacitance check passes. By class, against release-1's (layout-10's) figures in *Utilization*:

.. list-table::
   :header-rows: 1

   * - Class
     - release-1 cells
     - release-1 points
     - recover-4 cells
     - recover-4 points
   * - clock tree
     - 3,224
     - 2.333
     - 3,069
     - 2.021
   * - hold buffers
     - 2,377
     - 1.267
     - 1,211
     - 0.646
   * - setup and design repair
     - 104
     - 0.045
     - 96
     - 0.042
   * - port buffers
     - 219
     - 0.052
     - 219
     - 0.052
   * - ECO
     - 1,042
     - 0.499
     - 602
     - 0.295
   * - tie cells
     - -8
     - -0.002
     - -8
     - -0.002
   * - antenna diodes
     - 494
     - 0.088
     - 365
     - 0.065
   * - resizing
     - 9
     - 0.001
     - 85
     - 0.008
   * - growth after placement
     - 7,452
     - 4.284
     - 5,554
     - 3.126

Hold buffers by chain end on recover-4: scan links 232, SRAM inputs 281, clock domain crossings 15, ports 81, and functional 602 (``u_ctrl`` 9, ``u_dtab`` 12, ``u_fifo`` 73, ``u_grp`` 92, ``u_rx`` 416), against release-1's functional 1,332 (``u_rx`` 1,026). The tree stage left 42 receiver entry bits behind a hold buffer; the rounds after routing added most of the rest, after the first round's clock driver rule had put 27 ``eco_clock`` buffers into the receivers' gated leaves, which makes those entry registers later than their frame registers. Not yet read path by path. The three slowest clock drivers after routing (``clkbuf_3_6_0`` and ``clkbuf_3_7_0`` of the ``u_rx[6]`` and ``u_rx[4]`` entry clocks, ``clkbuf_3_5__f`` of ``u_grp[1]``'s request clock) are ``sg13g2_buf_8`` branch buffers of gated subtrees that drive 5 registers each over 383 to 391 um (half perimeter of their pins on the routed database): the tree builder ends a gated subtree's branches on regions of up to 8 sinks, which can be wide (in ``cts.log``, the first level of ``u_fifo[0]``'s input clock has sub-regions of 14.77 x 4.00 units of 18 um, about 265 x 72 um), and these leaves have no cluster buffer under 60 um. Placement parasitics gave their registers 86 ps at most; routed, up to 285 ps. This is where the next attempt on the hold target starts.

Sign-off on recover-4
---------------------

Parts of sign-off on recover-4's final layout, each with an ``--out`` of its own:

- ``--only slack,clocks,electrical,parasitics,corners``: slack 39 of 39 (``func`` setup +0.2601 ns slow, +3.5947 typical; hold +0.0917 ns fast, +0.1616 typical, +0.2705 slow; ``shift`` setup +5.9938 ns slow, hold +0.0917 ns fast), parasitics 3 of 3, corners 12 of 12; electrical 13 of 19, failing on one pin, ``u_fifo[3].hfifo.u_store.u_macro/A_DIN[31]`` at 1.165 ns (slow; limit 0.595) in both modes and every corner, driven by a hold delay cell 140 um away. The ECO rounds now relieve slow SRAM inputs in the third round as well (commit 65cc81a); that has not run yet. ``clocks`` 16 of 16: worst clock pin slew 124.6 ps at the typical corner (release-1: 137.7 ps); mean register arrival of ``clk_core`` 2.881 ns (slow), 1.796 ns (typical), 1.198 ns (fast), against release-1's 2.875, 1.828 and 1.245 ns, and of ``clk_ctrl`` 2.584, 1.623 and 1.105 ns, against 2.534, 1.593 and 1.085 ns.
- ``--only power,ir``: both ERROR, because the workload bench fails on the final netlist.
- ``--only gatesim``: FAIL, 11 of 22. The synthesized netlist passes every run; the final netlist fails every run from every start (``control port ready (110) during a reset`` at cycle 5).

The same ``gatesim`` on earlier checkpoints of recover-4, each linked as the final database of a build folder of its own (``-D build=``): the power grid checkpoint passes 22 of 22; global placement, placement, the tree stage and routing fail as the final netlist does. So the global placement stage of the recovery flow (the planned fanout trees and the two-pass placement) gives a netlist that fails the bench in gate-level simulation. A connectivity scan of the global placement database finds no floating, undriven or multiply driven cell input, but sign-off's ``equiv`` on the same checkpoint fails: ``ctrl_awready`` and ``ctrl_wready`` differ from the synthesized netlist, 11 ``u_ctrl.u_axi`` registers' next states differ, and a loop through ``ctrl_awready`` appears only in the placed netlist.

The cause is the tree builder's handling of output ports. The net that drives ``ctrl_awready`` has more than 8 loads, and ``build_tree`` moved the port onto a tree branch. In the database that is sound, but the root net keeps the port's name, and the written netlist, which names a port's net after the port, joins the root net and the branch into one, a loop through the port. The fix (commit 22ab573) leaves every output port on its root net, where it counts against the root's room. The global placement stage alone, run on recover-4's power grid checkpoint with the fix (``build/gpltest``, 8 threads), passes ``equiv``, 6 of 6, and ``gatesim``, 22 of 22. The whole flow has not run with it yet.

recover-5 and the gated leaves (hold-1, hold-2)
-----------------------------------------------

recover-5 is ``make signoff SIGNOFF_ARGS=--record`` on commit 818d00b (the flow of commit 22ab573, with the port fix), started in the project checkout with every stage removed, 8 threads on 8 cores. It is the first whole run of the port fix and of the ECO changes since recover-4. Global placement took 274 s and the tree stage 635 s; global routing took 8,295 s (recover-4: 2,491 s), most of it in the hold repair, which started from 426 endpoints and -0.528 ns (fast corner, the ``A_DIN`` pins of ``u_fifo[0]``) and ended at -0.129 ns. Detailed routing took 3,033 s and the first ECO round 3,338 s. Its second ECO round (2,798 s) added 98 hold buffers (hold-1's: 64). The run was stopped in its third ECO round to land this record, so it has no final layout and no sign-off; its figures below are the stages' own and ``runs/clock_tree.tcl``'s (placement parasitics).

hold-1 (branch ``holdfix``, commit 4533771) adds a block to ``flow/cts.tcl`` before the clock gates are hung: the tree builder clusters sinks only on nets of over 200 sinks, so a gated subtree ends on ``sg13g2_buf_8`` branch buffers that drive their registers directly, and a leaf whose registers span over 250 um (half perimeter) is split into groups of up to 120 um, each behind a ``sg13g2_buf_4`` leaf buffer (``clkbuf_span_*``). It ran from recover-5's stitched database in a worktree with a build folder of its own, 8 threads on 7 cores, at the same time as recover-5. hold-2 (branch ``holdfix2``, commit e5487b5) counts the leaf's driver in the span as well, since hold-1 left four leaves whose registers lie within 145 um but 300 um from their branch buffer; it ran from the same database and reached detailed routing when the session ended.

.. list-table:: recover-5 against hold-1 and hold-2 (8 threads each)
   :header-rows: 1

   * - Stage, figure
     - recover-5
     - hold-1
     - hold-2
   * - tree: gated leaves split, leaf buffers
     - 0
     - 62, 210
     - 88, 274
   * - tree: tree cells, area (``runs/clock_tree.tcl``)
     - 3,057, 61,771 um2
     - 3,268, 64,834 um2
     - 3,332, 65,763 um2
   * - tree: hold buffers (receiver entry D pins behind one)
     - 266 (29)
     - 333 (67)
     - 360 (90)
   * - tree: setup WNS slow, hold WNS fast (ns)
     - +0.596, +0.050
     - +0.596, +0.050
     - +0.596, +0.050
   * - global route: time
     - 8,295 s
     - 4,594 s
     - 3,776 s
   * - global route: hold buffers in all (added at this stage)
     - 660 (394)
     - 573 (246)
     - 621 (261)
   * - global route: setup WNS slow, hold WNS fast (ns)
     - +0.170, -0.129
     - +0.202, -0.025
     - +0.042, -0.008
   * - routed and extracted: register clock pins over 150 ps, clock drivers over the rule
     - 44, 15
     - 19, 4
     - not reached
   * - first ECO round: routed setup WNS slow, hold WNS and TNS fast (ns)
     - -1.854, -0.113, -4.323
     - -2.314, -0.119, -2.411
     - not reached
   * - first ECO round: clock buffers, hold buffers added
     - 29, 605
     - 9, 580
     - not reached
   * - after the first round: hold buffers in all; chains ending at ``u_rx`` data; entry D pins behind one
     - 1,246; 412; 373
     - 1,129; 262; 217
     - not reached

hold-1 went on through the four ECO rounds (2,988, 1,818, 910 and 948 s; the second round added 64 hold buffers, the third 7) and the final stage (249 s). ``make check-final-layout`` on its final layout: placed 56.1%, final 59.3% (target 59.7%), growth 3.19 points after placement (clock tree 2.117, hold buffers 0.657, ECO 0.263, antenna diodes 0.054), capacitance PASS (worst 78.8% of a pin's limit); the final stage's own extraction gives setup WNS +0.154 ns (slow) and hold WNS +0.100 ns (fast). Hold buffers by chain end: 1,233 in all; scan links 306, SRAM inputs 258, clock domain crossings 23, ports 93, and functional 553 (``u_ctrl`` 13, ``u_dtab`` 15, ``u_fifo`` 114, ``u_grp`` 93, ``u_rx`` 315, ``u_timebase`` 3), against recover-4's 602 (``u_rx`` 416). recover-5 has no final layout to set beside it; after the first ECO round hold-1 had 150 fewer receiver chains than recover-5.

So splitting the wide gated leaves does what it was meant to do after routing (4 slow clock drivers instead of 15, 9 ECO clock buffers instead of 29) and takes about a third of the receivers' hold chains away, at 3,063 um2 of tree cells (0.10 points). It does not bring the functional hold buffers near the target of 300: the first ECO round still repairs about 580 endpoints, most of them because the routed and extracted nets read about 0.1 ns worse in hold at the fast corner than at global routing (hold-1: -0.025 ns there, -0.119 ns routed), and the round repairs to twice the flow's margin (*REPAIR* in ``flow/eco.tcl``, from run layout-5). The receivers' entry bits sit at the end of a gated path of four to five cells that parts from the frame bit's path about 0.95 ns (slow, median) before the register, so the estimate error of that path lands in their hold. Main takes hold-1 (merge commit 3577084). hold-2's detailed routing took 2,615 s, and its extraction found no register clock pin over 150 ps and no clock driver over the rule (worst 0.112 ns at the typical corner), so its first ECO round has no clock buffer to add; it was stopped in that round to land this record; it was resumed later from its routed database, and its first ECO round stopped in global routing (*hold-1's sign-off, hold-2's first ECO round* below).

Parts of sign-off on hold-1's final layout (``signoff run signoff/coyote_rdo.toml --only slack,clocks,electrical`` in its worktree, ``--out`` of its own; the worktree has no lock beside it, so ``lock`` was not compared): slack 39 of 39 (``func`` setup +0.2931 ns, hold +0.0916 ns), clocks 16 of 16 (worst register clock pin slew 121.7 ps at the typical corner; mean register arrival of ``clk_core`` 2.848 ns slow, 1.777 ns typical, 1.180 ns fast, of ``clk_ctrl`` 2.581, 1.621 and 1.104 ns; the port register farthest from the ``clk_core`` mean 0.340 ns in the ``func`` mode, slow, limit 0.5), electrical 19 of 19: the SRAM input that failed on recover-4 is relieved by the third round's rule. The other checks (power, IR drop, gate-level simulation, equivalence, DRC, LVS, record) were not run on it.

hold-1's sign-off, hold-2's first ECO round
-------------------------------------------

hold-1's stages were taken into main's build folder. ``make cts`` on main (commit 3d5bee2), whose ``flow/cts.tcl`` differs from hold-1's only in two comment lines, wrote a tree database equal to hold-1's byte for byte (8 threads, 584 s), so every later stage's inputs were unchanged and the stages stood. The sign-off step of ``make signoff SIGNOFF_ARGS=--record`` then ran by hand on that build, ``signoff run signoff/coyote_rdo.toml --out build/signoff/coyote_rdo --record`` and ``make own-checks SCAN_DB=build/coyote_rdo/final/final.odb`` (8 cores): **SIGNOFF PASS**, 30 checks passed (DRC with the kit's main and extra rules 0 markers in 4,566 s, LVS 11 of 11 in 1,344 s), and ``own checks: all passed``. Its figures, against release-1's:

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1
     - hold-1
   * - setup WNS, ``func``, slow (ns)
     - +0.634
     - +0.2931
   * - hold WNS, fast (ns)
     - +0.101
     - +0.0916 (``drain[20]`` into ``u_rx[20]``'s line register)
   * - power on the workload, typical corner (mW)
     - 63.6
     - 57.6
   * - of it, clock network, SRAMs (mW)
     - 20.1, 8.6
     - 15.0, 8.6
   * - IR drop, VDD and VSS (mV)
     - 1.73, 0.57
     - 1.51, 0.51
   * - worst register clock pin slew, typical (ps)
     - 137.7
     - 121.7
   * - mean register arrival of ``clk_core``, slow, typical, fast (ns)
     - 2.875, 1.828, 1.245
     - 2.848, 1.777, 1.180
   * - mean register arrival of ``clk_ctrl``, slow, typical, fast (ns)
     - 2.534, 1.593, 1.085
     - 2.581, 1.621, 1.104
   * - cells on the final layout, cell area, utilization
     - 52,490, 1.124 mm2, 60.4%
     - 50,252, 1.089 mm2, 59.3%

hold-2 went on from its routed database in its own worktree (7 cores). Its first ECO round inserted 610 hold buffers (hold-1's: 580) and then stopped in global routing with ``GRT-0232`` (routing congestion too high) as it routed the round's changes. With more hold buffers than hold-1 at the same point, it was not pursued.

So the functional hold target of 300 buffers stays missed after three attempts: the gates hung on their registers' branch (recover-4, 602 functional hold buffers), the gated leaf split (hold-1, 553) and the split that counts the leaf's driver (hold-2, 610 hold buffers in its first ECO round against hold-1's 580, and no route). What limits it is the first ECO round, as read on hold-1 above: routed nets read about 0.1 ns worse in hold at the fast corner than global routing estimated, and the round repairs to twice the flow's margin, which the constraints of this job keep.

Port paths (ports-1, ports-2, ports-3)
--------------------------------------

hold-1's views (``make views`` on the same build) leave the chip less time than release 1.0's on three interfaces. The port table gives, for the worst pin of each interface, the time left to the chip (period plus or minus the model's arc and the mean register arrival; *Coyote-RDO integration notes*, Model against the budgets). Release-1's figures at the typical and fast corners are worked out from the arcs and mean arrivals in its integration notes.

Reading hold-1's worst paths (slow corner, its own extraction) gave three causes, none of them in the function:

- ``time_gray``: every bit passes a hold delay cell (``sg13g2_dlygate4sd3_1``, 0.68 ns at the slow corner) between its register and its output buffer, inserted by an earlier repair. On the final layout the bit's hold slack at the fast corner with the cell is 0.32 to 0.34 ns, so most of the cell is no longer needed.
- ``drain``: each input buffer is a ``sg13g2_buf_1`` that drives 170 to 215 fF to its receiver's line register, 1.0 ns and a slew of 1.36 ns at the slow corner, which also lengthens the register's setup time (0.61 ns). On 13 lines a hold delay cell sits on the same path.
- ``ctrl_*`` outputs: ``ctrl_awready`` runs from its register through an ``sg13g2_o21ai_1`` at fanout 8, an ``sg13g2_nand2_1`` at fanout 5 and a fanout tree buffer ``sg13g2_buf_1`` at fanout 7; the interface's clock-to-output arc is 0.36 ns longer than release-1's (slow).

``flow/ports.tcl`` is a stage after the last ECO round, on that round's extraction (``extract5``). For each functional port it takes the worst setup path at the slow corner, gives each hold delay cell on it the fastest master that keeps the hold slack through it at the ECO rounds' margin (0.10 ns), and steps the other cells on it up in size while the port gains at least 10 ps. It adds no cell, and a change stands only if no pin of the cell falls under that margin (or under its slack before), the design's setup WNS does not fall under the flow's margin, and no slew or capacitance limit breaks. Only the nets whose pins changed are rerouted. Each trial ran from hold-1's last ECO round in a worktree with a build folder of its own (8 threads).

- ports-1 (the script as first written): the SDC is read before the parasitics, as in the ECO rounds, so each budget's reference register is chosen on unextracted timing. 98 hold cells made faster, 234 cells made larger, 496 nets rerouted, 2,277 s. ``time_gray`` stayed about 30 ps under release 1.0's time at every corner: the stage refused ``sg13g2_buf_1`` on them for the hold margin and kept ``sg13g2_dlygate4sd1_1``, while on the final layout, counted from the final timing's reference registers, their hold slack with it is 0.15 to 0.17 ns at the fast corner. The views' read-back gave hold WNS 0.042 ns at the fast corner (hold-1: 0.061).
- ports-2 (commit 465aa93): the extracted parasitics are read before the SDC, as for the hand-off SDC, so the reference registers are those of the final timing. 97 hold cells made faster (73 to ``sg13g2_buf_1``), 224 cells larger, 502 nets rerouted, 2,399 s. Every interface gained, but the control outputs stayed 3 ps under release 1.0's time at the fast corner: the worst, ``ctrl_awready``, starts at an ``sg13g2_sdfrbpq_1`` register driving 52 fF at fanout 7, which the stage left out.
- ports-3 (commit 2898182): the register at the far end of the path is sized as well. 97 hold cells made faster, 292 cells made larger (69 of them registers, ``sg13g2_sdfrbpq_1`` to ``_2``), 665 nets rerouted, 2,566 s. Every interface at every corner now leaves the chip at least release 1.0's time.

.. list-table:: Time left to the chip, worst pin of each interface (ns); release-1's typical and fast figures worked out from its arcs and mean arrivals
   :header-rows: 1

   * - Interface
     - Corner
     - release-1
     - hold-1
     - ports-1
     - ports-2
     - ports-3
   * - ``drain``
     - slow
     - 6.837
     - 6.600 (under)
     - 7.431
     - 7.362
     - 7.361
   * - ``drain``
     - typical
     - 7.510
     - 7.394 (under)
     - 7.886
     - 7.795
     - 7.794
   * - ``drain``
     - fast
     - 7.876
     - 7.841 (under)
     - 8.128
     - 8.043
     - 8.043
   * - ``ctrl_*`` inputs
     - slow
     - 14.381
     - 14.415
     - 14.705
     - 14.722
     - 14.696
   * - ``ctrl_*`` inputs
     - typical
     - 15.399
     - 15.419
     - 15.587
     - 15.596
     - 15.584
   * - ``ctrl_*`` inputs
     - fast
     - 15.976
     - 15.986
     - 16.084
     - 16.089
     - 16.082
   * - ``time_gray``
     - slow
     - 7.958
     - 7.537 (under)
     - 7.928 (under)
     - 8.061
     - 8.066
   * - ``time_gray``
     - typical
     - 8.169
     - 7.897 (under)
     - 8.141 (under)
     - 8.225
     - 8.227
   * - ``time_gray``
     - fast
     - 8.288
     - 8.089 (under)
     - 8.256 (under)
     - 8.310
     - 8.311
   * - ``link_data``
     - slow
     - 7.061
     - 7.246
     - 7.204
     - 7.246
     - 7.589
   * - ``link_data``
     - typical
     - 7.665
     - 7.774
     - 7.751
     - 7.774
     - 7.967
   * - ``link_data``
     - fast
     - 7.987
     - 8.044
     - 8.059
     - 8.070
     - 8.173
   * - ``ctrl_*`` outputs
     - slow
     - 14.716
     - 14.426 (under)
     - 14.795
     - 14.776
     - 14.823
   * - ``ctrl_*`` outputs
     - typical
     - 15.602
     - 15.424 (under)
     - 15.636
     - 15.625
     - 15.654
   * - ``ctrl_*`` outputs
     - fast
     - 16.115
     - 15.993 (under)
     - 16.118
     - 16.112 (under)
     - 16.129

The views of ports-3 read back with setup WNS 0.157 ns (slow) and hold WNS 0.057 ns (fast) in the ``func`` mode (hold-1: 0.154 and 0.061), and its final stage's own extraction gives setup +0.157 ns and hold +0.067 ns (hold-1: +0.154 and +0.100, with the reference registers chosen before the parasitics). Main takes ports-3 (fast-forward to commit 2898182), and its final layout is the record run's (*The record run* below). The stage adds about 45 minutes to a run from an empty build folder. It shares ``net_signatures`` and the placement and routing steps of the ECO rounds with ``flow/eco.tcl`` as a copy, since moving them into a common file would have changed the rounds' script and rerun them; a later change to the ECO rounds should move them.

The record run
--------------

ports-3's build is main's build folder: its stages up to ``eco4`` are hold-1's, and ``extract5``, ``ports`` and ``final`` were written by ports-3 on commit 2898182 and taken into it, after which ``make gds`` on main found nothing to redo. On that build (8 cores for each part):

- ``signoff run signoff/coyote_rdo.toml --record --only`` every check but ``drc``, ``--out build/signoff/coyote_rdo``: ``SIGNOFF PARTIAL``, 29 checks passed, none failed (lock compared, LVS 11 of 11 in 1,184 s, ``rtl`` and ``equiv`` against the unchanged RTL, ``gatesim`` 22 of 22, ``frozen`` 3 of 3), and its 16 figures written to ``runs/signoff.csv``.
- ``signoff run signoff/coyote_rdo.toml --only drc`` on the same GDS, ``--out`` of its own, beside it: passed, 0 markers with the kit's main and extra rules (862 rules, 4,854 s; the command notes that density was not checked).
- ``make own-checks SCAN_DB=build/coyote_rdo/final/final.odb``: ``own checks: all passed``.
- ``make path-excerpts RUN=ports-3``: ``runs/worst_paths.rst``, with the worst paths from ``scan_en`` in the shift mode (setup +25.157 ns at the slow corner, hold +0.221 ns at the fast one).
- ``make views``: see the port table above; every view read back (lef, sdc func, sdc shift, gds).

The sign-off step ran in two parts, with DRC apart, so that the record would land in this session; the release run (``make signoff SIGNOFF_ARGS=--release`` from a clean clone with an empty build folder) runs every check in one command and compares the record.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - release-1
     - ports-3
   * - setup WNS ``func``, slow (ns)
     - +0.634
     - +0.2960 (typical +3.5921, fast +3.7412)
   * - hold WNS ``func``, fast; typical; slow (ns)
     - +0.101; +0.178; +0.278
     - +0.0880 (``drain[10]`` into ``u_rx[10]``'s line register); +0.1709 (``time_gray[0]`` output; register paths +0.1897); +0.2903
   * - setup WNS ``shift``, slow (ns)
     - +2.864 (``scan_en`` held at 1)
     - +6.4921 (``scan_en`` timed as an input)
   * - power on the workload, typical corner (mW)
     - 63.6
     - 57.6
   * - of it, clock network (share); SRAMs (mW)
     - 20.1 (31.6%); 8.6
     - 15.0 (26.1%); 8.6
   * - IR drop, VDD and VSS (mV)
     - 1.73, 0.57
     - 1.51, 0.51
   * - worst register clock pin slew, typical (ps)
     - 137.7
     - 121.7
   * - port register farthest from the ``clk_core`` mean, slow (ns)
     - 0.200
     - 0.341
   * - mean register arrival of ``clk_core``, slow, typical, fast (ns)
     - 2.875, 1.828, 1.245
     - 2.848, 1.777, 1.179
   * - mean register arrival of ``clk_ctrl``, slow, typical, fast (ns)
     - 2.534, 1.593, 1.085
     - 2.583, 1.623, 1.105
   * - wire length (m)
     - 3.753
     - 3.661
   * - cells on the final layout; cell area (mm2)
     - 52,490; 1.124
     - 50,252; 1.089
   * - utilization placed (judged); final (``make check-final-layout``)
     - 56.1%; 60.4%
     - 56.1%; 59.3%

The growth after placement by class (``scripts/growth.tcl``, own final-layout check), against release-1's (layout-10's, *Utilization*):

::

   class                          release-1 cells   area um2   points     ports-3 cells   area um2   points
   clock tree                               3224    71456.5    2.333              3268    64834.0    2.117
   hold buffers                             2377    38815.5    1.267              1233    19428.6    0.634
   setup and design repair                   104     1375.3    0.045                98     1378.9    0.045
   port buffers                              219     1589.4    0.052               219     2037.6    0.067
   ECO                                      1042    15288.1    0.499               548     8054.1    0.263
   tie cells                                  -8      -58.1   -0.002                -8      -58.1   -0.002
   antenna diodes                            494     2688.9    0.088               305     1660.2    0.054
   resizing                                    9       45.4    0.001               191      517.1    0.017
   growth after placement                   7452   131201.1    4.284              5663    97852.4    3.195

Hold buffers by chain end on ports-3 (the same cells as hold-1's, some with faster masters): scan links 306, SRAM inputs 258, clock domain crossings 23, ports 93, functional 553 (``u_ctrl`` 13, ``u_dtab`` 15, ``u_fifo`` 114, ``u_grp`` 93, ``u_rx`` 315, ``u_timebase`` 3), against release-1's functional 1,332 (``u_rx`` 1,026). The clock tree class counts the tree as the tree stage left it; the 9 ``eco_clock`` buffers of the first ECO round are in the ECO class.

The clock tree by kind of cell, by ``runs/clock_tree.tcl`` (release-1's figures are those of its tree stage, *Clock tree of clk_core*; ports-3's at its tree stage, which is hold-1's, and on its final layout):

.. list-table::
   :header-rows: 1

   * - Kind
     - release-1, tree stage
     - ports-3, tree stage
     - ports-3, final
     - Reason
   * - root and trunk
     - 954, 22,502 um2
     - 987, 23,045 um2
     - 991, 23,139 um2
     - from the port to the leaf buffers
   * - gate feeds
     - 34, 802 um2
     - 46, 668 um2
     - 46, 668 um2
     - ``sg13g2_buf_4`` that drive only clock gates, up to 8 gates of like latency each
   * - leaf buffers, ungated
     - 613, 14,459 um2
     - 602, 8,974 um2
     - 602, 8,974 um2
     - 8 register clock pins at most, ``sg13g2_buf_4`` but for 26
   * - leaf buffers, gated
     - 1,192, 28,116 um2
     - 1,314, 29,324 um2
     - 1,310, 29,230 um2
     - below the gates, with the leaf buffers of the gated leaf split
   * - delay cells
     - 93, 2,194 um2
     - none
     - none
     - the tool's balancing of a gate tree against the register tree, which the gates on their registers' branch no longer need
   * - load cells
     - 324, 3,181 um2
     - 302, 2,593 um2
     - 302, 2,593 um2
     - the tool's dummy loads on light leaves
   * - SRAM clock buffers
     - 10, 145 um2
     - 10, 145 um2
     - 10, 145 um2
     - early clock of each SRAM
   * - ``clk_ctrl`` delay cells
     - 4, 58 um2
     - 7, 85 um2
     - 7, 85 um2
     - bring the ``clk_ctrl`` mean to that of ``clk_core``
   * - ECO clock buffers
     - not counted
     - none
     - 9, 212 um2
     - the first ECO round's buffers on slow clock drivers
   * - total
     - 3,224, 71,457 um2
     - 3,268, 64,834 um2
     - 3,277, 65,046 um2
     -

Release-1's ECO clock buffers are not in its row, since the figures of its final layout were not read by this script.

The fanout trees of ports-3's placement (hold-1's, by ``runs/fanout_trees.tcl``: slow corner, placement parasitics, ``scan_en`` and ``test_mode`` free), against release-1's placement (*Fanout trees*, baseline); the least count is a full tree, ceil(n/8) buffers on every level:

.. list-table::
   :header-rows: 1

   * - Class
     - Loads
     - Least
     - Buffers, release-1
     - Buffers, ports-3
     - Area, release-1 (um2)
     - Area, ports-3 (um2)
     - Worst slew, release-1 (ns)
     - Worst slew, ports-3 (ns)
   * - ``scan_en``
     - 10,809
     - 1,546
     - 1,958
     - 1,563
     - 14,210
     - 11,654
     - 1.441
     - 0.637
   * - resets
     - 10,554
     - 1,510
     - 1,734
     - 1,528
     - 12,755
     - 11,598
     - 1.003
     - 0.771
   * - clock gate enables
     - 275
     - 54
     - 29
     - 36
     - 220
     - 330
     - 1.314
     - 1.151
   * - other
     - 13,427
     - 2,042
     - 1,808
     - 1,866
     - 13,280
     - 14,943
     - 1.626
     - 1.024

No ``test_mode`` or tie net has more than 8 loads. The same four ``u_ctrl`` nets as on recover-4 are more than 15% over their least count, each by one buffer (``u_ctrl._99_``, ``_743_``, ``_730_``, ``_732_``).

Fanout trees, third attempt (fanout-3, fanout-4, clone-2)
---------------------------------------------------------

The four ``u_ctrl`` nets that ports-3 leaves one buffer over their least count (``u_ctrl._99_``, ``_743_``, ``_730_``, ``_732_``, 32 to 34 loads) are one-level trees: five or four leaf buffers, one for each group of up to 8 loads, all driven from one more buffer beside the logic driver. That top buffer is the one over the count. ``flow/gpl.tcl`` adds it wherever the driver reads a slew over the goal at the top of its tree (1.0 ns for a one-level tree, 0.4 ns for a deeper one), and these drivers are size-1 gates (``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_nor3_1``) that drive leaf buffers up to 300 um apart. ports-3's global placement buffered 141 drivers in this way. The third attempt sizes such a driver up within its own function, one size a pass for every such driver at once, and adds the buffer only where the largest size still misses the goal.

- fanout-3 (commit 2711362), from ports-3's power grid database (the same inputs), at 8 OpenROAD threads: 97 drivers sized and 44 buffered; the four nets at exactly their least count. The larger sizes were taken from the Liberty cells not marked ``dont_use``, but that property does not show the flow's ``set_dont_use``: two inverters became ``sg13g2_inv_16``, a cell that the reduced list removes, and CI's cell-list check on the same global placement failed. The run was stopped in its first ECO round and its figures are not used beyond placement.
- fanout-4 (commit cb73147): the larger sizes come from the approved list itself. 95 drivers sized and 46 buffered; 4,898 tree buffers (ports-3: 4,993). The cell-list check passes on its global placement.

``runs/fanout_trees.tcl`` on the placements (slow corner, placement parasitics, ``scan_en`` and ``test_mode`` free):

.. list-table::
   :header-rows: 1

   * - Class
     - Least
     - Buffers, ports-3
     - Buffers, fanout-4
     - Area, ports-3 (um2)
     - Area, fanout-4 (um2)
     - Worst slew, ports-3 (ns)
     - Worst slew, fanout-4 (ns)
   * - ``scan_en``
     - 1,546
     - 1,563
     - 1,563
     - 11,654
     - 11,654
     - 0.637
     - 0.632
   * - resets
     - 1,510
     - 1,528
     - 1,527
     - 11,598
     - 11,623
     - 0.771
     - 0.752
   * - clock gate enables
     - 54
     - 36
     - 29
     - 330
     - 263
     - 1.151
     - 0.877
   * - other
     - 2,042
     - 1,866
     - 1,779
     - 14,943
     - 14,089
     - 1.024
     - 1.035

On fanout-4 no net of any class is more than 15% over its least count; the four ``u_ctrl`` nets have exactly theirs (5, 5, 4 and 4 buffers), with the driver's slew at the top of the tree 0.45 to 0.63 ns. The placement holds 44,494 cells (ports-3: 44,589) at 56.1%, with setup WNS +0.832 ns at the slow corner and ideal clocks (ports-3: +0.997 ns). The worst path on fanout-3's placement and tree stage was a ``clk_ctrl`` to ``clk_core`` path through ``u_ctrl._3085_``, now an ``sg13g2_nor2_2`` driving its five leaf buffers itself: 0.15 ns slower at the tree stage than ports-3's ``sg13g2_nor2_1`` with its top buffer (+0.424 against +0.596 ns), and by global routing the repair had made it up (+0.234 against +0.202 ns).

fanout-4 ran the whole flow on commit cb73147 in a build folder of its own, at 8 OpenROAD threads, and failed in the first ECO round:

- Global routing: setup WNS +0.153 ns at the slow corner, hold WNS -0.009 ns at the fast corner before the ECO rounds, no overflow (ports-3: +0.202 and -0.025 ns). Detailed routing: 0 violations, and one net, ``tree_1556_net``, still over the antenna rule after the stage's two repair rounds.
- First ECO round, on the routed wires' extraction: the setup repair started from WNS -1.772 ns on 147 endpoints, resized 69 gates and swapped 12 pins, and stopped at -0.258 ns on 24 endpoints, all in ``u_ctrl`` (worst ``u_ctrl.u_regs.u_mask/copy_c[4]``), with ``RSZ-0062`` (unable to repair all setup violations); its rebuffering failed (``RSZ-0075``, makeBufferedNet failed) on 22 drivers (16 of them in ``u_ctrl``, 5 tree buffers and one ECO buffer), among them ``u_ctrl._3085_``, the ``sg13g2_nor2_2`` that drives its five leaf buffers itself. ports-3's first round started from -1.846 ns on 128 endpoints and ended at +0.060 ns after resizing 30 gates. The hold repair then added 579 buffers (ports-3: 580), a second setup pass left -0.252 ns, and after detailed placement of the round's 1,183 cells the incremental global route stopped with ``GRT-0232`` (routing congestion too high), 68 minutes into the round. The congestion was not analysed further: the round had already left setup unmet.

So the third attempt meets the count at placement but not timing after routing, and a fourth would need a way to keep the sized drivers' routed paths repairable, with a whole run to show it. The high-fanout target is a listed miss after three attempts, with ports-3's figures as its best (four ``u_ctrl`` nets one buffer over their least count, 20% and 25%; every other net within 15%). Commit 2472d11 takes ``flow/gpl.tcl`` back to that of commit cc22d3b, so that main's flow is again clone-1's.

clone-2, a release run on commit 51b7109 (the third attempt's flow with its records), started in a clean clone beside the project checkout with an empty build folder at the same time as fanout-4 resumed. Its synthesized netlist, floorplan, scan, power grid, global placement, placement, stitch and tree databases and its scan chain list came out byte for byte as fanout-4's (sha256), and it was stopped in global routing once fanout-4 had failed, since its later stages had the same inputs.

clone-1: ports-3's flow in one command
--------------------------------------

``make signoff SIGNOFF_ARGS=--release`` in a clean clone of commit cc22d3b (the last commit before the third fanout attempt, whose flow is ports-3's) beside the project checkout, with an empty build folder under /var/cache and ``signoff/pending`` empty, on 8 cores (0 to 7) beside fanout-4:

- Every stage came out the same as ports-3's build: the synthesized netlist, and the databases of the floorplan, scan, power grid, global placement, placement, stitch, tree, global route, route, the four ECO rounds and the port paths stage byte for byte (sha256); the final database, netlist, DEF and final report byte for byte; the SPEFs of every extraction at the three corners, and the final SDC, except their date lines; the GDS in every record but the dates of its library and structure headers.
- The stages took 17,679 s (4 h 55 min): global route 4,644 s, detailed route 2,923 s, the ECO rounds 2,873, 1,726, 731 and 574 s, the port paths stage 2,503 s.
- ``signoff run signoff/coyote_rdo.toml --release``: ``SIGNOFF PASS coyote_rdo: 31 passed; not applicable: rebuilt, levels, faults``, in 1,451 s. The lock was compared (3 of 3), ``frozen`` 3 of 3, LVS 11 of 11, DRC 3 of 3 with the main rules (the command leaves the extra rules out of a release of over 10,000 cells and did not check density), ``record`` 18 of 18 against ``runs/signoff.csv`` (ports-3's), ``goals`` 2 of 2. Its figures equal ports-3's record: setup slack +0.29599 ns, hold +0.087973 ns, power 57.594 mW, cell area 1.0891 mm2, wire length 3.6607 m.
- The own scripts in the same target: ``own checks: all passed`` (cell list on every checkpoint, floorplan at global placement and on the final layout with growth 3.19 points, every driver within 90% of its capacitance limit, scan shift on the final database, model self-test, four-state reset, upset injection, probes).
- ``make views`` in the same clone: every view written (330 s) and read back (191 s): PASS lef, sdc func (slow setup 0.1572 ns, fast hold 0.0570 ns), sdc shift, gds; the port table equals ports-3's at every corner (``drain``, for example, leaves the chip 7.361, 7.794 and 8.043 ns at the slow, typical and fast corners).

clone-1 shows that ports-3's record run is what the committed flow builds from nothing, and that the release target runs through on it. It was first not made release 1.1, because its flow left the four ``u_ctrl`` nets one buffer over their least count, which the third attempt removed at placement. Since the third attempt failed in its first ECO round (fanout-4 above), clone-1 is release 1.1's release run: its commit, cc22d3b, and the release commit differ only in the README, ``doc/`` and ``runs/``. The kit's extra DRC rules, which ``--release`` leaves out at this size, ran on ports-3's GDS (0 markers, *The record run*) and again on clone-1's own GDS after it was made the release run (``signoff run signoff/coyote_rdo.toml --only drc`` with an ``--out`` of its own, on 7 cores): passed, 0 markers with the kit's main and extra rules (862 rules, 4,555 s; the SRAMs are black boxes and density was not checked, as the command notes).
