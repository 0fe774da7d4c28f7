Reset assertion runs
====================

Two faults of release 1.1 and 1.2 were mended together and laid out in one new run. Both concern what happens when a reset asserts inside the block.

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

OpenSTA checks recovery and removal at the clear pins and times the clear arc to the register output only with ``sta_preset_clear_arcs_enabled``, which nothing in the project set. With the variable set, every register output that a reset clears becomes the start of a timed path from the synchronizer. We measured the effect on release 1.2's stages (the release run clone-3, which rebuilds spare-3) with the operating-mode SDC of commit 6d47878. Endpoints that fail only with the arcs, at placement (estimated wires, ideal clocks, setup at the slow corner):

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

A trial on main's flow with ``-allow_congestion`` on the first global route alone (on a branch that is not merged) rebuilt the stages of reset-1 and let its two GCells through, but the incremental global route after the stage's repair (90 hold buffers, 19 resized gates) had not ended after 45 minutes, where clone-3's whole stage took 15, and we stopped it.

Not run: the layout with the reset changes has no routed database, so sign-off, ``make reset-arcs`` and the views have not run on it. The report script ran on clone-3's stages and on the bad input of ``tests/cases/clear_from_other_domain.tcl`` (both fail, as they should). The overflow of reset-1 is still to be mended.
