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

The records of the runs are in *Trial placement* and *Layout*. The figures of layout-1 are sign-off's, with its own extraction, and its hold is the worst over all corners (slow).
