# Mirandela-FMI

Mirandela-FMI (`fmi`) is the fabric memory initiator window of a CXL-attached memory-pooling NIC. It takes
CXL.mem reads and writes from the host link controller, translates each host address through a 16-window
range decoder to a fabric target and device address, and carries the lines over a 256-bit fabric channel
pair to the memory pool. Back-invalidates from the pool become host snoops, held behind any read of the
same line still on its way to the host. The block is built flat on ASAP7 at 900 MHz with seven SRAMs.

![placed layout](runs/007-placement-frozen.png)

The design is **not signed off**. The open items are listed in `signoff/pending`. The RTL is frozen from
commit 3266aa0 on, with the outline given below; a later RTL change needs a reason from a report, a review
finding or a failing test.

## Targets and results

| target | specification | measured | commit and run |
|---|---|---|---|
| core clock | 900 MHz (1.111 ns) at SS, 5% OCV, 33 ps setup uncertainty | -57.8 ps worst setup slack after placement of the frozen RTL (target -55 ps at placement, 0 at sign-off) | 3266aa0, run 007 |
| placed cells | about 50,000 (within 10%) | 57,962 (56,673 at synthesis) | 3266aa0, run 007 |
| read tags | 40 to 64 | 40 | 955172f, run 003 |
| outline | height 1.25 x width, 52% starting utilization | frozen: die 152.496 x 190.620 um (29,068.8 um2), 0.5215 at floorplan, aspect 1.25 | 3266aa0, run 007 |
| read rate | one line every 2 cycles | 2.000 cycles a line | 9531d76, bench run workload |
| write rate | one line every 2 cycles | 2.000 cycles a line | 9531d76, bench run workload |
| back-invalidate miss to host | at most 5 cycles | 4 cycles | 9531d76, bench run workload |
| hold at FF, routing, DRC, LVS, IR drop, scan | as in the specification | not run yet | |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `macro_models/` and `cell_models/` hold simulation models of the SRAMs and the clock gate |
| `tb/` | self-checking testbench of the whole block |
| `model/` | Murphi models of the protocol and of the snoop pipeline, Python reference model |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis, scan, floorplan, power grid and placement scripts, settings by stage |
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
| `make place` | synthesis, scan, floorplan, power grid and placement into `build/flow/` |
| `make ci-flow check-cases` | the flow through global placement with its checks, and the bad cases that the checks must reject |
| `make model` | the Murphi models (outside CI, a few minutes) |
| `bash .ci/run` | everything that CI runs |

`build/` may be a link to a cache folder. Every stage reruns when the content of its inputs changes.
