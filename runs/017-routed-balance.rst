Run 017: gated branches balanced again on the routed extraction, the block routed again after repair
=====================================================================================================

What ran
--------

``make signoff -j 4`` at 12 threads in a fresh clone of commit 99e26d6 with an empty build folder, started
at 23:41. It built every stage and stopped after 2 h 23 min in the final report's recipe, whose per-corner
sessions passed ``FLOW_FREE_SCAN_EN`` as an expanded word among the environment assignments, which the
shell then ran as the command (``6_final.odb`` and its extraction were written). Commit e2a1554 mends the
recipe (``env``), and the same checkout, moved to e2a1554, resumed with ``make signoff -j 4``: no stage
was built again, since no stage's inputs differ between the two commits, so every figure below is that of
commit e2a1554's flow. The first part took 2 h 08 min and the resumed part 1 h 54 min (``/usr/bin/time``), 4 h 02 min in all. The run is therefore not one uninterrupted clean
``make signoff``, and release 1.1 is not named on it.

Commit 99e26d6 changes two things against run 016:

* The routed repair and the ECO destroy the wires of every signal net after their incremental global route
  and route the whole block again inside its guides (``flow/reroute.tcl``). Routing only the changed nets
  had stopped on DRT-1231 at scan pins of untouched flops in every attempt (run 016).
* The routed repair balances the clock gates again on the detailed route's own extraction before its clock
  fixes (``flow/clock_gates.tcl`` with a late gate climbing up to eight levels, to a net with a pin within
  40 um), judged with the changed nets estimated (``runs/016-balanced-tree.rst``, "Where the gated branches
  lose their balance").

The stages up to the detailed route ran the same scripts as run 016 and gave the same figures (tree stage
57.4 ps at SS; global route setup +22.4 ps, hold -11.3 ps, ``u_packer.tx_data_q[169]`` +77.3 ps; detailed
route 0 violations).

Stage times at 12 threads, in seconds: synthesis 40, floorplan 44, global placement 339, placement
37, tree 611, its repair 202, global route 1,030, detailed route 1,220, routed repair 2,452 (repair and
route 2,253), shift repair 1,662, final 57; then the final reports, views, the ECO (swap 7, extraction 76,
repairs 486 and 211, route 1,646, final 111, views about 260) and the sign-off runs side by side (the frozen
one started after the frozen views, the ECO's after the ECO's views; each about 31 to 45 minutes beside the
other work).

Routed repair
-------------

.. list-table:: routed repair, functional pass, its own view (extraction, changed nets estimated)
   :header-rows: 1

   * - step
     - setup worst, ps
     - hold worst, ps
   * - before
     - -12.4
     - -8.3
   * - balance pass 1 (34 branches: climbs and delay buffers)
     - -88.1
     - -31.6
   * - balance pass 2 (27 branches given delay buffers)
     - -31.7
     - -17.5
   * - balance pass 3 (3 branches)
     - -31.7
     - -11.8
   * - clock fixes (5 BUFx4 splits, 0 SLVT swaps: latest port register +33.4 ps at SS)
     - -31.7
     - -11.8
   * - repair rounds 1 to 3
     - +26.8, +38.2, +40.6
     - +5.0
   * - after legalization
     - +40.6
     - +3.9

Decap: 49,303 removed with the filler, 48,930 put back, 373 places taken by the repair. The whole block was
routed again in the first attempt to 0 violations. On its own extraction afterwards (``5_3_repair_func.txt``)
setup read +31.3 ps and hold -6.1 ps, the latter on ``scan_in[9]`` to ``u_host_if.cmp_status_q[0]/SI``, a
shift path that the flow's functional SDC times with ``scan_en`` free. The shift pass repaired hold from
-6.1 to +5.0 ps, put back 48,882 decap cells (48 places taken) and routed the block again to 0 violations
in its first attempt.

Final database
--------------

.. list-table:: worst slack, ps: the flow's final report (``6_final_<mode>_<corner>.txt``, one corner a session) and sign-off (``build/signoff/timing``)
   :header-rows: 1

   * - mode, corner
     - setup, flow
     - setup, sign-off
     - hold, flow
     - hold, sign-off
   * - func SS
     - +35.0
     - +35.0
     - +9.0
     - +9.0
   * - func TT
     - +184.3
     - +184.3
     - +10.2
     - +10.2
   * - func FF
     - +253.2
     - +253.2
     - +4.1
     - +4.1
   * - shift SS
     - +2,498.1
     - +2,498.1
     - +9.0
     - +9.0
   * - shift TT
     - +2,646.2
     - +2,646.2
     - +10.2
     - +10.2
   * - shift FF
     - +2,727.0
     - +2,727.0
     - +4.1
     - +4.1

The flow and sign-off agree to the tenth of a picosecond on every mode and corner, with the same reference
register (``u_read_tags.line_q[2][14]`` at 432.5 ps at SS, ``line_q[2][328]`` at 323.8 ps at TT,
``u_host_if.u_read_queue.entry_q[5][41]`` at 262.1 ps at FF).

The worst path at SS in ``func`` (+35.0 ps) runs from ``u_reg_port.core_access_addr[4]`` to
``u_reg_port.response_q[14]`` and carries two HB4xp67 hold buffers (``hold11666`` 91.0 ps and
``hold11667`` 95.3 ps). Their register's gate ``u_reg_port.u_response_gate`` arrived 113.5 ps late on the
global route's parasitics, where the global route's hold repair added them; the routed repair then
balanced the gate (three levels up and three delay buffers), so the buffers now stand on a path that no
longer needs them. 66 hold buffers lie on paths within 50 ps of the worst setup slack at SS; the global
route's own balancing (commit 0e6a754, below) takes the cause away before that repair.

``make clock-summary`` on the final database and its extraction:

.. list-table:: clock arrivals, ps
   :header-rows: 1

   * - sinks
     - SS min / mean / max
     - SS spread
     - FF min / mean / max
     - FF spread
   * - ``clk_core`` registers
     - 434.2 / 461.2 / 542.0
     - 107.8
     - 262.5 / 278.9 / 339.2
     - 76.8
   * - ungated
     - 434.2 / 457.9 / 493.9
     - 59.7
     - 264.4 / 279.0 / 309.0
     - 44.6
   * - behind clock gates
     - 443.2 / 462.2 / 542.0
     - 98.9
     - 262.5 / 278.8 / 339.2
     - 76.8
   * - SRAM clock pins
     - 354.3 / 378.8 / 409.2
     - 54.9
     - 215.8 / 231.8 / 249.2
     - 33.4
   * - ``clk_reg`` registers
     - 478.5 / 483.4 / 487.8
     - 9.3
     - 285.7 / 290.0 / 293.5
     - 7.8

Skew over ``clk_core``'s registers is 107.8 ps at SS and 76.8 ps at FF, against 80 and 50 ps: not met, but
down from run 016's 157.6 and 129.4 ps on its detailed route and release 1.0's 153.7 and 90.5 ps. Every
gated branch's mean now lies within 21 ps of the ungated mean at SS (the balancing pass run once more on the
final database in a side session found three branches 16.9 to 20.8 ps late and nothing else). The spread
comes from a tail of seven registers over 500 ps, all on the five BUFx4 that the clock fixes split off for
clock slew (``clkfix_1_buf`` 542.0 ps, ``clkfix_2_buf`` 511.8, ``clkfix_4_buf`` 509.0, ``clkfix_3_buf``
501.8, ``clkfix_0_buf`` 495.5); 427 registers lie over 480 ps and 64 over 490. Without those seven the
latest register is ``u_window_table.window[11].active_limit[8]`` at 499.3 ps and the spread 65.1 ps. The
split runs after the balancing and hangs the far pins one buffer below their leaf, so the next step is to
split before balancing, or to feed the split buffer from the level above its leaf.

Hold buffers: 4,090 in the final database, 614 on paths into SRAM inputs, 165 on scan paths and 3,311 on
functional paths only (622 reach more than one class and are counted once), against at most 3,000 and
release 1.0's 6,236 (about 1,644, 1,200 and 3,396). Not met: the global route's repair adds about 1,780 where
the gate tree's routed delay has already opened the skew.

Decap: 49,303 decap cells (160.9 pF at TT) on the detailed route before the routed repair, 48,882
(159.6 pF) in the final database, all of them put back where they stood (release 1.0: none). Capacitance from
``scripts/decap_capacitance.py`` with the kit's cell netlists at TT. DRC passed in sign-off.

Placed cells (``check_cells``): 65,145, of them clock tree 2,755, hold buffers 4,090, port buffers 2,108,
repair 3,645, scan 2, synthesis 52,545; against at most 63,600 (not met) and release 1.0's 66,816. SLVT
476 (0.73%).

Sign-off of the frozen database
-------------------------------

``signoff run signoff/fmi.toml``: SIGNOFF FAIL, 27 checks passed and one failed, ``record``: the routed wire
length of 621,600 um lies 2.4% over the 607,120 um recorded from run 015 (2% allowed). Every route of the
block is made again after the routed repair and once more after the shift repair, which accounts for a
longer route; the figure is recorded again from the next release run's database, and until then the item is
listed in ``signoff/pending``. Everything else passed: timing above, port skew at SS +32.7 ps (limit
55.6 ps, 0 of 2,081 port registers over), clock slew at TT 47.2 ps (limit 60), IR drop VDD 2.28% and VSS
2.06% (estimate, fakeram typical view), DRC, LVS, equivalence, gate simulation, bench, mutants, coverage.

Power at TT on the workload: 58.95 mW, of which clock 6.02 mW, macros 37.04 mW, internal 29.22, switching
9.75, leakage 0.99 (estimate: the fakeram's power is only what its Liberty states). Release 1.0: 58.62 mW,
clock 5.8 mW. Not met: the hold buffers that remain and the longer routes outweigh what was saved.

Kit update
----------

The ECO's own view: the frozen database with the swaps and the raised capacitance starts at -9.5 ps of
setup in ``func`` at SS (tns -26.7 ps), against +35.0 ps on the final database, so the kit update costs
44.5 ps, more than the frozen design's +35.0 ps: the margin is not met (release 1.0: +22.0 against 47.2).
The ECO added 21 cells (18 HB4xp67, 3 BUFx4) and resized 35 (29 by threshold flavour only), and its routed
database reads +6.7 ps setup and +8.8 ps hold at SS, +4.3 ps hold at FF, router violations 0, 3 cells of
the frozen database moved by up to 0.32 um.

``signoff run signoff/fmi_eco.toml``: SIGNOFF FAIL, 28 checks passed and one failed, ``record`` (wire length
621,640 um against 607,120). Everything else passed: setup at SS +6.7 ps (TT +161.9, FF +233.4), hold
+8.8 / +10.4 / +4.3 ps, shift hold the same, port skew at SS +34.4 ps, clock slew at TT 44.4 ps, frozen
macros and grid (0 changes), banned cells, power 59.59 mW (clock 6.15 mW). Every own check of
``make signoff`` passed, the ECO's swap case and every bad case among them.

Picture
-------

``runs/017-final.png`` (``make summary-image`` on the final database): every standard cell coloured by unit;
97 of 65,145 cells in no unit (30 tie or constant, 19 reaching no register, 41 of the shared clock tree,
7 SRAM clock buffers). Among those reaching no register are clock buffers that the routed repair's climbs
left without a load (``clkbuf_leaf_35_clk_core`` to ``_39``): a side session with ``flow/clock_remove.tcl``
of commit fb2e4c3 on the final database counted 32 such buffers, with those before them, which that commit
now removes after each balancing pass.

What is open
------------

* Clock skew: 107.8 ps at SS and 76.8 at FF against 80 and 50 (tail of the clock fixes' split buffers).
* Hold buffers 4,090 against 3,000; placed cells 65,145 against 63,600; power 58.95 mW against 58.62.
* Kit-update margin: +35.0 ps against a cost of 44.5 ps.
* The sign-off record's wire length, recorded again from the next release run.

Commit 0e6a754 balances the gates on the global route's own parasitics before that stage's repair, where
run 016's tree gave 151.6 ps of skew. A side session on run 016's tree stage (identical to run 017's) read
75.7 ps there after three passes and 2,364 hold buffers in all after the stage's repair, against 3,895. Its
first full run (run 018, same build folder procedure) stopped in the detailed route on DRT-0222 at the
outputs of three delay buffers that the climbs had left without a load; commit fb2e4c3 removes such
buffers after each balancing pass (25 on that database), and run 018 was restarted from its global route.
