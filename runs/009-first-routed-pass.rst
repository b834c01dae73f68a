First routed pass and full sign-off
===================================

Run 009 built commit 390fe2b from an empty folder (``make route views OUT=build/flow2``, 6 threads) through
synthesis, scan, floorplan, placement, the clock tree, the scan reorder, global and detailed routing, fill,
the GDS and the hand-off views, and then ran ``signoff run signoff/fmi.toml -D flow=build/flow2`` in full.
Stage times: synthesis 45 s, power grid 42 s, global placement 289 s, detailed placement 43 s, tree 77 s,
scan reorder 2 s, repair after the tree 151 s, global route 937 s, detailed route 2,996 s, final 51 s, GDS
10 s, views 153 s (one corner a session).

.. code-block:: text

   worst slack max 4.73                      (placement, SS)
   scan_reorder: scan paths between clock leaves 8781 before, 2070 after
   scan_reorder: scan paths clocked more than 10 ps later at capture 1270 before, 184 after
   [INFO GRT-0096] Final congestion report:
   Total          3380935       1057558           31.28%             0 /  0 /  0
   column x 25.1-58.3 um, y 21.6-115.9 um: 519 nets cross on M6, 1473 tracks, 90 under straps, 1383 left (38% used)
   column x 74.3-107.6 um, y 21.6-115.9 um: 592 nets cross on M6, 1473 tracks, 90 under straps, 1383 left (43% used)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Global route needed no M6 adjustment over the macro columns: the read buffer column carries 519 crossing
nets and the write buffer column 592, against 1,383 free tracks each. The congestion map is
``009-global-route-congestion.png``. The band west of the read buffer column, where the host write data and
read data meet the macro pins, is the most crowded part of the block.

================================ ============ ===================== =======================
figure                           run 007      run 009, flow report  run 009, sign-off
================================ ============ ===================== =======================
worst setup slack, func, SS      -57.8 ps     -32.2 ps              -32.2 ps (14 endpoints)
worst hold slack, func, FF       not run      -1.2 ps               -1.2 ps (4 endpoints)
worst hold slack, shift          not run      -58.7 ps              -52.0 ps SS, -41.4 TT, -39.6 FF
global route overflow            not run      0                     
DRC (router)                     not run      0                     8 V7.M7.EN.1
IR drop VDD / VSS                not run                            2.27% / 2.05%
placed cells, taps aside         57,962       67,937 final          
SLVT cells                       0            104 (0.15%)           
================================ ============ ===================== =======================

The setup misses are the reverse decoder's first stage again (``u_unpacker.rx_bi_line_q`` to
``u_snoop.u_reverse_decoder.group_window``), 14 endpoints by 256 ps in all. The shift-mode hold misses are
the register port's handshake synchronizers and the core reset synchronizer's first stage, which the flow's
repair does not see, because it times functional mode with ``scan_en`` free and the crossings there have no
hold check. The clock tree still spreads by about 210 ps at SS: the SRAMs arrive up to 120 ps after their
neighbours, because their BUFx4 drives the 25 fF clock pin in about 106 ps, and the window table's gated
branches arrive early. 289 port registers stand more than 30 ps before the mean arrival and 184 after it at
SS. The scan order cut the hold buffers from 10,877 (run 008) to 6,423, which is most of the growth from
57,980 placed cells to 67,937.

Scan chains on the final database pass ``make check-chains CHAINS_DB=6_final`` and the shift simulation of
the final netlist (``scan_shift: PASS, 12 chains, 2511 shift cycles``).

The full ``signoff run`` on this database (``build/signoff2``) passed 21 checks: lock, placement, size,
grid, design, parasitics, corners, bench, equiv, macros, coverage, lvs, power (60.2 mW), routing, ir, mutants,
exceptions, constrained, sdc, rtl and goals. Antenna is not applicable (the kit has no antenna rules).

.. code-block:: text

   FAIL  structure    5 of 7 items passed
   FAIL  crossings    1 of 2 items passed
   FAIL  electrical   7 of 13 items passed
   FAIL  slack        31 of 36 items passed
   FAIL  drc          3 of 4 items passed
           fail rule/V7.M7.EN.1: 8 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
   FAIL  clocks       13 of 16 items passed
           fail port_skew/func/SS/clk_core: 0.070846 ns (at most 0.05555), u_host_if.rsp_host_tag_q[7]_reg/CLK
           fail slew/func/TT: 128.55 ps (at most 60), u_window_table.window[10].staged_base[2]_reg/CLK; 168 of 13561 pins over
   ERROR record       runs/signoff.csv has no row for fmi
   SIGNOFF FAIL fmi (not signed off): 21 passed; failed: gatesim, structure, crossings, drc, slack, clocks, electrical, record

Gate simulation passed on every run; it failed only on a pending row that no longer had anything under it.
The crossings failed because no [[crossing]] entry existed yet; the entries written since (resets,
handshake synchronizers, held register data) pass ``--only crossings`` on the same database. The constant
outputs and unread inputs are the reserved header fields and the unused high bits of the register port, not
yet traced one by one. The own checks on the final database: ``check_cells.py`` fails (67,937 cells against
45,000 to 55,000), ``check_floorplan.py`` passes, the four-state simulation fails after the first RESET_ACK
as listed, and the chain check and shift simulation pass.

A second full run with the crossing entries and the pending list as committed, and with ``--record``
(``build/signoff3``), ended ``SIGNOFF OPEN fmi (not signed off): 23 passed; open: structure, drc, slack,
clocks, electrical``, so every remaining failure stands on the pending list. It wrote ``runs/signoff.csv``.

``make signoff OUT=build/flow2`` was then run whole on the built database. Its sign-off run started before
``runs/signoff.csv`` existed and failed only on ``record`` for that reason (23 passed, the rest open). Of
the own checks, ``check-cells``, ``four-state`` and ``four-state-final`` failed as listed in the pending
file, and the routed layout check, the chain check, the shift simulation and every bad case passed, so the
target ended with ``signoff: failed: signoff check-cells four-state four-state-final``.

The next changes are a stronger SRAM clock buffer beside its pin, a buffer below each window-table clock
gate, a hold repair pass with the shift constraints, and the reverse decoder's first stage.
