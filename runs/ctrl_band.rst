Ctrl band
=========

The specification planned ``ctrl`` right of the left FIFO stack and below table 0, with only port buffers in the top-left corner by the control port. Global placement has never kept it there, and the release note lists this as a known weakness. We measured on release-1's placement what the actual position costs and what a region would cost, and moved the plan to where the placer puts the unit.

Placement splits ``ctrl`` in two. The AXI slave (``u_ctrl.u_axi``, the 94 ``clk_ctrl`` registers and their logic) already sits beside the control port in the top-left corner, and only the register file on ``clk_core`` lies at the top centre, between the receivers and the groups. The register file has 1,007 status nets (864 of them from the receivers) and 75 configuration nets to the other units, against the 108 control port pins and the handshake to the AXI slave, so the placer pulls it towards the receivers.

Measurement
-----------

``runs/ctrl_band.tcl`` reads a database and the functional SDC, estimates wires from placement and reports at the slow corner:

- the cell count, centre and middle half of ``ctrl``, its AXI slave and its register file
- for each ``ctrl_*`` port, the half-perimeter wire length (HPWL) of the nets from the port through repair buffers to the first logic cell, with the worst setup slack from the input ports and to the output ports
- the worst setup path between the ``clk_ctrl`` and ``clk_core`` registers, and the distance between its two registers
- for each unit at the far end, the HPWL of the configuration nets from ``ctrl`` and of the status nets into it, and the worst setup path through their loads
- the signal HPWL of the whole design and the utilization, counted as in ``place.rpt``

It is run by hand, for example::

   DATABASE=build/coyote_rdo/place/place.odb REPORT=ctrl_band.rpt openroad -exit -no_init runs/ctrl_band.tcl

The configuration nets reach the receivers (``acq_run`` and ``line_clear``), the tables (their control ports) and the crossbar (``link_mask``). None goes to a group directly, so the receivers are counted by the group that they feed. The worst ``acq_run`` path runs on through the receiver into the group's queue register in the same cycle.

Runs
----

Every run is ``make place`` or its two stages at 2 OpenROAD threads in the ``ctrl`` worktree, on the RTL, SDC and settings of release 1.0. Slack is setup at the slow corner with estimated wires.

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Build folder
   * - release-1
     - nothing (8 threads, the release rebuild)
     - ``r1_build/coyote_rdo``
   * - ctrl-base
     - nothing
     - ``wt_ctrl_build/coyote_rdo``
   * - ctrl-lift
     - blockages lifted during global placement, FIFO channels filled with fixed fillers, no region
     - ``wt_ctrl_build/lift_only/coyote_rdo``
   * - ctrl-band-a
     - region for all of ``u_ctrl`` at x 616 to 1,136 um, y 250 to 478 um, the planned band
     - ``wt_ctrl_build/region_a/coyote_rdo``
   * - ctrl-band-b
     - the same region at x 20 to 420 um, y 745 to 1,005 um, beside the control port
     - ``wt_ctrl_build/region_b/coyote_rdo``

The script's report of each run is ``place/ctrl_band.rpt`` in its build folder, and those of release-1's ``place.odb`` and ``gpl.odb`` are in ``wt_ctrl_build/r1``. ctrl-base reproduces release-1's ``place.rpt`` to the digit (45,038 cells, 56.1%, +0.338 ns, ``u_ctrl`` 2,799 cells at 1,106 and 775 um), so it stands for release-1 below.

The region was set up in ``flow/gpl.tcl`` (commit 6ed4232, taken out again in the next commit) as an OpenDB region with a group of every ``u_ctrl.*`` instance, and removed before ``gpl.odb`` was written. The placer then fences the group in and keeps every other cell out. Two workarounds were needed:

- The placer counts every placement blockage of the die against the region's free area. With the macro halos and the FIFO channels that area came out negative (``Utilization: -7.144 %``), and the region's cells were never spread. The blockages are lifted while the placer runs, and the channel rows are covered with 11,060 fixed filler cells in their place. ctrl-lift shows that this alone leaves the placement nearly as it was.
- The resizer inside timing-driven placement then stopped with ``[CRITICAL RSZ-2008] buffering pin u_ctrl._2976_/Y: wire step options empty``. The nets of the fenced cells are marked do-not-touch while the placer runs, so they are first repaired by ``repair_design`` in the place stage.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (place.odb)
     - ctrl-base
     - ctrl-lift
     - ctrl-band-a
     - ctrl-band-b
   * - ``u_ctrl`` cells, mean x and y (um)
     - 2,799 at 1,109, 777
     - 2,796 at 1,103, 778
     - 2,800 at 893, 372
     - 2,798 at 227, 870
   * - AXI slave, mean x and y (um)
     - 113, 818
     - 112, 814
     - 670, 400
     - 74, 953
   * - register file, mean x and y (um)
     - 1,182, 774
     - 1,176, 776
     - 910, 370
     - 238, 864
   * - control port inputs, HPWL total and worst (um)
     - 5,412 and 268
     - 5,811 and 297
     - 55,560 and 1,249
     - 2,962 and 146
   * - control port outputs, HPWL total and worst (um)
     - 3,959 and 209
     - 4,155 and 247
     - 47,061 and 1,251
     - 3,790 and 208
   * - worst slack from and to the port (ns)
     - +5.822 and +5.887
     - +5.845 and +5.873
     - +5.481 and +4.317
     - +5.915 and +5.093
   * - ``clk_ctrl`` to ``clk_core``, worst slack (ns) and register distance (um)
     - +2.105 over 475
     - +1.989 over 1,279
     - +2.198 over 250
     - +1.856 over 212
   * - configuration HPWL (um), worst slack (ns)
     - 77,147, +1.439
     - 78,015, +1.744
     - 68,995, +0.258
     - 136,312, +0.350
   * - status HPWL (um), worst slack (ns)
     - 90,194, +3.195
     - 89,419, +3.228
     - 243,626, +3.680
     - 443,999, +2.258
   * - signal HPWL of the design (m)
     - 2.565
     - 2.557
     - 2.869
     - 2.937
   * - placed cells
     - 45,038
     - 45,063
     - 46,309
     - 46,317
   * - utilization
     - 56.1%
     - 56.1%
     - 56.5%
     - 56.5%
   * - WNS (ns)
     - +0.338
     - +0.317
     - +0.258
     - -0.437

Release-1's global placement (``gpl.odb``, before repair) gives nearly the same: ``ctrl`` at 1,109 and 777 um, port HPWL 5,424 and 3,921 um (worst 270 and 210 um), the handshake at +2.134 ns over 491 um, configuration 76,925 um at +1.591 ns and status 89,502 um at +3.214 ns.

The configuration nets by unit at the far end, HPWL total and longest net in um, with the worst slack through their loads in ns:

.. list-table::
   :header-rows: 1

   * - Unit
     - ctrl-base
     - ctrl-band-a
     - ctrl-band-b
   * - ``dtab`` 0
     - 19,597, 1,279, +4.697
     - 9,634, 556, +3.941
     - 41,156, 1,641, +3.533
   * - ``dtab`` 1
     - 45,112, 2,319, +3.467
     - 40,646, 1,494, +2.900
     - 72,401, 2,628, +2.940
   * - receivers of group 0
     - 1,199, 357, +1.745
     - 1,794, 772, +1.252
     - 2,587, 1,086, +0.923
   * - group 1
     - 1,518, 575, +1.630
     - 2,741, 790, +1.067
     - 2,237, 988, +0.350
   * - group 2
     - 1,135, 533, +1.671
     - 1,949, 1,044, +1.049
     - 2,378, 998, +1.039
   * - group 3
     - 1,166, 523, +1.748
     - 2,323, 1,134, +0.724
     - 2,563, 1,204, +1.527
   * - group 4
     - 1,700, 1,047, +1.616
     - 2,210, 1,237, +0.725
     - 3,065, 1,679, +1.286
   * - group 5
     - 2,094, 1,130, +1.804
     - 2,045, 1,170, +0.694
     - 2,795, 1,399, +1.200
   * - group 6
     - 1,892, 942, +1.439
     - 1,877, 1,164, +0.258
     - 2,961, 1,714, +1.377
   * - group 7
     - 1,547, 742, +1.886
     - 1,969, 1,019, +0.427
     - 2,979, 1,756, +0.887
   * - ``xbar``
     - 188, 55, +6.162
     - 1,809, 525, +5.858
     - 1,188, 268, +4.773

In the planned band the control port nets grow ten times, and the status nets 2.7 times, because the receivers (768 counter bits) and the time count are far away. The unit also drags the receivers down towards it. Their middle half (``scripts/unit_bands.tcl``) reaches from 139.6 to 328.6 um below the top edge on ctrl-base and from 188.7 to 570.5 um on ctrl-band-a, below the top of the groups' band (192.5 um). The design's wire length grows by 12%, repair adds 1,271 cells (0.4 points of utilization), and ``acq_run`` to group 6 becomes the worst path of the design at +0.258 ns::

   ctrl-band-a, runs/ctrl_band.tcl
   u_rx 24-27        5       1877     1164      1158    0.258   1403  acq_run; u_ctrl.u_regs.u_run/copy_b$_DFF_PN0_/Q to u_grp[6].grp.u_queue/copy_a[2]$_DFF_PN0_/D

The only gain is the handshake inside ``ctrl``, whose registers come from 475 to 250 um apart. Its estimated slack moves by 0.09 ns only, because its worst path is mostly logic (11 logic cells and 4 buffers from ``request_address`` to the mask register in ``runs/worst_paths.rst``). Beside the port (ctrl-band-b) the port nets shorten a little, but every status and configuration net crosses the die, and the placement misses setup on the time counter (-0.437 ns).

The position that placement chooses is therefore the better one, and we changed the plan to it (``doc/specification.rst``, Floorplan): the AXI slave beside the control port and the register file at the top centre between the receivers and the groups. No region is used.

Not checked
-----------

- No run went beyond detailed placement, so the clock tree, routing, hold and sign-off timing of the fenced placements are unknown. The handshake path is the worst setup path of release-1 at sign-off (+0.634 ns), where the ``request_address`` register drives 186 fF with a 1.17 ns slew. How much a shorter handshake would gain there was not measured.
- The regions were tried at one size (about 47% of the region filled by ``ctrl``) and two positions. A region for the register file alone was not tried, since placement already puts the AXI slave beside the port.
- Slack through the configuration loads includes paths that only pass through them. All figures use placement estimates, not extraction.
