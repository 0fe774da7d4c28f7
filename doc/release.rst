Coyote-RDO release 1.0
======================

Status
------

Release 1.0 is not made, and no commit carries the tag ``v1.0``.

The design of commit 8426ca2 (RTL of commit 4c4ab08) is run layout-10. It was laid out in a clean clone beside the project checkout from committed files, but over two sessions' runs: the stages up to the first extraction were built by ``make signoff`` for layout-8, the ECO rounds by ``make gds`` for layout-9 and layout-10, each stage reused by its input hash (*Layout* in runs/). On that build ``signoff run signoff/coyote_rdo.toml --release``, with ``signoff/pending`` empty and the record compared, ended ``SIGNOFF PASS coyote_rdo: 30 passed; not applicable: frozen, rebuilt, levels, faults`` (commit 0552078), every own script passed, and ``make views`` wrote and read back every view.

The release bars below ask for ``make signoff`` from an empty build folder. That run has not been made. On this machine the rebuild to GDS takes about 5.2 hours (global route 81 minutes, the four ECO rounds about 2.9 hours), and the sign-off step about 25 minutes with ``--release`` (whose DRC leaves out the kit's extra rules, as the command does for a release of over 10,000 cells) or about 90 minutes without it, so it is the first step of the session that makes the release, with ``make views`` run beside its sign-off step.

Release bars
------------

Release 1.0 is made from one commit, the release commit, when all of these hold on it:

- ``make signoff SIGNOFF_ARGS=--release`` in a clean clone placed beside the project checkout, with an empty build folder, ends in SIGNOFF PASS: every stage rebuilt, the lock compared, ``signoff/pending`` empty, and the record compared with ``runs/signoff.csv``.
- Every own script passes in the same target (``own checks: all passed``).
- ``make views`` in the same build writes the hand-off views and reads every one of them back.
- The documents and the README give that run's figures. Between the release run and the documents only files under ``doc/``, ``runs/`` and the README may differ, and the release commit says so with ``git diff --stat``.

The commit is then tagged ``v1.0``.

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

Misses and known weaknesses
---------------------------

Each of these stands in the document named, with its figure. None of them is open in ``signoff/pending``.

- A start bit turned to 0 makes a locked receiver take the next 1 as a start bit, and that window passes both checks about one time in four, so the error can leave one false record (*Coyote-RDO interface*, Receivers). ``+test=framing`` sees exactly the predicted false records.
- The credit-loop pulses between a hit FIFO and its crossbar queue are triplicated, so one upset is outvoted. Upsets of two copies of one pulse in the same cycle still lose a record or a credit until reset.
- The release of a reset can leave one count in ``MISMATCH1[31:24]``. The integration notes tell the chip's software to clear the counters after reset (*Coyote-RDO integration notes*, Upset monitoring).
- Each ``MISMATCH`` byte counts the upsets of one unit type, not of one instance.
- A link put back into service can send hit packets for up to 16,384 cycles before its first time packet.
- Grant to first link byte is at most 5 cycles only for an idle link; the bench probes measure 2 cycles without contention.
- With every FIFO busy the links carry at most 1.14 hits per cycle in full packets, not the 1.2 of the architecture, which left out the idle byte between packets. The target of 0.8 is met.
- The requirement's "about 31,000 placed cells" was an estimate. The design places 52,490 cells on the final layout of layout-10, because of triplication, scan, the fanout limit of 8 on scan enable and resets, and the status counters (*Coyote-RDO specification*, Planned size). The locked ceiling of 62,000 holds it.
- Utilization is 56.1% on the placed design, where the 56% target is judged, and 60.4% on the final layout of layout-10 after the clock tree, hold buffers and ECO rounds (*Coyote-RDO specification*, Utilization).
- Global placement does not keep the planned unit bands: ``ctrl`` sits at the top centre, and the receivers' middle half starts 140 um below the top edge (*Coyote-RDO specification*, Floorplan).
- The ECO's long-net rule compares every driver with one load of 0.27 pF, so the third and fourth rounds buffered about 280 outputs of earlier ECO buffers that were far under their own 1.2 pF limit (about 0.13 points of utilization), and a buffer on a slow driver in the last round speeds its paths with no later round to repair hold. layout-10's final extraction and sign-off meet hold with that (+0.101 ns at the fast corner); the rule is not yet fixed (*Layout* in runs/, layout-9 and layout-10).
- 1,130 hold buffers (about 0.6 points of utilization) sit between each receiver's frame shift register and its skid entry, one on almost every bit. The clock gates and the ungated registers hang on two trees joined only at the ``clk_core`` port, so these paths, which have no logic, carry the whole early and late spread of both trees; the hold repairs' margins do the rest (*Utilization* in runs/, Receivers' functional hold buffers on layout-10). A tree with each clock gate on its registers' branch was not tried.
- Three mutants that remove a register's reset survive the bench. Each is shown in writing to change nothing that the specification fixes (*Mutant survivors* in runs/); no test catches them.
