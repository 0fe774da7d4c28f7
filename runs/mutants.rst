Mutant survivors
================

The sign-off command draws mutants of the RTL and runs the bench on each. We ran ``signoff run signoff/coyote_rdo.toml --only design,bench,mutants,coverage`` on the RTL of commit 6d47878 (five core synchronizer stages) with the bench of commit 5f39980:

::

   mutants   all      28 of 30 caught, 6 proved equivalent (93.3%)
   mutants   control  19 of 20 caught, 2 proved equivalent (95%)
   coverage  lines 99.02%, branches 98.01%

The same three mutants survived the earlier run on the RTL of commit 4c4ab08 with the bench of commit 794d601, which gave the same mutant figures and branches 98.33%.

Two survivors of the earlier draw are gone. The link choice with one candidate bit stuck at 0 (``u_xbar.link_upper[4]``) is now caught in ``+test=protocol``, because the specification fixes the allocator's order and the bench checks every grant against it (Order and ownership). The hit FIFO's ``out_valid`` is a ``tmr_register`` now, so that mutant is no longer drawn.

Three survivors are left, and all three are registers that lose their reset. The bench resets at the minimum length from a random state and checks the outputs from the first cycle of the reset and in the first cycle after it, and none of the three shows there. We show below that none of them changes a port or register value that the specification fixes, in any cycle, so they are equivalent for the specification.

Core reset timing
-----------------

The argument is the same for all three. ``rst_core_n`` falls between the core edges P(F-1) and P(F). ``reset_sync`` has no asynchronous clear, so its chains take the low level at P(F) to P(F+4), and the voted core reset falls just after P(F+4) and clears every core register from then on. If the first edge resolves the other way, every edge below is one later.

A register without its reset therefore keeps its old value from P(F+4) to P(F+5), one cycle, and loads its D input at P(F+5). For each survivor, that D input is its reset value, because every register feeding it is already cleared, and nothing reads the old value in that cycle. At the minimum length (10 core cycles) the reset is still asserted inside the block at ten edges, so the register is loaded again with its reset value at the edge where the reset ends. Both clocks must run during the reset (*Coyote-RDO specification*, Clocks and resets), so these edges exist. In scan test ``test_mode`` takes the reset from the pin, but it is 0 in operation.

Survivor 22: ``u_dtab[0].dtab.macro_enable``
--------------------------------------------

``macro_enable`` drives the macro's ``A_MEN``, with D = ``group_read | ctrl_start``. Both terms come from reset registers (the groups' request stages and the control state machine at IDLE), so D is 0 and the register is 0 from P(F+5) on.

Only the edge P(F+5) can see ``A_MEN`` = 1, with ``A_WEN`` and ``A_ADDR`` already cleared. The macro then makes one extra read of word 0 and no write, so the table contents are those of the design. The read changes only DOUT. The capture register is held at 0 during the reset, and a group or the control port uses table data only three cycles after its own grant, which comes from a new read after the reset. The specification keeps the table contents through either reset, and the mutant keeps that.

Survivor 24: ``u_rx[13].rx_line.lock_state``
--------------------------------------------

Without its reset the register's first branch clears it while ``acq_run`` is 0. ``ACQ.RUN`` is a ``tmr_register`` reset to 0, so ``lock_state`` is 0 from P(F+5) on and is loaded with 0 again at the release edge.

In the one cycle with the old value, every reader is gated. The forward, error and unlock events are ANDed with ``frame_end``, which needs ``acq_run``, the start bit search is ANDed with ``acq_run``, and the idle lock feeds only ``lock_state``. ``LOCKED`` is read only when a control access starts, and none can start while the core is in reset. The interface leaves a receiver unlocked while acquisition is stopped, and the core reset stops it.

Survivor 110: ``u_rx[8].rx_line.u_occupancy.copy_a``
----------------------------------------------------

The copy's enable is ``frame_written | frame_pop``. Both are 0 during the reset, so ``copy_a`` loads its voter, whose other two copies are held at 0. It is 0 from P(F+5) on and agrees with the other copies when the reset ends.

The register's output is the voted value, which is 0 whatever ``copy_a`` holds. The only other difference is the copy's mismatch flag for that one cycle, and it reaches the ports only through the unit's registered mismatch and the ``MISMATCH`` counters, which are held at 0 during the reset. After the reset both counters read 0 in design and mutant, which the bench checks after every core reset.

The same mutant is caught on a ``tmr_register`` that is written during the reset with a value other than its reset value. With ``copy_a`` of the time count left unreset, ``MISMATCH0`` reads 0x00000100 after the reset, and ``+test=reset_both``, ``+test=reset_core`` and ``+test=workload`` fail.
