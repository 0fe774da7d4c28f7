Runs towards release 1.2
========================

Release 1.2 adds spare cells for metal-only fixes, signs off on the kit's own Liberty (*Sign-off on the kit's libraries*) and takes up two findings from release 1.1's layout. The RTL, bench, outline, pins, constraints and limits are release 1.1's. Every run is ``make gds`` at 8 OpenROAD threads in ``build/coyote_rdo``, which starts from the last stage whose inputs changed.

Spare cells
-----------

The clusters are placed by ``flow/gpl.tcl`` with the procedures of ``flow/spares.tcl``. ``flow/spares.py`` chooses the cluster centres as a greedy cover: the cells are counted on a 10 um grid, every grid point clear of the SRAMs, their halos, the hard blockages and the FIFO channels (grown by half a cluster) is a candidate, the candidate that covers most of the cells still uncovered within the radius is taken next, and centres whose cells all lie within another's reach are dropped again. Each cluster takes three rows, about 25 um wide, at the free place nearest its centre. Each FIFO channel gets a smaller cluster in its two spare rows at the channel's middle.

The radius and the place in the stage were settled on three placements:

.. list-table::
   :header-rows: 1

   * - Run
     - Cover taken on
     - Radius
     - Clusters
     - Spare area
     - Placed utilization
     - Farthest function cell from a spare type, outside the channels
   * - spare-1
     - the first pass
     - 160 um
     - 50 + 8
     - 13,300 um2, 0.43 points
     - 56.5%
     - 191 to 200 um at placement; up to 374 um from the port buffers that the stitch adds at the die's corners, on the tree stage
   * - bt (trial, to placement)
     - the second pass, cells and pins
     - 160 um
     - 56 + 8
     - 14,747 um2, 0.48 points
     - 56.6%
     - 162 to 168 um at placement
   * - spare-3
     - the second pass, cells and pins
     - 165 um
     - 52 + 8
     - 13,782 um2, 0.45 points
     - 56.5%
     - given in ``runs/spares.rst``

On the first pass the timing-driven pass that follows moves the logic, and the port buffers do not exist yet, so the cover missed both. Taken on the second pass, the clusters overlap placed cells, which the placement stage legalizes around them: on bt the largest displacement was 87 um, as before the spares, and the average 3.1 um. The radius of 165 um keeps the spare area under 0.5 points with four clusters fewer than 160 um, since release 1.1's final layout grew 3.2 points after placement and the final target is 59.8%.

spare-1 also had every FIFO channel branch of the ``scan_en`` and reset trees end in a buffer of two loads (below), and spare-2, with that fixed, was stopped at global routing when the cover moved to the second pass.

Sign-off with spares
--------------------

Before the first whole run, three clusters were added by script to release 1.1's final database (``build/spx``) and sign-off's logic checks run on it: ``structure`` 7 of 7, ``equiv`` 6 of 6, ``rtl`` 6 of 6, ``crossings`` 6 of 6, ``gatesim`` 22 of 22, ``electrical`` 19 of 19 and ``constrained`` 19 of 19 passed, with no ``[[allow]]`` added. ``global_connect`` passes over untouchable cells (``ODB-0383``), so the spares' supply pins are joined as they are made.

The worst setup path
--------------------

On release 1.1's layout timed with the kit's Liberty the worst setup path of the ``func`` mode (slow corner, +0.157 ns) runs from ``u_dtab[0].dtab.captured[7]`` to ``u_fifo[2].hfifo.input_record[4]`` (sign-off's report, the stages with the largest loads):

::

   Fanout   Cap (fF)  Slew (ns)  Delay (ns)   Time   Description
        5   135.3     0.857      0.936      4.357 ^ u_dtab[0].dtab.captured[7]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        2   142.9     0.904      0.943      5.300 ^ place2159/X (sg13g2_buf_1)
        2   117.2     0.745      0.909      6.209 ^ u_grp[2].grp._501_/X (sg13g2_mux2_1)
        1    48.9     0.734      0.602      7.453 ^ u_grp[2].grp._514_/Y (sg13g2_xnor2_1)
        3    47.8     0.542      0.756      8.209 v u_grp[2].grp._520_/Y (sg13g2_xnor2_1)
        6    90.1     1.171      1.157      9.366 ^ u_grp[2].grp._521_/Y (sg13g2_nor2_1)
        1    57.6     0.579      0.681     10.743 v u_grp[2].grp._526_/Y (sg13g2_nand2b_1)
                                                0.157   slack (MET)

The capture register is fixed under table 0's read port at (796, 469) um, since the table read leaves about 1.1 ns for wire. It serves the record logic of four groups and ``u_ctrl``. Group 2's record logic lies in FIFO 2's channel, 400 um to the left (the xor2 at 396 um), and the FIFO's input register at its outer end (61 um). The mux that picks between the two tables stays beside the capture register, so its size-1 output drives the 400 um wire, and so do the register itself and a repair buffer before it. The channel opens only at its inner end, so the path's wires zig-zag from 796 to 396, 583, 339 and 61 um along it. The second and third paths (+0.182 and +0.203 ns) run the same way from group 0's ``body_odd`` into FIFO 0's channel.

The placement is bound by the table's read port and by the channel, so the fix sizes the drivers for the wire. Each ECO round but the last gives every single-drive gate or register on a path within 0.3 ns of its limit whose edge is slower than 0.6 ns the double drive of its function, where the approved list has one. The long-net rule before it only acts above 1.5 ns or 90% of a driver's limit. On release 1.1's first ECO database with its own extraction (flow timing, slow corner), the rule found 11 drivers on 4 endpoints and resized 8 (``xnor2_1`` has no double drive on the list), which took the WNS of that round from -0.408 to +0.330 ns and this path from +0.159 to +0.98 ns.

The scan-enable tree
--------------------

Release 1.1's worst ``scan_en`` path in the shift mode (``runs/worst_paths.rst``) ran through two things that the issue named:

::

   Fanout   Cap (fF)  Slew (ns)  Delay (ns)
        7   378.3     0.292      0.458    tree_3133/X (sg13g2_buf_8)
        2     7.7     0.072      0.344    tree_3108/X (sg13g2_buf_1)
        6    84.9     0.538      0.490    tree_2937/X (sg13g2_buf_1)
        9   218.1     1.375      1.210    tree_1614/X (sg13g2_buf_1)

``tree_3108`` comes from the tree script's FIFO channel rule. Loads in a channel are grouped within it until one node is left, so that the net above enters the channel once. FIFO 3's channel held two nodes at the third level, and the rule gave them a buffer of their own, which joins two pins 23 um apart. The same happened in 7 channels of the ``scan_en`` tree and 7 of the reset tree (14 buffers of two loads on the global placement checkpoint of spare-1). A net that reaches two pins in a channel still enters it once, so the script now lets a channel's last two nodes join the level above as one bundle, which the grouping keeps in one group. On the trial placement after the change no tree buffer has two loads or fewer, and the ``scan_en`` tree has three top buffers of eight loads where it had four of seven.

``tree_1614`` was sized ``sg13g2_buf_1`` at global placement for loads that lay together in FIFO 3's channel. The tree stage then moved one of them, ``u_fifo[3].hfifo.u_input_gate.u_cell``, from the channel to above the FIFO (from y = 593 to 733 um), and its ``SCE`` wire now runs out of the channel's inner end and back, 218 fF with an antenna diode (the ninth load, which sign-off counts as capacitance only). 175 cells moved more than 40 um in release 1.1's tree stage, most of them clock gates. The cause is outside the tree script, but the script's sizing applies again: the tree stage now sizes every ``tree_*`` buffer to the trees' goal of 0.4 ns again, with the case analysis on ``scan_en`` and ``test_mode`` lifted, after the gates have moved. On spare-1's tree stage that took 72 size steps on 4,993 buffers, and on spare-2's 78 on 4,982.

spare-3
-------

spare-3 is ``make gds`` on commit 653982c's flow from global placement on (its synthesis, floorplan and power grid byte for byte release 1.1's). It routed with 0 violations. The ECO rounds, from the first round's extracted state:

.. list-table::
   :header-rows: 1

   * - Round, extracted state
     - spare-3 setup WNS, TNS (slow)
     - spare-3 hold WNS (fast)
     - release 1.1 (ports-3) setup WNS, TNS (slow)
     - release 1.1 hold WNS (fast)
   * - routed (before ``eco``)
     - -2.034, -78.30 ns
     - -0.074 ns
     - -2.314, -130.02 ns
     - -0.119 ns
   * - after ``eco`` (before ``eco2``)
     - +0.147, 0 ns
     - -0.024 ns
     - -0.408, -0.554 ns
     - -0.026 ns
   * - after ``eco2`` (before ``eco3``)
     - +0.388, 0 ns
     - +0.091 ns
     - not recorded here
     - not recorded here

The first round resized 43 drivers on critical wires, the second one, the third and fourth none. The record sign-off on its build (``signoff run signoff/coyote_rdo.toml --record --only`` every check but DRC) passed 29 checks, LVS 11 of 11 with the spares in, and ``make own-checks`` on the final database passed every script. On the kit's Liberty:

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.1 (kit-1.1)
     - spare-3
   * - ``func`` setup, slow / typical / fast (ns)
     - +0.157 / +3.470 / +3.738
     - +0.389 / +3.560 / +3.723
   * - ``func`` hold, slow / typical / fast (ns)
     - +0.252 / +0.158 / +0.058
     - +0.188 / +0.119 / +0.073
   * - ``shift`` setup, slow (ns)
     - +6.000
     - +6.087
   * - read-back of the views, setup slow / hold fast (ns)
     - +0.157 / +0.057
     - +0.3888 / +0.0747
   * - power, clock network (mW)
     - 58.03, 15.31
     - 57.98, 15.31
   * - static IR drop
     - not run
     - 0.079% (0.94 mV)
   * - worst clock pin slew (typical)
     - 122.2 ps
     - 128.8 ps
   * - mean ``clk_core`` arrival, slow / typical / fast (ns)
     - 2.848 / 1.776 / 1.179
     - 2.867 / 1.788 / 1.191
   * - placed cells, final (spares included)
     - 50,252
     - 51,289 (1,068 spares)
   * - utilization, placed and final
     - 56.1%, 59.3%
     - 56.5%, 59.7%

The path from ``u_dtab[0].dtab.captured[7]`` to ``u_fifo[2].hfifo.input_record[4]`` now has +0.568 ns (sta on spare-3's final netlist and its slow-corner SPEF), with ``u_grp[2].grp._521_`` an ``sg13g2_nor2_2`` at 0.62 ns where the ``nor2_1`` had 1.17 ns. The worst ``func`` path at the slow corner is now in the crossbar, from ``u_xbar.lane[5].u_framer.u_packet/copy_b[2]`` to ``u_xbar.queue[1].u_count/copy_a[1]`` at +0.389 ns.

The spare table of the final layout (``make spares RUN=spare-3``, ``runs/spares.rst``) puts the synthesized logic outside the FIFO channels 169 to 176 um from the nearest spare of each type and the flow's buffers up to 230 um (``wire2774``, a repair buffer at the right die edge beside FIFO 4). That misses the plan's "about 150 um" by a fifth. A cover of 150 um needed 57 clusters on the same placement, 0.54 points with the channel clusters, over the area limit of 0.5 points. The FIFO channels' cells lie up to 306 um from the types that their own clusters hold and up to 767 um from the others, through the channel's inner end, which stays a known weakness.

The worst ``scan_en`` paths of spare-3 in the shift mode (``make path-excerpts RUN=spare-3``, ``runs/worst_paths.rst``) pass no two-load level, and their last leaf drives 69 fF at 0.44 ns where ``tree_1614`` drove 218 fF at 1.37 ns: setup +25.517 ns (release 1.1: +25.157 ns) and hold +0.206 ns at the fast corner (release 1.1: +0.221 ns).

The build of spare-3 was lost with the machine that held it, before its DRC ran.

clone-3
-------

clone-3 is release 1.2's release run: ``make signoff SIGNOFF_ARGS=--release`` in a clean clone of commit c7bc5d8 beside the project checkout, with an empty build folder, an empty HOME and ``signoff/pending`` empty, at 8 threads beside another run, on a new machine. Its stages took 8,558 s (global route 918 s, detailed route 1,588 s, the ECO rounds 1,272, 1,105, 646 and 269 s, the port paths stage 1,462 s), and its placement (45,643 cells, 56.5%), the ECO rounds' timing, the spare table (``make spares RUN=clone-3``) and the worst paths (``make path-excerpts RUN=clone-3``) came out the same as spare-3's. Sign-off:

::

   PASS  lvs          11 of 11 items passed, 763 s
   PASS  drc          3 of 3 items passed, 825 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS coyote_rdo: 31 passed; not applicable: rebuilt, levels, faults

``own checks: all passed`` followed in the same target, and ``make views`` in the clone wrote every view and read it back (setup 0.3888 ns slow, hold 0.0747 ns fast, at most 0.36 ps from the committed SDC). The kit's extra DRC rules ran apart on its GDS (``signoff run --only drc`` with an ``--out`` of its own): passed, 0 markers with the main and extra rules, 862 rules, 2,464 s.

The port table of clone-3's views leaves the chip at least release 1.0's time on every interface at every corner but one: the control outputs leave 15.595 ns at the typical corner and 16.098 ns at the fast one, against release 1.0's 15.602 and 16.115 ns, and 14.719 ns at the slow corner against release 1.1's 14.823 ns. Their clock-to-output arc grew from 4.727 to 4.844 ns (slow). The outside share of 8.5 ns still has 6.2 ns to spare. This is a listed miss of release 1.2. The worst pin is ``ctrl_awready`` (sta on clone-3's final netlist and slow-corner SPEF): from ``u_ctrl.u_axi.u_state/copy_b[0]`` (0.519 ns) through the state voter, an ``sg13g2_o21ai_1`` that drives 8 loads with a 0.82 ns edge (0.698 ns), and the decode to the port buffer, arriving at 5.145 ns. Release 1.1's path was not compared.

On clone-3's placement (``runs/fanout_trees.tcl``), the four ``u_ctrl`` nets of release 1.1's fanout miss are one buffer over their least count as before (``_99_`` and ``_743_`` with 6 for 5, ``_730_`` and ``_732_`` with 5 for 4), ``scan_en`` has 1,558 buffers for 1,546 and ``core_rst_n`` 1,509 for 1,497.
