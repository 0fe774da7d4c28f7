Coyote-RDO release 1.0
======================

Status
------

Release 1.0 is made: commit e89cfbc is the release commit. Its design is that of commit dc876d1 (RTL of commit 4c4ab08); the release commit differs from it only in these files, which no stage, check or sign-off step reads (``git diff --stat dc876d1 e89cfbc`` in the release commit's message gives the line counts):

- ``README.md``: status, targets and results of release-1
- ``doc/release.rst``: this note
- ``runs/runs.rst``, ``runs/layout.rst``: the run table and the record of release-1
- ``runs/worst_paths.rst``: worst paths of release-1, written by ``make path-excerpts``
- ``runs/utilization.rst`` and ``runs/rx_hold.tcl``: where the receivers' functional hold buffers of layout-10 sit, and the analysis script that read it

Run release-1 is the release run, made on commit dc876d1:

- ``make signoff SIGNOFF_ARGS=--release`` in a clean clone beside the project checkout, with its build folder a link to a new, empty folder, OpenROAD at 8 threads. It rebuilt every stage, global route 90 minutes, detailed route 33 and the four ECO rounds 39, 61, 35 and 32 minutes: 5 h 12 min from the start to the GDS.
- As each stage ended, its reports were compared with layout-10's (the run that closed the design on commit 8426ca2, whose flow files are those of dc876d1): every one is the same byte for byte. So are the final netlist and constraints; the parasitics differ only in their date line. The GDS files differ in their bytes, and KLayout's LayoutDiff finds the two layouts the same.
- The sign-off step, ``signoff run signoff/coyote_rdo.toml --release`` with ``signoff/pending`` empty, ended ``SIGNOFF PASS coyote_rdo: 30 passed; not applicable: frozen, rebuilt, levels, faults``: the lock compared, goals passed on the die area, record 18 of 18 compared with ``runs/signoff.csv``, DRC 0 markers with the kit's main rules (1,254 s), LVS 11 of 11 (1,082 s). The figures it printed are layout-10's to the last digit, and every timing, power and IR report of the two sign-off runs is the same apart from paths and dates.
- The own scripts that follow in the same target: ``own checks: all passed``.
- ``make views`` in the same clone, started when the GDS was written: every view written in 312 s and read back in 158 s (PASS lef, sdc func, sdc shift, gds), with the read-back figures of layout-10's views. Every view file but the GDS (the same layout in other bytes) and the SPEF (another date line) is byte for byte layout-10's.

The kit's extra DRC rules, which the command leaves out of a release of over 10,000 cells, ran in layout-10's sign-off (``--record``, 5,248 s) on its GDS, which KLayout finds the same layout as release-1's: 0 markers.

Release bars
------------

Release 1.0 is made from one commit, the release commit, when all of these hold on it:

- ``make signoff SIGNOFF_ARGS=--release`` in a clean clone placed beside the project checkout, with an empty build folder, ends in SIGNOFF PASS: every stage rebuilt, the lock compared, ``signoff/pending`` empty, and the record compared with ``runs/signoff.csv``.
- Every own script passes in the same target (``own checks: all passed``).
- ``make views`` in the same build writes the hand-off views and reads every one of them back.
- The documents and the README give that run's figures. Between the release run and the documents only files under ``doc/``, ``runs/`` and the README may differ, and the release commit says so with ``git diff --stat``.

The release commit is then named by its hash in the README and this note.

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
