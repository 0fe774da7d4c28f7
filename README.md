# Coyote-RDO

Coyote-RDO is the digital readout periphery of a hybrid photon-counting pixel chip, implemented on IHP SG13G2 with a reduced cell list at 117.5 MHz. It takes hits from the 128x128 matrix on 32 serial drain lines, decodes each frame, looks its count up in one of two decode tables (512x32 SRAM), buffers the hit as a 48-bit record in one of eight hit FIFOs (256x48 SRAM) and sends it in packets on eight 8-bit links through a round-robin crossbar. Control is an AXI4-Lite slave at half the core clock. Configuration, FIFO pointers, allocator and framer state, the time count and the reset synchronizers are triplicated with a voter per copy. The block is one flat level, `coyote_rdo`.

![Routed layout](doc/layout.png)

The routed layout of run layout-5 (3,078 x 1,026 um), written by `flow/final.tcl` and reduced to 64 colours for this page. The eight hit FIFOs stand in two stacks at the ends, the two decode tables hang below the receiver and group bands, and the crossbar and framers sit at the bottom centre over the link pins.

## Targets and results

Figures come from the runs named in the last column (see `runs/runs.rst`). Run layout-5 is built by `make gds` from commit 53cb448, whose RTL is that of the freeze (below), and judged by a whole `signoff run`. Timing figures are sign-off's, with its own extraction; the SRAMs are timed by the kit's Liberty, whose fast view is at -55 C.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at the slow corner | 8.51 ns (117.5 MHz) with 250 ps uncertainty and 5% OCV | +0.655 ns, every endpoint met | layout-5 |
| Control clock | 17.02 ns, synchronous with the core clock | timed with the core paths above, no exception between them | layout-5 |
| Scan shift | 40 ns (25 MHz), both clocks | setup and hold met at every corner | layout-5 |
| Hold | 50 ps uncertainty, every corner | met at every corner, worst +0.006 ns | layout-5 |
| Port budgets | drain 3.0 ns in, time bus 3.0 ns out, links 3.4 ns out, control 8.5 ns each way | SDC written through mean clock arrival; sign-off `sdc`, `constrained`, `exceptions` and the port skew of `clocks` pass | layout-5 |
| Clock pin slew | 150 ps at the typical corner | 181 ps on 4 of 10,492 pins, the rest within 150 ps | layout-5 |
| Modes | functional and scan shift, full scan in eight chains, clock gating | 8 chains of 1,311 to 1,312 flops (all 10,492 registers), scan shift simulation passes on the final database; 237 clock gates | layout-5 |
| Utilization | 56% | 55.7% at global placement, 56.1% after detailed placement, 60.5% on the final layout (tree, repair and ECO buffers) | layout-5, outline-3078 |
| Static IR drop | 3% per rail | 0.16% (1.95 mV) at 62.5 mW, fed at the assumed TopMetal2 crossings | layout-5 |
| Cells outside the approved list | zero | zero after synthesis, scan, placement, tree, routing, both ECO rounds and on the final database (`scripts/check_cells.tcl`) | layout-5 |
| Throughput | 0.8 hits per cycle at the links | 0.8000 (`FIGURE link_hits_per_cycle`, every line busy) | bench `+test=workload` |
| Stop bit to FIFO write | at most 8 cycles without contention | 6 cycles by the pipeline; the bench bounds the time extension at the stop bit plus 7 cycles under table contention | bench `+test=order` |
| Grant to first link byte | at most 5 cycles | 2 cycles to an idle link by the framer's design; not measured at the ports | |
| Placed cells | about 31,000 | 45,706 at placement, 53,358 on the final layout | outline-3078, layout-5 |
| DRC and LVS | no marker, no waiver | DRC 0 markers (2,175 s), LVS 11 of 11 items, SRAMs as the kit's black boxes | layout-5 |

## Status

The design is **not signed off**. The whole `signoff run` of layout-5 ended in SIGNOFF FAIL, with 27 checks passed, slack failed only on its stale pending row, and clocks open. With that row removed, `--only slack,clocks` gave slack PASS (39 of 39) and clocks OPEN. One miss is open, listed in `signoff/pending` with its figure:

- clocks: 181 ps of clock pin slew at the typical corner on 4 of 10,492 pins (150 ps allowed), the `u_grp[5]` body field registers of one leaf whose registers lie far apart. The ECO's relief buffer at their centre still leaves long wires to each; a split of the leaf into two clusters is the next fix.

`make signoff` has not yet been run in one piece from a clean build folder. layout-5 was built by `make gds` through the same rules, resumed from the routed database, in a build folder of its own (`signoff run ... -D build=coyote_rdo_b` judges such a folder). The own scripts pass on layout-5: the scan shift simulation through every chain of the final database, the four-state reset simulation, the upset injection, the model self-test, and the cell-list and floorplan checks. The Murphi protocol models follow the crossbar RTL's choices and pass with `make model`.

The RTL is frozen at commit 78e8345 (the last change under `rtl/`), at `SKID_DEPTH` 1, with the outline of 3,078 x 1,026 um and 1.128 mm2 of placed cells on the final layout (layout-5). CI runs coverage from the freeze on, and the floorplan check judges utilization against 56%.

The locked planned size (`cells = 62000`) is twice the specification's 31,000 placed cells. This is listed in `signoff/pending` under a key of our own. The design places 45,706 cells because the RTL maps to 38,255 cells at `SKID_DEPTH` 1, against the plan's estimate of 27,700.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls: signoff's lock, design, bench and mutant checks, the own tests, the flow through global placement, the cell-list and floorplan checks, and signoff's early run |
| `make place`, `make route`, `make gds` | the flow up to that stage, from the last checkpoint whose inputs changed; after routing come three rounds of extraction and ECO (`extract`, `eco`, `extract2`, `eco2`, `extract3`, `eco3`), the last one of timing repair alone |
| `make views` | the hand-off views from the final database: GDS, LEF abstract, Liberty at three corners, netlist, SPEF, SDC and pin order |
| `make model` | the Murphi protocol models (needs the Debian package rumur; not in CI) |
| `make signoff` | rebuilds everything from a clean checkout to GDS and runs the whole sign-off and the own scripts (hours); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |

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
