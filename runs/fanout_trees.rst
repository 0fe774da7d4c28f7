Fanout trees
============

Global placement now builds every signal net over the fanout limit of 8 as a tree of buffers planned by location. A first pass places on wirelength alone. Each net's loads are then cut across the longer side of their box into ceil(n/8) groups of at most 8, a buffer goes to the median of each group, and the buffers are grouped again level by level until the driver has 8 loads or fewer. A top buffer whose loads fit on the driver in its place is taken out again. The buffers (``tree_*``) are sized from ``sg13g2_buf_1`` up to ``sg13g2_buf_8`` until every load sees at most 0.4 ns at the slow corner, with the case analysis on ``scan_en`` and ``test_mode`` lifted. A driver of a tree of two levels or more that misses that slew, or the driver of a smaller tree that misses 1.0 ns, gets a tree buffer beside it. The timing-driven pass then starts from the first pass with the trees' nets marked untouchable, and the trees are sized once more on its result.

Cause
-----

On release-1 global placement added 4,076 cells and placement 1,959. The repair inside the timing-driven pass rebuilt the buffers behind every driver it could touch (``Found 531 fanout violations``, ``Inserted 4160 buffers in 552 nets``), and the placement stage built the ``scan_en`` tree, which the case analysis hides from the first repair (``Inserted 1959 buffers in 2 nets``). Neither plans the tree as a whole, so ``scan_en`` had 1,958 buffers in up to 10 levels where a full tree needs 1,546, and the resets 1,734 where 1,510 do.

Two findings shaped the fix:

- ``global_placement -incremental`` does nothing once every cell has a location (``GPL-0156 ... Skipping incremental mode``), so the second pass uses ``-skip_initial_place``.
- The timing-driven repair takes out every buffer behind a driver whose net it may touch and builds its own. Without the untouchable mark it took out 3,494 of the 4,963 tree buffers and put 4,116 ``place*`` buffers back (``build/variant_td_unprotected``).

Runs
----

All runs are ``make cts`` at 4 OpenROAD threads. The baseline is the unchanged flow (commit e89cfbc) in ``build/baseline_place``, and its placement and clock tree reports equal release-1's. The trees run is commit 29c9a04 in ``build/coyote_rdo``. Cell counts come from ``scripts/stage_counts.tcl`` cut after cts, utilization from ``make check-floorplan`` on the placement, the trees from ``runs/fanout_trees.tcl``.

.. list-table::
   :header-rows: 1

   * - Figure
     - baseline
     - trees
   * - cells added by gpl, place
     - 4,076, 1,959
     - 5,493, 1
   * - placed cells
     - 45,038
     - 44,497
   * - utilization of the placement
     - 56.1%
     - 56.1%
   * - setup WNS, TNS at placement (ns)
     - +0.338, 0
     - +0.254, 0
   * - cells added by stitch, cts
     - 219, 4,097
     - 220, 4,549
   * - cells after cts
     - 49,354
     - 49,266
   * - hold buffers at cts
     - 873
     - 1,313
   * - setup WNS, hold WNS after cts, slow (ns)
     - +0.141, +0.117
     - +0.833, +0.131
   * - electrical violations after cts
     - 2
     - 8
   * - shift mode, worst path from a reset port, slack after cts (ns)
     - 5.146
     - 6.547

The trees at placement, slow corner, placement parasitics. The least count is a full tree, ceil(n/8) on every level.

.. list-table::
   :header-rows: 1

   * - Class
     - Nets
     - Loads
     - Least
     - Buffers, baseline
     - Buffers, trees
     - Area, baseline (um2)
     - Area, trees (um2)
     - Worst slew, baseline (ns)
     - Worst slew, trees (ns)
   * - ``scan_en``
     - 1
     - 10,809
     - 1,546
     - 1,958
     - 1,547
     - 14,210
     - 11,601
     - 1.441
     - 0.514
   * - resets
     - 2
     - 10,554
     - 1,510
     - 1,734
     - 1,511
     - 12,755
     - 11,654
     - 1.003
     - 0.436
   * - clock gate enables
     - 27
     - 275
     - 54
     - 29
     - 36
     - 220
     - 334
     - 1.314
     - 0.941
   * - other
     - 502
     - 13,427
     - 2,042
     - 1,808
     - 1,869
     - 13,280
     - 14,976
     - 1.626
     - 1.729

No ``test_mode`` or tie net has more than 8 loads. ``test_mode`` reaches only the reset bypass, and ``floorplan.tcl`` gives each load its own tie cell and SRAM pins one per run of 8. Five of the other nets exceed their least count by more than 15% (seven buffers for 45 loads, for example), against 17 on the baseline. The placement stage's repair found one slew violation, on an SRAM address wire, and no fanout violation. The worst shift path from ``rst_core_n`` now passes 5 tree buffers instead of 10 repair buffers:

::

   3    0.236    0.136    0.243   10.936 ^ tree_5134/X (sg13g2_buf_8)
   7    0.300    0.210    0.558   11.494 ^ tree_1542/X (sg13g2_buf_8)
   7    0.174    0.287    0.598   12.092 ^ tree_1539/X (sg13g2_buf_4)
   8    0.108    0.347    0.538   12.630 ^ tree_1507/X (sg13g2_buf_2)
   8    0.059    0.379    0.478   13.108 ^ tree_1261/X (sg13g2_buf_1)
                0.379    0.006   13.114 ^ u_fifo[5].hfifo.out_record[18]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)

Other ways tried
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Build folder
     - Placed cells
     - WNS at placement (ns)
     - Cells after cts
     - WNS after cts (ns)
     - Hold buffers
   * - trees, no timing-driven pass
     - ``build/variant_no_td``
     - 44,042
     - -1.305
     - not run
     - not run
     - not run
   * - trees, timing-driven pass without the untouchable mark
     - ``build/variant_td_unprotected``
     - 44,666
     - -0.372
     - not run
     - not run
     - not run
   * - control trees only, two passes
     - ``build/control``
     - 44,497
     - +0.796
     - 49,385
     - +0.426
     - 1,438
   * - trees, second pass from scratch
     - ``build/variant_full_second``
     - 44,488
     - -0.052
     - 49,147
     - +0.143
     - 1,217
   * - control trees built in placement, one pass
     - ``build/variant_control_in_place``
     - 44,493
     - +0.308
     - 49,347
     - +0.262
     - 1,386
   * - two passes, no trees
     - ``build/twopass``
     - 45,122
     - +0.544
     - 49,931
     - +0.207
     - 1,381

Control trees are those of nets whose loads are mostly ``RESET_B``, ``SCE`` and ``GATE`` pins, with the logic nets left to the timing-driven repair. The two-pass run without trees has as many hold buffers as the runs with trees, so the rise from 873 is not the trees' doing. Most of it is on the receivers (``u_rx`` D pins 508 on the baseline, 786 on the trees run), whose hold count already swung between layouts (*Utilization*).

Not checked
-----------

- Global routing, detailed routing, the ECO rounds and sign-off did not run on the trees.
- After cts the worst tree slews are higher than at placement (``scan_en`` 0.816 ns, clock gate enables 1.849 ns), since cts moves cells and sizes no tree buffer again.
- Four of the five changed placements that reached cts, the two-pass run without trees among them, have ``clkbuf_0_clk_ctrl`` at fanout 16 after cts, which the baseline has not. They have 2 to 7 SRAM ``A_DIN`` pins over their 0.6 ns slew, and the baseline 2. The trees run also has ``input2245`` (``scan_in[5]``) at its 0.30 pF limit.
- ``scripts/growth.tcl`` classes no ``tree_*`` name. A tree buffer that a later stage removes would count as unaccounted. None was removed up to cts.
