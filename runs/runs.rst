Runs
====

Every run is ``make place`` from a clean build folder, at 8 OpenROAD threads, on the RTL of commit c40ee52 and the SDC ``constraints/coyote_rdo_func.sdc``. Slack is setup at the slow corner with ideal clocks, scan flops, 5% derates and 250 ps of uncertainty. Hold, overflow and DRC wait for the clock tree and routing.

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

The records of the runs are in *Trial placement*.
