# Mirandela-FMI

Mirandela-FMI (`fmi`) is the fabric memory initiator window of a CXL-attached memory-pooling NIC. It takes
CXL.mem reads and writes from the host link controller, translates each host address through a 16-window
range decoder to a fabric target and device address, and carries the lines over a 256-bit fabric channel
pair to the memory pool. Back-invalidates from the pool become host snoops, held behind any read of the
same line still on its way to the host. The block is built flat on ASAP7 at 900 MHz with seven SRAMs.

![run 023's final layout (release 1.3): macros, every cell coloured by unit, and the M8 and M9 grid](runs/023-final.png)

## Releases

| release | commit | release run | result |
|---|---|---|---|
| 1.0 | 24c5173 | one clean `make signoff` of 24c5173 (build folder empty, 6 threads, 7 h 13 min) | SIGNOFF PASS on `signoff/fmi.toml` (28 checks passed, record 18 of 18) and on `signoff/fmi_eco.toml` (29 passed); every own check passed and the 47 bad cases failed as they must |
| 1.1 | 127d028 | run 021, one clean `make signoff` of 127d028 (build folder empty, 12 threads, 5 h 07 min, nothing else on the machine; `runs/021-release.rst`) | SIGNOFF PASS on `signoff/fmi.toml` (29 checks passed, record 18 of 18) and on `signoff/fmi_eco.toml` (30 passed); all 21 items of `make signoff` passed and the 53 bad cases failed as they must |
| 1.2 | d765f30 | run 022, `make signoff` of 99c6cc7 resumed after a stop in the global route from the first attempt's tree stage, checked out at d765f30 by its end (12 threads; `runs/022-release.rst`) | SIGNOFF PASS on `signoff/fmi.toml` (29 checks passed, record 18 of 18) and on `signoff/fmi_eco.toml` (30 passed); all 24 items of `make signoff` ended with status 0 (`check-cases` run again after its scan bad case's expected line was corrected) and the 62 bad cases failed as they must |
| 1.3 | 3357425 | run 023, `make signoff` of 4aa729f resumed after three stops in the global route from the first attempt's tree stage (03869d2), checked out at 3357425 before its sign-off stage (12 threads; `runs/023-release.rst`) | SIGNOFF PASS on `signoff/fmi.toml` (29 checks passed, record 18 of 18) and on `signoff/fmi_eco.toml` (30 passed); all 24 items of `make signoff` ended with status 0 and the 63 bad cases failed as they must |

Release 1.0's earlier figures came from run 015, whose database was assembled from copied stages of runs 013
and 014. The release run's figures differ from run 015's: setup at SS +22.0 ps against +33.0, hold at SS
+5.4 ps against +6.0, placed cells 66,816 against 66,826, ECO setup at SS +13.4 ps against +12.8, and the
flow's own view of the kit update's cost 47.2 ps against 38.1. Where the release run's figure was not
recorded, the table gives run 015's and says so.

## State of the work

Release 1.3 (commit 3357425) is signed off and is what chip integration takes; releases 1.0 (24c5173), 1.1
(127d028) and 1.2 (d765f30) stay as they were released. Release 1.3 keeps release 1.2's outline, pins and pin
order, macro placement, grid and flow, with two changes: in `fmi_packer` the one header slot that a
transmit beat with a READ or a WRITE alone leaves for BI_RSPs goes to host BI_RSPs and the block's own in
turn (RTL changes after freeze, in the specification's table), so that neither kind waits without bound while
the other keeps arriving, which release 1.2 did not hold for the block's own BI_RSPs; and the global route
stage runs in two sessions, balancing and then repair (`flow/global_route.tcl`). The tree has no ECO
script or metal-change patch of an earlier release, so none is kept for this one.

Run 023 (`runs/023-release.rst`, picture `runs/023-final.png`) is release 1.3's release run. It is not one
clean `make signoff`: started from an empty build folder at 03869d2, it stopped in the global route stage
(EST-0104 after a balancing pass whose only changes were climbs), and twice more there at fe7c3ac and
6e5162c; `make signoff -j 4` was started again in the same build folder at 4aa729f, which rebuilt from the
global route on, and the checkout was moved to 3357425 before the sign-off stage, with changes to no input
of a flow stage. It gave SIGNOFF PASS on `signoff/fmi.toml` (29 checks) and on `signoff/fmi_eco.toml` (30 checks), with every own check passing. It meets this work's
targets for setup and hold, flow against sign-off (equal to 0.1 ps on every mode and corner), decap and the
kit-update margin (+49.1 ps at SS against a cost of 43.2 ps), and misses hold buffers (3,483 against at most
3,000), `clk_core` skew at FF (66.9 ps against 50; 68.3 ps at SS meets 80), placed cells (65,122 against at
most 63,600) and power (58.96 mW at TT against below 58.62; estimate); release 1.2 met the hold-buffer and power targets.
The 5-hour `make signoff` was not measured, and full rate at round trips of twice the tag count is not met
by the block's design (a tag is held for at least the round trip plus one cycle). These stand in
`signoff/pending`.

`make signoff` runs at 12 threads (`THREADS`, the default) with `make -j 4`, which lets the two sign-off
runs, the ECO and the own checks run side by side on the build machine's 15 cores and 48 GB; the views of
the three corners run side by side at 4 threads each (`VIEW_THREADS`). A run's figures depend on its thread
count: release 1.0's release run was at 6 threads, and runs 016 to 023 at 12. Side sessions beside a release
run must stay small: a 20 GB routed-repair session beside two sign-off runs and CI was stopped by the kernel
for memory during this work.

## Targets and results

Slack through the SRAMs, power and the IR drop rest on the fakeram's typical-only view and are estimates.

| target | specification | release 1.2 (d765f30, run 022: `make signoff` resumed after the global route, 12 threads) | release 1.3 (3357425, run 023: `make signoff` resumed after the global route, 12 threads) |
|---|---|---|---|
| setup in `func`, SS | 0 ps with 5% OCV and 33 ps uncertainty | +50.3 ps (TT +206.0, FF +278.2) | +49.1 ps (TT +190.4, FF +251.0) |
| hold in `func`, SS, TT and FF | 0 ps with 8 ps uncertainty | +4.8 ps at SS, +9.9 at TT, +4.4 at FF | +4.1 ps at SS, +11.3 at TT, +4.2 at FF |
| hold in `shift` | 0 ps | +4.8 ps at SS, +9.9 at TT, +4.4 at FF | +4.1 ps at SS, +11.3 at TT, +4.2 at FF |
| flow against sign-off, worst path of each mode and corner | within 5 ps | met: equal to 0.1 ps on setup and hold of both modes at SS, TT and FF | met: equal to 0.1 ps on setup and hold of both modes at SS, TT and FF |
| kit update: margin in the frozen design | worst setup at SS at least the update's cost | met: +50.3 ps against a cost of 49.5 ps (final +50.3 to ECO start +0.8 ps) | met: +49.1 ps against a cost of 43.2 ps (final +49.1 to ECO start +5.9 ps) |
| `clk_core` register skew (`make clock-summary`) | at most 80 ps at SS and 50 ps at FF, gated registers included | not met at FF: 67.7 ps at SS (397.3 / 428.5 / 465.0 ps; ungated 64.7, gated 62.5), 58.1 ps at FF (239.2 / 262.7 / 297.2 ps; ungated 40.3); SRAM clock pins 364.8 ps mean at SS | not met at FF: 68.3 ps at SS (389.4 / 419.6 / 457.6 ps; ungated 68.3, gated 59.8), 66.9 ps at FF (237.3 / 259.0 / 304.2 ps; ungated 66.9, gated 52.4); SRAM clock pins 361.4 ps mean at SS |
| `clk_reg` register skew | reported | 7.2 ps at SS (mean 432.1 ps), 6.4 ps at FF (mean 259.0 ps) | 6.0 ps at SS (mean 432.8 ps), 4.4 ps at FF (mean 259.1 ps) |
| port skew | port registers within 55.6 ps of the mean | passed: worst +33.3 ps at SS, 0 of 2,090 over | passed: worst 26.9 ps at SS (38.2 at FF), 0 of 2,094 over |
| clock slew | 60 ps at TT | passed: worst 45.7 ps | passed: worst 50.0 ps |
| hold buffers, by class | at most 3,000 | met: 2,934: 592 on SRAM inputs, 219 on scan paths, 2,123 functional; 35 on paths within 50 ps of the worst setup at SS | not met: 3,483: 1,240 on SRAM inputs, 173 on scan paths, 2,070 functional; 13 on paths within 50 ps of the worst setup at SS; the tree fed `u_rdbuf_hi.u_ram` 26.6 ps after the register mean, with its inputs at -64.2 ps of hold |
| decap in the final database | present, DRC 0 | 49,312 decap cells, 161.1 pF at TT; DRC passed | 48,882 decap cells, 159.6 pF at TT; DRC passed |
| placed cells | at most 63,600; the specification's plan within 10% | not met: 63,969 (+0.7% from the plan of 63,500; the round-robin picks about 220 and the hold buffers 362 over run 021) | not met: 65,122 (+2.6% from the plan of 63,500; synthesis 473 more cells, the hold buffers 549 more than run 022) |
| power at TT (sign-off) | below release 1.0's 58.62 mW | met: 58.53 mW (clock tree 5.66 mW, macros 37.03 mW) | not met: 58.96 mW (clock tree 5.79 mW, macros 37.03 mW) |
| slew and capacitance | Liberty's and the SDC's limits | passed: 0 pins over (worst 287.9 ps at SS; the slew pass found none to repair) | passed: 0 pins over (worst 289.8 ps at SS; the slew pass found none to repair) |
| SLVT share | at most 35% of cells | 0.47% | 0.56% |
| static IR drop | within 2.5% per rail | passed: VDD 2.28%, VSS 2.06% (estimate) | passed: VDD 2.28%, VSS 2.07% (estimate) |
| DRC, LVS, equivalence, gate simulation | pass | passed | passed |
| sign-off record | main figures within 2% of `runs/signoff.csv` | passed (18 of 18, recorded from run 018) | passed (18 of 18, recorded from run 018) |
| bench, mutants, coverage | every run passes; 26 of 30 and 14 of 20 mutants; 90% of lines and branches | passed: 12 runs, mutants 30 of 30 and 16 of 20, 625 of 625 lines and 347 of 348 branches | passed: 12 runs, mutants 29 of 30 and 16 of 20, 630 of 630 lines and 350 of 351 branches |
| kit update: banned cells, timing, frozen macros and grid | none; every target with the raised capacitance; identical | passed: SIGNOFF PASS on `signoff/fmi_eco.toml` (30 checks): ECO setup at SS +7.4 ps (TT +188.3, FF +261.5), hold +9.1 / +10.0 / +2.3 ps, slew 0 pins over, port skew +38.6 ps at SS in `func` (0 of 2,090 over), clock slew 46.0 ps, power 59.16 mW, placed cells 64,010 | passed: SIGNOFF PASS on `signoff/fmi_eco.toml` (30 checks): ECO setup at SS +7.5 ps (TT +166.2, FF +230.9), hold +2.6 / +10.5 / +2.5 ps, slew 0 pins over, port skew 31.4 ps at SS in `func` (0 of 2,094 over), clock slew 46.7 ps, power 59.61 mW, placed cells 65,209 |
| `make signoff` from a clean checkout | within 5 hours | not measured: run 022 was resumed after a stop in the global route (release 1.1: 5 h 07 min); the frozen views and view SDCs took 10 min 47 s with the corners side by side; the ECO views 13 min 36 s against 31 minutes in run 021 | not measured: run 023 was resumed after three stops in the global route; its two parts, 54 min to the global route and 3 h 01 min from the restart there, add to 3 h 55 min (an estimate, not one run); views 5 min 50 s, ECO views 5 min 11 s |
| outline | height 1.25 x width, 52% starting utilization, fixed at RTL freeze | as release 1.0 | as release 1.0 |
| read tags | 40 to 64 | as release 1.0 | as release 1.0 |
| full rate against the fabric round trip | up to twice the tag count: 80 cycles for reads (40 read tags), 128 for writes (64 tags) | not met: the block holds 74 and 122 cycles; `make bench-rate-twice-tags` (ce5148f) loses 216 of 3,000 `host_req` cycles at 80 / 122, 131 at 74 / 128 and 216 at 80 / 128, none at 74 / 122; a tag is held for at least the round trip plus one cycle, so no block with *T* tags holds full rate at 2 *T* | not met: `make bench-rate-twice-tags` on 3357425 loses, as on ce5148f, 216 of 3,000 `host_req` cycles at 80 / 122, 131 at 74 / 128 and 216 at 80 / 128, none at 74 / 122 |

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
