# Coyote-RDO

Coyote-RDO is the digital readout periphery of a hybrid photon-counting pixel chip, implemented on IHP SG13G2 with a reduced cell list at 117.5 MHz. It takes hits from the 128x128 matrix on 32 serial drain lines, decodes each frame, looks its count up in one of two decode tables (512x32 SRAM), buffers the hit as a 48-bit record in one of eight hit FIFOs (256x48 SRAM) and sends it in packets on eight 8-bit links through a round-robin crossbar. Control is an AXI4-Lite slave at half the core clock. Configuration, FIFO pointers, allocator and framer state, the time count and the reset synchronizers are triplicated with a voter per copy. The block is one flat level, `coyote_rdo`.

![Routed layout](doc/layout.png)

The routed layout of run layout-7 (3,078 x 1,026 um), written by `flow/final.tcl` and reduced to 64 colours for this page. The eight hit FIFOs stand in two stacks at the ends, the two decode tables hang below the receiver and group bands, and the crossbar and framers sit at the bottom centre over the link pins.

## Targets and results

Figures come from the runs named in the last column (see `runs/runs.rst`). Run layout-7 is `make signoff SIGNOFF_ARGS=--record` on a clean checkout of commit 43c4811, whose RTL is that of the freeze (below): every stage rebuilt from an empty build folder, then the whole `signoff run` and the own scripts. Timing figures are sign-off's, with its own extraction; the SRAMs are timed by the kit's Liberty, whose fast view is at -55 C.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at the slow corner | 8.51 ns (117.5 MHz) with 250 ps uncertainty and 5% OCV | +0.588 ns, every endpoint met | layout-7 |
| Control clock | 17.02 ns, synchronous with the core clock | timed with the core paths above, no exception between them | layout-7 |
| Scan shift | 40 ns (25 MHz), both clocks | setup and hold met at every corner | layout-7 |
| Hold | 50 ps uncertainty, every corner | met at every corner, worst +0.069 ns (fast; +0.169 typical, +0.307 slow) | layout-7 |
| Port budgets | drain 3.0 ns in, time bus 3.0 ns out, links 3.4 ns out, control 8.5 ns each way | SDC written through mean clock arrival; sign-off `sdc`, `constrained`, `exceptions` and the port skew of `clocks` pass | layout-7 |
| Clock pin slew | 150 ps at the typical corner | worst 131 ps, no pin over | layout-7 |
| Modes | functional and scan shift, full scan in eight chains, clock gating | 8 chains of 1,311 to 1,312 flops (all 10,492 registers), scan shift simulation passes on the final database; 237 clock gates | layout-7 |
| Utilization | 56% | 55.7% at global placement, 56.1% after detailed placement; 61.0% on the final layout (tree, repair and ECO buffers), which the own final-layout check fails | layout-7, outline-3078 |
| Static IR drop | 3% per rail | 0.17% (2.01 mV) at 62.6 mW, fed at the assumed TopMetal2 crossings | layout-7 |
| Cells outside the approved list | zero | zero after synthesis, scan, placement, tree, routing, all three ECO rounds and on the final database (`scripts/check_cells.tcl`) | layout-7 |
| Throughput | 0.8 hits per cycle at the links | 0.8000 (`FIGURE link_hits_per_cycle`, every line busy) | bench `+test=workload` |
| Stop bit to FIFO write | at most 8 cycles without contention | 6 cycles by the pipeline; the bench bounds the time extension at the stop bit plus 7 cycles under table contention | bench `+test=order` |
| Grant to first link byte | at most 5 cycles | 2 cycles to an idle link by the framer's design; not measured at the ports | |
| Placed cells | about 31,000 | 45,706 at placement, 54,200 on the final layout | outline-3078, layout-7 |
| DRC and LVS | no marker, no waiver | DRC 0 markers (2,346 s), LVS 11 of 11 items, SRAMs as the kit's black boxes | layout-7 |

## Status

**Not signed off.** Run layout-8 is `make signoff SIGNOFF_ARGS=--record` on a clean clone beside the project checkout, started on commit 5d39810 and pulled to a664624 before its sign-off step (no flow, constraint or RTL file differs between the two). It ended in **SIGNOFF FAIL**: 28 checks passed, lock compared and passed, goals passed on the die area, and `electrical` failed on one output over the 300 fF capacitance limit (`u_grp[4].grp.body_fields[32]$_DFF_PN0_/Q`, 338.3 fF slow, 304.2 fF typical, in both modes). The miss stands in `signoff/pending`. `signoff run ... --release` on the same build gave SIGNOFF FAIL on the same item alone (29 passed, record compared and passed), so release 1.0 is not made and no tag is set.

Figures of layout-8 (sign-off's): setup +0.429 ns (slow), hold +0.103 ns, power 63.5 mW, 52,067 placed cells (38,801 after synthesis), 1.119 mm2 of cells, wire 3,725 mm, DRC 3 of 3 (4,576 s), LVS 11 of 11. Utilization 56.1% on the placed design (judged, passes) and 60.2% on the final layout (reported, +4.12 points: tree 2.33, hold buffers 1.26, ECO 0.36). Every own script passed (`own checks: all passed`). The targets table below still shows layout-7, the previous sign-off, and the layout picture is layout-7's; both are to be renewed with the run that closes the capacitance miss.

The RTL changed after the freeze at commit 4c4ab08: the read, record valid and credit pulses between each hit FIFO and its crossbar queue are triplicated, because one upset there lost a credit until reset.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls: signoff's lock, design, bench and mutant checks, the own tests, the flow through global placement, the cell-list and floorplan checks, and signoff's early run |
| `make place`, `make route`, `make gds` | the flow up to that stage, from the last checkpoint whose inputs changed; after routing come three rounds of extraction and ECO (`extract`, `eco`, `extract2`, `eco2`, `extract3`, `eco3`), the last one of timing repair alone |
| `make views` | the hand-off views from the final database: GDS, LEF abstract, Liberty at three corners, netlist, SPEF, SDC and pin order |
| `make model` | the Murphi protocol models (needs the Debian package rumur; not in CI) |
| `make signoff` | rebuilds everything from a clean checkout to GDS and runs the whole sign-off and the own scripts (about 2.5 hours at 8 threads); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make own-checks` | the own scripts alone: cell list on every checkpoint, floorplan at global placement and on the final layout, scan shift (on `SCAN_DB`, the stitched database unless given; `make signoff` gives the final one), model self-test, four-state reset, upset injection; each runs even after a failure |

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
| `runs/` | the run table and the records of the runs that decided something |
