# Mirandela-FMI

Mirandela-FMI (`fmi`) is the fabric memory initiator window of a CXL-attached memory-pooling NIC. It takes
CXL.mem reads and writes from the host link controller, translates each host address through a 16-window
range decoder to a fabric target and device address, and carries the lines over a 256-bit fabric channel
pair to the memory pool. Back-invalidates from the pool become host snoops, held behind any read of the
same line still on its way to the host. The block is built flat on ASAP7 at 900 MHz with seven SRAMs.

![final layout: macros, units and the M8 and M9 grid](runs/015-summary.png)

## What is signed off

* The frozen design (`signoff/fmi.toml`) is signed off: `signoff run signoff/fmi.toml -D flow=build/flow15
  --release` gave SIGNOFF PASS on run 015 (database of commit 664df42; `build/release-015`), 29 checks passed,
  none open, none pending; not applicable: frozen (the configuration freezes nothing), antenna (the kit has no
  antenna rules), rebuilt, levels and faults (none listed). Run 015's routed repair added the clock fixes of
  commit 4c74f15 (a buffer for far register clock pins of long leaf wires, SLVT clock buffers over the latest
  port registers), which closed the two misses that run 014 left on the clock tree: port skew (46 port
  registers over 55.6 ps at SS, worst +64.2 ps, to 0, worst +35.3 ps) and clock slew at TT (7 pins over
  60 ps, worst 78.7 ps, to 0, worst 45.7 ps). The recorded run (`build/signoff-015`, `--record`) passed the
  same checks and failed only on those two pending rows, which were then removed.
* The ECO database (`signoff/fmi_eco.toml`), run 015's frozen database taken through the kit update by
  `make eco`: SIGNOFF PASS on run 015's ECO (commit 1d9f0da; `build/signoff-015-eco`, `--record`), 29 checks
  passed, none open; not applicable: antenna, rebuilt, levels, faults and record (written by that run). No
  banned cell to swap; the ECO's clock fixes added 6 BUFx4 clock buffers and its repair 12 hold buffers and
  22 resized cells; 3 frozen cells moved, up to 0.16 um; macros and grid identical (`check_frozen_grid.py`
  PASS), 0 banned instances (`check_banned_cells.py` PASS). Its release run (`signoff run signoff/fmi_eco.toml -D flow=build/flow15
  --release`, `build/release-015-eco`) gave SIGNOFF PASS, 30 checks passed, record 18 of 18.
* Release 1.0 is the commit that adds this line, the child of commit 670b9a2, tagged `v1.0`: the frozen
  database of commit 664df42 and the ECO database of commit 1d9f0da, both built as run 015, each with
  SIGNOFF PASS from `signoff run --release` (`build/release-015`, `build/release-015-eco`). Not signed off
  by a sign-off check and stated in the table: the frozen design's setup margin for the kit update (38.1 ps
  cost against +33.0 ps); and the two databases were built from copied stages of earlier runs (synthesis
  to detailed route), which the content stamps accepted as current, not by `make signoff` from a clean
  checkout.

The RTL is frozen from commit 3266aa0 on. One change was made after the freeze (commit ee562c4, the RESET
epoch set in both resets), for the failing four-state simulation, as the specification's RTL freeze table
gives.

## Targets and results

Figures of run 015 are from the database built at commit 664df42 (routed repair with the clock fixes of
4c74f15 on run 014's detailed route, which is run 013's, flow of e624885 before it, RTL of ee562c4) and the
sign-off command's own extraction (`build/signoff-015`, `signoff run signoff/fmi.toml -D flow=build/flow15
--record`; the release run `build/release-015` passed on the same database). Slack through the SRAMs and the
IR drop rest on the fakeram's typical-only view and are estimates.

| target | specification | measured | commit and run |
|---|---|---|---|
| setup in `func`, SS | 0 ps with 5% OCV and 33 ps uncertainty | +33.0 ps (TT +172.5, FF +235.8); run 014 +31.2, run 013 -41.5 | 664df42, run 015 sign-off |
| hold in `func`, SS and FF | 0 ps with 8 ps uncertainty | +6.0 ps at SS, +6.4 at TT, +5.6 at FF | 664df42, run 015 sign-off |
| hold in `shift` | 0 ps | +6.0 ps at SS, +6.4 at TT, +5.1 at FF | 664df42, run 015 sign-off |
| setup after placement | within 5% of the period (-55 ps) | -51.8 ps | 4e726fd, run 013 |
| slew and capacitance | Liberty's and the SDC's limits | 0 pins over (worst slew 278.4 ps against 320, worst capacitance 15.4 fF against 23.0) | 664df42, run 015 sign-off |
| clock slew | 60 ps at TT | 0 pins over, worst 45.7 ps (run 014: 7 pins, 78.7 ps; run 010: 263 pins, 155.1 ps) | 664df42, run 015 sign-off |
| port skew | port registers within 55.6 ps of the mean | 0 of 2,077 over: worst +35.3 ps at SS and TT, +36.8 at FF (run 014: 46 over at SS, +64.2) | 664df42, run 015 sign-off |
| clock insertion and skew, `clk_core` registers | reported | SS 399.4 / 452.6 / 553.1 ps, skew 153.7 ps (ungated 59.5); FF 245.0 / 276.5 / 335.5 ps, skew 90.5 ps | 664df42, run 015, `make clock-summary` |
| clock insertion and skew, `clk_reg` registers | reported | SS 455.5 / 460.8 / 466.3 ps, skew 10.8 ps; FF 271.9 / 276.3 / 280.3 ps, skew 8.4 ps | 664df42, run 015, `make clock-summary` |
| hold buffers | reported by class | 6,240: 1,644 on SRAM inputs, 1,200 on scan paths, 3,396 functional | 664df42, run 015, `make clock-summary` |
| placed cells | about 50,000 estimated; corrected plan 65,000 within 10% | 66,826 (+2.8%; taps, fill and decap not counted) | 664df42, run 015, `make check-cells` |
| SLVT share | at most 35% of cells | 0.70% (471 cells) | 664df42, run 015, `make check-cells` |
| read tags | 40 to 64 | 40 | 955172f, run 003 |
| outline | height 1.25 x width, 52% starting utilization, fixed at RTL freeze | die 152.496 x 190.620 um | 3266aa0, run 007 |
| static IR drop | within 2.5% per rail | VDD 2.28%, VSS 2.06% (estimate) | 664df42, run 015 sign-off |
| DRC | no class beyond a stock block's | 0 judged violations (258 rules) | 664df42, run 015 sign-off |
| LVS, equivalence, gate simulation | pass | pass (LVS 7 of 7, equivalence 6 of 6, gate simulation 20 of 20) | 664df42, run 015 sign-off |
| structure | every constant output and unread input listed | 7 of 7 items pass | 664df42, run 015 sign-off |
| four-state reset | no control output unknown after reset | pass on the final netlist (12 control outputs known from cycle 36 to 708) | 664df42, run 015, `make four-state-final` |
| read rate, write rate | one line every 2 cycles | 2.000 and 2.000 cycles a line | 664df42, run 015 sign-off (bench) |
| back-invalidate miss to host | at most 5 cycles | 4 cycles | 664df42, run 015 sign-off (bench) |
| bench | every run passes | 14 of 14 items, all 10 runs passing | 664df42, run 015 sign-off |
| mutants, coverage | 26 of 30 and 14 of 20; 90% of lines and branches | 100% (30 of 30) and 80% (16 of 20) of mutants; 615 of 615 lines, 338 of 339 branches | 664df42, run 015 sign-off |
| kit update: banned cells | none | 0 banned instances (`check_banned_cells.py` PASS on 444,574 instances), 0 swapped | 1d9f0da, ECO of run 015 |
| kit update: timing | every target with the raised capacitance | setup func +12.8 ps SS, +166.4 TT, +229.1 FF; hold func and shift +7.2 SS, +6.8 TT, +5.0 FF; slew and capacitance 0 pins over; port skew 0 of 2,077 over (worst +37.5 ps SS, +38.0 TT, +39.5 FF); clock slew 0 pins over (worst 43.0 ps); IR VDD 2.28%, VSS 2.06% (estimate); DRC, LVS, equivalence, gate simulation, frozen table (logic, pins, pin order, outline) pass | 1d9f0da, ECO of run 015, sign-off `build/signoff-015-eco` |
| kit update: frozen macros and grid | identical | `check_frozen_grid.py` PASS: 7 macros, 63,890 VDD and 64,117 VSS special shapes identical | 1d9f0da, ECO of run 015 |
| kit update: margin in the frozen design | the update's cost, so that the ECO needs no new structure | not met: cost 38.1 ps of setup at SS on run 015 (flow's view, +33.0 to -5.1 ps), above the frozen design's +33.0 ps; run 014: 42.9 ps | 664df42, ECO of run 015, `eco/2_1_func.txt` |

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
