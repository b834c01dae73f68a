# Mirandela-FMI

Mirandela-FMI (`fmi`) is the fabric memory initiator window of a CXL-attached memory-pooling NIC. It takes
CXL.mem reads and writes from the host link controller, translates each host address through a 16-window
range decoder to a fabric target and device address, and carries the lines over a 256-bit fabric channel
pair to the memory pool. Back-invalidates from the pool become host snoops, held behind any read of the
same line still on its way to the host. The block is built flat on ASAP7 at 900 MHz with seven SRAMs.

![run 017's final layout: macros, every cell coloured by unit, and the M8 and M9 grid](runs/017-final.png)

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
(ee562c4), outline, pins and pin order, and changes how the block is implemented: a clock tree balanced for
its 180 clock gates, fewer hold buffers, decap kept in the final database, the flow's port budgets counted
from sign-off's reference, stand-alone view SDCs and a `make signoff` whose checks run side by side.

Run 017 (`runs/017-routed-balance.rst`, picture `runs/017-final.png`) is the first full build of that work:
`make signoff -j 4` at 12 threads from an empty build folder at commit 99e26d6, which stopped in the final
report's recipe and was resumed at commit e2a1554 with no stage built again. It routes the whole block again
after each routed repair, which ended the router's stops on pins without access points (run 016), and
balances the clock gates once more on the routed extraction. On its final database the flow's report and
sign-off agree on every mode and corner, decap is kept (48,882 cells, 159.6 pF), port skew and clock slew
pass, and every own check passes. Sign-off gives SIGNOFF FAIL on both configurations on one check, the
record of the routed wire length (2.4% over run 015's record, 2% allowed), listed in `signoff/pending` until
it is recorded from the next release run's database; every other check passes on both. Clock skew, hold buffers, placed cells, power at TT and the kit-update margin
are not met; each is in the table below and in `signoff/pending` with its cause. Commits 0e6a754 and
fb2e4c3 balance the gates on the global route's parasitics before that stage's hold repair; run 018
(`runs/018-grt-balance.rst`, in progress) reached its final database with 2,530 hold buffers and 63,554
placed cells (run 017: 4,090 and 65,145), setup +40.1 ps at SS in the flow's final report and skew 99.9 ps
at SS; its sign-off had not ended when this was written. Release
1.1 will be named here by its commit once one uninterrupted clean `make signoff` of that commit gives
SIGNOFF PASS on both configurations.

`make signoff` runs at 12 threads (`THREADS`, the default) with `make -j 4`, which lets the two sign-off
runs, the ECO and the own checks run side by side on the build machine's 15 cores and 48 GB. A run's
figures depend on its thread count: release 1.0's release run was at 6 threads, and runs 016 and 017 at 12.

## Targets and results

Slack through the SRAMs, power and the IR drop rest on the fakeram's typical-only view and are estimates.

| target | specification | release 1.0 (24c5173, release run) | run 017 (99e26d6, resumed at e2a1554; 12 threads) |
|---|---|---|---|
| setup in `func`, SS | 0 ps with 5% OCV and 33 ps uncertainty | +22.0 ps (TT +171.1, FF +251.4) | +35.0 ps (TT +184.3, FF +253.2) |
| hold in `func`, SS, TT and FF | 0 ps with 8 ps uncertainty | +5.4 ps at SS, +6.0 at TT, +5.5 at FF | +9.0 ps at SS, +10.2 at TT, +4.1 at FF |
| hold in `shift` | 0 ps | passed (run 015: +6.0 ps at SS, +6.4 at TT, +5.1 at FF) | +9.0 ps at SS, +10.2 at TT, +4.1 at FF |
| flow against sign-off, worst path of each mode and corner | within 5 ps | not met: +41.5 ps in the flow's final report, +22.0 ps in sign-off at SS (the reference register 19.5 ps apart) | met: equal to 0.1 ps on setup and hold of both modes at SS, TT and FF |
| kit update: margin in the frozen design | worst setup at SS at least the update's cost | not met: +22.0 ps against a cost of 47.2 ps (flow's view, final +41.5 to ECO start -5.7 ps) | not met: +35.0 ps against a cost of 44.5 ps (final +35.0 to ECO start -9.5 ps) |
| `clk_core` register skew (`make clock-summary`) | at most 80 ps at SS and 50 ps at FF, gated registers included | 153.7 ps at SS (399.4 / 452.6 / 553.1 ps), 90.5 ps at FF (run 015; ungated 59.5 ps) | not met: 107.8 ps at SS (434.2 / 461.2 / 542.0 ps; ungated 59.7), 76.8 ps at FF; 65.1 ps at SS without the 7 registers on the clock fixes' split buffers |
| `clk_reg` register skew | reported | 10.8 ps at SS, 8.4 ps at FF (run 015) | 9.3 ps at SS, 7.8 ps at FF |
| port skew | port registers within 55.6 ps of the mean | passed (run 015: 0 of 2,077 over, worst +35.3 ps at SS) | passed: worst +32.7 ps at SS, 0 of 2,081 over |
| clock slew | 60 ps at TT | passed (run 015: worst 45.7 ps) | passed: worst 47.2 ps |
| hold buffers, by class | at most 3,000 | 6,236: about 1,644 on SRAM inputs, 1,200 on scan paths, 3,396 functional | not met: 4,090: 614 on SRAM inputs, 165 on scan paths, 3,311 functional |
| decap in the final database | present, DRC 0 | none (`check_cells`: decaps 0) | 48,882 decap cells, 159.6 pF at TT (49,303 and 160.9 pF before the routed repair); DRC passed |
| placed cells | at most 63,600; the specification's plan within 10% | 66,816 | not met: 65,145 (+0.2% from the plan of 65,000) |
| power at TT (sign-off) | below release 1.0's 58.62 mW | 58.62 mW (clock tree 5.8 mW, macros 37.0 mW) | not met: 58.95 mW (clock tree 6.02 mW, macros 37.04 mW) |
| slew and capacitance | Liberty's and the SDC's limits | passed (run 015: 0 pins over) | passed |
| SLVT share | at most 35% of cells | run 015: 0.70% | 0.73% |
| static IR drop | within 2.5% per rail | passed (run 015: VDD 2.28%, VSS 2.06%, estimate) | passed: VDD 2.28%, VSS 2.06% (estimate) |
| DRC, LVS, equivalence, gate simulation | pass | passed | passed |
| sign-off record | main figures within 2% of `runs/signoff.csv` | passed (18 of 18) | not met: wire length 621,600 um against 607,120 (17 of 18) |
| bench, mutants, coverage | every run passes; 26 of 30 and 14 of 20 mutants; 90% of lines and branches | passed (run 015: 14 of 14 items, mutants 100% and 80%, 615 of 615 lines, 338 of 339 branches) | passed |
| kit update: banned cells, timing, frozen macros and grid | none; every target with the raised capacitance; identical | passed: ECO setup at SS +13.4 ps | passed but for the record: ECO setup at SS +6.7 ps (TT +161.9, FF +233.4), hold +8.8 / +10.4 / +4.3 ps, port skew +34.4 ps, clock slew 44.4 ps; SIGNOFF FAIL on `signoff/fmi_eco.toml` on the record alone (wire length 621,640 um) |
| `make signoff` from a clean checkout | within 5 hours | 7 h 13 min at 6 threads | not measured uninterrupted: 2 h 08 min to the final report's stop, then 1 h 54 min resumed (4 h 02 min in all at 12 threads) |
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
