Run 018: gated branches balanced at the global route (in progress)
==================================================================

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
this record was written.
