Reset assertion runs
====================

Two faults of release 1.1 and 1.2 were mended together and laid out in one new run, reset-4. Both concern what happens when a reset asserts inside the block.

The control port
----------------

The AXI4-Lite slave raised a ready in the ``clk_ctrl`` cycle in which it still saw the core out of reset, and the ready stayed up until the next ``clk_ctrl`` edge. With the core domain entering reset at the edge in between or at the ``clk_ctrl`` edge itself, an access was accepted one or two ``clk_core`` cycles after the core domain had entered reset, and answered SLVERR. The bench's ready check started one ``clk_ctrl`` edge too late to see it. ``+test=reset_accept`` sweeps a core reset over 28 offsets of a stream of reads and writes, 14 at each phase of ``clk_ctrl``. On the RTL of commit c7bc5d8 it failed four times:

::

   ERROR cycle 475: core reset at offset 10: write accepted at control edge 475, with the core domain in reset from edge 473 (a control edge)
   ERROR cycle 523: core reset at offset 11: write accepted at control edge 523, with the core domain in reset from edge 522 (a core edge between control edges)
   ERROR cycle 1135: core reset at offset 22: read accepted at control edge 1135, with the core domain in reset from edge 1133 (a control edge)
   ERROR cycle 1195: core reset at offset 23: read accepted at control edge 1195, with the core domain in reset from edge 1194 (a core edge between control edges)

A ready raised at a ``clk_ctrl`` edge stays up for two ``clk_core`` cycles, so the slave must know two ``clk_core`` edges before the core domain enters reset, from a register that has itself passed the synchronizer's three stages. The core ``reset_sync`` now has five stages and hands the slave its vote at the third stage. With the RTL of commit 6d47878 and the bench of commit 5f39980, whose reset windows count five core stages, every one of the 12 bench runs passes. ``reset_accept`` reports 28 core resets, 14 entering at a ``clk_ctrl`` edge and 14 between two, 2 accesses accepted at the edge of entry and none after it, 8 that waited through the reset accepted after it, and 50 OKAY and 10 SLVERR responses. Every first access after a reset is accepted at control edge 5 (the limit is 6). Built with three core stages against the old RTL, the bench's stricter ready check reports ready in cycles 0 and 1 of the core reset.

Timing the assertion
--------------------

OpenSTA checks recovery and removal at the clear pins and times the clear arc to the register output only with ``sta_preset_clear_arcs_enabled``, which nothing in the project set. With the variable set, every register output that a reset clears becomes the start of a timed path from the synchronizer. The effect was measured on release 1.2's stages (the release run clone-3, which rebuilds spare-3) with the operating-mode SDC of commit 6d47878. Endpoints that fail only with the arcs, at placement (estimated wires, ideal clocks, setup at the slow corner):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Worst slack (ns)
   * - ``clk_core`` registers from the core reset
     - 895
     - -1.763
   * - ``clk_core`` registers from the control reset
     - 24
     - -0.522

The first group ends at registers that the same reset clears, and such a register is held from the asserting edge until the reset ends, so it never captures what the assertion changes. The SDC makes those paths false, and with that the whole of the ``func`` mode misses only on the second group: WNS -0.522 ns and TNS -11.80 ns at placement, and -0.88 ns and -28.68 ns on clone-3's clock tree stage (propagated clocks, estimated wires), all at ``u_ctrl.u_regs.u_mask`` behind ``u_ctrl.u_axi.request_address``. That crossing is real: the control reset clears the request address, and the register file's decode of it reaches the link mask within the ``clk_core`` cycle. The flow repairs it like any other path once the SDC times it.

``scripts/reset_arcs.tcl`` gives the worst slack of each crossing at one corner. On clone-3's first ECO round (its own extraction) it reported the control reset into the ``clk_core`` registers at -0.456 ns (slow), and every other group with margin: the core reset into the ``clk_ctrl`` registers +0.105 ns, into the table macros +2.145 ns, into the FIFO macros +0.206 ns (setup, slow), and at the fast corner every group above +0.549 ns of hold. On clone-3's final layout (the flow's extraction) the same crossing has -0.409 ns, and the others +0.212 ns (core reset into ``clk_ctrl``), +2.187 ns (tables) and +0.186 ns (FIFOs) at the slow corner. So release 1.2, like release 1.1, misses the control reset crossing by about 0.4 ns when it is timed.

reset-1 and reset-2
-------------------

reset-1 is ``make gds`` on commit 6d47878. The clock tree stage repaired the control reset crossing with the rest and ended at setup +0.088 ns (slow) and hold +0.036 ns (fast), but global routing stopped with two GCells one track over after 50 iterations (``GRT-0116``), both at the mouth of ``u_fifo[2]``'s channel, where ``u_fifo[1]``'s obstruction leaves the horizontal layers part of a GCell (capacity 20, usage 21, and capacity 5, usage 6). The cell density in a window of 120 x 68 um there was that of clone-3 (193 cells and 3,402 um2 against 208 and 3,417 um2), which routed with 8 iterations.

reset-2 is ``make gds`` on commit d43257e, which lowers the reserve of Metal3 and Metal5 to 45% and 10% (from 50% and 15%). Global routing ended with no overflow, at setup -0.005 ns and hold -0.126 ns (estimated, before the ECO rounds repair hold on extracted wires; spare-3 had -0.108 and -0.095 ns there). The first ECO round then stopped in its incremental global route with ``GRT-0232`` (routing congestion too high) after 14 resized gates, 501 hold buffers and 1,117 placed cells, as fanout-4 and hold-2 had in release 1.1's recovery. Its extraction before the round read setup -1.846 ns and hold -0.094 ns, against clone-3's -2.034 and -0.074 ns. Rerun with ``-allow_congestion`` and stopped before the detailed route, the same round ended with congestion and a warning (``GRT-0115``), and wrote no congestion report, so the GCells were not located.

reset-3
-------

reset-3 takes reset-2's stages up to the detailed route and reruns the ECO rounds on commit 1b03feb, whose first round lets the incremental global route end with congestion (``-allow_congestion``). The round's detailed route did not converge:

::

   [INFO DRT-0199]   Number of violations = 13853.      0th optimization iteration
   [INFO DRT-0199]   Number of violations = 261.        10th
   [INFO DRT-0199]   Number of violations = 234.        16th
   [INFO DRT-0199]   Number of violations = 325.        17th

Of the 261 violations of the tenth iteration, 246 are shorts, nearly all between VDD or VSS and the nets of the round's long-net and SRAM-pin buffers (``eco_net_*``, ``eco_pin_*``) on Metal4, most of them over the top FIFOs of both stacks (x 50 to 200 um and 2,900 to 3,000 um, y 600 to 700 um). We stopped the run in its 18th iteration. clone-3, with the reserve of release 1.2, routed the same kind of round with 0 violations, so the lower reserve is the likely cause: the first detailed route packed Metal3 and Metal5 where the round's buffers later need tracks. Commit f913160 takes both flow changes back.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow change
     - Reached
     - Stopped by
   * - reset-1
     - none (release 1.2's flow)
     - global route
     - two GCells one track over at the mouth of ``u_fifo[2]``'s channel (``GRT-0116``)
   * - reset-2
     - Metal3 and Metal5 reserve 45% and 10%
     - first ECO round
     - its incremental global route (``GRT-0232``)
   * - reset-3
     - and ``-allow_congestion`` in the ECO rounds
     - first ECO round's detailed route
     - 234 to 325 violations after 18 iterations, stopped by hand

A trial on main's flow with ``-allow_congestion`` on the first global route alone (branch grt-allow, commit a4972e4, not merged) rebuilt the stages of reset-1 and let its two GCells through, but the incremental global route after the stage's repair (90 hold buffers, 19 resized gates) had not ended after 45 minutes, where clone-3's whole stage took 15, and it was stopped.

The channel mouths
------------------

Each FIFO channel is 60 um tall and open only at the stack's inner end. Its lower part is blocked for placement and holds only wires, its upper rows the capture registers, the spare cluster and logic that the placer puts there (198 cells besides the capture registers, tie cells and spares under ``u_fifo[2]`` in reset-1's placement, from its own write pointer to ``u_grp[1]`` gates). Every net between the channel and the rest of the block leaves through the mouth on the horizontal layers. On release 1.2's global-route congestion picture (clone-3) the lower rows of every left-stack channel are dark at the mouth, so reset-1's overflow is the same demand, one track higher. Two runs started side by side from it, each with one cause-directed change:

- reset-4 gives the channels more horizontal tracks in the global route: Metal3 keeps Metal5's reserve of 15% inside each channel, from the top of the FIFO below (or the core's bottom) to the bottom of its FIFO, and the 50% of ``route_adjustments`` everywhere else (a layer adjustment of 15% and a region adjustment of 41.2% over the rest of the die, with region edges between GCells). Metal3's reserve is there for pin access, and most of a channel has no pins.
- reset-5 makes each channel one row taller (``fifo_channel`` 63.78 um, 17 rows after rounding), which adds real tracks to every mouth; the stack top rises from 727.36 to 742.48 um, and the outline and pins stay.

reset-4
-------

reset-4 is ``make gds`` on commit 553db92 (branch radj28). Its stages up to the clock tree are those of the grt-allow trial, whose inputs are the same (the stage hashes matched and ``make`` reused them; the trial rebuilt reset-1's stages from an empty build folder). Global routing ended with no overflow after 7 extra iterations, in 351 s for the whole stage, at setup -0.253 ns (slow) and hold -0.007 ns (fast), estimated. The derated Metal3 resources were 391,059 against clone-3's 377,240. The detailed route ended with 0 violations, and the first ECO round passed its incremental global route and routed with 0 violations, where reset-2 had stopped.

Its second ECO round resized ``u_fifo[4].hfifo.input_record[26]`` to ``sg13g2_sdfrbpq_2`` in its full channel row, and legalization moved it 153 um, across ``u_fifo[4]`` to above it. The third and fourth rounds leave the clock nets alone, so its clock leaf, ``clkbuf_3_6_0_u_fifo[4].hfifo.input_clock``, ran round the FIFO and had 0.244 ns of slew at the typical corner, with 3 register clock pins over the 150 ps limit, from the third round's extraction on. The run was stopped in the port paths stage. Commit 2fa0b2c makes every ECO round take back a resize that legalization moves more than 30 um: the cell gets its former size and place, the round's other cells that stood before it stay put, and it is legalized again. The rounds were rebuilt from the first one on that commit.

The rebuilt rounds took back 7 resizes in the first round (among them two of ``u_dtab[0]``'s capture registers, moved 44 and 87 um from under their table), 2 in each of the second and third (``input_record[26]`` each time, now 170 um, and the tree buffer ``place2122``) and 1 in the fourth, and the clock pin slew stayed under the limit in every extraction from the third on (worst 0.128 ns at the typical corner after the fourth round). The fourth round's output read setup +0.09 ns at the slow corner on its extraction. The port paths stage took 5,035 s, against clone-3's 1,462 s; the first ECO round took 1,579 s against 1,272. Both time the design again after each change, and with the clear arcs on the timer has far more paths to update.

A first sign-off of this layout, stopped before its DRC and LVS had ended, failed ``electrical``: the tree buffer ``place2122`` (``sg13g2_buf_1`` at x 3,052 um in ``u_fifo[4]``'s channel, one load 1,318 um away at the crossbar) drove 318.2 fF against its limit of 300 fF at the slow corner, and the project's 90% rule (``make check-final-layout``) found it and ``u_fifo[3].hfifo.out_record[0]``, 97%, whose net runs the length of its channel and round ``u_fifo[3]`` to a buffer that the third round had placed above the FIFO. Every round had resized ``place2122``, and every time legalization moved it 144 um and the round took the resize back. The sign-off was stopped, and commits 88c17fa and 89f8435 add a last-fixes stage after the port paths (``extract6``, ``fix``, ``flow/fix.tcl``): every driver over 90% of its limit gets an unused spare buffer of its own region between it and its loads, metal only. On reset-4 it put ``place2122``'s load behind ``spare_f4_04_buf_4`` (283 um from the driver, in the same channel) and ``out_record[0]``'s behind ``spare_f3_03_buf_4`` (292 um), rerouted the four nets (the drivers', the spares' new nets and their tie nets; one antenna repair), and the final stage then found no driver over 90% (the highest 83.8%). Its first run stopped in the antenna repair, whose diodes found the fill in place (``DPL-0036``); the second takes the fill out first and puts it back after. The stages before it were reused.

reset-5
-------

reset-5 is ``make gds`` on commit a1a5692 (branch chan28, not merged; chan-1 in that branch's commit messages), from an empty build folder. Its clock tree stage stopped twice before it ran:

- The tree builder's wire repair (``-repair_clock_nets``) put a buffer of its own, ``wire2506`` (``sg13g2_buf_8``), on the ``clk_core`` port net, and the stage follows the tree only through cells named ``clkbuf``, so the register mean of the tree had no registers and the stage stopped on a division by zero. Commit on that branch: any buffer on the tree is followed.
- Following every buffer also followed the tree builder's dummy loads, which drive no net. Commit on that branch: a buffer is followed only if it drives a net.

The third attempt built the tree at setup +0.091 ns (slow) and hold +0.025 ns (fast). Global routing ended with no overflow after 7 extra iterations (derated Metal3 377,042), and its stage took 1,498 s, most of it in the incremental route after the repair, at setup +0.059 ns and hold -0.231 ns (fast, estimated). The detailed route ended with 0 violations. The first ECO round then stopped in its incremental global route with ``GRT-0232``, as reset-2 had, after buffering 395 long nets and resizing 42 drivers (its extraction before the round: setup -1.032 ns, hold -0.261 ns, 101 slew and 76 capacitance violations). The taller channels do not help that round, so the branch was left there. The clock tree stage's two mends stay on the branch: reset-4's tree has no such buffer, and they are no part of this change.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow change
     - Reached
     - Stopped by
   * - reset-4, first attempt
     - Metal3 reserve 15% in the FIFO channels (commit 553db92)
     - port paths stage
     - by hand: a register moved across ``u_fifo[4]`` in the second ECO round, 3 clock pins over 150 ps from the third round on
   * - reset-4, second attempt
     - and resizes that legalization moves over 30 um taken back (commit 2fa0b2c)
     - sign-off
     - ``electrical``: one driver 6% over its capacitance limit, stopped by hand
   * - reset-4
     - and the last-fixes stage (commits 88c17fa and 89f8435)
     - sign-off
     - passed: SIGNOFF PASS, own checks and views
   * - reset-5
     - FIFO channels one row taller, and two clock tree stage mends (branch chan28)
     - first ECO round
     - its incremental global route (``GRT-0232``)

Sign-off of reset-4
-------------------

``signoff run signoff/coyote_rdo.toml --record`` on reset-4's build, with ``signoff/pending`` empty: ``SIGNOFF PASS coyote_rdo: 30 passed; not applicable: rebuilt, levels, faults, record``, with DRC on the kit's main and extra rules (862 rules, 1,981 s) and LVS 11 of 11. It wrote ``runs/signoff.csv``. Setup +0.187 ns (slow; the worst path runs from the core reset synchronizer through the clear arcs to a receiver's clock gate), hold +0.094 ns (fast), shift setup +6.201 ns, clock pin slew 128.0 ps, power 58.15 mW, IR drop 0.121% (VDD). ``make own-checks SCAN_DB=build/coyote_rdo/final/final.odb``: all passed. ``make views``: every view written and read back, at setup +0.1873 ns and hold +0.0941 ns, as sign-off.

``make reset-arcs`` on the final layout (the flow's extraction), worst slack by crossing:

.. list-table::
   :header-rows: 1

   * - Crossing
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Setup, fast (ns)
     - Hold, fast (ns)
   * - core reset into ``clk_ctrl`` registers
     - +0.418
     - +3.535
     - +5.196
     - +1.289
   * - control reset into ``clk_core`` registers
     - +0.293
     - +1.109
     - +5.244
     - +0.479
   * - core reset into the table macros
     - +0.958
     - +3.215
     - +5.363
     - +1.228
   * - core reset into the FIFO macros
     - +0.227
     - +2.631
     - +4.982
     - +1.081
   * - core reset into output ports
     - +0.432
     - +2.576
     - +3.186
     - +1.021
   * - control reset into output ports
     - +5.102
     - +1.446
     - +6.967
     - +0.557

The script found the clear of each of 10,554 registers traced to its own domain's synchronizer at both corners; the groups of registers without a reset have no such path. The control reset crossing into the core register file, -0.409 ns on release 1.2's layout, has +0.293 ns.

A reset's assertion now also bounds the outputs: the worst setup paths to ``time_gray[0]`` and ``link_data[0]`` at the slow corner start at ``u_core_reset/chain_b[4]`` and reach the output registers through the reset tree and their clear arcs (sta on the final netlist with the slow extraction). The views' clock-to-output arcs grow with them, to 5.830 ns for ``time_gray``, 6.604 ns for ``link_data`` and 5.554 ns for the control outputs at the slow corner (clone-3: 3.076, 3.683 and 4.844 ns), which leaves the chip 5.372, 4.597 and 13.997 ns against outside shares of 3.0, 3.4 and 8.5 ns. The links' spare falls from 4.143 to 1.197 ns.

Not done: no release run has rebuilt reset-4 in a clean clone, and ``runs/worst_paths.rst``, ``runs/spares.rst`` and the integration notes still hold clone-3's figures.
