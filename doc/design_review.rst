Coyote-RDO design review
========================

The plan was reviewed against the requirements before design work started, by working concrete cases through it. Cases R1 to R12 come from that review. Cases S1 to S6 come from a second review of the revised plan. Cases F1 to F4 were found while the block was built for release 1.0, and cases G1 to G10 in the power and area recovery towards release 1.1, from release 1.0's layout and the recovery runs (*Recovery runs towards release 1.1* in runs/). Cases P1 to P4 come from the review of the plan for release 1.2 (spare cells and sign-off on the kit's libraries, where they are S1 to S4), and cases H1 to H4 from that plan's items, on release 1.1's layout (*Runs towards release 1.2* in runs/). Every case was held against the plan and led to the fix shown, which is now in *Coyote-RDO specification* and *Coyote-RDO interface*. The status gives the run that covers the case. Bench runs are those of the bench on the RTL of the commit that set ``SKID_DEPTH`` to 1 (signoff lock, design and bench: PASS). Runs named trial-3000, trial-skid1 and outline-3228 are in the run table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A group's round robin over its lines reordered hits. When table contention delayed a group, it took line 0 before line 1 although line 1's stop bit came a cycle earlier (8 of 200 random phasings).
     - high
     - Each group serves its lines in stop-bit order from a queue of line numbers, with stops in one cycle taken lowest line first.
     - ``+test=order``
     - ``+test=order`` passes; same-cycle stops and table contention with aligned phases checked against stop-bit order
   * - R2
     - Table 0 centred in the left half overlapped the left FIFO stack, and moved just clear it closed the channel of the top FIFO, leaving its 100 nets only Metal5.
     - high
     - Tables centred near x = 900 and 2,100 um, with a corridor of at least 60 um to each stack.
     - CI floorplan check, congestion map of the trial placement
     - CI floorplan check passes (narrowest corridor 108.0 um on the frozen outline); global route of grt-2 without overflow after the FIFO channel blockages; detailed route of layout-10 with no violation, and sign-off's routing and drc checks pass on it
   * - R3
     - A control write to a table after a stop met the group reads of frames still in the skid buffers on the single port, so a read or the write was lost, or late hits used a half-written table.
     - medium
     - A ``STATUS.DRAINED`` bit. Table accesses get SLVERR while acquisition runs and until drained, and group reads have the port first.
     - ``+test=drain``
     - ``+test=drain`` passes; 12 table writes refused before ``DRAINED``, old-table counts for every accepted frame
   * - R4
     - Time extension had no common reference with the matrix. With an unknown offset between the two counters, two hits stamped a cycle apart could be extended 16,385 cycles apart.
     - high
     - The block drives the matrix's Gray time bus (``time_gray``) from its own counter, with no offset at the pins.
     - ``+test=order``, with extended times across a 14-bit wrap
     - ``+test=order`` passes; 1,315 hits stamped before a 14-bit wrap and sent after it
   * - R5
     - A reset or acquisition start in mid-frame let receivers take payload bits as start bits, and frames at a wrong phase passed the checks as false hits.
     - high
     - Lock state: frames are forwarded only after a run of good frames, and frames seen while unlocked are dropped and counted.
     - ``+test=framing``
     - ``+test=framing`` passes; acquisition started at 40 of 40 bit phases; the only false records are the 3 that the interface note predicts for flipped start bits (see also L1)
   * - R6
     - An asynchronous reset in one domain sent untimed changes into the other. The address flops cleared before a core edge and the request flop after it, so the register file wrote to another register.
     - high
     - Registers that launch into the other domain change only on their own clock edge or at a reset's assertion, and the operating-mode SDC times both, the assertion through the clear arcs, with false paths only into registers that the same reset clears. SLVERR is decided from the other domain's in-reset flag. The control port raises no ready once the core synchronizer's third-stage vote has fallen, two ``clk_core`` edges before the core domain enters reset, so it accepts no access after a reset has asserted. The minimum reset length covers the synchronizer and two ``clk_ctrl`` cycles.
     - ``+test=reset_core``, ``+test=reset_ctrl``, ``+test=reset_accept``, sign-off timing and crossings checks, ``scripts/reset_arcs.tcl``
     - ``+test=reset_core``, ``+test=reset_ctrl`` and ``+test=reset_accept`` pass (28 core resets at both ``clk_ctrl`` phases, none accepted after the entry); on main's layout, run reset-4, sign-off's timing and crossings checks pass and ``scripts/reset_arcs.tcl`` finds every crossing met at the slow and fast corners (least setup +0.227 ns at the slow corner, core reset into the FIFO macros, and least hold +0.479 ns at the fast corner, control reset into the core registers; the control reset crossing into the core register file has +0.293 ns of setup; *Reset assertion runs*); on release 1.2's layout, which predates the change, the script finds the control reset into the core register file at -0.409 ns
   * - R7
     - An upset in the global time counter stamped every later hit 16,384 cycles early until reset. An upset in a reset synchronizer cleared its domain.
     - high
     - The time counter is triplicated, and the reset synchronizers are three voted chains.
     - upset injection (tests/) on the counter and each synchronizer
     - upset injection passes (time count and one chain of each synchronizer among 30 upsets)
   * - R8
     - With every link masked for more than 16,384 cycles, the frames in the skid buffers were extended one wrap late with good parity.
     - medium
     - The mask can never take every link out. With one link in service the longest skid wait is derived (1,034 cycles at ``SKID_DEPTH`` 2).
     - ``+test=one_link``, recording the longest wait, and SLVERR for a zero mask in ``+test=registers``
     - ``+test=one_link`` passes; longest measured wait at least 279 cycles against the derived 698 at ``SKID_DEPTH`` 1; zero mask refused
   * - R9
     - Triplication hid its own faults: a copy stuck at 0 changed no output, and one common voter let one transient write all three copies.
     - medium
     - One voter per copy, a mismatch flag on every ``tmr_register``, sticky mismatch counters checked by every run.
     - mutants, upset injection (tests/)
     - upset injection passes, every MISMATCH byte counted its own upsets; mutants caught 28 of 30 with 6 proved equivalent, and 19 of 20 with 2 (sign-off run of layout-10; the survivors in *Mutant survivors* in runs/)
   * - R10
     - The top-left corner could not hold ``ctrl`` beside receivers 0 to 6 and parts of groups 0 and 1 (80% locally before pin buffers), and ``SKID_DEPTH`` 3 did not fit above the stacks.
     - medium
     - ``ctrl`` right of the left stack below table 0, with only port buffers in the corner. Band height derived for each depth.
     - density map of the trial placement, CI floorplan check
     - CI floorplan check passes. Global placement does not keep the planned place of ``ctrl``: on the placement of layout-8, which layout-10 reuses, the middle half of its cells lies at the top centre (x 1,103 to 1,420 um, 177 to 310 um below the top; ``make bands``), not right of the left stack. The 300 x 300 um top-left corner holds 409 of the 2,799 ``ctrl`` cells, 562 hit FIFO cells, both reset synchronizers and 121 buffers of the placement repair (counted on that placement checkpoint, before the port buffers), and that placement meets 56.1% utilization and its setup (*Coyote-RDO specification*, Floorplan)
   * - R11
     - The table read was budgeted with the FIFO macro's clock to DOUT. The table macro's 6.45 ns leaves about 1.1 ns, and any logic before the capture register fails.
     - medium
     - Capture registers directly below the table's DOUT pins with nothing in between, and an early clock for each macro type.
     - placed and routed timing reports of both read paths
     - placed slack of the FIFO read +2.392 ns and the table read +1.209 ns (trial runs, ideal clocks); on layout-10 every setup path meets, worst +0.634 ns at the slow corner (sign-off)
   * - R12
     - Growth from synthesis to placement was underestimated. Clock tree, scan enable, reset and tie fanout under the limit of 8, and repeaters, bring the placed count near 34,000.
     - medium
     - 20% growth budgeted, the outline sized from the trial placement's measured area at 56%, and ``SKID_DEPTH`` judged on the placed count.
     - cell count and utilization of the trial placement in runs/
     - trial placement: 53,392 placed cells at depth 2, 45,614 at depth 1, against the plan's 34,000; outline sized at 56%; the placed design of layout-10 at 56.1% (judged, passes); on its final layout 52,490 cells at 60.4%, reported with its growth by class (*Coyote-RDO specification*, Utilization and Planned size)
   * - S1
     - An upset in a group's line order queue sent the group to a line whose skid buffer was empty, or past a waiting frame, for as long as the queue lasted.
     - high
     - Order queue entries, pointers and count triplicated.
     - upset injection (tests/)
     - upset injection passes (order queue)
   * - S2
     - An upset in a framer's packet state left its FIFO and link owned for ever. An upset in the AXI slave's pending response hung the control port in the same way.
     - high
     - Framer packet state, byte counter and pending grant, and the control port's handshake and response state, triplicated.
     - upset injection (tests/) during a packet and during a control transfer
     - upset injection passes (allocator, framer packet state and pending grant, control port)
   * - S3
     - One flipped data bit unlocked a receiver, which then dropped about 55 good hits while it locked again.
     - medium
     - A locked receiver drops only the bad frame and stays locked, unlocks only on two bad frames in a row, and looks for the next start bit at once.
     - ``+test=framing``, where single bit flips cost exactly one frame
     - ``+test=framing`` passes; 118 single bit errors each cost exactly one frame, or the predicted false record for a start bit
   * - S4
     - Time extension ignored the hit's wait in the matrix, so a hit that waited long there could be extended one wrap late.
     - high
     - The extended time is the latest value not after the current count, exact up to 16,383 cycles of age. The block's own bound (1,250 cycles) is derived, and the rest is an interface condition on the matrix.
     - ``+test=order`` across a 14-bit wrap and with a matrix wait near the limit
     - ``+test=order`` passes, with matrix waits up to 15,100 cycles
   * - S5
     - Each acquisition start discarded valid first hits, and the phase in the lock rule could be read in two ways.
     - medium
     - Phase means alignment to the start bit. A run of 40 idle cycles proves alignment, and the next frame is accepted.
     - ``+test=framing`` with sparse lines after an idle period
     - ``+test=framing`` passes, with idle-gap lock
   * - S6
     - Registers between the clock domains were cleared by an asynchronously asserted reset, so assertion was as untimed as release had been.
     - high
     - Reset synchronizers without asynchronous clear, so both assertion and release happen on a clock edge. The test bypass is kept, and the minimum reset length includes the synchronizer stages.
     - ``+test=reset_core``, ``+test=reset_ctrl``, ``+test=reset_both``, sign-off crossings and timing checks
     - ``+test=reset_core``, ``+test=reset_ctrl`` and ``+test=reset_both`` pass; sign-off crossings pass on layout-2, layout-3, layout-5, layout-7 and layout-10, and the reset paths meet their bound
   * - L1
     - Found while the lock rule was worked through back-to-back traffic. With a stop bit of 1, the window one bit early passes both checks whenever the parity bit is 1, so about one line in eight locked a bit early at each start and forwarded false hits.
     - high
     - The stop bit is 0, and the lock run is eight good frames. ``model/lock_rule_rates.py`` gives 0.03% of lines with a false record, against 14% before.
     - ``+test=framing``
     - ``+test=framing`` passes
   * - F1
     - An upset on a read, record valid or credit pulse between a hit FIFO and its crossbar queue lost one credit, or left a record that the queue never took, until reset. The counters on both sides were triplicated, but the single pulse between them was not.
     - high
     - The three pulses of each hit FIFO and the arrival and credit pulses of each crossbar queue are ``tmr_register`` copies with a voter each, and their mismatch flags count in the hit FIFO and crossbar bytes of ``MISMATCH``.
     - upset injection (tests/) into each pulse while it is high, with every credit count checked back at 4 after the drain
     - upset injection passes: 10 of its 40 upsets strike a credit-loop pulse copy while the pulse is 1, and after the drain every FIFO holds its 4 credits with no record missing (CI on commit a664624)
   * - F2
     - The requirement names a round-robin allocator, but the interface left the link choice free, so a link choice with one candidate bit stuck at 0 changed no checked output and survived as a mutant.
     - medium
     - The specification and the interface state the allocator's order over FIFOs and over links, and the bench checks every grant against it at the link ports.
     - mutants, ``+test=protocol``
     - the link-choice mutant is caught by ``+test=protocol`` (mutant record in runs/); mutants 2 of 2 items pass in the sign-off runs of layout-8 and layout-10
   * - F3
     - Utilization was judged at global placement, but the clock tree, hold repair and ECO buffers add about 5 points after it, so no outline met 56% within 2 points both at global placement and on the final layout.
     - medium
     - Utilization is judged on the placed design. Neighbouring SRAM tie pins share a tie cell, and each scan chain is restitched by clock leaf after the tree to shorten the scan links that need hold buffers. The growth after placement is reported by class.
     - own floorplan check on the placed and final databases, growth report
     - layout-10: 56.1% on the placed design (judged, passes), 60.4% on the final layout (reported); growth after placement 4.28 points against 4.86 on layout-7, hold buffers 2,377 against 3,807, scan-link hold buffers 627 against 2,251 (*Utilization* in runs/)
   * - F4
     - The latency targets (stop bit to FIFO write within 8 cycles, grant to first link byte within 5) were argued from the pipeline but not measured.
     - medium
     - Probes in the bench measure both latencies without contention in every run, and fail above the bounds.
     - ``make probes``
     - ``make probes`` passes in CI: 8 cycles from the stop bit to the FIFO write and 2 cycles from grant to first byte, the longest seen in the 11 bench runs (CI on commit a664624)
   * - G1
     - The tree builder hung the 237 clock gates on one ``clk_core`` tree and the 4,358 ungated registers on another, joined only at the port, so a path from an ungated register into a gated one carried the derates of both whole trees. Release 1.0 has 1,332 functional hold buffers, 1,026 of them on the receivers, one on almost every bit between a frame shift register and its skid entry.
     - medium
     - The tree stage takes the gates off the port net, builds the ungated tree and the gated subtrees in one run, and hangs each gate or gate feed buffer on the register tree net whose arrival plus the gate's latency meets its neighbours' mean (specification, Clock gating).
     - ``runs/clock_tree.tcl`` (tree by kind of cell, hold buffers, arrivals, slews, power), the growth report's chain-end table on the final layout
     - recover-4: 301 hold buffers after the tree, 42 of the 1,184 receiver entry bits behind one (release-1's tree stage: 873 and 508); 602 functional hold buffers on the final layout, 416 of them on the receivers. hold-1, with the wide gated leaves split as well: 553 functional hold buffers, 315 on the receivers (release-1: 1,332 and 1,026), against the target of 300, a listed miss after three attempts (*Recovery runs towards release 1.1*, hold-1's sign-off); clock network power 15.0 mW on the workload by sign-off (release-1: 20.1 mW)
   * - G2
     - The ECO long-net rule compared every driver with 0.27 pF, 90% of the smallest cells' limit, so rounds 3 and 4 buffered outputs of earlier rounds' ``sg13g2_buf_4`` (limit 1.2 pF), and release 1.0's worst shift path passes four such buffers in series.
     - low
     - Each driver is compared with 90% of its own Liberty limit at the binding corner; a buffer steps up a size or gets a twin for its farther loads instead of a buffer in series; the last round only lists, so the third round's edits get the fourth's hold repair; the final capacitance report is judged by the own final-layout check.
     - ``make check-final-layout`` (capacitance margin, growth by class)
     - the check fails on made-up reports with a pin over 90%, a missing report and an unparsed line; recover-4: no ECO buffer on a buffer under 90% of its limit, no pin over 90% on the final layout (worst 79.2%), ECO class 0.295 points (release-1: 0.499); hold-1: worst pin 78.8% of its limit, ECO class 0.263 points
   * - G3
     - Global placement's repair and the placement stage buffered the nets over the fanout limit net by net, and neither planned a whole tree: ``scan_en`` took 1,958 buffers where 1,546 suffice, the resets 1,734 for 1,510, with branches of ``sg13g2_buf_1`` at fanout 8 and slews up to 1.4 ns.
     - low
     - Global placement builds each such net as a tree planned by location, ceil(n/8) sized buffers a level, between a wirelength pass and the timing-driven pass, which may not touch it.
     - ``runs/fanout_trees.tcl`` (buffers against the least count, area and worst slew per net)
     - at placement (*Fanout trees*): ``scan_en`` 1,547 buffers, resets 1,511, worst slews 0.514 and 0.436 ns; on hold-1's placement, with the grouping within the FIFO channels and the port fix, ``scan_en`` 1,563 (least 1,546) and ``core_rst_n`` 1,515 (least 1,497), worst slews 0.637 and 0.771 ns; four small ``u_ctrl`` nets of 32 to 34 loads stay one buffer over their least count, more than 15%, since their weak drivers each got a buffer of their own; with the driver sized up first (trial fanout-4, commit cb73147), no net was more than 15% over at placement, but the run failed in its first ECO round (setup 0.252 ns short on ``u_ctrl``, then congestion), and commit 2472d11 took that change back: the four nets are a listed miss of release 1.1 (release run clone-1, whose placement is hold-1's)
   * - G4
     - The functional mode holds ``scan_en`` at 0 and the shift mode at 1, so no path from ``scan_en``, its tree to every scan flop and gate included, was timed in any mode.
     - medium
     - The shift mode holds only ``test_mode`` by case analysis and times ``scan_en`` as an input with the mode's port budget.
     - sign-off ``sdc``, ``constrained`` and ``exceptions`` in the shift mode; ``make path-excerpts`` puts the worst path from ``scan_en`` in runs/
     - sign-off's early run on the recovery placement passes ``sdc``, ``constrained`` and ``exceptions`` with ``scan_en`` free in shift; so do the record run of release 1.1 (ports-3) and its release run (clone-1), and ``runs/worst_paths.rst`` gives the release run's worst paths from ``scan_en``: setup +25.157 ns (slow), hold +0.221 ns (fast)
   * - G5
     - The hand-off netlist, SDC and the flow's own SPEF read setup WNS 0.455 ns (slow) and hold 0.083 ns (fast) where sign-off signed off +0.634 and +0.101 ns, so the chip would time the block with figures that nothing explained.
     - medium
     - The cause is the Liberty: sign-off times the standard cells with OpenROAD-flow-scripts' platform copy (revision 0.1.3), the flow and the views with the kit's (revision 0.1.4), which is slower. The integration notes are to give both read-backs and say which the chip sees.
     - ``runs/readback_gap.tcl``, ``make views``
     - recover-4: the read-back gives +0.0828 ns setup (slow) and +0.0948 ns hold (fast) with either SPEF and one or both corners loaded, and +0.2601 and +0.0921 ns with the platform's Liberty, against sign-off's +0.2601 and +0.0917 ns (*Recovery runs towards release 1.1*); the integration notes give the cause and both figures of release 1.1's record run (read-back 0.157 and 0.057 ns, sign-off +0.296 and +0.088 ns) and say that the chip sees the read-back's
   * - G6
     - Global placement puts ``ctrl`` at the top centre, not in its planned band by the control port on the left edge.
     - low
     - The plan follows the placement: a region that held ``ctrl`` in its band cost 12% more wire on its nets and a region beside the port failed setup (*ctrl band* in runs/).
     - ``runs/ctrl_band.tcl``
     - the specification's floorplan gives ``ctrl`` at the top centre, with the placed figures of ``runs/ctrl_band.rst``
   * - G7
     - The planned fanout trees joined loads across the FIFO channels, 466 nets touching a channel and another zone against release-1's 356, and global routing overflowed by the left stack (55, then 18).
     - medium
     - Tree loads are grouped within their FIFO channel first, and the first placement pass is routability-driven.
     - global route's overflow in every run
     - recover-3, recover-4 and hold-1: no overflow at global route (hold-1's final congestion report: 0 on every layer)
   * - G9
     - The bench fails in gate-level simulation on every netlist of the recovery flow from global placement on (sign-off ``gatesim`` 11 of 22: ``control port ready during a reset`` at cycle 5 in every run), while the power grid checkpoint before it and the synthesized netlist pass; the workload for power and IR cannot run on the final netlist.
     - high
     - The tree builder moved an output port onto a tree branch, and the written netlist, which names a port's net after the port, joined the root net and the branch (sign-off ``equiv``: a loop through ``ctrl_awready``). Output ports now stay on the root net.
     - sign-off ``equiv``, ``gatesim``, ``power`` and ``ir`` on each checkpoint
     - the global placement stage with the fix passes ``equiv`` (6 of 6) and ``gatesim`` (22 of 22); so does the final layout of hold-1, whose whole sign-off passes (``power`` and ``ir`` included)
   * - G8
     - With the changed placement, the tree builder left the root of the ``clk_ctrl`` tree at fanout 16.
     - low
     - After the tree, any clock net with more than 8 loads is split by place under buffers of the root's size, ahead of the ``clk_ctrl`` delay.
     - the tree stage's electrical report, sign-off ``electrical``
     - recover-4 after the tree: largest clock fanout 8; hold-1: sign-off ``electrical`` passes fanout at every corner
   * - G10
     - hold-1's views left the chip less time than release 1.0's on three interfaces: ``time_gray`` 0.42 ns less at the slow corner, ``drain`` 0.24 ns, the control outputs 0.29 ns. Each ``time_gray`` bit passed a hold delay cell of 0.68 ns (slow) that its hold no longer needed, each ``drain`` input buffer was an ``sg13g2_buf_1`` driving about 200 fF, and the worst control output ran through size-1 gates at fanout 5 to 8.
     - medium
     - A port paths stage after the last ECO round gives each hold delay cell on a functional port's worst path the fastest master that keeps the ECO hold margin, and steps the other cells on it, its register included, up in size while the port gains; it reads the budgets' reference registers after the extracted parasitics, as the hand-off SDC does.
     - the port table of ``make views`` at each corner against release 1.0's
     - ports-3, and release 1.1's release run clone-1 with the same port table: every interface at or above release 1.0's time at every corner (least margin: control outputs at the fast corner, 16.129 against 16.115 ns); ports-1 and ports-2, without the reference fix and without the registers, missed ``time_gray`` by 30 ps and the control outputs by 3 ps (*Recovery runs towards release 1.1*)
   * - P1
     - Spare flip-flops stop the scan scripts. The chain stitch takes every cell with an ``SCD`` pin and traces its clock to a port, so a spare scan flop with a tied clock stops it, and a plain flop passes the stitch but fails the floorplan check's ``scan_chains``, which counts every cell with a ``CLK`` pin and no ``GATE`` pin as a register.
     - high
     - Spares use the design's scan flop with ``SCD`` and ``SCE`` tied. The stitch, the floorplan check, the scan-shift trace, the growth report, the stage counts and the run scripts pass over the ``spare_`` prefix and report spare flops apart.
     - the floorplan check and the scan-shift test on each run, with ``tests/cases/spare_in_chain.tcl`` as the bad input
     - the case fails both checks (``spare flop spare_m00_00_sdfrbpq_1 is on chain 3``); spare-1's stitch and tree stage databases pass both, 8 chains of 1,321 to 1,322 flops, 58 spare flops apart; spare-3's and clone-3's stitch keep those lengths with 60 spare flops apart
   * - P2
     - The 150 um rule cannot be met in the FIFO channels, which open only at the stack's inner end, so their outer capture registers are about 590 um from any spare outside.
     - medium
     - A small cluster in each channel's spare rows (flip-flop, mux, NAND, NOR, inverter and a buffer for each tree), and the channel's distance to the other types listed as a known weakness.
     - ``make spares`` on the final layout (farthest cell from each type, through the channel's inner end)
     - spare-3's final layout: 296 to 306 um from a channel cell to the types that the channel clusters hold, 752 to 767 um to the others, listed as a known weakness
   * - P3
     - A later fix would break the fanout limit of 8: the reset, scan-enable and clock trees are at their least buffer count, so their leaves mostly hold 8 loads, and a spare flop joined to one makes 9.
     - medium
     - Each cluster holds a buffer for each tree that its flip-flop would join (``buf_4`` for the clock, ``buf_2`` and ``buf_4`` for the reset and scan enable), and the integration notes write the fix as splitting the leaf through it.
     - the cluster contents in ``runs/spares.rst``, integration notes (Spare cells)
     - every cluster of spare-3 holds one ``buf_2`` and two ``buf_4``
   * - P4
     - The record run and the release run did not fit the session limit: ``make signoff SIGNOFF_ARGS=--record`` rebuilds every stage (about 5 h) and without ``--release`` also runs the extra DRC rules and LVS, about 6.5 h, before a release run of about 5.5 h.
     - medium
     - The record is ``signoff run --record`` on the accepted run's build, with DRC and its extra rules apart by ``--only drc`` with an ``--out`` of its own, and the release run starts at the beginning of a session.
     - the run table
     - the record is spare-3's (``--record`` on its build, without DRC); the release run clone-3 started at the beginning of a session and passed (``SIGNOFF PASS``, 31 checks, record 18 of 18) in 2 h 23 min of stages and about 14 minutes of sign-off; the kit's extra DRC rules ran apart on its GDS and passed (0 markers)
   * - H1
     - Sign-off timed the cells and the 256x48 SRAM with the platform's copies of the Liberty (cell revision 0.1.3), the flow and the views with the kit's (0.1.4), so release 1.1 signed off +0.296 ns setup and +0.088 ns hold where the chip sees +0.157 and +0.057 ns.
     - high
     - Each corner and each SRAM type gets the kit's Liberty in ``signoff/coyote_rdo.toml``.
     - sign-off's tool scripts and figures against the read-back
     - on release 1.1's layout: every corner reads the kit's files, setup +0.157 ns and hold +0.058 ns against the read-back's +0.157 and +0.057 (*Sign-off on the kit's libraries* in runs/); spare-3: sign-off +0.389 and +0.073 ns, read-back +0.3888 and +0.0747 ns
   * - H2
     - A logic fix after tape-out needs new base layers, since release 1.1 has no spare cells.
     - high
     - Spare clusters placed at global placement over the logic area (cover of 165 um from a cluster's centre), and small ones in the FIFO channels, inputs tied, outputs open, fixed and untouchable.
     - ``make spares``, the floorplan check, sign-off's ``structure``, ``equiv``, ``crossings``, ``gatesim`` and ``lvs``
     - spare-3 and the release run clone-3: 52 + 8 clusters, 1,068 cells, 0.45 points, placed 56.5%, final 59.7%; clone-3's sign-off passed every check (``structure``, ``equiv``, ``crossings``, ``gatesim``, LVS 11 of 11 and DRC with the main rules among them, no ``[[allow]]`` added); the synthesized logic lies 169 to 176 um from each spare type, over the plan's 150 um
   * - H3
     - Release 1.1's worst setup path on the kit's Liberty (+0.157 ns) runs from a table capture register through group 2's record logic in FIFO 2's channel on size-1 drivers into 48 to 142 fF, with slews of 0.69 to 1.17 ns.
     - medium
     - Each ECO round but the last gives a single-drive driver on a path within 0.3 ns of its limit, whose edge is over 0.6 ns, the double drive of its function.
     - the ECO reports, sign-off ``slack``
     - spare-3 and clone-3: the path at +0.568 ns (release 1.1 on the kit's Liberty: +0.157 ns), sign-off setup WNS +0.389 ns at the slow corner, now in the crossbar
   * - H4
     - The ``scan_en`` tree had a level of two loads in a FIFO channel (``tree_3108``) and a leaf of 218 fF at 1.37 ns (``tree_1614``) after the tree stage moved a clock gate out of the channel.
     - low
     - A channel's last two nodes join the level above as a bundle, and the tree stage sizes the fanout trees again after moving the gates.
     - the global placement checkpoint, the tree stage log, ``runs/worst_paths.rst``
     - no tree buffer of two loads or fewer on the trial placement (14 before); spare-3: 71 size steps after the tree, worst ``scan_en`` leaf 69 fF at 0.44 ns, shift setup +25.517 ns and hold +0.206 ns

The plan's link capacity figures had also left out the idle byte between packets. With it, full packets carry 1.14 hits per cycle and one-record packets 0.89, and the design is unchanged because packets grow under load.
