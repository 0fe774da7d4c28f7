Coyote-RDO release 1.2
======================

Status
------

Release 1.2 is made, and it is the hand-off. Its release commit is f22e49b; this sentence was added in the commit after it, since a commit cannot hold its own hash. Release 1.1 (commit aa5857f) and release 1.0 (commit e89cfbc) were the hand-offs before it; the note of each is this file at its commit.

Release 1.2 adds spare cells for fixes in the metal layers alone and signs off with the installed kit's own Liberty, on release 1.1's RTL, bench, outline, pins, constraints and limits (*Runs towards release 1.2* in runs/). Its flow and scripts are those of commit c7bc5d8. Between that commit and the release commit only the README and the files under ``doc/`` and ``runs/`` differ.

Runs:

- Release run, clone-3: ``make signoff SIGNOFF_ARGS=--release`` in a clean clone of commit c7bc5d8 beside the project checkout, with an empty build folder, an empty HOME and ``signoff/pending`` empty, at 8 threads beside another run. Every stage was rebuilt (8,558 s), and the placement, the ECO rounds' timing, the sign-off figures, the spare table and the worst paths came out the same as spare-3's. ``SIGNOFF PASS coyote_rdo: 31 passed; not applicable: rebuilt, levels, faults`` (lock 3 of 3, bench included; ``frozen`` 3 of 3; LVS 11 of 11; DRC 3 of 3 with the main rules, which the command runs without the extra ones at a release of this size; ``record`` 18 of 18 against ``runs/signoff.csv``). ``own checks: all passed`` in the same target. ``make views`` in the same clone: every view written and read back (PASS lef, sdc func, sdc shift, gds).
- Record run, spare-3 (flow of commit 653982c, whose stages c7bc5d8 builds unchanged): ``signoff run signoff/coyote_rdo.toml --record --only`` every check but ``drc``: 29 checks passed, none failed, lock compared; ``runs/signoff.csv`` written from it. ``make own-checks`` on the final database: ``own checks: all passed``. ``make views``: every view written and read back. The machine that held its build was replaced before its DRC ran.
- The kit's extra DRC rules on clone-3's GDS: ``signoff run --only drc`` with an ``--out`` of its own: passed, 0 markers with the kit's main and extra rules, 862 rules, 2,464 s.

The figures of this note and of the documents are clone-3's, which equal spare-3's wherever both were taken.

Release bars
------------

- ``make signoff SIGNOFF_ARGS=--release`` in a clean clone placed beside the project checkout, with an empty build folder, ends in SIGNOFF PASS: every stage rebuilt, the lock (bench included) and ``[frozen]`` compared, ``signoff/pending`` empty, and the record compared with ``runs/signoff.csv``.
- Every own script passes in the same target (``own checks: all passed``).
- ``make views`` in the same build writes the hand-off views and reads every one of them back.
- The documents and the README give that run's figures. Between the release run and the documents only files under ``doc/``, ``runs/`` and the README may differ.

Changes since release 1.1
-------------------------

The RTL, the bench, the outline, every pin and the supply pins are release 1.1's, and so release 1.0's; sign-off's ``[frozen]`` section compares the outline, pins and pin order with release 1.0's floorplan database, which ``make frozen-start`` rebuilds from commit e89cfbc. The constraints are release 1.1's. What changed is the flow, the sign-off configuration and the scripts that read the layout:

- Sign-off's Liberty (``signoff/coyote_rdo.toml``): each corner of the specification's limits and each SRAM type takes the installed kit's own Liberty, the files that the flow repairs with and that the views are written from, in place of the copies that the command takes by default (``runs/kit_library.rst``).
- Spare cells (``flow/spares.tcl``, ``flow/spares.py``, the end of ``flow/gpl.tcl``): 52 clusters of 16 cells over the logic area and one of 8 cells in each FIFO channel, every input on a tie-low cell of its cluster, fixed and untouchable, placed at global placement (integration notes, Spare cells).
- ECO rounds (``flow/eco.tcl``): every round but the last gives a single-drive driver on a path within 0.3 ns of its limit whose edge is slower than 0.6 ns the double drive of its function.
- Fanout trees (``flow/gpl.tcl``, ``flow/cts.tcl``, ``flow/common.tcl``): no two-load buffer is left in a FIFO channel, and the trees are sized again after the clock tree has moved the gates.
- Scripts that find registers by their pins (the floorplan check, the scan-shift trace, the cell-list check, the growth report and the stage counts) pass over the spares or count them apart, and ``make spares`` writes the spare table.

What the chip sees
------------------

The chip top holds release 1.0's LEF; the outline, pins and supply pins are unchanged, and ``[frozen]`` holds them. The Liberty models, netlist, SPEF and SDC change with the layout. Against release 1.0, the chip gets at least as much time at every interface at every corner except at the control outputs, which leave it 7 ps less at the typical corner and 17 ps less at the fast one, and 0.10 ns less than release 1.1 at the slow corner, still 6.2 ns above their outside share (*Coyote-RDO integration notes*, Model against the budgets). The mean ``clk_core`` arrival moves from 2.848 to 2.867 ns at the slow corner (release 1.1's layout on the same Liberty), and the block draws 57.98 mW on the sign-off workload (release 1.1 on the same Liberty: 58.03 mW). Sign-off and the read-back of the views now time the block with the same Liberty and agree within 1.4 ps (*Coyote-RDO integration notes*, Read-back and sign-off figures). The layout holds 1,068 spare cells named ``spare_*``, whose use the integration notes describe.

Hand-off files
--------------

Every file is written by ``make views`` into ``views`` in the build folder, from the final database of the release run. The producing command of each is in ``mk/views.mk``.

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Written by
   * - ``coyote_rdo.gds``
     - final layout with fill
     - ``flow/gds.py`` (the ``gds`` stage), copied by ``make views``
   * - ``coyote_rdo.lef``
     - abstract: outline, pins, obstructions, TopMetal2 free
     - ``write_abstract_lef`` in ``flow/views.tcl``
   * - ``coyote_rdo_slow.lib``, ``coyote_rdo_typ.lib``, ``coyote_rdo_fast.lib``
     - timing model of the ``func`` mode at each corner
     - ``write_timing_model`` in ``flow/views.tcl``, one session per corner
   * - ``coyote_rdo.v``
     - final netlist with scan
     - ``write_verilog`` in ``flow/views.tcl``
   * - ``coyote_rdo_max.spef``, ``coyote_rdo_nom.spef``, ``coyote_rdo_min.spef``
     - parasitics for the slow, typical and fast corners
     - the ``final`` stage (``flow/final.tcl``), copied by ``make views``
   * - ``coyote_rdo_func.sdc``, ``coyote_rdo_shift.sdc``
     - stand-alone constraints with the clock arrivals resolved to numbers
     - ``write_sdc`` in ``flow/views_sdc.tcl``
   * - ``coyote_rdo_pins.csv``
     - pin order: every pin with direction, edge, layer and position
     - ``flow/views.tcl``
   * - ``cell_list.tcl``
     - builds the approved cell list from the installed kit
     - ``scripts/cell_list.tcl``, copied by ``make views``
   * - ``coyote_rdo_ports.txt``
     - the model's port arcs against the port budgets
     - ``flow/views_ports.py``

*Coyote-RDO integration notes* (Views, Read-back) say how each view is read back and give the figures of the last views built.

Not checked
-----------

- No silicon exists. Every figure comes from the kit's models and from the runs named.
- The SRAMs are the kit's macros, checked by sign-off as black boxes (pins, spacing, shorts to their metal). Their fast-corner timing is the kit's -55 C view, since the kit has no -40 C view of them.
- Gate-level simulation runs on the synthesized and final netlists with no delays (the sign-off ``gatesim`` check). There is no simulation with back-annotated delays.
- The IR analysis feeds the block at assumed crossings with a chip TopMetal2 grid of 150 um pitch (*Coyote-RDO integration notes*, Supply). A coarser chip grid needs the analysis repeated.
- The Murphi protocol models run with two FIFOs and two links, not eight, and leave out record contents, resets and upsets (*Coyote-RDO protocol models*, What the models leave out). ``make model`` is not part of CI.
- The flow's own ``make lvs`` of the reference flow scripts fails as installed and is not used; LVS is the sign-off ``lvs`` check.
- The release run's sign-off (``--release``) leaves out the kit's extra DRC rules at a release of this size. They ran apart on clone-3's GDS (``signoff run --only drc`` with an ``--out`` of its own: passed, 0 markers with the kit's main and extra rules, 862 rules, 2,464 s). The command notes that density was not checked.
- The record run's sign-off ran without DRC on a reused build, and its DRC did not run before its build was lost; the release run ran the whole sign-off of the same figures in one command.
- The spare cells are checked by sign-off as cells of the layout (LVS, DRC, structure, equivalence and gate-level simulation with them in). No metal-only fix has been made with them.

Misses and known weaknesses
---------------------------

None of these is open in ``signoff/pending``.

Known faults, found after the release run (sign-off as configured here sees neither):

- The control port can accept an access one or two ``clk_core`` cycles after the core domain has entered reset, when the reset's assertion falls in the ``clk_ctrl`` cycle in which the slave raises a ready. The access is answered SLVERR and changes nothing, but the requirement is that no port accepts a transfer while the logic behind it is in reset. The interface of this release allows it in the cycle in which a reset asserts. Release 1.1 has the same fault.
- The changes that a reset's assertion makes at registers read by the other domain or by an SRAM pin are not timed, since the timer leaves the clear arcs to the register outputs out unless told. Timed with them on clone-3's final layout (the flow's extraction), the control reset reaches the core register file through the slave's request address with -0.409 ns of setup slack at the slow corner. Every other crossing has margin: the core reset into the ``clk_ctrl`` registers +0.212 ns, into the table macros +2.187 ns and into the FIFO macros +0.186 ns (setup, slow), and at least +0.547 ns of hold at the fast corner. Release 1.1 has the same fault.

Listed miss of release 1.2's own targets:

- No interface may leave the chip less time than release 1.0 did. The control outputs leave 15.595 ns at the typical corner and 16.098 ns at the fast one, 7 and 17 ps under release 1.0's 15.602 and 16.115 ns, because their clock-to-output arc grew (4.844 ns at the slow corner, release 1.1: 4.727 ns). They keep 6.2 ns above their outside share of 8.5 ns at the slow corner. The worst pin is ``ctrl_awready``, decoded from the slave's state register behind its voter, an ``sg13g2_o21ai_1`` that drives 8 loads with a 0.82 ns edge (sta on clone-3's final netlist and slow-corner SPEF). Release 1.1's path was not compared, and no attempt was made.

Listed misses, carried from release 1.1, with release 1.2's figures:

- Functional hold buffers: 492 (receivers 254) against the target of 300 (release 1.1: 553, receivers 315). What limits it is release 1.1's: the first ECO round repairs about 500 endpoints, because routed nets read about 0.1 ns worse in hold at the fast corner than global routing estimated (*Recovery runs towards release 1.1*).
- High-fanout nets within 15% of their least buffer count: the same four ``u_ctrl`` nets of 32 to 34 loads are one buffer over at placement (``u_ctrl._99_`` and ``_743_`` with 6 buffers for 5, ``_730_`` and ``_732_`` with 5 for 4); ``scan_en`` has 1,558 buffers for a least of 1,546 and ``core_rst_n`` 1,509 for 1,497 (``runs/fanout_trees.tcl`` on clone-3's placement).

Known weaknesses of release 1.2:

- The spares lie farther apart than the plan's "about 150 um": the synthesized logic outside the FIFO channels is 169 to 176 um from the nearest spare of each type, and the flow's buffers up to 230 um. A cover of 150 um needed 57 clusters, 0.54 points of utilization, over the limit of 0.5. The FIFO channels' cells lie up to 306 um from the types that their own clusters hold and up to 767 um from the others (``runs/spares.rst``).
- Hold at the typical and slow corners is lower than on release 1.1's layout on the same Liberty (+0.119 and +0.188 ns against +0.158 and +0.252 ns); the fast corner, which binds, is higher (+0.073 against +0.058 ns).
- Sign-off's port-register spread in the shift mode rose to 1.021 ns at the slow corner (limit 1.2 ns); in the operating mode it is 0.373 ns (limit 0.5 ns).
- ``runs/rx_hold.tcl``, an analysis script of release 1.1's recovery, fails on release 1.1's databases, since it looks for two ``clk_core`` trees by names that the tree stage no longer writes. It was not run on release 1.2's.

Known weaknesses carried from releases 1.0 and 1.1, with the figures of release 1.2 where they changed:

- A start bit turned to 0 makes a locked receiver take the next 1 as a start bit, and that window passes both checks about one time in four, so the error can leave one false record (*Coyote-RDO interface*, Receivers). ``+test=framing`` sees exactly the predicted false records.
- The credit-loop pulses between a hit FIFO and its crossbar queue are triplicated, so one upset is outvoted. Upsets of two copies of one pulse in the same cycle still lose a record or a credit until reset.
- The release of a reset can leave one count in ``MISMATCH1[31:24]``. The integration notes tell the chip's software to clear the counters after reset (*Coyote-RDO integration notes*, Upset monitoring).
- Each ``MISMATCH`` byte counts the upsets of one unit type, not of one instance.
- A link put back into service can send hit packets for up to 16,384 cycles before its first time packet.
- Grant to first link byte is at most 5 cycles only for an idle link; the bench probes measure 2 cycles without contention.
- With every FIFO busy the links carry at most 1.14 hits per cycle in full packets, not the 1.2 of the architecture, which left out the idle byte between packets. The target of 0.8 is met.
- The requirement's "about 31,000 placed cells" was an estimate. The design places 51,289 cells on the final layout of release 1.2, 1,068 of them spare cells (release 1.1: 50,252; release 1.0: 52,490), because of triplication, scan, the fanout limit of 8 on scan enable and resets, and the status counters (*Coyote-RDO specification*, Planned size). The locked ceiling of 62,000 holds it.
- Utilization is 56.5% on the placed design, where the 56% target is judged, and 59.7% on the final layout of release 1.2 after the clock tree, hold buffers and ECO rounds; the spares take 0.45 points (release 1.1: 56.1% and 59.3%; release 1.0: 60.4% final; *Coyote-RDO specification*, Utilization).
- Global placement does not keep the planned unit bands; the plan follows the placement for ``ctrl`` (*Coyote-RDO specification*, Floorplan).
- Sign-off's hold WNS at the fast corner is +0.073 ns, at the ``time_gray[0]`` output (release 1.1 on the platform's Liberty: +0.088 ns on a ``drain`` input; release 1.0: +0.101 ns): the port paths stage keeps the ECO margin of 0.10 ns in its own timing, which counts the budgets from other reference registers than sign-off's.
- The port paths stage copies the ECO rounds' net signatures and their placement and routing steps instead of sharing one file with them, since moving them would have rerun the rounds; and its report counts resized registers among "gates made larger" (305 on clone-3).
- Three mutants that remove a register's reset survive the bench. Each is shown in writing to change nothing that the specification fixes (*Mutant survivors* in runs/); no test catches them.
