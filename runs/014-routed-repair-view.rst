The routed repair's view of the nets it changes
===============================================

Run 014 rebuilt the database from run 013's detailed route (``5_2_route.odb`` and its stamps copied; synthesis
to detailed route unchanged) with the routed repair stage of commits 0d5549a and 1e12f6e, on 8 threads, and
took the result through the kit-update ECO of commit 1e14497 on 6 threads. Figures marked sign-off are the
``signoff`` command's on its own extraction; those through the SRAMs and the IR drop rest on the fakeram's
typical-only view and are estimates.

Cause of run 013's setup miss
-----------------------------

Run 013's record put its -41.5 ps at SS on the legalization of resized cells. An STA session on run 013's
``5_2_route.odb`` and ``5_3_repair.odb``, each with its own extraction, read the path
``u_unpacker.rx_bi_line_q[29]`` to ``u_snoop.u_reverse_decoder.group_window[2][6]`` at +17.7 ps before the
repair and -41.5 ps after it, with the clock arrivals unchanged (483.2 and 387.4 ps). The difference is on
one net: ``place5929/Y`` (BUFx5 at x 84.8, y 118.5 um) drives a net down to y 24 um. Before the repair it had
three loads, and the XOR at its far end saw 35.1 ps of wire delay and 115.7 ps of slew; the repair hung a
clone (``clone15174``, BUFx4 at y 13.2 um) on it as a fourth load, upsized another load to BUFx12f and
swapped the XOR's input pin, and after routing the XOR saw 84.7 ps of wire delay and 256.4 ps of slew.
The repair had timed this without the wire: its session read the extraction once, and a pin that a repair
adds or swaps is no node of its net's extraction, so it was timed at the driver (design review T6). The
stage read +55.4 ps after the repair.

What changed
------------

* **Routed repair** (commits 0d5549a, 1e12f6e). After each repair the stage reads the extraction again; a
  net keeps it while its pins are those that the extraction saw (a resized or moved cell keeps the net's
  pins), and a net whose pins changed takes an estimate from placement. Setup and hold are repaired in up to
  three rounds, each judged on that view, and no gate is cloned. The stage then extracts its routed output
  in a session of its own and reports functional timing on it (``5_3_repair_func.txt``); the shift stage
  reads that extraction.
* **ECO repair** (commits 8adb572, 728ca5e, 1e14497). The same view: nets with only resized or moved cells
  keep the extraction (run 013's ECO had estimated every net on a resized cell), and the nets whose pins a
  stage changed are passed on to the next stage as estimated. Every net is estimated once before the
  extraction is read, because in a session on run 013's ECO database a single net's estimate came out with
  0.00 fF of wire until the whole design had been estimated once (22.7 fF after). Setup is repaired by
  sizing and flavour, without pin swaps or clones. A trial with buffering allowed, on run 013's final
  database, inserted 2 buffers, gained nothing, and stopped the incremental global route on congestion
  (``GRT-0116``); it is not in the flow.

A trial of the ECO view change alone on run 013's final database (before the estimate fix and the pin-swap
ban) gave the same rounds as run 013's ECO (+12.2 ps at its global route) and -49.0 ps after routing. An STA
session that rebuilt that view on the trial's repaired database (its extraction read again, the nets with
changed pins estimated one by one) read the 106 um net above with 0.00 fF of wire and the swapped XOR pin at
the driver's slew, where the trial's routed extraction read 100.0 ps of wire delay and 302.7 ps of slew
there. Whether the ECO's own session, where repairs had run before the estimates, saw the same was not
checked.

Run 014
-------

The routed repair's rounds (``5_3_repair_rounds.txt``):

.. code-block:: text

   before repair: setup worst -2.2 ps, hold worst -5.3 ps
   slew repair: 64 buffers in 64 nets, 10 resized (70 slew violations against 20% margin)
   round 1: 4 buffers, 139 resized (122 VT), 22 pin swaps, 13 hold buffers; setup worst 38.3 ps, hold worst 5.1 ps
   round 2: 31 resized (24 VT), 10 pin swaps;                                 setup worst 44.5 ps, hold worst 5.1 ps
   round 3: 7 resized (5 VT), 2 pin swaps;                                    setup worst 54.4 ps, hold worst 5.1 ps
   after legalization: setup worst 54.4 ps, hold worst 5.1 ps; 667 nets routed again, 0 violations
   after routing, on its own extraction (5_3_repair_func.txt): setup worst 43.3 ps, hold worst 5.3 ps
   shift stage: hold -1.7 ps before, 37 hold buffers, 74 nets routed again, +5.3 ps after
   final (6_final_func.txt): setup +43.4 ps, hold +5.3 ps; shift hold +5.3 ps

The stage now loses 11.1 ps between its view and its routed extraction, where run 013's lost 96.9 ps.
Port skew is unchanged in the flow's view: the latest port register +64.2 ps at SS, +46.1 ps at FF.

``make clock-summary`` on run 014's final database (flow's extraction): ``clk_core`` registers SS
399.3/453.9/553.3 ps, skew 154.0 ps (ungated 91.0); FF 244.9/276.9/335.6 ps, skew 90.6 ps; SRAM clock pins SS
mean 407.7 ps. ``clk_reg`` SS mean 460.8 ps, skew 10.8 ps; FF mean 276.3 ps, skew 8.4 ps. Hold buffers 6,249:
1,644 on SRAM inputs, 1,200 on scan paths, 3,405 functional. ``make check-cells``: 66,829 placed cells
(+2.8% on the 65,000 plan, PASS), SLVT 439 (0.66%).

A weakness found after run 014's routed repair had run, and left in its flow: ``flow/route_repair.tcl``
estimates the nets whose pins changed with ``est::estimate_parasitic_net`` without estimating the whole
design first, so by the ECO session above those estimates carry no wire, and its pin swaps (34 in the three
rounds) put pins on nets that are then timed at the driver. Its 11.1 ps between view and routed extraction
include this. The ECO stage has both fixes; the frozen stage was not run again with them.

Sign-off of run 014
-------------------

``signoff run signoff/fmi.toml -D flow=build/flow14 --out build/signoff-014 --record -j 8``:

============================ ==================================== ====================================
figure                       run 013                              run 014
============================ ==================================== ====================================
setup, func, SS / TT / FF    -41.5 / +167.0 / +229.7 ps           +31.2 / +171.4 / +235.2 ps
hold, func, SS / TT / FF     +13.1 / +9.5 / +5.3 ps               +13.1 / +9.9 / +5.3 ps
hold, shift, SS / TT / FF    +13.1 / +9.5 / +5.1 ps               +13.1 / +9.9 / +5.3 ps
slew over the limit          1 pin, 322.1 ps (a clock gate's      0 pins (worst 268.3 ps, a clock
                             enable)                              gate's enable)
clock slew at TT             7 pins over 60 ps, worst 79.0        7 pins over 60 ps, worst 78.7
port skew at SS              46 registers, worst +63.6 ps         46 registers, worst +64.2 ps
IR drop VDD / VSS            2.28% / 2.06% (estimate)             2.28% / 2.06% (estimate)
============================ ==================================== ====================================

Setup in ``func`` is met at every corner: the worst path at SS is now an input path, ``fab_rx_hdr[2]`` to
``u_unpacker.rx_bi_line_q[34]`` (+31.2 ps), and the reverse decoder's paths are no longer the worst. The run
ended SIGNOFF FAIL with 25 checks passed (lock, size, structure, design, placement, crossings, grid, LVS,
parasitics, corners, equivalence, bench, coverage, macros, power, routing, gate simulation, DRC, IR,
mutants, exceptions, constrained, SDC, RTL, goals). Failed: slack and electrical, each only on its pending
row, under which nothing fails any more (both rows removed afterwards). Open: clocks, port skew at SS (46
registers, +64.2 ps against 55.6) and clock slew (7 pins, 78.7 ps at TT), both on the tree, which run 014 did
not change. ``--record`` rewrote ``runs/signoff.csv``: cell area 9,654.6 um2, power 58.5 mW, wire 607 mm,
setup +31.2 ps, hold +5.3 ps.

``make four-state-final OUT=build/flow14`` passes on the final netlist: 12 control outputs 0 or 1 in
``clk_core`` cycles 36 to 708.

ECO of run 014
--------------

``make eco OUT=build/flow14`` (commit 1e14497, 6 threads) on run 014's final database. Its report
(``eco/6_eco_report.txt``, written by ``eco/summary.py``), on the extraction with the raised capacitance:

.. code-block:: text

   banned cells swapped: none, the frozen database holds no banned cell
   cells added: 18 (HB4xp67 hold buffers: 17 in the func pass, 1 in the shift pass); removed 0;
   resized 19, of which 18 change only the threshold flavour; cells 66,847, SLVT 456 (0.68%)

   mode   corner check     before    global route    after (routed ECO database)
   func   SS     setup       0.5         11.8           11.8
   func   SS     hold        8.9          9.1            9.0
   func   FF     setup     239.3        239.3          239.3
   func   FF     hold        3.4          5.1            5.1
   shift  SS     hold        8.9          9.1            9.0
   shift  FF     hold        3.4          5.1            5.1
   slew and capacitance violations: 0 before, 0 after, both modes

   94 nets routed again, 0 router violations; 1 frozen cell moved (0.05 um); macros, taps and ports unchanged

The kit update cost this database 42.9 ps of setup at SS in the flow's view (+43.4 ps frozen, +0.5 ps with
the update), and the ECO's repair held through routing: +11.8 ps in its view at global route and +11.8 ps on
the routed ECO database's own extraction (run 013's ECO: +12.2 and -49.3 ps).

The project's own ECO checks on it (``make check-banned check-frozen-grid four-state-eco OUT=build/flow14``):
``check_banned_cells.py`` PASS (444,584 instances of 152 masters, none of the 123 banned),
``check_frozen_grid.py`` PASS (7 macros; 63,890 VDD and 64,117 VSS special shapes identical to the frozen
database), and the four-state simulation of the ECO netlist PASS (12 control outputs 0 or 1 in ``clk_core``
cycles 36 to 708).

``runs/014-eco-summary.png`` is the ECO database drawn by ``flow/summary_image.tcl``
(``FLOW_INPUT=eco/6_eco.odb FLOW_IMAGE=... openroad -gui -exit flow/summary_image.tcl`` with
``FLOW_OUT=build/flow14``).

``signoff run signoff/fmi_eco.toml -D flow=build/flow14 --out build/signoff-014-eco --record -j 8``:

============================ ==================================== ====================================
figure (kit update in force) run 013's ECO database               run 014's ECO database
============================ ==================================== ====================================
setup, func, SS / TT / FF    -49.3 / +159.0 / +222.8 ps           +11.8 / +165.4 / +228.5 ps
hold, func and shift         +9.1 / +7.1 / +5.3 ps                +9.0 / +7.1 / +5.1 ps
slew over the limit          2 pins, worst 359.4 ps               0 pins (worst 296.9 ps)
clock slew at TT             9 pins over 60 ps, worst 86.8 ps     9 pins over 60 ps, worst 86.5 ps
port skew                    77 registers at SS (+68.3 ps),       77 registers at SS (+68.9 ps),
                             3 at TT (+56.1 ps)                   5 at TT (+56.6 ps)
IR drop VDD / VSS            2.28% / 2.06% (estimate)             2.28% / 2.06% (estimate)
============================ ==================================== ====================================

The worst setup path at SS with the update is again ``u_unpacker.rx_bi_line_q[31]`` to the reverse decoder
(``group_window[1][3]``), at +11.8 ps, the figure that the ECO's own report gave. The run ended SIGNOFF FAIL
with 26 checks passed (lock, size, structure, design, grid, frozen, equivalence, placement, crossings,
parasitics, corners, LVS, bench, coverage, power, macros, routing, gate simulation, IR, DRC, mutants,
exceptions, constrained, SDC, RTL, goals). Failed: slack and electrical, each only on its pending row from
run 013's ECO, under which nothing fails any more (both removed). Open: clocks, the frozen tree's port skew
and clock slew with 12% more wire capacitance. ``--record`` added its figures to ``runs/signoff.csv``
(cell area 9,656.5 um2, power 59.1 mW).

Both configurations now fail only on the clock tree, which runs 013 and 014 did not change. Release 1.0 is
not made.
