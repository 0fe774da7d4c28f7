Trial placement
===============

The trial placement measures the cell area on the first outline (3,000 x 1,000 um), from which the outline is sized for 56% utilization, and the placed cell count, on which ``SKID_DEPTH`` is judged. It ran the whole flow from synthesis to detailed placement: ``make place``, with the die size of the run in the floorplan settings and, for trial-skid1, ``make place SKID_DEPTH=1 BUILD=build/coyote_rdo/trial_skid1``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - trial-3000
     - trial-skid1
     - outline-3228
   * - cells after synthesis
     - 45,079
     - 38,269
     - 45,079
   * - flops after synthesis
     - 12,180
     - 10,492
     - 12,180
   * - placed cells
     - 53,284
     - 45,614
     - 53,392
   * - cell area (um2)
     - 1,164,792
     - 991,239
     - 1,165,636
   * - utilization, cells and macros over the core
     - 65.1%
     - 59.1%
     - 56.1%
   * - setup WNS at the slow corner (ns)
     - 0.559
     - 0.507
     - 0.499
   * - FIFO read, DOUT to capture register, slack (ns)
     - 2.392
     - 2.392
     - 2.392
   * - table read, DOUT to capture register, slack (ns)
     - 1.209
     - 1.209
     - 1.209

The cells by unit after synthesis and placement (outline-3228) are:

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Cells after synthesis
     - Flops
     - Placed cells
   * - ``u_rx``
     - 32
     - 14,191
     - 5,440
     - 14,161
   * - ``u_xbar``
     - 1
     - 12,621
     - 3,151
     - 12,736
   * - ``u_grp``
     - 8
     - 8,436
     - 1,303
     - 8,539
   * - ``u_fifo``
     - 8
     - 6,062
     - 1,471
     - 7,468
   * - ``u_ctrl``
     - 1
     - 2,789
     - 535
     - 2,798
   * - ``u_timebase``
     - 1
     - 615
     - 112
     - 621
   * - ``u_dtab``
     - 2
     - 324
     - 150
     - 556
   * - reset synchronizers
     - 2
     - 40
     - 18
     - 56
   * - buffers of placement and repair
     -
     -
     -
     - 6,449

The placed counts of a unit include the tie cells of its loads (1,549 in all, most of them on the SRAMs' BIST and mask pins). The repair buffers are mostly the scan enable tree (2,229 buffers), the reset trees and the fanout of the time count, all under the fanout limit of 8.

Outline
-------

With the cell area of trial-3000, A\ :sub:`cells` = 1,164,792 um2, the core for 56% is (1,164,792 + 726,239) / 0.56 = 3,376,841 um2. We keep the die at 3:1 with the core margins of 10.08 um and 11.34 um, so (3H - 20.16)(H - 22.68) = 3,376,841 um2 gives H = 1,075.7 um. The die is 3,228 x 1,076 um. The core is 3,207.84 x 1,050.84 um (278 rows), and outline-3228 measured 56.1% on it. The clock tree will add about 1,500 buffers, about half a point.

At ``SKID_DEPTH`` 1 the same rule gives a core of (991,239 + 726,239) / 0.56 = 3.07 mm2 and a die of about 3,077 x 1,026 um.

``SKID_DEPTH``
--------------

No depth comes near 31,000 placed cells. Depth 1 is nearest with 45,614, and depth 2 gives 53,392. Depth 3 was synthesized only, on an earlier state of the RTL, with about 7,800 cells more than depth 2. The receivers grow by about 150 cells a line for each frame of depth, and the groups grow with them. At depth 2 the design has 45,079 cells after synthesis against the plan's estimate of 27,700, so the gap to 31,000 lies in the size of the RTL, not in the depth.

Faults found and fixed
----------------------

**Merged synchronizer chains.** The first synthesis of the full RTL stopped in the triplication check:

::

   synth: reset_sync$coyote_rdo.u_ctrl_reset lost a copy or voter (flops per copy: 0 1 2, shared voter cells: 0)

The three chains share their input, so Yosys merged equal flops although the registers were declared ``keep``, because the attribute reached only the wires. The synthesis script now marks every flop of a kept module ``keep`` as soon as the processes are converted. Every kept module (206) then passes the check.

**A constant that stopped at a kept boundary.** The time count's ``tmr_register`` is loaded every cycle (``en`` tied to 1), but the constant did not enter the kept module, so one inverter from a tie cell drove 96 multiplexers:

::

   u_timebase.u_count/_730_/A2             2.51    2.84   -0.33 (VIOLATED)

Synthesis now propagates constants and unused outputs across module boundaries (``-hieropt``), which is safe because every instance is a module of its own. The 96 slew violations went to none, and the time base fell from 743 to 615 cells.

**The scan enable tree was not built.** The functional SDC holds ``scan_en`` at 0 by case analysis, so the repair saw no net to fix and 12,180 scan-enable pins hung on one port:

::

   u_fifo[7].hfifo.input_record[45]$_DFF_PN0_/SCE    2.51  186.70 -184.19 (VIOLATED)

The placement stage lifts the case analysis on ``scan_en`` and ``test_mode`` for ``repair_design`` only, which then inserted 2,229 buffers in the two nets. No slew, capacitance or fanout violation remains after repair.

**Reset synchronizer inputs reported unconstrained.** ``check_setup`` lists the first stages of the reset synchronizers as unconstrained endpoints, although the SDC bounds them with ``set_max_delay`` (3.63 ns of slack). The flow now stops only on endpoints that no path delay bounds either, and ``signoff run --early`` on this run's global placement passed ``constrained`` (19 of 19).

.. list-table::
   :header-rows: 1

   * - Fault
     - Before
     - After
   * - synchronizer chains, flops per chain
     - 0, 1, 2
     - 3, 3, 3
   * - slew violations in the time count
     - 96
     - 0
   * - slew on the scan enable pins (ns)
     - 186.70
     - within 2.51
   * - electrical violations after repair (outline-3228)
     - 97
     - 0

Not checked yet
---------------

- Hold, clock skew and the SRAMs' early clocks: the clocks are ideal until the clock tree is built.
- Routing congestion and DRC: no global route has run. The layer adjustments for global routing are still to be set.
- The fast corner is loaded but not reported.
- The scan chains are not stitched. Each scan flop shifts from its own output until they are stitched by location after placement.
- IR drop: the grid passed ``check_power_grid`` on VDD and VSS, and every SRAM supply pin meets a via of its net, but no drop was analysed.
