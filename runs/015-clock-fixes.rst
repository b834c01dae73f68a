Clock fixes on the routed database
==================================

Run 015 rebuilt the database from run 014's detailed route (``5_2_route.odb`` and its stamps copied;
synthesis to detailed route unchanged, so the database is run 013's up to there) with the routed repair of
commits 4c74f15 and 664df42, on 8 threads, and took the result through the kit-update ECO of commit
1d9f0da on 8 threads (started from a copy of the final database, ``ECO_START``). Commit 1d9f0da changes only
how a split buffer is named; in the frozen stage it picks the same names as before, so by reading the frozen
stage's output is unchanged, but ``make`` from that commit runs the routed repair again. Figures marked sign-off are the ``signoff`` command's on its own extraction; those
through the SRAMs and the IR drop rest on the fakeram's typical-only view and are estimates.

Causes, from STA sessions on run 014's final database
-----------------------------------------------------

Both misses that run 014 left were on the clock tree, which no stage after the tree had changed.

* **Clock slew** (7 pins over 60 ps at TT, worst 78.7 ps). At TT the leaf net
  ``clknet_2_0__leaf_u_window_table.window[10].range_clock`` has its BUFx12 at (72, 57) um with an output
  slew of 22.3 ps, five registers 11 to 18 um west of it at 30 to 39 ps, and three registers at (111 to 113,
  62 to 64) um, 40 to 50 um east, at 78.3 to 78.7 ps, over 20.9 fF of wire. The net
  ``clknet_2_1__leaf_u_window_table.window[9].active_clock`` is the same: four registers at x 111 to 113 um
  at 71.3 to 71.9 ps, 40 um from the BUFx12. The slew is the far end of one long wire, not the driver. The
  same pins read about 6.5 ps more at SS (85.1 and 78.4 ps).
* **Port skew** (46 port registers over 55.6 ps at SS, worst ``u_unpacker.rx_data_q[159]`` +64.2 ps). The
  late port registers sit under whole subtrees of ``clk_core``'s register tree at the west and south edges
  (leaves 0 to 27, 37 to 43 and 337 to 344 of ``clk_core_regs``), below ``clkbuf_2_0_0_clk_core_regs`` and
  its level-4 and level-5 buffers; the worst one's path runs through 18.5 fF (``clknet_4_1_0``) and 16.2 fF
  (``clknet_5_2__leaf``) of wire. In an STA session at SS on that database, swapping to SLVT every clock
  buffer whose port registers below all arrived more than 30 ps after the mean (66 buffers) brought the
  latest port register from +66.1 to +38.9 ps (that session's own measure, without the flow's SDC copy);
  with a floor of 45 ps (29 buffers) only to +52.7 ps.

What changed
------------

* **Clock fixes** (``flow/clock_fix.tcl``, commit 4c74f15), run by the routed repair's functional pass on
  the routed extraction before its repair rounds, and by the ECO's functional pass on the raised
  capacitance (commit bc4bfe4). A register clock pin over 55 ps of slew at SS, in a group farther than
  15 um from its leaf driver, gets a BUFx4 of its own at the group's centre, fed from the same net. Port
  registers more than 40 ps after the mean arrival at SS are brought in by swapping to SLVT each clock
  buffer whose every port register below arrives more than 30 ps late; the swap keeps footprint and pins, so
  no wire changes. The repair rounds that follow repair what the earlier arrival moved.
* **Routed repair**: every net is estimated once before the extraction is read over it, so that a net whose
  pins change gets an estimate with wire (the weakness that run 014's record and review T6 listed), and
  setup is repaired without pin swaps (run 014: 34 swaps). The same estimate is taken again after the SLVT
  swaps, which had left their nets marked for estimates: the first attempt of run 015 and the first ECO
  trial below stopped on ``EST-0104`` (inconsistent parasitics state) in the first repair after the swaps
  (commit 664df42).

Run 015
-------

The clock fixes (``5_3_repair_clock_fix.txt``) on run 014's detailed route:

.. code-block:: text

   split clknet_2_1__leaf_u_window_table.window[9].range_clock: 3 pins up to 62.2 ps onto clkfix_0_buf at (61.2, 45.8) um
   split clknet_2_1__leaf_u_window_table.window[9].active_clock: 1 pin within 15 um of the driver left on the net
   split clknet_2_1__leaf_u_window_table.window[9].active_clock: 4 pins up to 78.3 ps onto clkfix_1_buf at (112.5, 56.0) um
   split clknet_2_1__leaf_u_window_table.window[8].active_clock: 2 pins up to 65.8 ps onto clkfix_2_buf at (65.2, 40.6) um
   split clknet_2_0__leaf_u_window_table.window[10].range_clock: 3 pins up to 84.9 ps onto clkfix_3_buf at (111.8, 63.0) um
   split: 4 buffers added for register clock pins over 55 ps at the slow corner
   port skew round 1: mean arrival 425.8 ps at SS, latest port register +64.6 ps, 332 more than 30 ps late
   port skew round 2: mean arrival 424.7 ps at SS, latest port register +35.2 ps, 20 more than 30 ps late
   port skew: 67 clock buffers swapped to SLVT, all in round 1 (54 leaf BUFx8, 8 level-5, 4 level-4 and 1 level-2 BUFx12)

The routed repair's rounds (``5_3_repair_rounds.txt``):

.. code-block:: text

   before repair: setup worst -2.2 ps, hold worst -5.3 ps
   after clock fixes: setup worst 3.5 ps, hold worst 3.1 ps
   slew repair: 63 buffers in 63 nets, 10 resized (70 slew violations against 20% margin)
   round 1: 4 buffers, 94 resized (73 VT), 5 hold buffers; setup worst 39.1 ps, hold worst 5.9 ps
   round 2: 2 buffers, 40 resized (37 VT); setup worst 46.1 ps, hold worst 5.9 ps
   round 3: 1 buffer, 11 resized (6 VT); setup worst 45.1 ps, hold worst 5.9 ps
   after legalization: setup worst 45.1 ps, hold worst 5.9 ps; 616 nets routed again

On its own extraction after routing (``5_3_repair_func.txt``) the stage reads setup +33.0 ps and hold
+5.6 ps, the latest port register +35.3 ps at SS and +36.8 ps at FF (run 014: +43.3 ps, +64.2 and +46.1 ps).
The view lost 12.1 ps to the routed extraction (run 014: 11.1 ps). The shift pass: hold -1.5 ps before, +5.1
ps after one round. Final database (``6_final_func.txt``): setup +33.0 ps, hold +5.6 ps; shift hold +5.1 ps.

Sign-off of run 015 (``signoff run signoff/fmi.toml -D flow=build/flow15 --out build/signoff-015 --record
-j 8``): 27 checks passed, clocks among them with every item passing; the run ended SIGNOFF FAIL only on the
two pending rows of run 014 (port skew at SS, clock slew), under which nothing failed any more, and both were
removed with the ECO's clock row. The release run on the same database with the pending list empty
(``signoff run signoff/fmi.toml -D flow=build/flow15 --out build/release-015 --release -j 7``, commit
bca22c5): SIGNOFF PASS, 29 checks passed, record 18 of 18 within 2% of the recorded figures; not applicable:
frozen, antenna, rebuilt, levels, faults.

.. code-block:: text

   setup func   SS +33.0 ps   TT +172.5 ps   FF +235.8 ps   (run 014: +31.2, +171.4, +235.2)
   hold  func   SS  +6.0 ps   TT   +6.4 ps   FF   +5.6 ps   (run 014: +13.1, +9.9, +5.3)
   setup shift  SS +2,496.1   TT +2,646.5    FF +2,728.0
   hold  shift  SS  +6.0 ps   TT   +6.4 ps   FF   +5.1 ps
   clocks       port skew clk_core SS +35.3 ps (u_unpacker.rx_bi_line_q[36]), TT +35.3, FF +36.8, 0 of 2,077 over
                clock slew at TT 45.7 ps worst (u_window_table.window[0].staged_dpa_base[10]), 0 of 13,561 over
                (run 014: 46 port registers over at SS, +64.2 ps; 7 pins over, 78.7 ps)
   electrical   slew 0 pins over (worst 278.4 ps against 320), capacitance 0 (worst 15.4 fF against 23.0)
   IR           VDD 2.28%, VSS 2.06% (estimate)
   DRC 0 (258 rules), LVS 7/7, equivalence 6/6, gate simulation 20/20, bench 14/14,
   coverage 615/615 lines, 338/339 branches, mutants 100% (30/30) and 80% (16/20)
   cell area 9,655.0 um2, placed cells 66,826, power 58.6 mW at TT (workload)

The worst setup path at SS is now ``u_host_if.req_addr_q[33]`` to ``u_host_if.u_decoder.request_first[11]``;
at TT and FF it stays the input path ``fab_rx_hdr[2]`` to ``u_unpacker.rx_bi_line_q[41]``. Hold at SS fell
from +13.1 to +6.0 ps, on the scan path ``u_unpacker.rx_data_q[214]`` to ``u_unpacker.low_q[223]/SI``; it
stays above the routed repair's 5 ps margin. Whether the SLVT swaps moved that path's clocks was not traced.

``make clock-summary`` on run 015's final database (flow's extraction): ``clk_core`` registers SS
399.4 / 452.6 / 553.1 ps, skew 153.7 ps (ungated 59.5 ps, run 014: 91.0), FF 245.0 / 276.5 / 335.5 ps, skew
90.5 ps; SRAM clock pins SS mean 402.8 ps, FF 253.1 ps. ``clk_reg`` SS 455.5 / 460.8 / 466.3 ps, skew 10.8
ps; FF 271.9 / 276.3 / 280.3 ps, skew 8.4 ps. Hold buffers 6,240: 1,644 on SRAM inputs, 1,200 on scan paths,
3,396 functional. ``make check-cells``: 66,826 placed cells (+2.8% on the plan of 65,000, PASS), SLVT 471
(0.70%). ``make four-state-final``: PASS, 12 control outputs 0 or 1 in ``clk_core`` cycles 36 to 708. The
layout picture is ``runs/015-summary.png``. The scripts behind ``make check-routed``, ``check-chains`` and
``scan-shift``, called directly on the final database (so that make would not rebuild it from a later
commit): ``check_floorplan`` PASS (macros and pins as placed), ``check_chains`` PASS (1 clock passage, 1
lockup latch), ``scan_shift`` PASS (12 chains of 1,130 flops, 2,511 shift cycles).

ECO
---

``make eco`` (commit 1d9f0da, 8 threads) on run 015's final database, its report ``6_eco_report.txt``:

.. code-block:: text

   banned cells swapped: none, the frozen database holds no banned cell
   clock fixes (2_1_func_clock_fix.txt): 6 BUFx4 for register clock pins over 55 ps at SS on the raised
     capacitance (window[8] range, window[2] map three times, window[1] map, window[0] map; 55.5 to
     59.1 ps); latest port register +37.7 ps at SS, within 40, so no clock buffer swapped
   cells added 18 (12 HB4xp67 hold buffers, 6 BUFx4 clock buffers), removed 0, resized 22 (18 flavour only)
   cells 66,844, SLVT 487 (0.73%)
   func SS setup  -5.1 before,  +12.8 at global route,  +12.8 after routing
   func SS hold   +1.9 before,   +7.4,                  +7.2
   func FF hold   +3.2 before,   +5.0,                  +5.0
   shift FF hold  -4.9 before,   +5.0,                  +5.0
   slew and capacitance violations 0 before, 0 after
   88 and 92 nets routed again, 0 router violations; 3 frozen cells moved, up to 0.16 um;
   macros, taps and ports unchanged

The kit update costs 38.1 ps of setup at SS on run 015 in the flow's view (+33.0 to -5.1 ps; run 014: 42.9
ps), more than the frozen design's +33.0 ps, so the ECO needed its repair rounds (resizing and flavour) to
close; the margin target of the closure issue (the frozen slack at least the update's cost) is not met.

Own checks on the ECO database (``make check-banned check-frozen-grid four-state-eco OUT=build/flow15``,
with ``-o`` on the frozen and ECO databases so that make takes them as built): ``check_banned_cells`` PASS
(0 instances of 123 banned masters among 444,574 instances), ``check_frozen_grid`` PASS (7 macros, 63,890
VDD and 64,117 VSS special shapes identical to the frozen database), four-state on the ECO netlist PASS (12
control outputs 0 or 1 in ``clk_core`` cycles 36 to 708); called directly on the ECO database,
``check_chains`` PASS, ``scan_shift`` PASS (12 chains, 2,511 shift cycles) and ``check_cells`` PASS (66,844
placed cells, +2.8% on the plan; SLVT 487, 0.73%). Picture ``runs/015-eco-summary.png``.

A first call of these checks without ``-o`` ran from commit 1d9f0da, whose ``flow/clock_fix.tcl`` differs
from the one that built run 015, so make started the routed repair again on ``build/flow15``; it was stopped
after its clock fixes, before it wrote a database. That interrupted run wrote the same clock-fix log as run
015's (4 splits onto ``clkfix_0_buf`` to ``clkfix_3_buf``, 67 swaps), which agrees with the reading above
that the naming change leaves the frozen stage alone. It rewrote ``5_2_route.spef`` from the same database
and truncated the stage's rounds file, which was written again from the figures above; neither is read by
sign-off.

ECO sign-off (``signoff run signoff/fmi_eco.toml -D flow=build/flow15 --out build/signoff-015-eco --record
-j 12``): SIGNOFF PASS, 29 checks passed, none failed; not applicable: antenna, rebuilt, levels, faults and
record (written by this run).

.. code-block:: text

   setup func   SS +12.8 ps   TT +166.4 ps   FF +229.1 ps   (run 014's ECO: +11.8, +165.4, +228.5)
   hold  func   SS  +7.2 ps   TT   +6.8 ps   FF   +5.0 ps
   setup shift  SS +2,484.6   TT +2,639.1    FF +2,722.8
   hold  shift  SS  +7.2 ps   TT   +6.8 ps   FF   +5.0 ps
   clocks       port skew clk_core SS +37.5 ps, TT +38.0, FF +39.5 (u_unpacker.rx_data_q[159]), 0 of 2,077 over
                clock slew at TT 43.0 ps worst, 0 of 13,561 over
                (run 014's ECO: 77 port registers over at SS, +68.9 ps; 9 pins over, 86.5 ps)
   electrical   slew 0 pins over (worst 308.1 ps against 320), capacitance 0 (worst 16.5 fF against 23.0)
   frozen       logic, pins, pin order and outline: 0 changes each
   IR           VDD 2.28%, VSS 2.06% (estimate)
   DRC 0, LVS 7/7, equivalence 6/6, gate simulation 20/20, placed cells 66,844, power 59.3 mW at TT

A trial of the same ECO on run 014's final database (``build/flow14c``, commit 664df42, 6 threads) added 10
BUFx4 clock buffers and 11 hold buffers, swapped 70 clock buffers to SLVT (latest port register from +68.8
to +35.7 ps at SS in the ECO's view) and resized 76 cells (75 flavour only), moved no frozen cell, and read
+9.3 ps of setup and +7.5 / +4.4 ps of hold at SS / FF after routing. Its full sign-off
(``signoff run signoff/fmi_eco.toml -D flow=build/flow14c --out build/signoff-014c-eco``, not recorded)
passed 29 checks, clocks among them with every item passing (port skew at SS +37.5 ps, clock slew at TT
42.9 ps worst, 0 pins over); it failed only on the pending row ``fmi_eco:clocks:*``, under which nothing
failed any more.

The release run on the ECO database with the pending list empty (``signoff run signoff/fmi_eco.toml -D
flow=build/flow15 --out build/release-015-eco --release -j 14``, commit 3120ad4's sources): SIGNOFF PASS, 30
checks passed, record 18 of 18; not applicable: antenna, rebuilt, levels, faults. With the frozen release
run above, both configurations pass the release bars, and release 1.0 is made from run 015.
