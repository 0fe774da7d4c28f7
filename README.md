# Coyote-RDO

Coyote-RDO is the digital readout periphery of a hybrid photon-counting pixel chip, implemented on IHP SG13G2 with a reduced cell list at 117.5 MHz. It takes hits from the 128x128 matrix on 32 serial drain lines, decodes each frame, looks its count up in one of two decode tables (512x32 SRAM), buffers the hit as a 48-bit record in one of eight hit FIFOs (256x48 SRAM) and sends it in packets on eight 8-bit links through a round-robin crossbar. Control is an AXI4-Lite slave at half the core clock. Configuration, FIFO pointers, allocator and framer state, the time count and the reset synchronizers are triplicated with a voter per copy. The block is one flat level, `coyote_rdo`.

![Routed layout](doc/layout.png)

The routed layout of release 1.1 (3,078 x 1,026 um), the final layout of its release run clone-1, which is byte for byte that of the record run ports-3, written by `flow/final.tcl` and reduced to 64 colours for this page. The eight hit FIFOs stand in two stacks at the ends, the two decode tables hang below the receiver and group bands, and the crossbar and framers sit at the bottom centre over the link pins.

## Status

**Release 1.1 (commit aa5857f, SIGNOFF PASS) is the hand-off**; its note is `doc/release.rst` at that commit. Release 1.0 (commit e89cfbc) was the hand-off before it; its note is that file at that commit.

Release 1.2 is in progress and not made. It keeps release 1.1's RTL, bench, outline, pins, constraints and limits, and changes the flow and the sign-off configuration (*Runs towards release 1.2* in `runs/`):

- sign-off times the cells and both SRAM types with the installed kit's Liberty, the files that the flow and the views use; on release 1.1's layout that gives setup +0.157 ns and hold +0.058 ns, equal to the views' read-back (`runs/kit_library.rst`);
- spare-cell clusters for metal-only fixes are placed at global placement (prefix `spare_`, integration notes, Spare cells), and every script that finds registers by their pins passes over them;
- a single-drive driver on a near-critical path whose edge is slow takes the double drive in the ECO rounds (release 1.1's worst path on the kit's Liberty ran through six);
- the fanout trees lose their two-load buffers in the FIFO channels and are sized again after the clock tree moves the gates.

The first whole run on this flow, spare-3 (commit 653982c's flow; its sign-off on the scripts of this commit), is release 1.2's record run: `signoff run signoff/coyote_rdo.toml --record --only` every check but DRC on its build gave `SIGNOFF PARTIAL: 29 passed; not applicable: rebuilt, levels, faults, record; not run: drc`, LVS 11 of 11 and `frozen` 3 of 3 among them, and renewed `runs/signoff.csv`; `make own-checks` on its final database passed every script. Its DRC (main and extra rules, apart) and release 1.2's release run from a clean clone have not run yet, so release 1.2 is not made. spare-3 against release 1.1 on the same (the kit's) Liberty:

| Own target of release 1.2 | Release 1.1 (kit-1.1) | spare-3 | State |
|---|---|---|---|
| Setup at the slow corner, at or above release 1.1's | +0.157 ns | +0.389 ns | met |
| Hold at the fast corner, at or above release 1.1's | +0.058 ns | +0.073 ns | met |
| Final utilization at most 59.8%, placed in the 56% band | 59.3%, 56.1% | 59.7%, 56.5% (spares 0.45 points, growth after placement 3.20 points) | met |
| Power at the sign-off workload within 1% of release 1.1's | 58.03 mW | 57.98 mW (-0.08%) | met |
| Spares within about 150 um of every function cell, about 1% of the cell area | none | 52 + 8 clusters, 1,068 cells, 13,782 um2 (1.25% of the cell area, 0.45 points); the synthesized logic 169 to 176 um from the nearest spare of each type, the flow's buffers up to 230 um, the FIFO channels' cells up to 306 um from the types their clusters hold and 767 um from the others (`runs/spares.rst`) | over 150 um, a known weakness (*Runs towards release 1.2*) |
| Sign-off and read-back within 5 ps | 0 to 1 ps | `make views` on spare-3: setup +0.3888 ns (slow), +3.7233 ns (fast), hold +0.1876 ns (slow), +0.0747 ns (fast), at most 1.4 ps from sign-off; every view read back | met |
| Release 1.1's listed misses on this layout | functional hold buffers 553 (receivers 315) against 300; four `u_ctrl` fanout nets one buffer over | functional hold buffers 492 (receivers 254), from the growth report's chain-end table; the fanout nets not yet taken | both stay listed misses |
| No interface's time to the chip below release 1.0's, and the mean clock arrivals | see integration notes | mean `clk_core` arrival 2.867 / 1.788 / 1.191 ns (slow, typical, fast) against release 1.1's 2.848 / 1.776 / 1.179 ns on the same Liberty; the port table against release 1.0's not yet taken | open |

Release 1.1 takes back cells, area and power that the flow added for reasons other than the function, on release 1.0's RTL, bench, outline and pins and with the same limits (`runs/recovery.rst`, *Recovery runs towards release 1.1*). What changed is the flow and the shift constraints: clock gates hung on their registers' branch of the tree, with the wide gated leaves split; fanout trees planned at global placement; an ECO long-net rule against each driver's own limit; a port paths stage after the last ECO round; and scan enable timed in the shift mode.

Release 1.1's flow is that of commit cc22d3b; between that commit and the release commit only the README, `doc/` and `runs/` differ. Its release run, clone-1: `make signoff SIGNOFF_ARGS=--release` in a clean clone of cc22d3b beside the project checkout, with an empty build folder and `signoff/pending` empty, on 8 cores:

- every stage rebuilt (4 h 55 min at 8 threads), each byte for byte as the record run ports-3's (the GDS, SPEFs and SDC apart from their date fields), so the figures below are both runs';
- `SIGNOFF PASS coyote_rdo: 31 passed; not applicable: rebuilt, levels, faults`: lock compared (bench included), `frozen` 3 of 3 against release 1.0's outline and pins, LVS 11 of 11, DRC with the kit's main rules (a release of this size runs without the extra ones), `record` 18 of 18 against `runs/signoff.csv`, which ports-3's `signoff run --record` wrote;
- `own checks: all passed`, in the same target;
- `make views`: every view written and read back (PASS lef, sdc func, sdc shift, gds).

The kit's extra DRC rules ran apart on ports-3's GDS (`signoff run --only drc`: 0 markers, 862 rules; density not checked, as the command notes) and on clone-1's own GDS (`signoff run --only drc` with an `--out` of its own: passed, 0 markers with the kit's main and extra rules, 862 rules, 4,555 s).

Two own targets of the recovery are listed misses after three attempts each (table below; *Coyote-RDO release 1.1*, Misses and known weaknesses): the functional hold buffers, and the high-fanout nets, of which four `u_ctrl` nets stay one buffer over their least count. The third attempt at the fanout target (commits 2711362 and cb73147) met the count at placement, but its whole run, fanout-4, failed in the first ECO round, and commit 2472d11 took it back.

## Targets and results

Figures are sign-off's, with its own extraction, unless the row says otherwise (runs in `runs/runs.rst`). Release 1.0's are those of its release run, release-1, which rebuilt layout-10. Release 1.1's are those of its release run, clone-1, on commit cc22d3b, which equal the record run ports-3's. The SRAMs are timed by the kit's Liberty, whose fast view is at -55 C.

| Target | Specification | Release 1.0 (release-1) | Release 1.1 (release run clone-1; record run ports-3 the same) |
|---|---|---|---|
| Core clock, setup at the slow corner | 8.51 ns (117.5 MHz) with 250 ps uncertainty and 5% OCV | +0.634 ns | +0.296 ns, every endpoint met |
| Control clock | 17.02 ns, synchronous with the core clock | timed with the core paths, no exception between them | the same |
| Scan shift | 40 ns (25 MHz), both clocks | setup +2.864 ns (slow), hold +0.101 ns (fast); `scan_en` held at 1 | setup +6.492 ns (slow), hold +0.088 ns (fast); `scan_en` timed as an input |
| Hold | 50 ps uncertainty, every corner | worst +0.101 ns (fast; +0.178 typical, +0.278 slow) | worst +0.088 ns (fast, a `drain` input; +0.171 typical at the `time_gray` outputs, +0.190 on register paths; +0.290 slow) |
| Read-back of the views | the chip times the block with the kit's Liberty | setup WNS 0.455 ns (slow), hold WNS 0.083 ns (fast) | setup WNS 0.157 ns (slow), hold WNS 0.057 ns (fast); sign-off times with an earlier revision of the Liberty (integration notes, Read-back and sign-off figures) |
| Port budgets | drain 3.0 ns in, time bus 3.0 ns out, links 3.4 ns out, control 8.5 ns each way | SDC through mean clock arrival; sign-off `sdc`, `constrained`, `exceptions` and port skew pass; least spare 3.66 ns (links, slow) | the same checks pass; least spare 4.19 ns (links, slow); every interface leaves the chip at least release 1.0's time at every corner (integration notes, Model against the budgets) |
| Clock pin slew | 150 ps at the typical corner | worst 137.7 ps | worst 121.7 ps |
| Capacitance, slew, fanout | Liberty's limits, fanout 8 | no pin over at any corner in either mode | the same; no driver over 90% of its capacitance limit on the final layout (worst 78.8%, own check) |
| Modes | functional and scan shift, full scan in eight chains, clock gating | 8 chains of 1,321 to 1,322 flops; 237 clock gates | the same; scan shift simulation on the final database passes (own scripts) |
| Utilization | 56%, judged on the placed design | 56.1% placed; 60.4% final, +4.28 points after placement | 56.1% placed; 59.3% final, +3.19 points after placement |
| Power (sign-off workload, typical corner) | no limit; release 1.1 aims below 63.6 mW | 63.6 mW, clock network 20.1 mW (31.6%) | 57.6 mW, clock network 15.0 mW (26.1%) |
| Static IR drop | 3% per rail | 0.14% (1.73 mV) | 0.13% (1.51 mV) |
| Cells outside the approved list | zero | zero on every checkpoint | zero on the synthesized netlist and every checkpoint from scan to the final database, the port paths stage included (own scripts) |
| Throughput | 0.8 hits per cycle at the links | 0.8000 | 0.8000 (bench `+test=workload`, RTL unchanged) |
| Stop bit to FIFO write | at most 8 cycles without contention | 8 cycles | the same (`make probes`) |
| Grant to first link byte | at most 5 cycles | 2 cycles to an idle link | the same (`make probes`) |
| Placed cells | about 31,000 (an estimate; the locked ceiling is 62,000) | 38,801 after synthesis, 45,038 at placement, 52,490 final | 38,801 after synthesis, 44,589 at placement, 50,252 final; the specification's Planned size gives the reasons |
| DRC and LVS | no marker, no waiver | DRC 0 (main and extra rules), LVS 11 of 11 | DRC 0 (main and extra rules), LVS 11 of 11 |

Release 1.1's own targets (issue of the power and area recovery), measured against release-1. The figures are release 1.1's (clone-1's, which equal ports-3's):

| Target | Release 1.0 | Release 1.1 (clone-1, ports-3) | State |
|---|---|---|---|
| Functional hold buffers (growth report's chain-end table) at most 300 | 1,332 (receivers 1,026) | 553 (receivers 315) | **listed miss** after three attempts; limited by the first ECO round, whose routed hold reads about 0.1 ns worse than global routing's estimate and which repairs to twice the flow's margin (`runs/recovery.rst`) |
| Clock network power below 20.1 mW | 20.1 mW | 15.0 mW | met |
| No ECO buffer on a buffer under 90% of its own limit; ECO class at most 0.37 points; no pin over 90% after the final extraction | 281 needless `sg13g2_buf_4`; 0.499 points | none; 0.263 points; worst pin 78.8% | met |
| High-fanout nets within 15% of their least buffer count | `scan_en` 1,958 for 1,546, resets 1,734 for 1,510 | `scan_en` 1,563, `core_rst_n` 1,515 (least 1,497); four `u_ctrl` nets of 32 to 34 loads one buffer over (20% and 25%) | **listed miss** after three attempts: planned by place (recover-4), grouped within the FIFO channels first (hold-1, ports-3), and the weak tree driver sized up before it gets a buffer (fanout-4: every net within 15% at placement, but setup missed by 0.252 ns on `u_ctrl` after the first ECO round, whose global route then failed on congestion); limited by size-1 logic drivers of the four nets, which need the one buffer over the count to reach leaf buffers up to 300 um apart (`runs/recovery.rst`, Fanout trees, third attempt) |
| Worst path from `scan_en` timed in the shift mode | not timed | setup +25.157 ns, hold +0.221 ns, in `runs/worst_paths.rst` | met |
| Final-layout utilization at most 59.7%, placed in the 56% band | 60.4%, 56.1% | 59.3%, 56.1% | met |
| Power below 63.6 mW | 63.6 mW | 57.6 mW | met |
| No interface's time left to the chip below release 1.0's, at each corner | see integration notes | every interface at or above, at every corner | met |

Worst paths of each mode are in `runs/worst_paths.rst`, written by `make path-excerpts RUN=clone-1` from the release run's timing reports.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls: signoff's lock, design, bench and mutant checks, the own tests, the flow through global placement, the cell-list and floorplan checks, and signoff's early run |
| `make place`, `make route`, `make gds` | the flow up to that stage, from the last checkpoint whose inputs changed; after routing come four rounds of extraction and ECO (`extract`, `eco` to `extract4`, `eco4`), of which the last two leave the clock nets and SRAM pins alone, and the port paths stage (`extract5`, `ports`), which sizes the cells on each functional port's worst path |
| `make views` | the hand-off views from the final database: GDS, LEF abstract, Liberty at three corners, netlist, SPEF, SDC and pin order |
| `make model` | the Murphi protocol models (needs the Debian package rumur; not in CI) |
| `make signoff` | rebuilds everything from a clean checkout to GDS and runs the whole sign-off and the own scripts; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, `SIGNOFF_ARGS=--release` applies the release bars. On commit cc22d3b (run clone-1, 8 cores, beside another run) the stages took 4 h 55 min at 8 threads (global route 77 minutes, detailed route 49, the ECO rounds 48, 29, 12 and 10, the port paths stage 42) and the sign-off step 24 minutes with `--release` |
| `make frozen-start` | rebuilds release 1.0's floorplan database from commit e89cfbc in `build/release_1_0`, the start that sign-off's `[frozen]` section compares the outline and pins with; `make signoff` makes it first |
| `make spares` | the table of every spare cell on the final layout, with its band and the farthest function cell from each spare type, and a picture of the clusters, in `build/coyote_rdo/final/spares`; with `RUN=name` both go to `runs/` |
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
