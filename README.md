# Mirandela-FMI

Mirandela-FMI (`fmi`) is the fabric memory initiator window of a CXL-attached memory-pooling NIC. It takes
CXL.mem reads and writes from the host link controller, translates each host address through a 16-window
range decoder to a fabric target and device address, and carries the lines over a 256-bit fabric channel
pair to the memory pool. Back-invalidates from the pool become host snoops, held behind any read of the
same line still on its way to the host. The block is built flat on ASAP7 at 900 MHz with seven SRAMs.

![run 021's final layout (release 1.1): macros, every cell coloured by unit, and the M8 and M9 grid](runs/021-final.png)

## Releases

| release | commit | release run | result |
|---|---|---|---|
| 1.0 | 24c5173 | one clean `make signoff` of 24c5173 (build folder empty, 6 threads, 7 h 13 min) | SIGNOFF PASS on `signoff/fmi.toml` (28 checks passed, record 18 of 18) and on `signoff/fmi_eco.toml` (29 passed); every own check passed and the 47 bad cases failed as they must |
| 1.1 | 127d028 | run 021, one clean `make signoff` of 127d028 (build folder empty, 12 threads, 5 h 07 min, nothing else on the machine; `runs/021-release.rst`) | SIGNOFF PASS on `signoff/fmi.toml` (29 checks passed, record 18 of 18) and on `signoff/fmi_eco.toml` (30 passed); all 21 items of `make signoff` passed and the 53 bad cases failed as they must |

Release 1.0's earlier figures came from run 015, whose database was assembled from copied stages of runs 013
and 014. The release run's figures differ from run 015's: setup at SS +22.0 ps against +33.0, hold at SS
+5.4 ps against +6.0, placed cells 66,816 against 66,826, ECO setup at SS +13.4 ps against +12.8, and the
flow's own view of the kit update's cost 47.2 ps against 38.1. Where the release run's figure was not
recorded, the table gives run 015's and says so.

## State of the work

Release 1.1 (commit 127d028) is signed off and is what chip integration takes; release 1.0 (24c5173) stays
as it was released. Release 1.1 keeps release 1.0's frozen RTL (ee562c4), outline, pins and pin order, macro
placement and grid, and changes how the block is implemented: the clock tree's 180 gated branches balanced
against the ungated registers at the tree stage, at the global route and on the routed extraction, with the
clock fixes' slew split balanced like a gate; hold repair on each stage's own parasitics; decap kept in the
final database; the flow's port budgets counted from sign-off's reference register, so that the flow's final
report and sign-off agree; the whole block routed again inside the guides after each routed repair, then a
slew pass; a last setup repair by threshold flavour alone after routing, in the frozen flow and in the ECO,
which keeps every wire; stand-alone view SDCs; and a `make signoff` whose sign-off runs and own checks run
side by side.

Run 021 (`runs/021-release.rst`, picture `runs/021-final.png`) is release 1.1's release run: the clean
`make signoff -j 4` of commit 127d028 from an empty build folder at 12 threads, uninterrupted and alone on
the machine, 5 h 07 min, exit status 0, with SIGNOFF PASS on `signoff/fmi.toml` (29 checks) and on
`signoff/fmi_eco.toml` (30 checks) and every own check passing. Its flow is run 020's (f823edc), and every
stage report and sign-off figure came out identical to run 020's. It meets this work's targets for the
clock tree (`clk_core` skew 61.9 ps at SS and 49.1 ps at FF), hold buffers (2,572), decap (49,476 cells in
the final database), flow against sign-off (equal to 0.1 ps on every mode and corner) and the kit-update
margin (+50.1 ps at SS against a cost of 48.9 ps), but not power (58.71 mW at TT against below 58.62),
placed cells (63,639 against at most 63,600: run 020's slew pass added 49 cells to run 019's 63,590) or the
5-hour `make signoff` (5 h 07 min: the ECO's views and view SDCs, 31 minutes one after another, and then
the ECO's sign-off, 48 minutes, come after everything else). These three stand in `signoff/pending`.
`make hold-probe` reads about 860 of the 2,572 hold buffers as no longer needed by the final timing (run
020, an estimate; the flow removes none), the measured room for placed cells and power.

`make signoff` runs at 12 threads (`THREADS`, the default) with `make -j 4`, which lets the two sign-off
runs, the ECO and the own checks run side by side on the build machine's 15 cores and 48 GB. A run's
figures depend on its thread count: release 1.0's release run was at 6 threads, and runs 016 to 021 at 12.
Side sessions beside a release run must stay small: a 20 GB routed-repair session beside two sign-off runs
and CI was stopped by the kernel for memory during this work.

## Targets and results

Slack through the SRAMs, power and the IR drop rest on the fakeram's typical-only view and are estimates.

| target | specification | release 1.0 (24c5173, release run) | release 1.1 (127d028, run 021: clean `make signoff`, 12 threads) |
|---|---|---|---|
| setup in `func`, SS | 0 ps with 5% OCV and 33 ps uncertainty | +22.0 ps (TT +171.1, FF +251.4) | +50.1 ps (TT +182.1, FF +251.6) |
| hold in `func`, SS, TT and FF | 0 ps with 8 ps uncertainty | +5.4 ps at SS, +6.0 at TT, +5.5 at FF | +5.0 ps at SS, +6.9 at TT, +4.1 at FF |
| hold in `shift` | 0 ps | passed (run 015: +6.0 ps at SS, +6.4 at TT, +5.1 at FF) | +5.0 ps at SS, +6.9 at TT, +4.1 at FF |
| flow against sign-off, worst path of each mode and corner | within 5 ps | not met: +41.5 ps in the flow's final report, +22.0 ps in sign-off at SS (the reference register 19.5 ps apart) | met: equal to 0.1 ps on setup and hold of both modes at SS, TT and FF |
| kit update: margin in the frozen design | worst setup at SS at least the update's cost | not met: +22.0 ps against a cost of 47.2 ps (flow's view, final +41.5 to ECO start -5.7 ps) | met: +50.1 ps against a cost of 48.9 ps (final +50.1 to ECO start +1.2 ps) |
| `clk_core` register skew (`make clock-summary`) | at most 80 ps at SS and 50 ps at FF, gated registers included | 153.7 ps at SS (399.4 / 452.6 / 553.1 ps), 90.5 ps at FF (run 015; ungated 59.5 ps) | met: 61.9 ps at SS (430.7 / 459.7 / 492.6 ps; ungated 61.9, gated 59.8), 49.1 ps at FF (259.4 / 277.6 / 308.4 ps); SRAM clock pins 377.9 ps mean at SS |
| `clk_reg` register skew | reported | 10.8 ps at SS, 8.4 ps at FF (run 015) | 9.5 ps at SS (mean 484.0 ps), 7.9 ps at FF (mean 290.4 ps) |
| port skew | port registers within 55.6 ps of the mean | passed (run 015: 0 of 2,077 over, worst +35.3 ps at SS) | passed: worst +32.9 ps at SS, 0 of 2,081 over |
| clock slew | 60 ps at TT | passed (run 015: worst 45.7 ps) | passed: worst 45.7 ps |
| hold buffers, by class | at most 3,000 | 6,236: about 1,644 on SRAM inputs, 1,200 on scan paths, 3,396 functional | met: 2,572: 431 on SRAM inputs, 169 on scan paths, 1,972 functional; 49 on paths within 50 ps of the worst setup at SS, why in `runs/019-release.rst` and `runs/020-release.rst`; `make hold-probe` on run 020's identical database: 943 with more hold slack than their own delay and the 5 ps margin in every mode and corner (862 by the chain estimate) |
| decap in the final database | present, DRC 0 | none (`check_cells`: decaps 0) | 49,476 decap cells, 162.2 pF at TT (49,880 and 163.6 pF on the detailed route); DRC passed |
| placed cells | at most 63,600; the specification's plan within 10% | 66,816 | not met: 63,639 (+0.2% from the plan of 63,500; run 020's slew pass added 49); runs 018 and 019: 63,554 and 63,590 |
| power at TT (sign-off) | below release 1.0's 58.62 mW | 58.62 mW (clock tree 5.8 mW, macros 37.0 mW) | not met: 58.71 mW (clock tree 5.93 mW, macros 37.04 mW); runs 017 to 020: 58.95, 58.71, 58.71 and 58.71 mW |
| slew and capacitance | Liberty's and the SDC's limits | passed (run 015: 0 pins over) | passed: 0 pins over (worst 289.0 ps at SS; run 019: 17 pins over, 339.4 ps) |
| SLVT share | at most 35% of cells | run 015: 0.70% | 0.66% |
| static IR drop | within 2.5% per rail | passed (run 015: VDD 2.28%, VSS 2.06%, estimate) | passed: VDD 2.28%, VSS 2.06% (estimate) |
| DRC, LVS, equivalence, gate simulation | pass | passed | passed |
| sign-off record | main figures within 2% of `runs/signoff.csv` | passed (18 of 18) | passed (18 of 18, recorded from run 018) |
| bench, mutants, coverage | every run passes; 26 of 30 and 14 of 20 mutants; 90% of lines and branches | passed (run 015: 14 of 14 items, mutants 100% and 80%, 615 of 615 lines, 338 of 339 branches) | passed |
| kit update: banned cells, timing, frozen macros and grid | none; every target with the raised capacitance; identical | passed: ECO setup at SS +13.4 ps | passed: SIGNOFF PASS on `signoff/fmi_eco.toml` (30 checks): ECO setup at SS +6.5 ps (TT +164.1, FF +231.3), hold +7.4 / +9.9 / +3.2 ps, slew 0 pins over (worst 292.9 ps), port skew +36.1 ps, clock slew 43.0 ps, power 59.35 mW |
| `make signoff` from a clean checkout | within 5 hours | 7 h 13 min at 6 threads | not met: 5 h 07 min at 12 threads, alone on the machine, SIGNOFF PASS on both (run 020: 4 h 55 min with side sessions beside it, SIGNOFF FAIL on a stale pending row) |
| outline | height 1.25 x width, 52% starting utilization, fixed at RTL freeze | die 152.496 x 190.620 um (run 007, commit 3266aa0) | as release 1.0 |
| read tags | 40 to 64 | 40 (run 003, commit 955172f) | as release 1.0 |
| full rate against the fabric round trip | up to twice the tag count: 80 cycles for reads (40 read tags), 128 for writes (64 tags) | not run at twice the tag count | not met: the block holds 74 and 122 cycles; `make bench-rate-twice-tags` loses 216 of 3,000 `host_req` cycles at 80 / 122, 131 at 74 / 128 and 216 at 80 / 128, none at 74 / 122 (commit ce5148f); a tag is held for at least the round trip plus one cycle, so no block with *T* tags holds full rate at 2 *T* |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `macro_models/` and `cell_models/` hold simulation models of the SRAMs and the clock gate |
| `tb/` | self-checking testbench of the whole block |
| `model/` | Murphi models of the protocol and of the snoop pipeline, Python reference model |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis, scan, floorplan, power grid, placement, scan chains, clock tree, routing, GDS and view scripts, settings by stage |
| `scripts/` | the project's own checks and build helpers |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, protocol models, verification plan |
| `runs/` | run records and the table of runs |
| `tests/` | reference model tests and the bad inputs that each own check must reject |

## Build and test

The tools that the project needs are installed on the build machine: Yosys (with `read_slang`), OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout, and the `signoff` command, which is the project's sign-off.
`make model` also needs rumur (`apt-get install rumur`). The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7` at run time.

| command | what it does |
|---|---|
| `signoff run signoff/fmi.toml --only lock,design,bench,mutants,coverage` | the test command: the testbench on the RTL, its mutants and its coverage |
| `python3 -m pytest tests/model -q` | reference model tests |
| `make place` | synthesis, scan, floorplan, power grid, placement and scan chains into `build/flow/` |
| `make route views` | clock tree, scan reorder, routing, routed repairs, the threshold trim, fill, GDS, and the hand-off views (GDS, abstract LEF, Liberty for SS, TT and FF, netlist, SPEF, SDC by mode, and a stand-alone SDC for each mode and corner) in `build/flow/views/` |
| `make kit` | the kit update: modified Liberty, cell lists, extraction rules and layer RC under `build/flow/kit/` |
| `make eco` | the ECO on a copy of the frozen database with the kit update: swaps, repairs, incremental routing, the threshold trim, its own database, GDS and views under `build/flow/eco/` |
| `make signoff -j 4` | everything above from a clean checkout, then `signoff run` on `signoff/fmi.toml` and `signoff/fmi_eco.toml` and the project's own checks side by side: cells and Vt mix, routed layout, four-state reset simulation, scan chains and shift simulation, stand-alone view SDCs, decap capacitance cases, the abstract's open area on M1 to M7 (frozen and ECO views, and its cases), banned cells, frozen grid, the ECO's swap case, and every bad case; each item's status is in `build/flow/signoff_status/` |
| `make bench-rate-twice-tags` | the bench's full-rate run at round trips of twice the tag count, which the block does not meet (a listed miss, outside `make signoff`) |
| `make clock-summary`, `make summary-image SUMMARY_IMAGE=F.png`, `make decap-final` | clock arrival and skew by clock and hold buffers by class, the layout picture with cells by unit, and decap count and capacitance, each of the final database as it stands |
| `make hold-probe`, `make hold-probe-cases` | each hold buffer's hold slack against its own delay in both sign-off modes at SS, TT and FF, joined into the count of buffers that the final timing may no longer need (reads and reports only); and the bad reports that the join must refuse |
| `make ci-flow check-cases` | the flow through global placement with its checks, and the bad cases that the checks must reject |
| `make model` | the Murphi models (outside CI, a few minutes) |
| `bash .ci/run` | everything that CI runs |

`build/` may be a link to a cache folder. Every stage reruns when the content of its inputs changes.
