Run 020: clean make signoff of f823edc
======================================

What ran
--------

``make signoff -j 4`` at 12 threads (the Makefile's default) in a fresh clone of commit f823edc, with an empty
build folder, started at 13:35 and not interrupted: 4 h 55 min (17,717 s) from the start of ``make`` to its end. Side sessions ran beside it on this run's and run 019's databases (``make hold-probe`` and
``make clock-summary``, 2 threads, about 40 minutes in all), which slowed the routed stages: the detailed
route took 1,432 s against run 019's 1,216 and the routed repair 2,357 s against 1,925, on identical
inputs and outputs. It was meant as release 1.1's release run, and is not one: sign-off of the frozen
database failed on one item alone, a pending row that this run's slew pass had made stale (below).

What changed since run 019
--------------------------

- Commit dd27bdf: a slew pass after the shift repair (``flow/route_repair.tcl``, mode ``slew``, stage
  ``5_5_slew``), and the trim after it as ``5_6_trim``; the flow's final report counts pins over their slew and
  capacitance limits.
- The other commits since 1cc019d change only records and documents.

The stages up to the shift repair gave the same reports as run 019 (``3_place_report.txt``,
``4_1_tree_arrival.txt``, ``4_1_balance_3.txt``, ``5_1_grt_report.txt``, ``5_1_grt_balanced.txt``, every
``5_3_repair_*.txt`` report and ``5_4_shift_*.txt`` compared byte for byte; ``5_3_repair_func.txt`` differs
only by the new line of slew and capacitance counts, 0 and 0).

Time by stage (seconds, from the recipes' own timers): global placement 447, tree 777, tree repair 224,
global route 679, detailed route 1,432, routed repair 2,590, shift repair 1,781, slew pass 1,787, trim 245,
final 65, views and view SDCs 1,724 in all beside the ECO, ECO functional repair 547, ECO shift repair 254, ECO route 1,579,
ECO trim 281, ECO final 119, ECO views about 340, then the ECO's view SDCs one after another (about 25
minutes) before the ECO's sign-off could start; the frozen sign-off took about 40 minutes beside the ECO.

Slew pass
---------

On the shift repair's routed extraction the pass counted the same 17 pins over the slew limit as run 019's
sign-off (0 over the capacitance limit). Its repair, with the functional pass's margins (20% of slew and
capacitance), inserted 39 buffers in 39 nets, and its hold round 10 hold buffers (setup +41.8 ps, hold
+4.3 to +5.0 ps on its view); 98 nets changed or moved; 49,476 of the 49,530 decap cells were put back
(54 places taken by the repair); the block was routed again in the first attempt with 0 violations. The
trim then read +37.3 ps at SS on the pass's extraction and took it to +50.1 ps with 8 swaps (5,005 cells
left alone for hold). Sign-off read 0 pins over the slew limit at SS, TT and FF in both modes, the worst
289.0 ps at SS (``wire8919/A``), against 339.4 ps in run 019.

The pass's 49 cells take the placed cells from run 019's 63,590 to 63,639, over this work's 63,600.

Clock tree
----------

``make clock-summary`` on the final database (SS and FF, extracted parasitics):

.. list-table::
   :header-rows: 1

   * - figure
     - run 019
     - run 020
   * - ``clk_core`` registers at SS: min / mean / max, skew
     - 432.2 / 460.1 / 493.5, 61.4 ps
     - 430.7 / 459.7 / 492.6, 61.9 ps
   * - ``clk_core`` ungated / behind gates at SS
     - 61.4 / 57.9 ps
     - 61.9 / 59.8 ps
   * - ``clk_core`` registers at FF: min / mean / max, skew
     - 259.5 / 277.7 / 308.2, 48.7 ps
     - 259.4 / 277.6 / 308.4, 49.1 ps (ungated 46.6, gated 42.0)
   * - ``clk_core`` SRAM clock pins, mean at SS / FF
     - 378.2 / 231.3 ps
     - 377.9 / 231.3 ps
   * - ``clk_reg`` registers: mean and skew at SS / FF
     - 483.6 / 9.3 ps, 290.1 / 7.8 ps
     - 484.0 / 9.5 ps, 290.4 / 7.9 ps
   * - hold buffers (SRAM inputs / scan / functional)
     - 2,562 (431 / 169 / 1,962)
     - 2,572 (431 / 169 / 1,972)
   * - hold buffers on paths within 50 ps of the worst setup at SS
     - 49
     - 49 (worst setup +50.1 ps, so paths under +100.1 ps)
   * - placed cells (``check_cells``), SLVT share
     - 63,590, 0.66%
     - 63,639, 0.66%
   * - decap cells in the final database (``make decap-final``: capacitance at TT)
     - 49,530, 162.4 pF (49,880 and 163.6 pF on the detailed route)
     - 49,476, 162.2 pF (49,880 and 163.6 pF on the detailed route)

Both skew targets (80 ps at SS, 50 ps at FF) are met, the one at FF by 0.9 ps.

Hold buffers that the final timing may no longer need
-----------------------------------------------------

``make hold-probe`` (commit 3345ed5, run on this database from a checkout of that commit; one mode and
corner a session, the sign-off SDC of each mode with its case analysis, extracted parasitics) reads, for
each hold buffer, the worst hold slack of the paths through its output and its own delay:

- 943 of the 2,572 buffers have more hold slack than their own delay plus the 5 ps hold margin in every
  mode and corner whose checks reach them; taking the least slack of each chain of buffers in series and
  their summed delays, 862 could go. Both are estimates from one timing of the database as it stands:
  taking a buffer out changes its driver's load and the wires, which only a new timing shows.
- Of the 53 buffers whose own setup slack at SS lies within 50 ps of the worst at a hold buffer (+52.5 ps),
  25 are candidates by that reading.
- 102 buffers, on paths from ``u_reg_port``'s ``clk_core`` registers (``response_q``,
  ``request_wdata_q``, ``request_addr_q``) into ``clk_reg`` registers, are on no hold check of either sign-off
  mode: in ``func`` the two clocks are asynchronous, and in ``shift`` the case analysis on ``scan_en``
  leaves the D input untimed. The flow's shift repair, which times its SDC with ``scan_en`` free, checks
  those paths with both clocks live, and added them there (``hold11113`` on run 019's database: +9.9 ps of hold at FF
  with it in that view, its own delay 31.7 ps). They would serve a capture cycle with both domains on their clocks, which no sign-off
  mode times.

Run 019's final database gave 931, 851, 24 of 50 and 102 on the same reading. The flow removes no hold
buffer that its final clock no longer needs; this is the measured size of that weakness, and the first
place to take placed cells, power and the near-critical hold buffers from.

Picture
-------

``runs/020-final.png`` (``make summary-image`` on the final database) colours every placed cell by unit, by
the same rules as run 019's. 79 of 63,639 cells fall in no unit: 30 tie or constant cells, 41 clock buffers
shared by several units, 1 that reaches no register and the 7 SRAM clock buffers.

::

    unit                   cells  rule 1  rule 2  rule 3   clock
    u_host_if              17577    2807   11847    2923     493
    u_snoop                17407    2057   15133     217     430
    u_window_table          9860    3394    6466       0     883
    u_read_tags             8061    3193    4852      16     708
    u_packer                3483     651    1692    1140      88
    u_write_tags            2821     385    2407      29      69
    u_reg_port              2218     246    1800     172      96
    u_unpacker              2068     863    1176      29     117
    u_core_reset_sync         31       2       3      26       0
    u_link                    31       6      22       3       0
    u_reg_reset_sync           3       2       1       0       0
    other                     79
    total                  63639

Worst paths at SS
-----------------

From the flow's final report (one corner a session, committed SDC), which sign-off's figures match
(equal to 0.1 ps on every mode and corner, below):

- ``func`` setup, +50.1 ps: ``u_host_if.req_addr_q[33]_reg`` to ``u_host_if.u_decoder.request_hit_reg``, the
  forward decoder's window match (run 019: ``req_addr_q[42]``, the same match, +51.8 ps).
- ``func`` hold, +5.0 ps: ``scan_in[8]`` to ``u_host_if.rsp_read_tag_q[3]_reg/SI``.
- ``shift`` setup, +2,496.4 ps: ``rst_reg_n`` to ``reg_ack``, against the 3,000 ps input and 4,000 ps output
  budgets of the shift clock (register paths +4,652.4 ps, ``scan_lockup_0`` to
  ``u_host_if.rsp_data_q[8]_reg/SI``).
- ``shift`` hold, +5.0 ps: as ``func``.

At TT and FF the worst setup is the input path ``fab_rx_hdr[2]`` to ``u_unpacker.rx_bi_line_q[36]_reg``, and
the worst hold at FF ``u_host_if.hold_data_q[193]_reg`` to ``u_host_if.rsp_data_q[193]_reg`` (+4.1 ps).

Final database, flow against sign-off
-------------------------------------

The flow's final report (``6_final_<mode>_<corner>.txt``, one corner a session) and sign-off
(``signoff run signoff/fmi.toml``, ``build/signoff/report.json``), worst slack in ps; for setup the flow's
figure is the worst of register and output paths, which sign-off lists apart:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, flow
     - setup, sign-off (register / output)
     - hold, flow
     - hold, sign-off
   * - ``func`` SS
     - +50.1
     - +50.1 / +67.0
     - +5.0
     - +5.0
   * - ``func`` TT
     - +182.1
     - +182.1 / +194.6
     - +6.9
     - +6.9
   * - ``func`` FF
     - +251.6
     - +251.6 / +262.6
     - +4.1
     - +4.1
   * - ``shift`` SS
     - +2,496.4
     - +4,652.4 / +2,496.4
     - +5.0
     - +5.0
   * - ``shift`` TT
     - +2,645.1
     - +4,771.0 / +2,645.1
     - +6.9
     - +6.9
   * - ``shift`` FF
     - +2,726.0
     - +4,829.2 / +2,726.0
     - +4.1
     - +4.1

Sign-off
--------

Frozen database (``signoff run signoff/fmi.toml`` inside ``make signoff``): SIGNOFF FAIL, every check passed
but ``electrical``, and that one on a single item: ``pending/slew/*``, "nothing fails under the pending row
fmi:electrical:slew/*: remove the row". The slew items themselves passed (0 pins over at SS, TT and FF in
both modes; worst 289.0 ps at SS, 275.4 at TT, 280.8 at FF; capacitance worst 15.0 fF against 23.0). The
row was committed in f823edc to hold run 019's miss open until a release run showed the slew pass, and
sign-off refuses a pending row with nothing under it. The other checks: the lock (3 of 3), the record (18
of 18 within 2% of run 018's figures: cell area 9,316.9 um2, wire length 618,484 um, power 58.71 mW, setup
+50.1 ps, hold +4.1 ps), routing (0 of 65,256 nets open, 0 violations), DRC (258 rules, 0), LVS,
equivalence, gate simulation, IR drop (VDD 2.28%, VSS 2.06%, estimate), port skew (worst +32.9 ps at SS,
0 of 2,081 over), clock slew (45.7 ps at TT, 0 of 13,561 over), power (58.71 mW at TT: clock tree 5.93,
sequential 7.37, combinational 8.38, macros 37.04, leakage 0.99; estimate).

The same final database signed off again from a checkout of commit 3345ed5 with ``signoff/pending``
edited to drop the slew row (``signoff run signoff/fmi.toml --out build/signoff-x -j 6 -D
flow=build/flow``, beside the ECO's sign-off): SIGNOFF PASS, 29 checks passed, the lock and the record (18
of 18) among them, with the same figures as above. Its pending file was an earlier draft of the one
committed after it, which holds the same rows but words them differently and adds the ``placed_cells``
row; none of them names a check of a configuration. With the committed file (commit ab598e5), ``signoff run
signoff/fmi.toml --only electrical`` on the same database passed 13 of 13 items (a partial run, no
sign-off), so no pending row is left stale.

Kit update: the ECO started at +1.2 ps at SS on the raised capacitance (the frozen database's +50.1 ps, so
the update cost 48.9 ps and the margin holds by 1.2 ps), repaired to +10.2 ps on its view at the global
route, read +6.5 ps once routed, and its trim found nothing to do (0 swaps, 4,678 cells left alone for
hold); 47 cells added (44 hold buffers, 3 clock split buffers), 12 resized (8 flavour only); hold +7.4 ps at
SS and +3.2 ps at FF; 0 slew pins before and after its repair; routed in the first attempt, 0 violations.
Sign-off of the ECO database (``signoff/fmi_eco.toml``): SIGNOFF PASS, 30 checks passed, the lock and the
record (18 of 18) among them; setup at SS +6.5 ps (output paths +34.3), TT +164.1, FF +231.3; hold +7.4 /
+9.9 / +3.2 ps; shift setup +2,488.9 / +2,640.6 / +2,723.2 ps (output path), hold as ``func``; slew 0 pins
over (worst 292.9 ps at SS), capacitance worst 16.8 fF; port skew +36.1 ps at SS; clock slew 43.0 ps at TT;
IR VDD 2.28%, VSS 2.06%; power 59.35 mW at TT (clock tree 6.06 mW; estimate); placed cells 63,686.

Own checks: every item of ``make signoff`` but ``signoff-frozen`` ended with status 0 (20 items: chains,
four-state, cells and routed layout of both databases, banned cells, frozen grid, the ECO's swap case, the
ECO's sign-off and every case list), and the 53 bad cases failed as they must (check-cases 17,
check-own-cases 16, check-bench-cases 4, check-eco-cases 4, check-kit-cases 4, check-view-sdc-cases 4,
check-decap-cases 2, scan-shift-cases 2); the ECO's swap passed on its planted banned cells and failed on
the case without an equivalent, as it must. ``make signoff`` exited with status 2, on ``signoff-frozen``
alone.

Open after this run
-------------------

- Release 1.1: not named, since no clean ``make signoff`` has yet given SIGNOFF PASS on both
  configurations. A clean ``make signoff`` of a commit whose pending file no longer holds the slew row
  is the next release run; the flow is unchanged, and this run's stages repeated run 019's exactly up to
  the shift repair, so that run is expected to give this run's databases.
- Placed cells: 63,639 against at most 63,600, from the slew pass's 39 buffers and 10 hold buffers; runs
  018 and 019 met it (63,554 and 63,590). The hold probe above counts about 860 hold buffers that the final
  timing may no longer need.
- Power: 58.71 mW at TT against below 58.62 mW; runs 017, 018, 019 and 020 gave 58.95, 58.71, 58.71 and
  58.71 mW. Not met.
- ``make signoff`` within 5 hours with SIGNOFF PASS: this run took 4 h 55 min with side sessions beside it
  (which cost the routed stages about 10 minutes), and did not pass. The ECO's six view SDCs run one after
  another at 12 threads (about 25 minutes) while the ECO's sign-off waits for them.
