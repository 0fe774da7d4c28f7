Coyote-RDO release 1.1
======================

Status
------

Release 1.1 is not made yet. Release 1.0, commit e89cfbc, stays the hand-off until release 1.1's release run passes; its note is this file at that commit.

Release 1.1 is the power and area recovery of release 1.0: the same RTL, bench, outline, pins and limits, with the cells, area and power that the flow added for reasons other than the function taken back (*Recovery runs towards release 1.1* in runs/). Its flow is main's from commit cb73147 on, whose last change sizes a weak driver at the top of a fanout tree before it gets a buffer (the third attempt at the high-fanout target). Trial fanout-4 runs that flow; it had reached the first ECO round (its global routing: setup WNS +0.153 ns at the slow corner, hold WNS -0.009 ns at the fast corner before the ECO rounds, no overflow; its detailed routing: 0 violations, and one net, ``tree_1556_net``, still over the antenna rule after the stage's two repair rounds, which each ECO round repeats) when this was written.

The flow before that change, commit cc22d3b, has a record run, ports-3 (flow of commit 2898182 with hold-1's stages reused; the documents' figures are still its), and one whole run in one command from a clean clone, clone-1:

- ports-3: ``signoff run signoff/coyote_rdo.toml --record --only`` every check but ``drc``, with ``signoff/pending`` empty: 29 checks passed, none failed, lock compared; ``runs/signoff.csv`` written from it. DRC ran beside it on the same GDS (``--only drc``, an ``--out`` of its own): 0 markers with the kit's main and extra rules (862 rules, 4,854 s). ``make own-checks`` on the final database: ``own checks: all passed``. ``make views``: every view written and read back.
- clone-1: ``make signoff SIGNOFF_ARGS=--release`` in a clean clone beside the project checkout, with an empty build folder: every stage byte for byte as ports-3's (the GDS, SPEFs and SDC apart from their date fields); ``SIGNOFF PASS coyote_rdo: 31 passed`` (lock 3 of 3, ``frozen`` 3 of 3, LVS 11 of 11, DRC with the main rules, which the command runs without the extra ones at a release of this size, ``record`` 18 of 18); ``own checks: all passed``; ``make views``: every view written and read back, with ports-3's port table and read-back figures.

clone-1 is not release 1.1, because its flow leaves four ``u_ctrl`` fanout nets one buffer over their least count, which the third attempt removes. The release run is still to come: ``make signoff SIGNOFF_ARGS=--release`` on release 1.1's flow, in a clean clone beside the project checkout with an empty build folder, then ``make views`` in it. Release 1.1 is made when it ends in SIGNOFF PASS with the record compared and the own scripts pass; the release commit is then named by its hash in a later commit.

Release bars
------------

- ``make signoff SIGNOFF_ARGS=--release`` in a clean clone placed beside the project checkout, with an empty build folder, ends in SIGNOFF PASS: every stage rebuilt, the lock (bench included) and ``[frozen]`` compared, ``signoff/pending`` empty, and the record compared with ``runs/signoff.csv``.
- Every own script passes in the same target (``own checks: all passed``).
- ``make views`` in the same build writes the hand-off views and reads every one of them back.
- The documents and the README give that run's figures. Between the release run and the documents only files under ``doc/``, ``runs/`` and the README may differ.

Changes since release 1.0
-------------------------

The RTL (every file under ``rtl/``, the RTL list and ``SKID_DEPTH`` of ``design.json``), the bench (``tb/``, now locked), the outline, every pin and the supply pins are release 1.0's; sign-off's ``[frozen]`` section compares the outline, pins and pin order with release 1.0's floorplan database, which ``make frozen-start`` rebuilds from commit e89cfbc. The constraints keep their uncertainty, derates, port budgets and loads. What changed is the flow and the ``shift`` constraints:

- Clock tree (``flow/cts.tcl``): the clock gates come off the port net, the ungated tree and every gated subtree are built in one run, and each gate, or a feed buffer shared by up to 8 gates of like latency, hangs on the register tree net whose arrival plus the gate's latency meets the mean of the registers below it; gated leaves whose registers span over 250 um are split behind leaf buffers; clock nets over the fanout limit after the tree are split by place (*Clock tree of clk_core* and *Recovery runs towards release 1.1* in runs/).
- Fanout trees (``flow/gpl.tcl``): every signal net over the fanout limit of 8 is built at global placement as a tree planned by location, grouped within the FIFO channels first, between a wirelength pass and a routability-driven timing pass that may not touch it; output ports stay on the root net; a driver too weak for the top of its tree is sized up within its function on the approved list, and only one that misses the slew goal at its largest size gets a buffer beside it (*Fanout trees* and *Recovery runs towards release 1.1*, Fanout trees, third attempt, in runs/).
- ECO rounds (``flow/eco.tcl``, ``flow/parasitics.tcl``): the long-net rule compares each driver with 90% of its own Liberty limit at the binding corner, a buffer steps up a size or gets a twin for its farther loads instead of a buffer in series, the SRAM input slew rule runs in every round but the last, and the last round only lists, so that every round that adds buffers has a hold repair after it on extracted wires; the final stage writes the capacitance report that the own final-layout check judges.
- Port paths (``flow/ports.tcl``, a stage between the last ECO round and the final stage): each functional port's worst path gets the fastest hold delay master that keeps the ECO hold margin, and larger cells while the port gains.
- ``shift`` constraints: ``test_mode`` is held by case analysis and ``scan_en`` is timed as an input with the mode's port budget, so its tree and the capture cycle are timed at the tester clock.

What the chip sees
------------------

The chip top holds release 1.0's LEF; the outline, pins and supply pins are unchanged, and ``[frozen]`` holds them. The Liberty models, netlist, SPEF and SDC change with the layout. Against release 1.0, the chip gets at least as much time at every interface at every corner (*Coyote-RDO integration notes*, Model against the budgets), the mean register arrivals that it balances move by less than 0.07 ns (the same notes give both), and the block draws 57.6 mW instead of 63.6 mW on the sign-off workload. The SPEFs handed off are the flow's own extraction; the read-back of the views with the kit's Liberty gives setup WNS 0.157 ns and hold WNS 0.057 ns, where sign-off, which times with an earlier revision of the Liberty, gives +0.296 and +0.088 ns (*Coyote-RDO integration notes*, Read-back and sign-off figures).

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
- The record run's sign-off ran in two parts on a reused build: every check but DRC in one command, and DRC in another. clone-1 ran the whole sign-off of the same layout in one command, with ``--release``, which leaves out the kit's extra DRC rules. Release 1.1's flow (commit cb73147 on) has had no sign-off yet.
- The kit's extra DRC rules ran on hold-1's GDS (0 markers, with ``--record``) and on ports-3's GDS in the DRC part named above (0 markers). The command notes that density was not checked.

Misses and known weaknesses
---------------------------

None of these is open in ``signoff/pending``.

Listed misses of release 1.1's own targets:

- Functional hold buffers: 553 (receivers 315) against the target of 300 (release 1.0: 1,332). Attempts: the clock gates on their registers' branch (recover-4, 602), the split of wide gated leaves (hold-1, 553), the split that counts the leaf's driver (hold-2: 610 hold buffers in its first ECO round against hold-1's 580, and global routing then failed with congestion). What limits it: the first ECO round repairs about 580 endpoints, because routed nets read about 0.1 ns worse in hold at the fast corner than global routing estimated, and the round repairs to twice the flow's margin, which this release keeps (*Recovery runs towards release 1.1*).
- High-fanout nets within 15% of their least buffer count: no longer a miss on release 1.1's flow at placement, by the third attempt (trial fanout-4: the four ``u_ctrl`` nets of 32 to 34 loads that ports-3 left one buffer over are at their least count, and no net is more than 15% over). The first two attempts, planned by place alone and grouped within the FIFO channels first, left five and then four small nets over. This entry stays until the release run's placement shows the same.

Known weaknesses carried from release 1.0, with the figures of release 1.1 where they changed:

- A start bit turned to 0 makes a locked receiver take the next 1 as a start bit, and that window passes both checks about one time in four, so the error can leave one false record (*Coyote-RDO interface*, Receivers). ``+test=framing`` sees exactly the predicted false records.
- The credit-loop pulses between a hit FIFO and its crossbar queue are triplicated, so one upset is outvoted. Upsets of two copies of one pulse in the same cycle still lose a record or a credit until reset.
- The release of a reset can leave one count in ``MISMATCH1[31:24]``. The integration notes tell the chip's software to clear the counters after reset (*Coyote-RDO integration notes*, Upset monitoring).
- Each ``MISMATCH`` byte counts the upsets of one unit type, not of one instance.
- A link put back into service can send hit packets for up to 16,384 cycles before its first time packet.
- Grant to first link byte is at most 5 cycles only for an idle link; the bench probes measure 2 cycles without contention.
- With every FIFO busy the links carry at most 1.14 hits per cycle in full packets, not the 1.2 of the architecture, which left out the idle byte between packets. The target of 0.8 is met.
- The requirement's "about 31,000 placed cells" was an estimate. The design places 50,252 cells on the final layout of ports-3 (release 1.0: 52,490), because of triplication, scan, the fanout limit of 8 on scan enable and resets, and the status counters (*Coyote-RDO specification*, Planned size). The locked ceiling of 62,000 holds it.
- Utilization is 56.1% on the placed design, where the 56% target is judged, and 59.3% on the final layout of ports-3 after the clock tree, hold buffers and ECO rounds (release 1.0: 60.4%; *Coyote-RDO specification*, Utilization).
- Global placement does not keep the planned unit bands; the plan follows the placement for ``ctrl`` (*Coyote-RDO specification*, Floorplan).
- Sign-off's hold WNS at the fast corner is +0.088 ns (release 1.0: +0.101 ns), on a ``drain`` input: the port paths stage keeps the ECO margin of 0.10 ns in its own timing, which counts the budgets from other reference registers than sign-off's.
- The port paths stage copies the ECO rounds' net signatures and their placement and routing steps instead of sharing one file with them, since moving them would have rerun the rounds; and its report counts the 69 resized registers among "gates made larger".
- Three mutants that remove a register's reset survive the bench. Each is shown in writing to change nothing that the specification fixes (*Mutant survivors* in runs/); no test catches them.
