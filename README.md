# Mirandela-FMI

Mirandela-FMI (`fmi`) is the fabric memory initiator window of a CXL-attached memory-pooling NIC. It takes
CXL.mem reads and writes from the host link controller, translates each host address through a 16-window
range decoder to a fabric target and device address, and carries the lines over a 256-bit fabric channel
pair to the memory pool. Back-invalidates from the pool become host snoops, held behind any read of the
same line still on its way to the host. The block is built flat on ASAP7 at 900 MHz with seven SRAMs.

![routed layout](runs/009-routed.png)

The design is **not signed off**. It has been routed to GDS and the full `signoff run` has been made on it
(run 009): it ends SIGNOFF OPEN, with 23 checks passed, among them equivalence, gate-level simulation, LVS,
IR drop, routing, crossings, coverage and mutants, while setup, hold, slew, clock, DRC and structure misses
remain. Each stands in `signoff/pending` with its figure and cause. The RTL is frozen from commit 3266aa0 on, with the outline given below; a later
RTL change needs a reason from a report, a review finding or a failing test.

## Targets and results

Figures of run 009 are from commit 390fe2b, built from an empty folder, with the sign-off command's own
extraction. Slack through the SRAMs and the IR drop rest on the fakeram's typical-only view and are
estimates.

| target | specification | measured | commit and run |
|---|---|---|---|
| setup at SS, 900 MHz | 0 ps with 5% OCV and 33 ps uncertainty | -32.2 ps, 14 endpoints (reverse decoder first stage) | 390fe2b, run 009 |
| setup after placement | within 5% of the period (-55 ps) | +4.7 ps | 390fe2b, run 009 |
| hold, functional mode | 0 ps with 8 ps uncertainty, SS and FF | -1.2 ps at FF, 4 endpoints | 390fe2b, run 009 |
| hold, shift mode | 0 ps | -52.0 ps at SS, up to 50 endpoints (register port synchronizers) | 390fe2b, run 009 |
| placed cells | about 50,000 (within 10%) | 67,937 after routing, 57,980 after placement (56,666 at synthesis) | 390fe2b, run 009 |
| SLVT share | at most 35% of cells | 0.15% (104 cells) | 390fe2b, run 009 |
| read tags | 40 to 64 | 40 | 955172f, run 003 |
| outline | height 1.25 x width, 52% starting utilization, fixed at RTL freeze | die 152.496 x 190.620 um (29,068.8 um2), 0.5215 at floorplan, aspect 1.25 | 3266aa0, run 007 |
| static IR drop | within 2.5% per rail | VDD 2.27%, VSS 2.05% (estimate) | 390fe2b, run 009 |
| DRC | no class beyond a stock block's | 8 V7.M7.EN.1 | 390fe2b, run 009 |
| LVS, equivalence, gate simulation | pass | pass | 390fe2b, run 009 |
| scan | twelve chains of near-equal length | 12 chains of 1,130, one lockup latch, shift simulation of the final netlist passes | 390fe2b, run 009 |
| M7 reservation, pins, macros | as in the specification | `check_floorplan.py` passes on the routed database | 390fe2b, run 009 |
| four-state reset | no control output unknown after reset | every control output known through reset; three readies unknown after the first RESET_ACK | 390fe2b, run 009 |
| read rate | one line every 2 cycles | 2.000 cycles a line | 390fe2b, run 009 (bench run workload) |
| write rate | one line every 2 cycles | 2.000 cycles a line | 390fe2b, run 009 (bench run workload) |
| back-invalidate miss to host | at most 5 cycles | 4 cycles | 390fe2b, run 009 (bench run workload) |
| mutants, coverage | 26 of 30 and 14 of 20; 90% of lines and branches | 30 of 30 and 16 of 20; 613 of 613 lines, 337 of 338 branches | 413a089, `signoff run --only ...,mutants,coverage` |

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
OpenSTA, Verilator, Icarus Verilog, KLayout, rumur, and the `signoff` command, which is the project's
sign-off. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7` at run time.

| command | what it does |
|---|---|
| `signoff run signoff/fmi.toml --only lock,design,bench,mutants,coverage` | the test command: the testbench on the RTL, its mutants and its coverage |
| `python3 -m pytest tests/model -q` | reference model tests |
| `make place` | synthesis, scan, floorplan, power grid, placement and scan chains into `build/flow/` |
| `make route views` | clock tree, scan reorder, routing, fill, GDS, and the hand-off views (GDS, abstract LEF, Liberty for SS, TT and FF, netlist, SPEF, SDC by mode) in `build/flow/views/` |
| `make signoff` | everything above from a clean checkout, then `signoff run signoff/fmi.toml` and the project's own checks: cells and Vt mix, routed layout, four-state reset simulation, scan chains and shift simulation, and every bad case |
| `make ci-flow check-cases` | the flow through global placement with its checks, and the bad cases that the checks must reject |
| `make model` | the Murphi models (outside CI, a few minutes) |
| `bash .ci/run` | everything that CI runs |

`build/` may be a link to a cache folder. Every stage reruns when the content of its inputs changes.
