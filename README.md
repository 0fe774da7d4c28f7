# Coyote-RDO

Coyote-RDO is the digital readout periphery of a hybrid photon-counting pixel chip, implemented on IHP SG13G2 with a reduced cell list at 117.5 MHz. It takes hits from the 128x128 matrix on 32 serial drain lines, decodes each frame, looks its count up in one of two decode tables (512x32 SRAM), buffers the hit as a 48-bit record in one of eight hit FIFOs (256x48 SRAM) and sends it in packets on eight 8-bit links through a round-robin crossbar. Control is an AXI4-Lite slave at half the core clock. Configuration, FIFO pointers, allocator and framer state, the time count and the reset synchronizers are triplicated with a voter per copy. The block is one flat level, `coyote_rdo`.

![Routed layout](doc/layout.png)

The routed layout of run layout-1 (3,078 x 1,026 um), written by `flow/final.tcl` and reduced to 64 colours for this page. The eight hit FIFOs stand in two stacks at the ends, the two decode tables hang below the receiver and group bands, and the crossbar and framers sit at the bottom centre over the link pins.

## Targets and results

Figures come from the runs named in the last column (see `runs/runs.rst`). Run layout-1 is built from the RTL of commit 5a6deab at `SKID_DEPTH` 1; the later change to the group order queue was proved equivalent in Yosys and does not change the netlist's function.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at the slow corner | 8.51 ns (117.5 MHz) with 250 ps uncertainty and 5% OCV | -0.567 ns on 1 of 21,746 endpoints (sign-off extraction); +0.431 ns after the tree with estimated wires | layout-1, cts-2 |
| Control clock | 17.02 ns, synchronous with the core clock | timed with the core paths above, no exception between them | layout-1 |
| Scan shift | 40 ns (25 MHz), both clocks | setup met; hold misses on the same FIFO 3 input path as in `func` (-0.303 ns slow) | layout-1 |
| Hold | 50 ps uncertainty, every corner | -0.303 ns slow, -0.161 ns typical, -0.076 ns fast, on at most 5 endpoints | layout-1 |
| Port budgets | drain 3.0 ns in, time bus 3.0 ns out, links 3.4 ns out, control 8.5 ns each way | SDC written through mean clock arrival; sign-off `sdc`, `constrained` and `exceptions` pass | layout-1, CI early run |
| Modes | functional and scan shift, full scan in eight chains, clock gating | 8 chains of 1,311 to 1,312 flops (all 10,492 registers); scan shift simulation passes on the final layout; 237 clock gates | layout-1 |
| Utilization | 56% | 56.1% after placement, 60.0% after tree, repair and routing | outline-3078, layout-1 |
| Static IR drop | 3% per rail | not measured: the power check could not read the netlist | layout-1 |
| Cells outside the approved list | zero | zero after synthesis, scan, placement, tree and on the final database (`scripts/check_cells.tcl`) | layout-1 |
| Throughput | 0.8 hits per cycle at the links | 0.8000 (`FIGURE link_hits_per_cycle`, every line busy) | bench `+test=workload` |
| Stop bit to FIFO write | at most 8 cycles without contention | 6 cycles by the pipeline; the bench bounds the time extension at the stop bit plus 7 cycles under table contention | bench `+test=order` |
| Grant to first link byte | at most 5 cycles | 2 cycles to an idle link by the framer's design; not measured at the ports | |
| Placed cells | about 31,000 | 45,706 at placement, 51,996 after tree and repair | outline-3078, layout-1 |
| DRC and LVS | no marker, no waiver | LVS passes (11 of 11 items, SRAMs as the kit's black boxes); DRC had not given its verdict, though its front-end, back-end and well decks and five of six extra-rule parts had ended with no marker | layout-1 |


## Status

The design is **not signed off**. No whole run of `signoff` has been made yet. The checks that have run:

- lock, design, bench (11 runs, 5.7 s), coverage (99.0% of lines, 98.4% of branches) and mutants (26 of 30 caught over all modules, 18 of 20 in control logic) pass.
- On layout-1, placement, antenna, grid, macros, routing, corners, sdc, constrained and exceptions pass. Slack, clocks, electrical and parasitics fail, and power and IR could not run. Each miss stands in `signoff/pending` with its figure.
- lvs passes on layout-1. drc was started on it and had not given its verdict when this was written (its logs show the front-end, back-end and well decks and five of six extra-rule parts ended with no marker). gatesim, size, equiv, rtl, structure and crossings have not been run on the final layout.
- Own scripts: the model self-test, the four-state reset simulation, the upset injection (30 upsets over every triplicated register class), the scan shift simulation, the cell-list check and the floorplan check pass.
- The Murphi models pass with `make model`, but they differ from the crossbar RTL in three choices (queue depth, when a pending time packet stops blocking grants, and a masked link's time packet), which *Crossbar protocol models* lists. They have not been run again with the RTL's choices.

The next work is a repair round after routing on extracted parasitics (slew, capacitance and the table address path), the `clk_ctrl` root delay tuned on extracted clock arrivals, and a whole sign-off run. The RTL is not frozen yet.

The locked planned size (`cells = 62000`) is twice the specification's 31,000 placed cells. This is listed in `signoff/pending` under a key of our own. The design places 45,706 cells because the RTL maps to 38,255 cells at `SKID_DEPTH` 1, against the plan's estimate of 27,700.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls: signoff's lock, design, bench and mutant checks, the own tests, the flow through global placement, the cell-list and floorplan checks, and signoff's early run |
| `make place`, `make route`, `make gds` | the flow up to that stage, from the last checkpoint whose inputs changed |
| `make model` | the Murphi protocol models (needs the Debian package rumur; not in CI) |
| `make signoff` | rebuilds everything from a clean checkout to GDS and runs the whole sign-off and the own scripts (hours) |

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
