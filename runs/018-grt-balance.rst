Run 018: gated branches balanced at the global route
===================================================

What ran
--------

``make signoff -j 4`` at 12 threads in a fresh clone of commit 0e6a754 with an empty build folder. The
stages up to the tree stage's repair ran the same scripts as run 017 and gave the same databases. Its global
route balanced the clock gates on the global route's own parasitics before its repairs (three passes: 53,
14 and 24 branches), and its detailed route then stopped on DRT-0222 (a pin visited by no guide) at the
outputs of three delay buffers (``clkdelay_08779``, ``clkdelay_08804``, ``clkdelay_011294``) that the
climbs had left without a load. Commit fb2e4c3 removes such buffers after each balancing pass (a side session
on that global route counted 25), and the same checkout, moved to fb2e4c3, was started again with
``make signoff -j 4``, which rebuilt from the global route on (the stages before it have the same inputs at
both commits). This record holds what that run had reached when it was written; the run continues in the
build cache.

Figures so far
--------------

.. list-table:: against run 017 at the same stage (12 threads)
   :header-rows: 1

   * - stage, figure
     - run 017
     - run 018
   * - global route: setup / hold worst at SS and FF (flow's view)
     - +22.4 / -11.3 ps
     - +25.4 / +5.0 ps
   * - global route: latest port register at SS
     - +77.3 ps (380 more than 30 ps late)
     - +26.7 ps (0 more than 30 ps late)
   * - global route: hold buffers, placed cells
     - 3,895, 64,797
     - 2,349, 63,319
   * - routed repair: balancing passes
     - 34, 27, 3 branches
     - 24, 0 branches (25 buffers left without a load removed)
   * - routed repair: its own view, before and after its rounds
     - -12.4 to +40.6 ps setup, hold +3.9 ps after legalization
     - -13.7 to +48.6 ps setup, hold +5.0 ps after legalization
   * - routed repair: decap put back
     - 48,930 of 49,303
     - 49,609 of 49,880
   * - routed repair: route
     - first attempt, 0 violations
     - first attempt, 0 violations
   * - routed repair: on its own extraction (``5_3_repair_func.txt``), setup / hold
     - +31.3 / -6.1 ps
     - +43.9 / +2.0 ps
   * - routed repair: hold buffers, placed cells
     - 4,044, 65,099
     - 2,481, 63,505

The clock fixes split the same five groups of window-table registers onto BUFx4 as in run 017 (slew up to
112.8 ps at SS).

Final database (the flow's final report, one corner a session, and ``make clock-summary``), against run 017:

.. list-table::
   :header-rows: 1

   * - figure
     - run 017
     - run 018
   * - ``func`` setup / hold at SS, TT, FF (flow's view)
     - +35.0 / +9.0, +184.3 / +10.2, +253.2 / +4.1 ps
     - +40.1 / +10.0, +177.0 / +9.3, +240.8 / +3.3 ps
   * - latest port register at SS
     - +32.7 ps
     - +33.3 ps
   * - ``clk_core`` registers at SS (min / mean / max, skew)
     - 434.2 / 461.2 / 542.0, 107.8 ps
     - 431.6 / 460.5 / 531.5, 99.9 ps
   * - ``clk_core`` skew at FF
     - 76.8 ps
     - 72.2 ps
   * - hold buffers (SRAM inputs / scan / functional)
     - 4,090 (614 / 165 / 3,311)
     - 2,530 (426 / 167 / 1,937)
   * - hold buffers within 50 ps of the worst setup at SS
     - 66
     - 43
   * - placed cells (taps, fill and decap not counted)
     - 65,145
     - 63,554

Hold buffers (at most 3,000) and placed cells (at most 63,600) are met on this database; the clock skew is
not, for the same tail of split registers as in run 017.

``signoff run signoff/fmi.toml`` on this final database: SIGNOFF FAIL, 27 checks passed and one failed,
``record``: cell area 9,307.6 um2 against 9,655 recorded from run 015 (3.6% under, 2% allowed), from the hold
buffers that are no longer placed; the wire length (618,960 um) lies within its 2%. Setup at SS +40.1 ps and
hold +3.3 ps in sign-off, power at TT 58.71 mW (release 1.0: 58.62). The ECO's sign-off had not ended when
this record was first written.

The ECO, and the trim after routing
-----------------------------------

The run's ECO (``make eco`` on the final database above) started at -0.4 ps of setup at SS on the raised
capacitance, so the kit update cost 40.5 ps (+40.1 to -0.4 in the flow's view), and ended at +10.2 ps on its
repair's own view at the global route and at -5.2 ps on its routed database (TT and FF setup and every hold
met: hold +7.9 ps at SS, +3.2 at FF). Routing the whole block again (``flow/reroute.tcl``) moved the worst path
by 15 ps, from its estimate, and the ECO has no repair after routing; its sign-off was not run on that
database, since the setup at SS was negative in the flow's view, which agrees with sign-off's.

Commit 5bad60a adds a last setup repair after routing, in the ECO and in the frozen flow: swaps from LVT to
SLVT alone, which share one layout, so no wire changes and the routed extraction stands
(``flow/vt_trim.tcl``). Tried on this run's databases, in this checkout:

.. list-table::
   :header-rows: 1

   * - database
     - before
     - after
   * - ECO, unguarded trim (a first version)
     - setup -5.2 ps at SS, hold +3.2 ps at FF
     - setup +6.7 ps at SS, hold -3.8 ps at FF (9 swaps; the failing path runs through a cell that went to SLVT)
   * - ECO, trim with the hold guard (cells with less than 15 ps of hold at FF left alone; 4,684 such cells)
     - setup -5.2 ps at SS, hold +7.9 / +3.2 ps at SS / FF
     - setup +6.7 ps at SS (TT and FF met), hold +7.9 / +3.2 ps; 9 swaps (``make eco``, ``6_eco_report.txt``)
   * - frozen routed database (``5_4_shift.odb``), trim with the guard (5,157 cells left alone)
     - setup +40.1 ps at SS, hold +10.0 ps at SS
     - setup +50.4 ps at SS, hold +10.0 ps at SS and +3.3 ps at FF in both modes; 9 swaps, three of them hold
       buffers on the worst path (a side session; the final database was not built from it)

The record was renewed from this run: ``signoff run signoff/fmi.toml --record`` on the final database above
(SIGNOFF PASS, 27 checks passed, the record itself not judged while recording: cell area 9,307.6 um2, wire
length 618,965 um, power 58.71 mW, setup +40.1 ps, hold +3.3 ps), and ``signoff run signoff/fmi_eco.toml
--record`` on the ECO database with the trim as commit 0584954 makes it (``make eco`` in this checkout with
that commit's ECO files): SIGNOFF PASS, 28 checks passed (cell area 9,314.0 um2, wire length 619,238 um,
power 59.35 mW, setup +6.6 ps, hold +3.2 ps). A first trim that extracted in its own session before writing
the database left 24 open nets and thousands of spacing markers in that sign-off (routing and DRC failed),
and the repair command's own swaps took the wires off the swapped cells' nets; commit 0584954 extracts in a
session of its own and makes the swaps by master swap, after which every net's wires were the same before
and after the trim on both databases. The next run builds the frozen database with the trim,
whose swaps keep the cell area and the wire length, and moves the setup by about 10 ps, within the record's
2% of the period.
