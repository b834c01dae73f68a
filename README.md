# Mirandela-FMI

Mirandela-FMI (`fmi`) is the fabric memory initiator window of a CXL-attached memory-pooling NIC. It takes
CXL.mem reads and writes from the host link controller, translates each host address through a 16-window
range decoder to a fabric target and device address, and carries the lines over a 256-bit fabric channel
pair to the memory pool. Back-invalidates from the pool become host snoops, held behind any read of the
same line still on its way to the host. The block is built flat on ASAP7 at 900 MHz with seven SRAMs.

![final layout: macros, units and the M8 and M9 grid](runs/010-summary.png)

## What is signed off

Nothing is signed off yet: the `signoff` command has not given SIGNOFF PASS on either configuration.

* The frozen design (`signoff/fmi.toml`) was built to GDS and the hand-off views in run 010, and the full
  `signoff run` on it ends SIGNOFF FAIL: 24 checks pass (among them DRC, LVS, equivalence, gate simulation, IR drop, routing, structure, bench, coverage and mutants), and the failed ones are three pending rows left from run 009 that nothing fails under any more (now removed), the record of run 009's figures, which moved on purpose, and the misses below. Setup and hold in functional mode now pass at every corner; what
  remains is listed in `signoff/pending` with its figure and cause: hold in shift mode (-48.9 ps, register
  port paths that the flow left untimed behind the clock gates, fixed in the flow at commit 838ca30 but not
  yet rebuilt), three slew misses on one tie net, port skew (31 port registers over 55.6 ps, worst +70.1 ps) and clock slew behind the window table's clock gates (263 pins over 60 ps at TT).
* The ECO database (`signoff/fmi_eco.toml`), the frozen database taken through the kit update by
  `make eco` (run 011): banned cells 0, macros and grid identical to the frozen database, and setup and hold in functional mode met at SS and FF on the raised capacitance (+1.0 ps setup at SS). A partial `signoff run` (timing, frozen, grid, IR, size) shows the same open classes as the frozen design, shift hold -66.1 ps at SS among them; the rest of the checks were not run on it.
* Release 1.0 is not made, because neither configuration passes.

The RTL is frozen from commit 3266aa0 on. One change was made after the freeze (commit ee562c4, the RESET
epoch set in both resets), for the failing four-state simulation, as the specification's RTL freeze table
gives.

## Targets and results

Figures of run 010 are from the database built at commit 680a39c (flow of a526b18, RTL of ee562c4) and the
sign-off command's own extraction (`build/signoff-010`). Slack through the SRAMs and the IR drop rest on the
fakeram's typical-only view and are estimates.

| target | specification | measured | commit and run |
|---|---|---|---|
| setup in `func`, SS | 0 ps with 5% OCV and 33 ps uncertainty | +33.3 ps (TT +179.8, FF +244.1) | 680a39c, run 010 sign-off |
| hold in `func`, SS and FF | 0 ps with 8 ps uncertainty | +6.8 ps at SS, +7.2 at TT, +3.4 at FF | 680a39c, run 010 sign-off |
| hold in `shift` | 0 ps | -48.9 ps at SS, -47.2 at TT, -45.9 at FF, 52 to 58 endpoints | 680a39c, run 010 sign-off |
| setup after placement | within 5% of the period (-55 ps) | -51.8 ps | 680a39c, run 010 |
| slew and capacitance | Liberty's and the SDC's limits | 3 pins over 320 ps on one tie net, worst 548 ps | 680a39c, run 010 sign-off |
| clock slew, port skew | 60 ps at TT; port registers within 55.6 ps of the mean | clock slew 155.1 ps at TT, 263 pins over; port skew 70.1 ps, 31 of 2,077 port registers over | 680a39c, run 010 sign-off |
| clock insertion and skew, `clk_core` registers | reported | SS mean 456.9 ps, skew 128.9 ps; FF mean 280.2 ps, skew 96.0 ps | 680a39c, run 010, `make clock-summary` |
| hold buffers | reported by class | 4,756: 747 on SRAM inputs, 1,247 on scan paths, 2,762 functional | 680a39c, run 010, `make clock-summary` |
| placed cells | about 50,000 estimated; corrected plan 65,000 within 10% | 65,318 (taps, fill and decap not counted) | 680a39c, run 010, `make check-cells` |
| SLVT share | at most 35% of cells | 0.49% (320 cells) | 680a39c, run 010 |
| read tags | 40 to 64 | 40 | 955172f, run 003 |
| outline | height 1.25 x width, 52% starting utilization, fixed at RTL freeze | die 152.496 x 190.620 um | 3266aa0, run 007 |
| static IR drop | within 2.5% per rail | VDD 2.28%, VSS 2.06% (estimate) | 680a39c, run 010 sign-off |
| DRC | no class beyond a stock block's | 0 judged violations (the V7.M7.EN.1 of run 009 are gone) | 680a39c, run 010 sign-off |
| LVS, equivalence, gate simulation | pass | pass (LVS 7 of 7, equivalence 6 of 6, gate simulation 20 of 20) | 680a39c, run 010 sign-off |
| structure | every constant output and unread input listed | 7 of 7 items pass | 680a39c, run 010 sign-off |
| four-state reset | no control output unknown after reset | pass on the final netlist (12 control outputs known from cycle 36) | 680a39c, run 010, `make four-state-final` |
| read rate, write rate | one line every 2 cycles | 2.000 and 2.000 cycles a line | 390fe2b, run 009 (bench run workload) |
| back-invalidate miss to host | at most 5 cycles | 4 cycles | 390fe2b, run 009 (bench run workload) |
| bench | every run passes | 14 of 14 runs | 680a39c, run 010 sign-off |
| mutants, coverage | 26 of 30 and 14 of 20; 90% of lines and branches | 100% and 80% of mutants; 615 of 615 lines, 338 of 339 branches | 680a39c, run 010 sign-off |
| kit update: banned cells, frozen grid | none; macros and grid identical | 0 banned instances; `check_frozen_grid.py` and sign-off's frozen check pass | ECO run 011 |
| kit update: timing | every target with the raised capacitance | func setup +1.0 ps at SS, hold +12.9 ps SS and +5.1 ps FF; shift hold -66.1 ps at SS; port skew and slew as frozen | ECO run 011 |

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
| `make route views` | clock tree, scan reorder, routing, fill, GDS, and the hand-off views (GDS, abstract LEF, Liberty for SS, TT and FF, netlist, SPEF, SDC by mode) in `build/flow/views/` |
| `make kit` | the kit update: modified Liberty, cell lists, extraction rules and layer RC under `build/flow/kit/` |
| `make eco` | the ECO on a copy of the frozen database with the kit update: swaps, repairs, incremental routing, its own database, GDS and views under `build/flow/eco/` |
| `make signoff` | everything above from a clean checkout, then `signoff run` on `signoff/fmi.toml` and `signoff/fmi_eco.toml`, and the project's own checks: cells and Vt mix, routed layout, four-state reset simulation, scan chains and shift simulation, banned cells, frozen grid, and every bad case |
| `make ci-flow check-cases` | the flow through global placement with its checks, and the bad cases that the checks must reject |
| `make model` | the Murphi models (outside CI, a few minutes) |
| `bash .ci/run` | everything that CI runs |

`build/` may be a link to a cache folder. Every stage reruns when the content of its inputs changes.
