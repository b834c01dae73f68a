# Mirandela-FMI

Mirandela-FMI (`fmi`) is the fabric memory initiator window of a CXL-attached memory-pooling NIC. It takes
CXL.mem reads and writes from the host link controller, translates each host address through a 16-window
range decoder to a fabric target and device address, and carries the lines over a 256-bit fabric channel
pair to the memory pool. Back-invalidates from the pool become host snoops, held behind any read of the
same line still on its way to the host. The block is built flat on ASAP7 at 900 MHz with seven SRAMs.

![run 019's final layout: macros, every cell coloured by unit, and the M8 and M9 grid](runs/019-final.png)

## Releases

| release | commit | release run | result |
|---|---|---|---|
| 1.0 | 24c5173 | one clean `make signoff` of 24c5173 (build folder empty, 6 threads, 7 h 13 min) | SIGNOFF PASS on `signoff/fmi.toml` (28 checks passed, record 18 of 18) and on `signoff/fmi_eco.toml` (29 passed); every own check passed and the 47 bad cases failed as they must |

Release 1.0's earlier figures came from run 015, whose database was assembled from copied stages of runs 013
and 014. The release run's figures differ from run 015's: setup at SS +22.0 ps against +33.0, hold at SS
+5.4 ps against +6.0, placed cells 66,816 against 66,826, ECO setup at SS +13.4 ps against +12.8, and the
flow's own view of the kit update's cost 47.2 ps against 38.1. Where the release run's figure was not
recorded, the table gives run 015's and says so.

## State of the work

Release 1.0 is signed off and is what chip integration takes. The work after it keeps the frozen RTL
(ee562c4), outline, pins and pin order, macro placement and grid, and changes how the block is implemented:
the clock tree's 180 gated branches balanced against the ungated registers at the tree stage, at the global
route and on the routed extraction, with the clock fixes' slew split balanced like a gate; hold repair on
each stage's own parasitics; decap kept in the final database; the flow's port budgets counted from
sign-off's reference register, so that the flow's final report and sign-off agree; the whole block routed
again inside the guides after each routed repair; a last setup repair by threshold flavour alone after
routing, in the frozen flow and in the ECO, which keeps every wire; stand-alone view SDCs; and a
`make signoff` whose sign-off runs and own checks run side by side.

Run 019 (`runs/019-release.rst`, picture `runs/019-final.png`) is the clean `make signoff -j 4` of commit
1cc019d from an empty build folder at 12 threads, uninterrupted, 4 h 00 min. It meets this work's targets
for the clock tree, hold buffers, placed cells, decap, flow against sign-off and the kit-update margin, but
not power (58.71 mW at TT against below 58.62), and its frozen database misses the slew limit: `clk_core` skew 61.4 ps at SS and 48.7 ps at FF, 2,562 hold buffers, 63,590 placed cells,
49,530 decap cells, the flow's final report equal to sign-off on every mode and corner, and a frozen setup of
+51.8 ps at SS against a kit-update cost of 50.3 ps. Sign-off gives SIGNOFF FAIL on `signoff/fmi.toml` on one
check, `electrical`: 17 scan-enable pins of one net over the 320 ps slew limit at SS (339.4 ps the worst),
which the shift repair's route of the whole block gave a slower route than in run 018 (202 ps there); the
other 28 checks pass, the record among them. Sign-off of its ECO database gives SIGNOFF PASS (30 checks), and every own check of `make signoff` passed (53 bad cases failed as they must). So release 1.1 is not named. Commit dd27bdf
adds a slew pass after the last route of the whole block, listed in `signoff/pending` with the slew row
until a release run shows it. In a side session on run 019's shift-repaired database the pass left 0 pins over the limits at SS, TT and FF (runs/019-release.rst).

`make signoff` runs at 12 threads (`THREADS`, the default) with `make -j 4`, which lets the two sign-off
runs, the ECO and the own checks run side by side on the build machine's 15 cores and 48 GB. A run's
figures depend on its thread count: release 1.0's release run was at 6 threads, and runs 016 to 019 at 12.
Side sessions beside a release run must stay small: a 20 GB routed-repair session beside two sign-off runs
and CI was stopped by the kernel for memory during this work.

## Targets and results

Slack through the SRAMs, power and the IR drop rest on the fakeram's typical-only view and are estimates.

| target | specification | release 1.0 (24c5173, release run) | run 019 (1cc019d, clean `make signoff`, 12 threads) |
|---|---|---|---|
| setup in `func`, SS | 0 ps with 5% OCV and 33 ps uncertainty | +22.0 ps (TT +171.1, FF +251.4) | +51.8 ps (TT +193.4, FF +262.0) |
| hold in `func`, SS, TT and FF | 0 ps with 8 ps uncertainty | +5.4 ps at SS, +6.0 at TT, +5.5 at FF | +9.0 ps at SS, +10.3 at TT, +4.5 at FF |
| hold in `shift` | 0 ps | passed (run 015: +6.0 ps at SS, +6.4 at TT, +5.1 at FF) | +9.0 ps at SS, +10.3 at TT, +4.5 at FF |
| flow against sign-off, worst path of each mode and corner | within 5 ps | not met: +41.5 ps in the flow's final report, +22.0 ps in sign-off at SS (the reference register 19.5 ps apart) | met: equal to 0.1 ps on setup and hold of both modes at SS, TT and FF |
| kit update: margin in the frozen design | worst setup at SS at least the update's cost | not met: +22.0 ps against a cost of 47.2 ps (flow's view, final +41.5 to ECO start -5.7 ps) | met: +51.8 ps against a cost of 50.3 ps (final +51.8 to ECO start +1.5 ps) |
| `clk_core` register skew (`make clock-summary`) | at most 80 ps at SS and 50 ps at FF, gated registers included | 153.7 ps at SS (399.4 / 452.6 / 553.1 ps), 90.5 ps at FF (run 015; ungated 59.5 ps) | met: 61.4 ps at SS (432.2 / 460.1 / 493.5 ps; ungated 61.4, gated 57.9), 48.7 ps at FF (259.5 / 277.7 / 308.2 ps); SRAM clock pins 378.2 ps mean at SS |
| `clk_reg` register skew | reported | 10.8 ps at SS, 8.4 ps at FF (run 015) | 9.3 ps at SS (mean 483.6 ps), 7.8 ps at FF (mean 290.1 ps) |
| port skew | port registers within 55.6 ps of the mean | passed (run 015: 0 of 2,077 over, worst +35.3 ps at SS) | passed: worst +33.4 ps at SS, 0 of 2,081 over |
| clock slew | 60 ps at TT | passed (run 015: worst 45.7 ps) | passed: worst 45.9 ps |
| hold buffers, by class | at most 3,000 | 6,236: about 1,644 on SRAM inputs, 1,200 on scan paths, 3,396 functional | met: 2,562: 431 on SRAM inputs, 169 on scan paths, 1,962 functional; 49 on paths within 50 ps of the worst setup at SS, why in `runs/019-release.rst` |
| decap in the final database | present, DRC 0 | none (`check_cells`: decaps 0) | 49,530 decap cells, 162.4 pF at TT (49,880 and 163.6 pF on the detailed route); DRC passed |
| placed cells | at most 63,600; the specification's plan within 10% | 66,816 | met: 63,590 (+0.1% from the plan of 63,500) |
| power at TT (sign-off) | below release 1.0's 58.62 mW | 58.62 mW (clock tree 5.8 mW, macros 37.0 mW) | not met: 58.71 mW (clock tree 5.93 mW, macros 37.04 mW); runs 017 and 018: 58.95 and 58.71 mW |
| slew and capacitance | Liberty's and the SDC's limits | passed (run 015: 0 pins over) | not met: 17 scan-enable pins over 320 ps of slew at SS (339.4 ps), 13 at TT, 16 at FF; capacitance passed |
| SLVT share | at most 35% of cells | run 015: 0.70% | 0.66% |
| static IR drop | within 2.5% per rail | passed (run 015: VDD 2.28%, VSS 2.06%, estimate) | passed: VDD 2.28%, VSS 2.06% (estimate) |
| DRC, LVS, equivalence, gate simulation | pass | passed | passed |
| sign-off record | main figures within 2% of `runs/signoff.csv` | passed (18 of 18) | passed (18 of 18, recorded from run 018) |
| bench, mutants, coverage | every run passes; 26 of 30 and 14 of 20 mutants; 90% of lines and branches | passed (run 015: 14 of 14 items, mutants 100% and 80%, 615 of 615 lines, 338 of 339 branches) | passed |
| kit update: banned cells, timing, frozen macros and grid | none; every target with the raised capacitance; identical | passed: ECO setup at SS +13.4 ps | passed: SIGNOFF PASS on `signoff/fmi_eco.toml` (30 checks): ECO setup at SS +8.3 ps (TT +176.8, FF +241.7), hold +9.9 / +10.5 / +3.9 ps, slew 0 pins over (worst 315.7 ps), port skew +36.0 ps, clock slew 42.6 ps, power 59.35 mW |
| `make signoff` from a clean checkout | within 5 hours | 7 h 13 min at 6 threads | 4 h 00 min at 12 threads, uninterrupted, but not a passing run (slew on the frozen database) |
| outline | height 1.25 x width, 52% starting utilization, fixed at RTL freeze | die 152.496 x 190.620 um (run 007, commit 3266aa0) | as release 1.0 |
| read tags | 40 to 64 | 40 (run 003, commit 955172f) | as release 1.0 |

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
| `make signoff -j 4` | everything above from a clean checkout, then `signoff run` on `signoff/fmi.toml` and `signoff/fmi_eco.toml` and the project's own checks side by side: cells and Vt mix, routed layout, four-state reset simulation, scan chains and shift simulation, stand-alone view SDCs, decap capacitance cases, banned cells, frozen grid, the ECO's swap case, and every bad case; each item's status is in `build/flow/signoff_status/` |
| `make ci-flow check-cases` | the flow through global placement with its checks, and the bad cases that the checks must reject |
| `make model` | the Murphi models (outside CI, a few minutes) |
| `bash .ci/run` | everything that CI runs |

`build/` may be a link to a cache folder. Every stage reruns when the content of its inputs changes.
