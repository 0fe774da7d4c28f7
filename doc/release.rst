Coyote-RDO release 1.1
======================

Status
------

Release 1.1 is made, and it is the hand-off. Its release commit is aa5857f; this sentence was added in the commit after it, since a commit cannot hold its own hash. Release 1.0, commit e89cfbc, was the hand-off before it; its note is this file at that commit.

Release 1.1 is the power and area recovery of release 1.0: the same RTL, bench, outline, pins and limits, with the cells, area and power that the flow added for reasons other than the function taken back (*Recovery runs towards release 1.1* in runs/). Its flow is that of commit cc22d3b. Between that commit and the release commit only the README and the files under ``doc/`` and ``runs/`` differ.

Runs:

- Release run, clone-1: ``make signoff SIGNOFF_ARGS=--release`` in a clean clone of commit cc22d3b beside the project checkout, with an empty build folder and ``signoff/pending`` empty. Every stage was rebuilt (17,679 s at 8 threads) and came out byte for byte as ports-3's (the GDS, SPEFs and SDC apart from their date fields). ``SIGNOFF PASS coyote_rdo: 31 passed; not applicable: rebuilt, levels, faults`` (lock 3 of 3, bench included; ``frozen`` 3 of 3; LVS 11 of 11; DRC 3 of 3 with the main rules, which the command runs without the extra ones at a release of this size; ``record`` 18 of 18 against ``runs/signoff.csv``). ``own checks: all passed`` in the same target. ``make views`` in the same clone: every view written and read back.
- Record run, ports-3 (flow of commit 2898182, whose stages cc22d3b builds unchanged, with hold-1's stages reused): ``signoff run signoff/coyote_rdo.toml --record --only`` every check but ``drc``: 29 checks passed, none failed, lock compared; ``runs/signoff.csv`` written from it. DRC beside it on the same GDS (``--only drc``, an ``--out`` of its own): 0 markers with the kit's main and extra rules (862 rules, 4,854 s). ``make own-checks`` on the final database: ``own checks: all passed``. ``make views``: every view written and read back.
- The kit's extra DRC rules on clone-1's own GDS: ``signoff run --only drc`` with an ``--out`` of its own: passed, 0 markers with the kit's main and extra rules, 862 rules, 4,555 s.

The figures of this note and of the documents are clone-1's, which equal ports-3's; where a document names ports-3, the figure is the same in both runs.

The third attempt at the high-fanout target (commits 2711362 and cb73147: a weak tree driver sized up within its function before it gets a buffer) met every net's least count within 15% at placement, but its whole run, fanout-4, failed in the first ECO round (setup -0.252 ns on 24 ``u_ctrl`` endpoints after repair, then the round's global route stopped on congestion), and a release run started on its flow, clone-2, was stopped. Commit 2472d11 took it back, so the release is made on the flow before it, and the high-fanout target is a listed miss.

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
- Fanout trees (``flow/gpl.tcl``): every signal net over the fanout limit of 8 is built at global placement as a tree planned by location, grouped within the FIFO channels first, between a wirelength pass and a routability-driven timing pass that may not touch it; output ports stay on the root net (*Fanout trees* and *Recovery runs towards release 1.1* in runs/).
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
- The release run's sign-off (``--release``) leaves out the kit's extra DRC rules at a release of this size. They ran apart: on hold-1's GDS (0 markers, with ``--record``), on ports-3's GDS (0 markers) and on clone-1's own GDS (``signoff run --only drc`` with an ``--out`` of its own: passed, 0 markers with the kit's main and extra rules, 862 rules, 4,555 s). The command notes that density was not checked.
- The record run's sign-off ran in two parts on a reused build: every check but DRC in one command, and DRC in another; the release run ran the whole sign-off of the same layout in one command.

Misses and known weaknesses
---------------------------

None of these is open in ``signoff/pending``.

Listed misses of release 1.1's own targets:

- Functional hold buffers: 553 (receivers 315) against the target of 300 (release 1.0: 1,332). Attempts: the clock gates on their registers' branch (recover-4, 602), the split of wide gated leaves (hold-1, 553), the split that counts the leaf's driver (hold-2: 610 hold buffers in its first ECO round against hold-1's 580, and global routing then failed with congestion). What limits it: the first ECO round repairs about 580 endpoints, because routed nets read about 0.1 ns worse in hold at the fast corner than global routing estimated, and the round repairs to twice the flow's margin, which this release keeps (*Recovery runs towards release 1.1*).
- High-fanout nets within 15% of their least buffer count: four ``u_ctrl`` nets of 32 to 34 loads (``u_ctrl._99_``, ``_743_``, ``_730_``, ``_732_``) are one buffer over their least count (20% and 25%); every other net is within 15%, ``scan_en`` with 1,563 buffers for a least of 1,546 and the resets with 1,528 for 1,510 (release 1.0: 1,958 and 1,734). Attempts: trees planned by place alone (recover-4, five small nets over), grouped within the FIFO channels first (hold-1, whose placement ports-3 and clone-1 keep, four over), and the weak driver sized up within its function before it gets a buffer (fanout-4: no net over at placement, but setup stayed 0.252 ns short on 24 ``u_ctrl`` endpoints after the first ECO round, whose global route then stopped on congestion). What limits it: the four nets' drivers are size-1 gates that reach leaf buffers up to 300 um apart only through one more buffer, and on fanout-4 a larger driver in its place left routed paths that the first ECO round could not repair (*Recovery runs towards release 1.1*, Fanout trees, third attempt).

Known weaknesses carried from release 1.0, with the figures of release 1.1 where they changed:

- A start bit turned to 0 makes a locked receiver take the next 1 as a start bit, and that window passes both checks about one time in four, so the error can leave one false record (*Coyote-RDO interface*, Receivers). ``+test=framing`` sees exactly the predicted false records.
- The credit-loop pulses between a hit FIFO and its crossbar queue are triplicated, so one upset is outvoted. Upsets of two copies of one pulse in the same cycle still lose a record or a credit until reset.
- The release of a reset can leave one count in ``MISMATCH1[31:24]``. The integration notes tell the chip's software to clear the counters after reset (*Coyote-RDO integration notes*, Upset monitoring).
- Each ``MISMATCH`` byte counts the upsets of one unit type, not of one instance.
- A link put back into service can send hit packets for up to 16,384 cycles before its first time packet.
- Grant to first link byte is at most 5 cycles only for an idle link; the bench probes measure 2 cycles without contention.
- With every FIFO busy the links carry at most 1.14 hits per cycle in full packets, not the 1.2 of the architecture, which left out the idle byte between packets. The target of 0.8 is met.
- The requirement's "about 31,000 placed cells" was an estimate. The design places 50,252 cells on the final layout of release 1.1 (release 1.0: 52,490), because of triplication, scan, the fanout limit of 8 on scan enable and resets, and the status counters (*Coyote-RDO specification*, Planned size). The locked ceiling of 62,000 holds it.
- Utilization is 56.1% on the placed design, where the 56% target is judged, and 59.3% on the final layout of release 1.1 after the clock tree, hold buffers and ECO rounds (release 1.0: 60.4%; *Coyote-RDO specification*, Utilization).
- Global placement does not keep the planned unit bands; the plan follows the placement for ``ctrl`` (*Coyote-RDO specification*, Floorplan).
- Sign-off's hold WNS at the fast corner is +0.088 ns (release 1.0: +0.101 ns), on a ``drain`` input: the port paths stage keeps the ECO margin of 0.10 ns in its own timing, which counts the budgets from other reference registers than sign-off's.
- The port paths stage copies the ECO rounds' net signatures and their placement and routing steps instead of sharing one file with them, since moving them would have rerun the rounds; and its report counts the 69 resized registers among "gates made larger".
- Three mutants that remove a register's reset survive the bench. Each is shown in writing to change nothing that the specification fixes (*Mutant survivors* in runs/); no test catches them.
