Runs
====

The trial runs are ``make place`` from a clean build folder, at 8 OpenROAD threads, on the RTL of commit c40ee52 and the SDC ``constraints/coyote_rdo_func.sdc``. Their slack is setup at the slow corner with ideal clocks, scan flops, 5% derates and 250 ps of uncertainty. The layout runs go on to global routing and beyond on the RTL of commit 5a6deab at ``SKID_DEPTH`` 1. From the clock tree on, slack is taken with propagated clocks, setup at the slow corner and hold at the fast one, and after routing with extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Die (um)
     - ``SKID_DEPTH``
     - Placed cells
     - Cell area (mm2)
     - Utilization
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
   * - trial-3000
     - detailed placement
     - 3,000 x 1,000
     - 2
     - 53,284
     - 1.165
     - 65.1%
     - 0.559
     - 0
     - not run
     - not run
     - not run
   * - trial-skid1
     - detailed placement
     - 3,000 x 1,000
     - 1
     - 45,614
     - 0.991
     - 59.1%
     - 0.507
     - 0
     - not run
     - not run
     - not run
   * - outline-3228
     - detailed placement
     - 3,228 x 1,076
     - 2
     - 53,392
     - 1.166
     - 56.1%
     - 0.499
     - 0
     - not run
     - not run
     - not run
   * - outline-3078
     - detailed placement
     - 3,078 x 1,026
     - 1
     - 45,706
     - 0.992
     - 56.1%
     - 0.227
     - 0
     - not run
     - not run
     - not run
   * - grt-1
     - global route, failed
     - 3,078 x 1,026
     - 1
     - 45,706
     - 0.992
     - 56.1%
     - 0.199
     - 0
     - 0.045
     - 1,177
     - not run
   * - grt-2
     - global route
     - 3,078 x 1,026
     - 1
     - 45,774
     - 0.993
     - 56.1%
     - 0.174
     - 0
     - -0.049
     - 0
     - not run
   * - layout-1
     - GDS, sign-off layout and timing
     - 3,078 x 1,026
     - 1
     - 51,996
     - 1.111
     - 60.0%
     - -0.567
     - -0.567
     - -0.303
     - 0
     - 0
   * - eco-1
     - ECO on extracted parasitics, one round, GDS
     - 3,078 x 1,026
     - 1
     - not counted
     - not counted
     - 60%
     - -0.026
     - -0.116
     - 0.028
     - 0
     - not run
   * - eco-2
     - ECO, one round, with a wire length limit, GDS
     - 3,078 x 1,026
     - 1
     - not counted
     - not counted
     - 60%
     - -1.027
     - -8.392
     - -0.033
     - 0
     - not run
   * - layout-2
     - ECO, one round, GDS, whole sign-off
     - 3,078 x 1,026
     - 1
     - 52,972
     - 1.123
     - 60.4%
     - 0.543
     - 0
     - -0.055
     - 0
     - 0
   * - layout-3
     - ECO, two rounds, GDS, whole sign-off
     - 3,078 x 1,026
     - 1
     - 53,339
     - 1.128
     - 60.5%
     - 0.655
     - 0
     - -0.034
     - 0
     - stopped
   * - layout-4
     - ECO, three full rounds, GDS, rejected
     - 3,078 x 1,026
     - 1
     - not counted
     - not counted
     - 60%
     - 0.439
     - 0
     - -0.275
     - 0
     - not run
   * - layout-5
     - ECO, two rounds and a timing round, GDS, whole sign-off
     - 3,078 x 1,026
     - 1
     - 53,358
     - 1.128
     - 60.5%
     - 0.655
     - 0
     - 0.006
     - 0
     - 0
   * - layout-6
     - ECO, leaf split, three rounds on the route of layout-5, GDS, sign-off without synthesis
     - 3,078 x 1,026
     - 1
     - 54,200
     - 1.141
     - 61.0%
     - 0.588
     - 0
     - 0.069
     - 0
     - 0
   * - layout-7
     - ``make signoff`` from a clean checkout, whole sign-off
     - 3,078 x 1,026
     - 1
     - 54,200
     - 1.141
     - 61.0%
     - 0.588
     - 0
     - 0.069
     - 0
     - 0
   * - layout-8
     - ``make signoff`` from a clean clone beside the checkout, whole sign-off and ``--release``; electrical fails on one capacitance
     - 3,078 x 1,026
     - 1
     - 52,067
     - 1.119
     - 60.2%
     - 0.429
     - 0
     - 0.103
     - 0
     - 0
   * - layout-9
     - long nets buffered in the third ECO round too, on layout-8's build from the first ECO round on; stopped before sign-off
     - 3,078 x 1,026
     - 1
     - not counted
     - not counted
     - not counted
     - 0.224
     - 0
     - -0.016
     - 0
     - not run
   * - layout-10
     - a fourth ECO round on layout-9's build, GDS, whole sign-off, ``--release``, views
     - 3,078 x 1,026
     - 1
     - 52,490
     - 1.124
     - 60.4%
     - 0.634
     - 0
     - 0.101
     - 0
     - 0
   * - release-1
     - ``make signoff SIGNOFF_ARGS=--release`` from an empty build folder on commit dc876d1 (layout-10's flow), views; release 1.0
     - 3,078 x 1,026
     - 1
     - 52,490
     - 1.124
     - 60.4%
     - 0.634
     - 0
     - 0.101
     - 0
     - 0
   * - recover-4
     - ``make gds`` on the recovery flow (commit 767ec9d), the fourth ECO round and the final stage by hand; sign-off in parts only; the bench fails in gate-level simulation from global placement on
     - 3,078 x 1,026
     - 1
     - 50,142
     - 1.087
     - 59.2%
     - 0.260
     - 0
     - 0.092
     - 0
     - not run
   * - hold-1
     - ``make gds`` with the gated leaf split (branch ``holdfix``, commit 4533771), from recover-5's stitched database; its stages were taken into main's build, and sign-off (``--record``, DRC with the extra rules) passed on it
     - 3,078 x 1,026
     - 1
     - 50,252
     - 1.089
     - 59.3%
     - 0.293
     - 0
     - 0.092
     - 0
     - 0
   * - hold-2
     - the leaf split counting the leaf's driver (branch ``holdfix2``), resumed from its routed database: its first ECO round stopped in global routing (``GRT-0232``, congestion)
     - 3,078 x 1,026
     - 1
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - not run
   * - ports-1
     - the port paths stage (first version) on hold-1's last ECO round, final stage, GDS, views; no sign-off
     - 3,078 x 1,026
     - 1
     - -
     - -
     - -
     - 0.157
     - 0
     - 0.085
     - -
     - not run
   * - ports-2
     - commit 465aa93, the same, with the budgets' references read after the parasitics; sign-off without DRC
     - 3,078 x 1,026
     - 1
     - 50,253
     - 1.089
     - 59.3%
     - 0.296
     - 0
     - 0.086
     - -
     - not run
   * - ports-3
     - commit 2898182, the same, with the register at the path's end sized; release 1.1's record run: sign-off ``--record`` without DRC, and DRC apart
     - 3,078 x 1,026
     - 1
     - 50,252
     - 1.089
     - 59.3%
     - 0.296
     - 0
     - 0.088
     - -
     - 0
   * - fanout-3
     - commit 2711362 (a weak fanout tree driver sized before it gets a buffer), from ports-3's power grid database: global placement to global routing, stopped in the first ECO round, since two drivers had become ``sg13g2_inv_16``, off the approved list
     - 3,078 x 1,026
     - 1
     - 44,491
     - 0.991
     - 56.1%
     - 0.234
     - 0
     - 0.010
     - 0
     - not run
   * - fanout-4
     - commit cb73147 (the sizes taken from the approved list), from ports-3's power grid database: ``make gds``, routed with 0 violations, failed in the first ECO round (setup -0.252 ns on 24 ``u_ctrl`` endpoints after repair, then ``GRT-0232``, congestion too high); the third attempt is taken back
     - 3,078 x 1,026
     - 1
     - 44,494
     - 0.991
     - 56.1%
     - 0.153
     - 0
     - -0.009
     - 0
     - not run
   * - clone-1
     - ``make signoff SIGNOFF_ARGS=--release`` from an empty build folder in a clean clone of commit cc22d3b (ports-3's flow), views; SIGNOFF PASS; release 1.1's release run; the kit's extra DRC rules apart on its GDS, 0 markers
     - 3,078 x 1,026
     - 1
     - 50,252
     - 1.089
     - 59.3%
     - 0.296
     - 0
     - 0.088
     - 0
     - 0
   * - clone-2
     - ``make signoff SIGNOFF_ARGS=--release`` from an empty build folder in a clean clone of commit 51b7109 (fanout-4's flow); byte for byte fanout-4's through the tree stage, stopped in global routing once fanout-4 had failed
     - 3,078 x 1,026
     - 1
     - 44,494
     - 0.991
     - 56.1%
     - not run
     - not run
     - not run
     - not run
     - not run
   * - kit-1.1
     - ``signoff run --only timing,macros,power -D build=rel11`` on clone-1's build with the kit's Liberty at every corner (commit ed1260a); 10 of 10 passed
     - 3,078 x 1,026
     - 1
     - 50,252
     - 1.089
     - 59.3%
     - 0.157
     - 0
     - 0.058
     - -
     - not run
   * - spare-1
     - commit e5891b7 without the bundle rule: spare clusters on the first global placement pass (160 um), trees sized again after the clock tree; ``make gds`` stopped in global routing for the bundle rule
     - 3,078 x 1,026
     - 1
     - 45,612
     - 1.005
     - 56.5%
     - 0.992
     - 0
     - not run
     - not run
     - not run
   * - spare-2
     - commit e662a61 (spare-1 with the bundle rule and the ECO rule for drivers on critical wires); ``make gds`` stopped at global routing when the cover moved to the second pass
     - 3,078 x 1,026
     - 1
     - 45,600
     - 1.005
     - 56.5%
     - 0.615
     - 0
     - 0.036
     - not run
     - not run
   * - bt
     - trial of the cover on the second pass at 160 um, global placement and placement only, in ``bt_build``
     - 3,078 x 1,026
     - 1
     - 45,719
     - 1.006
     - 56.6%
     - 0.934
     - 0
     - not run
     - not run
     - not run
   * - spare-3
     - commit 653982c: the cover on the second pass at 165 um; ``make gds``, routed with 0 violations; release 1.2's record run: sign-off ``--record`` without DRC (29 passed, LVS 11 of 11), own checks and views passed; its build was lost with its machine before its DRC ran
     - 3,078 x 1,026
     - 1
     - 51,289
     - 1.103
     - 59.7%
     - 0.389
     - 0
     - 0.073
     - 0
     - not run
   * - clone-3
     - release 1.2's release run: ``make signoff SIGNOFF_ARGS=--release`` in a clean clone of commit c7bc5d8, every stage rebuilt; SIGNOFF PASS (31 checks, record 18 of 18), own checks and views passed
     - 3,078 x 1,026
     - 1
     - 51,289
     - 1.103
     - 59.7%
     - 0.389
     - 0
     - 0.073
     - 0
     - 0 (main and extra rules)
   * - reset-1
     - commit 6d47878 (five core synchronizer stages, clear arcs timed): ``make gds``; stopped at global route with two GCells over
     - 3,078 x 1,026
     - 1
     - 45,725
     - 1.006
     - 56.6%
     - 0.088
     - 0
     - 0.036
     - 2
     - not run
   * - reset-2
     - commit d43257e (Metal3 and Metal5 reserve 45% and 10%): ``make gds``; stopped in the first ECO round's incremental global route
     - 3,078 x 1,026
     - 1
     - 45,725
     - 1.006
     - 56.6%
     - -0.005
     - -0.005
     - -0.126
     - 0
     - not run
   * - reset-3
     - commit 1b03feb (``-allow_congestion`` in the ECO rounds), from reset-2's routed database; stopped by hand in the first ECO round's detailed route, which did not converge
     - 3,078 x 1,026
     - 1
     - 45,725
     - 1.006
     - 56.6%
     - not taken
     - not taken
     - not taken
     - not taken
     - 234 to 325 router violations
   * - reset-4, first attempt
     - commit 553db92 (Metal3 reserve 15% in the FIFO channels), stages up to the clock tree from the grt-allow trial's build: ``make gds``; stopped by hand in the port paths stage, with 3 clock pins over 150 ps from the third ECO round on
     - 3,078 x 1,026
     - 1
     - 45,725
     - 1.006
     - 56.6%
     - 0.102
     - 0
     - 0.095
     - 0
     - not run
   * - reset-4
     - commits 2fa0b2c (and resizes that legalization moves over 30 um taken back) and 89f8435 (and the last-fixes stage): ``make gds`` from the first ECO round, then from the last fixes, and sign-off
     - 3,078 x 1,026
     - 1
     - 51,589
     - 1.106
     - 59.8%
     - 0.187
     - 0
     - 0.094
     - 0
     - 0
   * - reset-5
     - commit a1a5692 and two clock tree stage mends (FIFO channels one row taller; branch chan28, not merged): ``make gds``; stopped in the first ECO round's incremental global route
     - 3,078 x 1,026
     - 1
     - 45,676
     - 1.005
     - 56.5%
     - 0.059
     - 0
     - -0.231
     - 0
     - not run

The records of the runs are in *Trial placement* and *Layout*. The figures of layout-1, layout-2, layout-3, layout-5, layout-6 and layout-7 are sign-off's, with its own extraction, and their hold is the worst over all corners. Those of eco-1, eco-2 and layout-4 are the flow's own extraction of the final database (setup at the slow corner, hold at the fast one, except layout-4's, which is its worse slow-corner hold), since those databases were not taken to sign-off. The route stage of every ECO run is the same database, rebuilt by ``make route`` with the same figures as layout-1. layout-7 rebuilt every stage from an empty build folder; its global and detailed routes are byte for byte those in layout-5's build folder, from which layout-6 started, and its final netlist is byte for byte layout-6's.

recover-4's cells are those of its final layout (44,588 placed and 5,554 added after placement), and its slack is sign-off's (``--only slack``); its record is *Recovery runs towards release 1.1*. hold-1's cells are those of its final layout (44,589 at placement and 5,663 added after, by ``scripts/growth.tcl``), and its slack is sign-off's; its record, with recover-5's and hold-2's, is in the same document. ports-1's slack is its final stage's own extraction (setup at the slow corner, hold at the fast one), ports-2's and ports-3's sign-off's; the port paths stage adds no cell, and the three share hold-1's stages up to the last ECO round. Their record is *Recovery runs towards release 1.1*, Port paths and The record run. layout-9's figures are the flow's own extraction of its final database (setup at the slow corner, hold at the fast one), since its sign-off was stopped; layout-8's, layout-10's and release-1's are sign-off's. release-1 rebuilt layout-10 from an empty build folder, and every stage report came out byte for byte the same.

fanout-3's and fanout-4's placed cells, cell area and utilization are those of their placement; their slack and overflow are their global routing stage's own (setup at the slow corner, hold at the fast one, before the ECO rounds repair hold on extracted wires). fanout-4 failed in its first ECO round. clone-2's placement is fanout-4's, byte for byte. clone-1's figures are its sign-off's, which equal ports-3's; clone-1 is release 1.1's release run. Their record is *Recovery runs towards release 1.1*, Fanout trees, third attempt, and clone-1.

kit-1.1's figures are sign-off's on the kit's Liberty for release 1.1's final layout (*Sign-off on the kit's libraries*). spare-1's, spare-2's and bt's cells, area and utilization are those of their placement, and their slack that of the last stage reached, estimated (spare-1 and bt at placement, spare-2 after the clock tree, setup at the slow corner, hold at the fast one). spare-3's figures are its sign-off's on the kit's Liberty, its 51,289 cells including the 1,068 spare cells (its placement: 45,643 cells, 56.5%, setup -0.108 ns and hold -0.095 ns at global routing). clone-3's are its sign-off's, and they, its placement, the spare table and the worst paths equal spare-3's. Their record is *Runs towards release 1.2*.

reset-1's to reset-5's placed cells, area and utilization are those of their placement, except reset-4's, which are its sign-off's. reset-1's slack is its clock tree stage's own, reset-2's and reset-5's their global routing stage's (setup at the slow corner, hold at the fast one, estimated), that of reset-4's first attempt the extraction that its fourth ECO round started from, and reset-4's its sign-off's. Their record is *Reset assertion runs*.

``runs/signoff.csv`` holds the main figures of reset-4's sign-off, written by ``signoff run signoff/coyote_rdo.toml --record`` (every check) on its build. Before it, the file held those of spare-3's sign-off on the kit's Liberty, written by ``signoff run signoff/coyote_rdo.toml --record --only`` every check but DRC on its build, and before that those of ports-3's sign-off, written by ``signoff run signoff/coyote_rdo.toml --record --only`` every check but DRC on its build (the sign-off step of ``make signoff``, run by hand since the stages were reused). The command's ``record`` check compares later runs with it; clone-3 passed it, 18 of 18, and clone-1 passed ports-3's record, 18 of 18. Release 1.0's record was that of layout-10, which release-1 passed, 18 of 18.
