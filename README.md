# Coyote-RDO

Coyote-RDO is the digital readout periphery of a hybrid photon-counting pixel chip, implemented on IHP SG13G2 with a reduced cell list at 117.5 MHz. It takes hits from the 128x128 matrix on 32 serial drain lines, decodes each frame, looks its count up in one of two decode tables (512x32 SRAM), buffers the hit as a 48-bit record in one of eight hit FIFOs (256x48 SRAM) and sends it in packets on eight 8-bit links through a round-robin crossbar. Control is an AXI4-Lite slave at half the core clock. Configuration, FIFO pointers, allocator and framer state, the time count and the reset synchronizers are triplicated with a voter per copy. The block is one flat level, `coyote_rdo`.

![Routed layout](doc/layout.png)

The routed layout of run layout-10 (3,078 x 1,026 um), written by `flow/final.tcl` (release-1 wrote the same picture byte for byte) and reduced to 64 colours for this page. The eight hit FIFOs stand in two stacks at the ends, the two decode tables hang below the receiver and group bands, and the crossbar and framers sit at the bottom centre over the link pins.

## Status

**SIGNOFF PASS; release 1.0** (commit e89cfbc), which stays the hand-off. The flow on main has changed since, towards a release 1.1 on the same RTL, bench, outline and pins (clock gates on their registers' branch of the tree, planned fanout trees at placement, a long-net rule per driver limit in the ECO rounds, scan enable timed in the shift mode); none of it is signed off yet, and the figures below are release-1's. The first layout of that flow, run recover-4 (`runs/recovery.rst`), reached 59.2% on the final layout against 60.4%, with sign-off's slack, clocks, parasitics and corners passing on it and its electrical check failing on one SRAM input slew, which the ECO rounds now relieve in the third round as well; but the bench failed in gate-level simulation on its netlists from global placement on (sign-off `gatesim`): the fanout trees had moved an output port onto a branch, which the written netlist turned into a loop (design review G9). The fix passes sign-off's `equiv` and `gatesim` on the global placement stage. The whole flow with it (run recover-5, the record run) was stopped in its third ECO round to land this record, so it has neither a final layout nor sign-off. Main now also splits the wide leaves of the gated subtrees behind leaf buffers at the tree stage (trial hold-1, which reached its final layout: 59.3%, 553 functional hold buffers against recover-4's 602 and the target of 300; sign-off's slack, clocks and electrical checks pass on it, the others were not run). `signoff`, the machine's sign-off command, is the tool that signs the block off, and only its SIGNOFF PASS counts.

Run release-1 is the release run: `make signoff SIGNOFF_ARGS=--release` in a clean clone of commit dc876d1 beside the project checkout, with its build folder a link to a new, empty folder, OpenROAD at 8 threads. It rebuilt every stage from the cell list to the GDS in 5 h 12 min, and the sign-off step and the own scripts followed in the same target. Every report of every stage, the final netlist and the final parasitics (apart from their date line) are those of layout-10, the run that closed the design (`runs/layout.rst`, layout-8 to layout-10), compared file by file; the GDS files differ in their bytes, and KLayout's LayoutDiff finds the two layouts the same. On the build of release-1:

- `signoff run signoff/coyote_rdo.toml --release`, with `signoff/pending` empty: **SIGNOFF PASS**, 30 checks passed, the lock compared, goals passed on the die area, record 18 of 18 compared with `runs/signoff.csv`, DRC 0 markers with the kit's main rules (1,254 s), LVS 11 of 11 (1,082 s). The command leaves the kit's extra DRC rules out of a release of over 10,000 cells; layout-10's sign-off ran them on its GDS, which KLayout finds the same layout as release-1's: 0 markers.
- the own scripts (`make own-checks` on the final database): `own checks: all passed`.
- `make views` in the same clone, started when the GDS was written: every view written (312 s) and read back (PASS lef, sdc func, sdc shift, gds).

Release 1.0 is commit e89cfbc. It differs from commit dc876d1 only in files under `doc/` and `runs/` and this README (`doc/release.rst` lists them). Nothing is open in `signoff/pending`; the known weaknesses and listed misses are in `doc/release.rst`. The RTL changed after the freeze at commit 4c4ab08: the read, record valid and credit pulses between each hit FIFO and its crossbar queue are triplicated, because one upset there lost a credit until reset.

## Targets and results

Figures are sign-off's, with its own extraction, unless the last column names another run (see `runs/runs.rst`). release-1 rebuilt layout-10 from an empty build folder, and its sign-off and own scripts wrote reports equal to layout-10's (apart from paths and dates), so each figure is both runs'. The SRAMs are timed by the kit's Liberty, whose fast view is at -55 C.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at the slow corner | 8.51 ns (117.5 MHz) with 250 ps uncertainty and 5% OCV | +0.634 ns, every endpoint met | layout-10, release-1 |
| Control clock | 17.02 ns, synchronous with the core clock | timed with the core paths above, no exception between them | layout-10, release-1 |
| Scan shift | 40 ns (25 MHz), both clocks | setup +2.864 ns (slow), hold +0.101 ns (fast) | layout-10, release-1 |
| Hold | 50 ps uncertainty, every corner | met at every corner, worst +0.101 ns (fast; +0.178 typical, +0.278 slow) | layout-10, release-1 |
| Read-back of the views | the chip times the block with the kit's Liberty | setup WNS 0.455 ns (slow), hold WNS 0.083 ns (fast): sign-off's figures above come from the OpenROAD-flow-scripts platform's copy of the Liberty, an earlier revision (integration notes, Read-back and sign-off figures) | release-1 views; cause read on recover-4 |
| Port budgets | drain 3.0 ns in, time bus 3.0 ns out, links 3.4 ns out, control 8.5 ns each way | SDC written through mean clock arrival; sign-off `sdc`, `constrained`, `exceptions` and the port skew of `clocks` pass; the Liberty model leaves the chip at least 3.66 ns of spare beyond each outside share (links, slow corner) | layout-10, release-1, views |
| Clock pin slew | 150 ps at the typical corner | worst 137.7 ps, no pin over | layout-10, release-1 |
| Capacitance, slew, fanout | Liberty's limits, fanout 8 | no pin over at any corner in either mode | layout-10, release-1 |
| Modes | functional and scan shift, full scan in eight chains, clock gating | 8 chains of 1,321 to 1,322 flops (all 10,572 registers); scan shift simulation on the final database is one of the own scripts; 237 clock gates | layout-10, release-1 |
| Utilization | 56%, judged on the placed design | 56.1% placed (judged), 55.6% at global placement; 60.4% on the final layout, +4.28 points after placement (`runs/utilization.rst`) | layout-10, release-1 |
| Static IR drop | 3% per rail | 0.14% (1.73 mV) at 63.6 mW, fed at the assumed TopMetal2 crossings | layout-10, release-1 |
| Cells outside the approved list | zero | zero on the synthesized netlist and the scan, global placement, placement, tree, route, four ECO rounds' and final databases (`scripts/check_cells.tcl`, own scripts) | layout-10, release-1 |
| Throughput | 0.8 hits per cycle at the links | 0.8000 (`FIGURE link_hits_per_cycle`, every line busy) | bench `+test=workload` |
| Stop bit to FIFO write | at most 8 cycles without contention | 8 cycles, the longest over the bench runs (`make probes`) | bench probes |
| Grant to first link byte | at most 5 cycles | 2 cycles to an idle link (`make probes`) | bench probes |
| Placed cells | about 31,000 (an estimate; the locked ceiling is 62,000) | 38,801 after synthesis, 45,038 at placement, 52,490 on the final layout; the specification's Planned size gives the reasons | layout-10, release-1 |
| DRC and LVS | no marker, no waiver | DRC 0 markers with the kit's main rules (release-1) and with its main and extra rules (layout-10, the same layout), LVS 11 of 11 items, SRAMs as the kit's black boxes | layout-10, release-1 |

Worst paths of each mode are in `runs/worst_paths.rst`, written by `make path-excerpts` from the sign-off run's timing reports.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls: signoff's lock, design, bench and mutant checks, the own tests, the flow through global placement, the cell-list and floorplan checks, and signoff's early run |
| `make place`, `make route`, `make gds` | the flow up to that stage, from the last checkpoint whose inputs changed; after routing come four rounds of extraction and ECO (`extract`, `eco` to `extract4`, `eco4`); the last two leave the clock nets and SRAM pins alone |
| `make views` | the hand-off views from the final database: GDS, LEF abstract, Liberty at three corners, netlist, SPEF, SDC and pin order |
| `make model` | the Murphi protocol models (needs the Debian package rumur; not in CI) |
| `make signoff` | rebuilds everything from a clean checkout to GDS and runs the whole sign-off and the own scripts (on this machine at 8 threads 5 h 12 min to GDS in release-1, where global route took 90 minutes and the ECO rounds 39, 61, 35 and 32 minutes, then the sign-off step: about 90 minutes, or 21 with `--release`); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, `SIGNOFF_ARGS=--release` applies the release bars |
| `make frozen-start` | rebuilds release 1.0's floorplan database from commit e89cfbc in `build/release_1_0`, the start that sign-off's `[frozen]` section compares the outline and pins with; `make signoff` makes it first |
| `make path-excerpts RUN=name` | the worst setup and hold path of each mode from a sign-off run's timing reports into `runs/worst_paths.rst` |
| `make own-checks` | the own scripts alone: cell list on every checkpoint, floorplan at global placement and on the final layout (with the growth by class and every driver within 90% of its capacitance limit), scan shift (on `SCAN_DB`, the stitched database unless given; `make signoff` gives the final one), model self-test, four-state reset, upset injection; each runs even after a failure |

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
