Sign-off on the kit's libraries
===============================

Release 1.1 was signed off on the copies of the Liberty that sign-off takes by default: the standard cells and the 256x48 SRAM from OpenROAD-flow-scripts' IHP platform (cell revision 0.1.3), the 512x32 SRAM from the kit. The flow, the block's timing views and their read-back use the installed kit's own files (cell revision 0.1.4, about 1.5% slower a cell). Sign-off therefore gave +0.296 ns setup and +0.088 ns hold where the read-back gave +0.157 and +0.057 ns.

``signoff/coyote_rdo.toml`` now gives each of the three corners of the specification's limits a second ``[[corner]]`` entry with the kit's standard-cell Liberty of that corner, and each SRAM type a ``lib`` by role with the kit's views (the SRAMs have no -40 C view, so the fast corner takes the -55 C one, as in the flow).

Files read
----------

The timing scripts that sign-off wrote for ``signoff run signoff/coyote_rdo.toml --only timing,macros,power -D build=rel11`` (build/signoff/kit_rel11, on release 1.1's build clone-1) read these files, in ``timing/func/CORNER/sta.tcl`` and the same in ``timing/shift``:

::

   slow_1p08V_125C
      $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
      $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
      $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
   typ_1p20V_25C
      $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
      $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib
      $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
   fast_1p32V_m40C
      $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
      $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib
      $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib

Before, the same scripts of clone-1's sign-off read ``/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_CORNER.lib`` and a unit-corrected copy of the platform's 256x48 view. The power script (``power/power.tcl``) reads the kit's typical files, with sign-off's own copies of the SRAM views for their power tables.

Release 1.1 on both libraries
-----------------------------

The same layout (clone-1), timed by sign-off on each library, beside the read-back of release 1.1's views (integration notes, Read-back). All checks of the three groups passed on the kit's files, 10 of 10.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off, platform's copies (clone-1)
     - Sign-off, kit's files (kit_rel11)
     - Read-back of the views
   * - ``func`` setup, slow / typical / fast (ns)
     - +0.296 / +3.592 / +3.741
     - +0.157 / +3.470 / +3.738
     - +0.157 / not read / +3.738
   * - ``func`` hold, slow / typical / fast (ns)
     - +0.290 / +0.171 / +0.088
     - +0.252 / +0.158 / +0.058
     - +0.252 / not read / +0.057
   * - ``shift`` setup, slow (ns)
     - +6.025
     - +6.000
     - +6.001
   * - power at the workload (mW)
     - 57.59
     - 58.03
     - not computed
   * - clock power (mW)
     - 15.05
     - 15.31
     - not computed
   * - mean ``clk_core`` arrival, slow (ns)
     - 2.848
     - 2.848
     - not computed

Sign-off and the read-back now agree within 1 ps at the slow and fast corners. The read-back loads only those two corners, so the typical figures stand on sign-off alone.
