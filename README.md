# Coyote-RDO

Coyote-RDO is the digital readout periphery of a hybrid photon-counting pixel chip, implemented on IHP SG13G2 with a reduced cell list at 117.5 MHz. It takes hits from the 128x128 matrix on 32 serial drain lines, decodes each frame, looks its count up in one of two decode tables (512x32 SRAM), buffers the hit as a 48-bit record in one of eight hit FIFOs (256x48 SRAM) and sends it in packets on eight 8-bit links through a round-robin crossbar. Control is an AXI4-Lite slave at half the core clock. Configuration, FIFO pointers, allocator and framer state, the time count and the reset synchronizers are triplicated with a voter per copy. The block is one flat level, `coyote_rdo`.

![Routed layout](doc/layout.png)

The routed layout of main (3,078 x 1,026 um), the final layout of run reset-4, written by `flow/final.tcl` and reduced to 64 colours for this page (release 1.2's, from its release run clone-3, is this file at commit f22e49b). The eight hit FIFOs stand in two stacks at the ends, the two decode tables hang below the receiver and group bands, and the crossbar and framers sit at the bottom centre over the link pins.

## Status

**Release 1.2 (commit f22e49b, SIGNOFF PASS) is the hand-off**; its note is `doc/release.rst` at that commit. Release 1.1 (commit aa5857f) and release 1.0 (commit e89cfbc) were the hand-offs before it; the note of each is that file at its commit.

**Main (flow of commit 89f8435) is laid out and signed off, but is not a release**: its run reset-4 gives SIGNOFF PASS, every own check passes and every view is written and read back, and no release run (`make signoff SIGNOFF_ARGS=--release` in a clean clone) has yet rebuilt it. Main mends release 1.2's two reset faults (*Reset assertion runs* in `runs/`, the interface's Resets and the specification's Clocks and resets):

- the core `reset_sync` has five stages and the control port raises no ready once the core reset is two `clk_core` edges away, so no access is accepted after the core domain has entered reset; the bench's `+test=reset_accept` fails on release 1.2's RTL and passes on main's, with the other 11 runs;
- the operating-mode SDC times the clear arcs, so a reset's assertion is timed into the other domain and the SRAM pins, with false paths only into registers that the same reset clears; `make reset-arcs` (one of the own checks) gives the worst slack of each crossing and checks the clear sources that the false paths rest on. On release 1.2's layout it finds the control reset into the core register file at -0.409 ns; on reset-4's final layout every crossing meets setup and hold at both corners (least setup +0.227 ns at the slow corner, core reset into the FIFO macros, and least hold +0.479 ns at the fast corner, control reset into the core registers; the control reset crossing into the core register file has +0.293 ns of setup).

Main's flow is release 1.2's with three changes, all for this layout (*Reset assertion runs*, The channel mouths and reset-4):

- the global route keeps Metal3's reserve at 15% inside the FIFO channels, where most tracks run past no pin, and at 50% elsewhere; with release 1.2's flow the new RTL's global route overflowed at the mouth of `u_fifo[2]`'s channel (reset-1);
- an ECO round takes back a resize that legalization moves more than 30 um (a FIFO input register in a full channel row had been moved across its FIFO, and its clock leaf broke the clock pin slew limit);
- a last-fixes stage after the port paths (`extract6`, `fix`, `flow/fix.tcl`) gives every driver over 90% of its capacitance limit an unused spare buffer of its own region, metal only: on reset-4 a tree buffer in `u_fifo[4]`'s channel (106% of its limit, whose resize every ECO round had taken back) and a FIFO output register in `u_fifo[3]`'s channel (97%).

reset-4 (*Reset assertion runs* in `runs/`), at 8 threads:

- stages: those up to the clock tree come from a trial build with the same inputs (rebuilt there from an empty build folder, and reused since their stage hashes matched); from the global route on they were built on main's flow: global route 6 minutes, detailed route 27, the ECO rounds 26, 21, 18 and 9, the port paths stage 84 (24 on clone-3: with the clear arcs timed, every timing update has more to do), the last fixes 8;
- `signoff run signoff/coyote_rdo.toml --record` on reset-4's build, with `signoff/pending` empty: `SIGNOFF PASS coyote_rdo: 30 passed; not applicable: rebuilt, levels, faults, record` (record does not apply to a run that writes `runs/signoff.csv`): lock compared (bench included), `frozen` 3 of 3 against release 1.0's outline and pins, LVS 11 of 11, DRC 3 of 3 with the kit's main and extra rules (862 rules, 1,981 s), setup +0.187 ns (slow), hold +0.094 ns (fast);
- `make own-checks` on the final database: `own checks: all passed` (the reset arcs at both corners, the capacitance margin with no driver over 90% of its limit, scan shift on the final database, and the rest);
- `make views`: every view written and read back (PASS lef, sdc func, sdc shift, gds); read-back setup +0.1873 ns (slow) and +3.1885 ns (fast), hold +0.1197 ns (slow) and +0.0941 ns (fast), the written SDC within 0.00 ps of the committed one.

The views' clock-to-output arcs now include a reset's assertion, which reaches the outputs through the clear arcs: at the slow corner 5.830 ns for `time_gray` (3.076 on clone-3), 6.604 ns for `link_data` (3.683) and 5.554 ns for the control outputs (4.844), which leaves the chip 5.372, 4.597 and 13.997 ns against outside shares of 3.0, 3.4 and 8.5 ns (`coyote_rdo_ports.txt` of the views). The budgets hold, but the links keep 1.197 ns of spare where release 1.2 kept 4.143.

The integration notes, `runs/worst_paths.rst` and `runs/spares.rst` still describe release 1.2 (clone-3); they are to follow main's layout with its release run.

Release 1.2 keeps release 1.1's RTL, bench, outline, pins, constraints and limits, and changes the flow and the sign-off configuration (*Runs towards release 1.2* in `runs/`):

- sign-off times the cells and both SRAM types with the installed kit's Liberty, the files that the flow and the views use; on release 1.1's layout that gives setup +0.157 ns and hold +0.058 ns, equal to the views' read-back (`runs/kit_library.rst`);
- spare-cell clusters for metal-only fixes are placed at global placement (prefix `spare_`, integration notes, Spare cells), and every script that finds registers by their pins passes over them;
- a single-drive driver on a near-critical path whose edge is slow takes the double drive in the ECO rounds (release 1.1's worst path on the kit's Liberty ran through six);
- the fanout trees lose their two-load buffers in the FIFO channels and are sized again after the clock tree moves the gates.

Release 1.2's flow is that of commit c7bc5d8; between that commit and the release commit only the README, `doc/` and `runs/` differ. Its release run, clone-3: `make signoff SIGNOFF_ARGS=--release` in a clean clone of c7bc5d8 beside the project checkout, with an empty build folder, an empty HOME and `signoff/pending` empty, on 8 cores beside another run:

- every stage rebuilt (2 h 23 min at 8 threads); the placement, the ECO rounds' timing, the sign-off figures, the spare table and the worst paths came out the same as those of the record run spare-3, whose build was lost with its machine;
- `SIGNOFF PASS coyote_rdo: 31 passed; not applicable: rebuilt, levels, faults`: lock compared (bench included), `frozen` 3 of 3 against release 1.0's outline and pins, LVS 11 of 11, DRC 3 of 3 with the kit's main rules (a release of this size runs without the extra ones), `record` 18 of 18 against `runs/signoff.csv`, which spare-3's `signoff run --record` wrote;
- `own checks: all passed`, in the same target;
- `make views` in the same clone: every view written and read back (PASS lef, sdc func, sdc shift, gds).

The kit's extra DRC rules ran apart on clone-3's GDS (`signoff run --only drc` with an `--out` of its own): passed, 0 markers with the kit's main and extra rules, 862 rules, 2,464 s; density is not checked, as the command notes.

Release 1.2's own targets, against release 1.1 on the same (the kit's) Liberty (kit-1.1 is release 1.1's final layout signed off on it):

| Own target of release 1.2 | Release 1.1 (kit-1.1) | Release 1.2 (clone-3) | State |
|---|---|---|---|
| Setup at the slow corner, at or above release 1.1's | +0.157 ns | +0.389 ns | met |
| Hold at the fast corner, at or above release 1.1's | +0.058 ns | +0.073 ns | met |
| Final utilization at most 59.8%, placed in the 56% band | 59.3%, 56.1% | 59.7%, 56.5% (spares 0.45 points, growth after placement 3.20 points) | met |
| Power at the sign-off workload within 1% of release 1.1's | 58.03 mW | 57.98 mW (-0.08%) | met |
| Spares within about 150 um of every function cell, about 1% of the cell area | none | 52 + 8 clusters, 1,068 cells, 13,782 um2 (1.25% of the cell area, 0.45 points); the synthesized logic 169 to 176 um from the nearest spare of each type, the flow's buffers up to 230 um, the FIFO channels' cells up to 306 um from the types their clusters hold and 767 um from the others (`runs/spares.rst`) | **known weakness**: over 150 um (*Runs towards release 1.2*) |
| Sign-off and read-back within 5 ps | 0 to 1 ps | `make views` on clone-3: setup +0.3888 ns (slow), +3.7233 ns (fast), hold +0.1876 ns (slow), +0.0747 ns (fast), at most 1.4 ps from sign-off; every view read back | met |
| Release 1.1's listed misses on this layout | functional hold buffers 553 (receivers 315) against 300; four `u_ctrl` fanout nets one buffer over | functional hold buffers 492 (receivers 254), from the growth report's chain-end table; the same four `u_ctrl` nets one buffer over at placement (34, 33, 32 and 32 loads, 6, 6, 5 and 5 buffers for least counts of 5, 5, 4 and 4) | both stay **listed misses** |
| No interface's time to the chip below release 1.0's, and the mean clock arrivals | every interface at or above release 1.0's at every corner | every interface at or above release 1.0's at every corner except the control outputs at the typical and fast corners, 7 and 17 ps below (15.595 and 16.098 ns against 15.602 and 16.115 ns; 6.2 ns above the outside share at the slow corner); mean `clk_core` arrival 2.867 / 1.788 / 1.191 ns (slow, typical, fast) against release 1.1's 2.848 / 1.776 / 1.179 ns on the same Liberty (integration notes, Model against the budgets) | **listed miss** at the control outputs |

Release 1.1 took back cells, area and power that the flow added for reasons other than the function, on release 1.0's RTL, bench, outline and pins (`runs/recovery.rst`, *Recovery runs towards release 1.1*). Its two listed misses, the functional hold buffers and four `u_ctrl` fanout nets one buffer over their least count, stay listed misses in release 1.2.

Known faults of releases 1.1 and 1.2, found after release 1.2's run and mended on main, whose layout reset-4 signs off (above): the control port can accept an access one or two `clk_core` cycles after the core domain has entered reset (answered SLVERR), against "no port accepts a transfer while the logic behind it is in reset"; and the changes that a reset's assertion makes at registers read by the other domain or by an SRAM pin are not timed. Timed with the clear arcs on clone-3's final layout (the flow's extraction), the control reset reaches the core register file with -0.409 ns of setup slack at the slow corner, and every other crossing has margin (*Coyote-RDO release 1.2*, Misses and known weaknesses).

## Targets and results

Figures are sign-off's, with its own extraction, unless the row says otherwise (runs in `runs/runs.rst`). Main's are those of its run reset-4 on the flow of commit 89f8435, sign-off's with the kit's Liberty, which is no release run. Release 1.2's are those of its release run, clone-3, on commit c7bc5d8, which equal the record run spare-3's, and sign-off times them with the kit's own Liberty. Release 1.1's are those of its release run, clone-1, on commit cc22d3b, timed with the platform's copies of the Liberty, about 1.5% faster a cell; on the kit's Liberty its layout gives setup +0.157 ns and hold +0.058 ns (kit-1.1). The SRAMs are timed by the kit's Liberty in both, whose fast view is at -55 C.

| Target | Specification | Release 1.1 (release run clone-1) | Release 1.2 (release run clone-3) | Main (reset-4, not a release) |
|---|---|---|---|---|
| Core clock, setup at the slow corner | 8.51 ns (117.5 MHz) with 250 ps uncertainty and 5% OCV | +0.296 ns (platform's Liberty), every endpoint met | +0.389 ns, every endpoint met | +0.187 ns, every endpoint met (worst from the core reset through the clear arcs) |
| Control clock | 17.02 ns, synchronous with the core clock | timed with the core paths, no exception between them | the same | the same |
| Scan shift | 40 ns (25 MHz), both clocks | setup +6.492 ns (slow), hold +0.088 ns (fast); `scan_en` timed as an input | setup +6.087 ns (slow), hold +0.073 ns (fast) | setup +6.201 ns (slow), hold +0.094 ns (fast) |
| Hold | 50 ps uncertainty, every corner | worst +0.088 ns (fast, a `drain` input; +0.171 typical, +0.290 slow) | worst +0.073 ns (fast, `time_gray[0]`; +0.119 typical, +0.188 slow) | worst +0.094 ns (fast, `ctrl_wdata[5]`; +0.147 typical, +0.120 slow) |
| Read-back of the views | the chip times the block with the kit's Liberty | setup WNS 0.157 ns (slow), hold WNS 0.057 ns (fast) | setup WNS 0.3888 ns (slow), hold WNS 0.0747 ns (fast), within 1.4 ps of sign-off | setup WNS 0.1873 ns (slow), hold WNS 0.0941 ns (fast), within 0.1 ps of sign-off |
| Port budgets | drain 3.0 ns in, time bus 3.0 ns out, links 3.4 ns out, control 8.5 ns each way | SDC through mean clock arrival; sign-off `sdc`, `constrained`, `exceptions` and port skew pass; least spare 4.19 ns (links, slow) | the same checks pass; least spare 4.14 ns (links, slow) (integration notes, Model against the budgets) | the same checks pass; least spare 1.197 ns (links, slow), the clock-to-output arcs now counting a reset's assertion |
| Clock pin slew | 150 ps at the typical corner | worst 121.7 ps | worst 128.8 ps | worst 128.0 ps |
| Capacitance, slew, fanout | Liberty's limits, fanout 8 | no pin over at any corner in either mode; no driver over 90% of its capacitance limit on the final layout (worst 78.8%, own check) | the same (worst 78.8%) | the same (worst 83.8%) |
| Modes | functional and scan shift, full scan in eight chains, clock gating | 8 chains of 1,321 to 1,322 flops; 237 clock gates; scan shift simulation on the final database passes (own scripts) | the same, the 60 spare flops on no chain | 8 chains of 1,322 to 1,323 flops; scan shift simulation on the final database passes; the 60 spare flops on no chain |
| Utilization | 56%, judged on the placed design | 56.1% placed; 59.3% final, +3.19 points after placement | 56.5% placed, 0.45 points of it spares; 59.7% final, +3.20 points after placement | 56.6% placed, 0.45 points of it spares; 59.8% final, +3.29 points after placement |
| Power (sign-off workload, typical corner) | no limit; release 1.2 aims within 1% of release 1.1 | 57.6 mW, clock network 15.0 mW (platform's Liberty); 58.03 mW on the kit's | 57.98 mW, clock network 15.31 mW (26.4%) | 58.15 mW, clock network 15.38 mW |
| Static IR drop | 3% per rail | 0.13% (1.51 mV) | 0.079% (0.94 mV) | 0.121% (1.46 mV) |
| Cells outside the approved list | zero | zero on the synthesized netlist and every checkpoint (own scripts) | the same, spares included | the same |
| Throughput | 0.8 hits per cycle at the links | 0.8000 (bench `+test=workload`) | 0.8000 (RTL unchanged) | 0.8000 (bench `+test=workload` in sign-off) |
| Stop bit to FIFO write | at most 8 cycles without contention | 8 cycles (`make probes`) | the same | 8 cycles (`make probes`) |
| Grant to first link byte | at most 5 cycles | 2 cycles to an idle link (`make probes`) | the same | 2 cycles (`make probes`) |
| Placed cells | about 31,000 (an estimate; the locked ceiling is 62,000) | 38,801 after synthesis, 44,589 at placement, 50,252 final | 38,801 after synthesis, 45,643 at placement (1,068 of them spares), 51,289 final; the specification's Planned size gives the reasons | 38,834 after synthesis, 45,725 at placement (1,068 of them spares), 51,589 final |
| DRC and LVS | no marker, no waiver | DRC 0 (main and extra rules), LVS 11 of 11 | DRC 0 (main rules in the release run, main and extra rules apart on its GDS), LVS 11 of 11 | DRC 0 (main and extra rules, in the sign-off run), LVS 11 of 11 |

Release 1.1's own targets (the power and area recovery against release 1.0) are in its note, `doc/release.rst` at commit aa5857f. Two of them stay listed misses in release 1.2: the functional hold buffers (492 against 300) and four `u_ctrl` fanout nets one buffer over their least count.

Worst paths of each mode are in `runs/worst_paths.rst`, written by `make path-excerpts RUN=clone-3` from the release run's timing reports.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls: signoff's lock, design, bench and mutant checks, the own tests, the flow through global placement, the cell-list and floorplan checks, and signoff's early run |
| `make place`, `make route`, `make gds` | the flow up to that stage, from the last checkpoint whose inputs changed; after routing come four rounds of extraction and ECO (`extract`, `eco` to `extract4`, `eco4`), of which the last two leave the clock nets and SRAM pins alone, the port paths stage (`extract5`, `ports`), which sizes the cells on each functional port's worst path, and the last fixes (`extract6`, `fix`), which give every driver over 90% of its capacitance limit a spare buffer |
| `make views` | the hand-off views from the final database: GDS, LEF abstract, Liberty at three corners, netlist, SPEF, SDC and pin order |
| `make model` | the Murphi protocol models (needs the Debian package rumur; not in CI) |
| `make signoff` | rebuilds everything from a clean checkout to GDS and runs the whole sign-off and the own scripts; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, `SIGNOFF_ARGS=--release` applies the release bars. On commit c7bc5d8 (run clone-3, 8 cores, beside another run) the stages took 2 h 23 min at 8 threads (global route 15 minutes, detailed route 26, the ECO rounds 21, 18, 11 and 4, the port paths stage 24) and the sign-off step about 14 minutes with `--release` |
| `make frozen-start` | rebuilds release 1.0's floorplan database from commit e89cfbc in `build/release_1_0`, the start that sign-off's `[frozen]` section compares the outline and pins with; `make signoff` makes it first |
| `make spares` | the table of every spare cell on the final layout, with its band and the farthest function cell from each spare type, and a picture of the clusters, in `build/coyote_rdo/final/spares`; with `RUN=name` both go to `runs/` |
| `make path-excerpts RUN=name` | the worst setup and hold path of each mode from a sign-off run's timing reports into `runs/worst_paths.rst` |
| `make own-checks` | the own scripts alone: cell list on every checkpoint, floorplan at global placement and on the final layout (with the growth by class and every driver within 90% of its capacitance limit), the reset's assertion through the clear arcs by crossing at the slow and fast corners, with the clear of every register traced to its own domain's synchronizer (`make reset-arcs`), scan shift (on `SCAN_DB`, the stitched database unless given; `make signoff` gives the final one), model self-test, four-state reset, upset injection; each runs even after a failure |

The flow needs these tools on the path: `yosys` (with read_slang), `openroad`, `sta`, `verilator`, `iverilog`, `klayout`, `magic`, `netgen`, and `signoff`, the project's sign-off command, which is configured in `signoff/coyote_rdo.toml` with the specification's limits in `signoff/coyote_rdo.limits.toml`. `PDK_ROOT` must hold `ihp-sg13g2`. Only SIGNOFF PASS from that command counts as signed off.

| Folder | Contents |
|---|---|
| `rtl/` | the Verilog, one module per file |
| `tb/` | the self-checking testbench |
| `model/` | the Python reference model and the Murphi protocol models |
| `tests/` | own tests (upset injection, four-state reset, model cases, scan shift) and their inputs in `tests/cases/` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `mk/`, `scripts/` | the flow, one script per stage, the make rules, the cell-list script and checks |
| `signoff/` | the sign-off configuration, the locked limits and the list of open items |
| `doc/` | specification, interface, integration notes, design review, protocol models |
| `runs/` | the run table, the records of the runs that decided something, and `rx_hold.tcl`, the analysis script behind one of them |
