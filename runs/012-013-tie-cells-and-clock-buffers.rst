Tie cells, clock buffers at their loads, and the shift repair stage
===================================================================

Runs 012 and 013 rebuilt the database from run 010's global placement (synthesis, scan, floorplan and global
placement unchanged, their stamps copied) with three fixes found in run 010's sign-off, and run 013 went on to
the final database, the hand-off views and the kit-update ECO. Both ran side by side, 012 on 8 threads and 013
on 6. Figures marked sign-off are the ``signoff`` command's on its own extraction; those through the SRAMs and
the IR drop rest on the fakeram's typical-only view and are estimates.

What changed
------------

* **Tie cells** (commits 5c945dc, 6a48ce5). Synthesis keeps one tie cell a polarity (``hilomap -singleton``).
  In run 010 one TIELOx1 at the south-east drove 17 output port buffers up to 114 um away, and sign-off read
  548 ps of slew on them. ``repair_design`` leaves tie nets alone, so the placement stage now runs
  ``repair_tie_fanout`` for both tie cells after the port buffers: 16 TIELOx1 and 3 TIEHIx1, one beside each
  load (``RSZ-0042`` in the placement log).
* **Clock buffers at their loads** (commits 5c945dc, 44a8734, e624885). The tree builder places its buffers on
  the points of an H-tree over each net's whole extent, and hangs each group of sinks on one of them. In run
  010's tree 187 leaf buffers behind the window table's clock gates sat more than 15 um from their sinks'
  centroid, up to 83 um (the cause of the 263 clock pins over 60 ps at TT), and one level-5 buffer of the
  register tree at the west edge stood 100 um north of its six leaves, with a repeater (``wire8490``) that
  the tree builder's net repair had put on the long net; its leaves held the latest port registers. The tree
  stage now removes the clock-net repeaters, then moves every clock buffer whose loads' centroid is more than
  15 um away to that centroid, lowest level first; the repair stage legalizes them. Judged on run 010's tree
  (placement parasitics, SS) before any run:

  ========================================== =============== =============== ===============
  run 010's tree                             as built        gated leaves    every buffer,
                                                             moved (012)     repeater removed (013)
  ========================================== =============== =============== ===============
  clock pins over 60 ps                      407             1               0
  latest port register after the mean        +75.4 ps        +74.5 ps        under +50 ps
  earliest port register                     -41.2 ps        -42.3 ps        -53.3 ps
  ========================================== =============== =============== ===============

* **Shift repair** (commit 838ca30, first full run here). The flow times shift mode with ``scan_en`` free, so
  that the clock gates pass the clock, and a stage after the routed repair repairs shift hold on the extracted
  parasitics. The flow's and the ECO's final shift reports now read the shift SDC with ``scan_en`` free too
  (commit 8061ed7).
* **Router retry** (commit 4e726fd). The routed repair unroutes the net of a pin without access point and
  routes again, but it read only one wording of ``DRT-1231``; run 012 stopped on the other one ("Pin X/P does
  not have access point").

Run 012
-------

Run 012 moved the gated leaf buffers only. Its tree stage reported port registers up to +68.6 ps from the
mean (209 more than 30 ps off) and global route +62.9 ps at SS, setup +25.4 ps and hold +12.0 ps. Its routed
repair stopped on ``DRT-1231`` at ``u_read_tags.host_tag_q[1][15]_reg/SE`` (the wording above); after the fix
the retry unrouted that net and routed again, but the router held 1,119 violations through all 64
iterations. The run was stopped there, since run 013 was ahead on port skew. That a retry can fail to
converge is a weakness of the retry loop, listed here; it did not arise in run 013.

Run 013
-------

.. code-block:: text

   cts: 1 clock repeaters removed
   cts: 279 clock buffers moved to their loads, farthest 119.0 um away
   cts: 13 delay buffers at the root of clk_reg, -2.0 ps from the mean of clk_core
   cts: port registers, 765 more than 30 ps from the mean, worst -52.8 ps      (placement parasitics)
   shift_hold: worst hold before repair -99.6 ps, after repair 12.0 ps
   5_1 global route: setup -5.7 ps, hold +9.9 ps, worst port register +47.4 ps at SS, +34.6 ps at FF
   5_3 before repair: setup -2.2 ps, hold -5.3 ps
   5_3 repair: 66 buffers in 64 nets (slew), 182 resized (155 VT), 13 hold buffers, 696 nets routed again, 0 violations
   5_4 before repair (shift, scan_en free): hold -1.5 ps; worst port register +63.6 ps at SS, +45.8 ps at FF
   5_4 repair: 36 hold buffers, 72 nets routed again

Port skew came in at global route (+47.4 ps) but not after detailed routing: on the routed extraction the
port registers all lie after the mean, the latest +63.6 ps at SS in the flow's view. This is the fourth
attempt on port skew (the three of run 010 are recorded in ``010-clock-tree-and-routed-repair.rst``); it
narrowed the spread but did not bring it inside 55.6 ps.

``make clock-summary`` on run 013's final database (flow's extraction), against run 010:

======================================= ====================== ======================
figure                                  run 010                run 013
======================================= ====================== ======================
clk_core registers, SS min/mean/max     400.4/456.9/529.3      399.7/454.0/553.3
clk_core register skew, SS              128.9 ps               153.6 ps
clk_core registers, FF min/mean/max     241.8/280.2/337.7      245.1/277.0/335.6
clk_core register skew, FF              96.0 ps                90.4 ps
SRAM clock pins, SS mean                387.0 ps               407.7 ps
clk_reg registers, SS mean and skew     436.8 ps, 8.1 ps       460.7 ps, 10.7 ps
clk_reg registers, FF mean and skew     261.8 ps, 6.3 ps       276.2 ps, 8.3 ps
hold buffers                            4,756                  6,248
on SRAM inputs                          747                    1,644
on scan paths                           1,247                  1,200
on functional paths                     2,762                  3,404
placed cells (``make check-cells``)     65,318                 66,827 (+2.8% on the plan)
======================================= ====================== ======================

The skew at SS grew from 128.9 to 153.6 ps, all of it behind the clock gates (the ungated registers spread
over 90.5 ps), and the hold buffers grew by 1,492, most on SRAM inputs. Moving the gated leaves to their sinks
shortened their leaf wires but lengthened the nets above them, and the gated branches were no longer balanced
against the free tree afterwards.

Sign-off of run 013
-------------------

``signoff run signoff/fmi.toml -D flow=build/flow13 --out build/signoff-013 --record -j 8``:

============================ ==================================== ====================================
figure                       run 010                              run 013
============================ ==================================== ====================================
setup, func, SS / TT / FF    +33.3 / +179.8 / +244.1 ps           -41.5 / +167.0 / +229.7 ps
hold, func, SS / TT / FF     +6.8 / +7.2 / +3.4 ps                +13.1 / +9.5 / +5.3 ps
hold, shift, SS / TT / FF    -48.9 / -47.2 / -45.9 ps             +13.1 / +9.5 / +5.1 ps
slew over the limit          3 pins, 548 ps (tie net)             1 pin, 322.1 ps (a clock gate's enable)
clock slew at TT             263 pins over 60 ps, worst 155.1     7 pins, worst 79.0 ps
port skew at SS              31 registers, worst +70.1 ps         46 registers, worst +63.6 ps
============================ ==================================== ====================================

Shift hold, the tie net and most of the clock slew are closed. Setup in ``func`` at SS fell to -41.5 ps on
26 endpoints, all from ``u_unpacker.rx_bi_line_q`` at the east edge to the reverse decoder's
``group_window`` registers in the north band: the capture registers now arrive about 96 ps before the launch
register at SS (387.4 against 483.3 ps), and the routed repair's result did not hold. Its own view, the
routing's extraction with estimates for the nets it changed, read +55.4 ps after repair, but the cells it
resized were legalized around locked neighbours (up to 15.7 um away) and their nets routed again, and
``5_3_repair.odb`` on its own extraction already reads -41.5 ps, before the shift stage. The ECO stage
shows the same loss (below): +12.2 ps in its view at global route, -49.3 ps on the extraction of its routed
database. Design review T6 named this class; the next step is a repair whose cells keep their wires short
after legalization, checked on the routed extraction before the stage ends. It was not run in this session.

The run ended SIGNOFF FAIL with 25 checks passed: lock, size, structure, placement, design, crossings,
equivalence, LVS, grid, parasitics, corners, coverage, power, bench, macros, routing, gate simulation, DRC,
IR, mutants, exceptions, constrained, SDC, RTL and goals. Failed: slack (the setup miss above, and the shift
hold row of the pending list, under which nothing fails any more) and record (its pending row, under which
nothing fails any more, since ``--record`` rewrote ``runs/signoff.csv``: cell area 9,654.3 um2, power
58.5 mW, wire 607 mm). Open: clocks (port skew, clock slew) and electrical (the enable pin at 322.1 ps). The
pending list was brought to this run afterwards; the run was not repeated with it.

``make four-state-final OUT=build/flow13`` passes on the final netlist: 12 control outputs 0 or 1 in
``clk_core`` cycles 36 to 708.

ECO of run 013
--------------

``make eco`` ran on run 013's final database as part of the same make command. Its reports, in the ECO's own
view (its extraction of the frozen wires on the raised capacitance):

.. code-block:: text

   swapped total 0, banned left 0
   before: func SS setup -98.9 ps, hold +9.0; func FF setup +233.6, hold +3.1
   func rounds: setup +6.9, +8.5, +6.4, +12.2 ps; hold +5.0 ps
   global route: func SS setup +12.2 ps, hold +9.1; shift SS hold +9.1, FF hold +5.0

The kit update cost 57.4 ps of setup at SS on this database (-41.5 to -98.9 ps).

After its incremental detailed route, the ECO's final report on its own extraction (SS and FF) reads:

.. code-block:: text

   slack func SS setup worst -49.3 tns -483.6, hold worst 9.1
   slack func FF setup worst 233.6, hold worst 5.0
   electrical func slew 2 capacitance 0
   corner SS: worst port register +68.3 ps; corner FF: +49.0 ps

So the ECO's repair did not hold through routing either: setup at SS ends 7.8 ps below the frozen
database's -41.5 ps, where its view before routing read +12.2 ps.

The project's own ECO checks on it, run by hand with the Makefile's command lines:
``check_banned_cells.py`` passes (no instance of the 123 banned masters among 444,568 instances) and
``check_frozen_grid.py`` passes (7 macros, 63,890 VDD and 64,117 VSS special shapes identical to the frozen
database).

``signoff run signoff/fmi_eco.toml -D flow=build/flow13 --out build/signoff-013-eco --record -j 12``, the
first full sign-off of an ECO database, ended SIGNOFF FAIL with 25 checks passed (among them frozen, grid, IR,
DRC, LVS, equivalence, gate simulation, bench, coverage, mutants and RTL); ``--record`` added its figures to
``runs/signoff.csv``.

============================ ====================================
figure (kit update in force) run 013's ECO database
============================ ====================================
setup, func, SS / TT / FF    -49.3 / +159.0 / +222.8 ps (25 endpoints at SS)
hold, func and shift         +9.1 / +7.1 / +5.3 ps
slew over the limit          2 pins, worst 359.4 ps (the clock gate's enable)
clock slew at TT             9 pins over 60 ps, worst 86.8 ps
port skew                    77 registers over at SS, worst +68.3 ps; 3 at TT, +56.1 ps
============================ ====================================

Failed besides setup: the design check and slack, on the pending rows of run 011 (``fmi_eco:design``, shift
hold), under which nothing fails any more; both rows are removed.
