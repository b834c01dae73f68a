Run 019: clean make signoff of 1cc019d
======================================

What ran
--------

``make signoff -j 4`` at 12 threads (the Makefile's default) in a fresh clone of commit 1cc019d, with an empty
build folder, started at 08:44 and not interrupted: 4 h 00 min (14,441 s) from the first recipe to the end of the last item. It was meant as release 1.1's release run, and
is not one: sign-off failed on slew (below).

What changed since run 018
--------------------------

- Commits 5bad60a and 0584954: a threshold trim after routing, in the frozen flow (``flow/trim.tcl``, after
  the shift repair) and in the ECO (``eco/trim.tcl``, after its route). Setup at SS is repaired on the routed
  extraction by LVT-to-SLVT swaps alone, which keep every wire, to 50 ps on the frozen database (the kit
  update's cost was 40.5 ps on run 018) and to 5 ps on the ECO's (run 018's ECO ended at -5.2 ps). Cells with
  less than 15 ps of hold on a path through them at FF are left alone; the swaps are made in a session of
  their own by master swap, and the stage stops if a routed net loses its wires (``runs/018-grt-balance.rst``
  has the trials on run 018's databases).
- Commit d076158: the routed repair splits register clock pins over 55 ps of clock slew onto BUFx4 before its
  balancing passes, which then bring each split buffer to the ungated mean like a gate. In runs 017 and 018
  the split came after the balancing, and its registers were the latest of the block. A side session of this
  routed repair on run 018's detailed route was killed by the kernel for memory (20.5 GB) during its detailed
  route, while the ECO sign-off and CI ran beside it, so the change was first seen routed in this run.
- Commit 0fa34fd: the plan of placed cells brought to run 018's count (63,500 within 10%).
- The record (``runs/signoff.csv``) was renewed from run 018's final database and its trimmed ECO database.

The stages up to the detailed route gave the same reports as run 018 (``3_place_report.txt``,
``4_1_tree_arrival.txt``, ``4_1_balance_3.txt``, ``5_1_grt_report.txt``, ``5_1_grt_balanced.txt`` compared byte
for byte).

Time by stage (seconds, from the recipes' own timers): global placement 469, tree 791, tree repair 244,
global route 659, detailed route 1,216, routed repair 2,113, shift repair 1,606, trim 240, views 585,
ECO functional repair 480, ECO shift repair 213, ECO route 1,479, ECO trim 159; the frozen sign-off took about 35 minutes and the ECO sign-off about 45, beside the own checks.

Clock tree and routed repair
----------------------------

The routed repair split the same five groups of window-table registers (10 registers) onto BUFx4, and its
balancing passes (29, 4 and 0 branches) brought the five split buffers from 48 to 66 ps late to between
-9.5 and +12.7 ps of the ungated mean on the estimate. On its own extraction after routing it read setup
+34.6 ps and hold +2.4 ps (run 018: +43.9 and +2.0); the shift repair followed, and the trim took setup at SS
from +41.8 to +51.8 ps with 10 swaps, 5,039 cells left alone for hold (hold +9.0 ps at SS before and after).

``make clock-summary`` on the final database (SS and FF, extracted parasitics):

.. list-table::
   :header-rows: 1

   * - figure
     - run 018
     - run 019
   * - ``clk_core`` registers at SS: min / mean / max, skew
     - 431.6 / 460.5 / 531.5, 99.9 ps
     - 432.2 / 460.1 / 493.5, 61.4 ps
   * - ``clk_core`` ungated / behind gates at SS
     - 61.9 / 99.9 ps
     - 61.4 / 57.9 ps
   * - ``clk_core`` registers at FF: min / mean / max, skew
     - 258.6 / 278.2 / 330.8, 72.2 ps
     - 259.5 / 277.7 / 308.2, 48.7 ps
   * - ``clk_core`` SRAM clock pins, mean at SS / FF
     - 378.9 / 232.0 ps
     - 378.2 / 231.3 ps
   * - ``clk_reg`` registers: mean and skew at SS / FF
     - 484.3 / 10.0 ps, 290.7 / 8.3 ps
     - 483.6 / 9.3 ps, 290.1 / 7.8 ps
   * - hold buffers (SRAM inputs / scan / functional)
     - 2,530 (426 / 167 / 1,937)
     - 2,562 (431 / 169 / 1,962)
   * - hold buffers on paths within 50 ps of the worst setup at SS
     - 43
     - 49 (worst setup +51.8 ps, so paths under +101.8 ps)
   * - placed cells (``check_cells``), SLVT share
     - 63,554, 0.65%
     - 63,590, 0.66%
   * - decap cells in the final database (``make decap-final``: capacitance at TT)
     - 49,566
     - 49,530, 162.4 pF (49,880 and 163.6 pF on the detailed route)

The skew targets (80 ps at SS, 50 ps at FF over all ``clk_core`` registers) are met; the latest register is
now an ungated one (493.5 ps at SS).

The 49 hold buffers near the worst setup: the trim raised the worst setup from +41.8 to +51.8 ps, which moved
the 50 ps window up to +101.8 ps, past paths that carry hold buffers from the global route's and the routed
repair's hold rounds. Those rounds add a hold buffer only where the path keeps the setup margin of the stage
(25 ps before routing, 55 ps on the routed extraction), so each went on a path that then had more setup than
that margin. The clock summary lists the 20 nearest; a side session on this final database (one corner a
session, committed functional SDC, extracted parasitics) read, for each of them, the worst hold slack of the
paths through its output and its own delay:

- at FF the worst hold slack through them is +28.6 to +61.1 ps against their own delay of 30.0 to 39.9 ps;
  for 4 of the 20 (``hold11088``, ``hold11085``, ``hold10042``, ``hold10081``) the slack is below the delay,
  so their paths need them for hold at FF; for the other 16 it exceeds the delay, by 0.8 to 28.2 ps, so on
  this database those paths would keep hold at FF without them (13 of them by more than the 5 ps hold margin);
- at SS they cost 53.3 to 77.7 ps each on paths with +52.8 to +66.3 ps of setup.

They were needed when the hold rounds added them, against the clock arrivals of that stage, and the flow
removes no hold buffer afterwards. The other 29 buffers in the window were not read one by one. This is
listed as a weakness: a removal of hold buffers that the final clock no longer needs would give setup on the
worst paths back.

Picture
-------

``runs/019-final.png`` (``make summary-image`` on the final database) colours every placed cell by unit: by
its own hierarchical name where synthesis kept one (rule 1), else by the registers that it feeds (rule 2),
else by those that feed it (rule 3). 79 of 63,590 cells fall in no unit: 30 tie or constant cells, 41 clock
buffers shared by several units, 1 that reaches no register and the 7 SRAM clock buffers.

::

    unit                   cells  rule 1  rule 2  rule 3   clock
    u_host_if              17562    2807   11832    2923     493
    u_snoop                17405    2057   15131     217     430
    u_window_table          9847    3394    6453       0     883
    u_read_tags             8055    3193    4846      16     708
    u_packer                3474     651    1683    1140      88
    u_write_tags            2821     385    2407      29      69
    u_reg_port              2217     246    1799     172      96
    u_unpacker              2065     863    1173      29     117
    u_core_reset_sync         31       2       3      26       0
    u_link                    31       6      22       3       0
    u_reg_reset_sync           3       2       1       0       0
    other                     79
    total                  63590

Worst paths at SS
-----------------

From the flow's final report (one corner a session, committed SDC), which sign-off's figures match
(equal to 0.1 ps on every mode and corner, below):

- ``func`` setup, +51.8 ps: ``u_host_if.req_addr_q[42]_reg`` to ``u_host_if.u_decoder.request_hit_reg``, the
  forward decoder's window match, 20 cells, launch clock 461.3 ps, capture 417.4 ps plus 35.9 ps of
  reconvergence pessimism; one cell on it (``_82619_``, AOI211xp5) is SLVT.
- ``func`` hold, +9.0 ps: ``scan_in[8]`` to ``u_host_if.rsp_read_tag_q[3]_reg/SI``.
- ``shift`` setup, +2,497.3 ps: ``rst_reg_n`` to ``reg_ack`` through two hold buffers, against the 3,000 ps input
  and 4,000 ps output budgets of the shift clock.
- ``shift`` hold, +9.0 ps: as ``func``.

Final database, flow against sign-off
-------------------------------------

The flow's final report (``6_final_<mode>_<corner>.txt``, one corner a session) and sign-off
(``signoff run signoff/fmi.toml``, build/signoff/report.json), worst slack in ps; for setup the flow's figure
is the worst of register and output paths, which sign-off lists apart:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, flow
     - setup, sign-off (register / output)
     - hold, flow
     - hold, sign-off
   * - ``func`` SS
     - +51.8
     - +51.8 / +66.1
     - +9.0
     - +9.0
   * - ``func`` TT
     - +193.4
     - +195.3 / +193.4
     - +10.3
     - +10.3
   * - ``func`` FF
     - +262.0
     - +262.0 / +262.3
     - +4.5
     - +4.5
   * - ``shift`` SS
     - +2,497.3
     - +4,650.5 / +2,497.3
     - +9.0
     - +9.0
   * - ``shift`` TT
     - +2,645.7
     - +4,768.5 / +2,645.7
     - +10.3
     - +10.3
   * - ``shift`` FF
     - +2,726.5
     - +4,826.7 / +2,726.5
     - +4.5
     - +4.5

Sign-off of the frozen database (``signoff/fmi.toml``): SIGNOFF FAIL, 28 checks passed and one failed,
``electrical``: 17 pins over the 320 ps slew limit at SS (13 at TT, 16 at FF, the same in both modes), worst
``u_unpacker.rx_data_q[68]_reg/SE`` at 339.4 ps, all loads of one scan-enable net (``net8916``, 70 loads,
driven by the repair buffer ``wire8932``, BUFx8). In run 018's final database the same net, with the same
driver and loads and 13.0 fF of wire against 13.6 fF here, read 202 ps at that pin; the driver's output slew
is 156 ps in both. The shift repair's route of the whole block, the last route, gave the net a slower route,
and no stage after it looks at slew; the flow's final report gave no slew figure. The ECO, which repairs
slew on its own extraction, read 19 pins over before its repair (the kit update raises the capacitance) and
none after. Every other check passed: the lock (3 of 3), the record (18 of 18, within 2% of run 018's
figures: cell area 9,311.1 um2, wire length 618,550 um, power 58.71 mW, setup +51.8 ps, hold +4.5 ps),
routing (0 opens, 0 violations), DRC, LVS, equivalence, gate simulation, IR drop (VDD 2.28%, VSS 2.06%,
estimate), port skew (worst +33.4 ps at SS, 0 of 2,081 over), clock slew (45.9 ps at TT), power (58.71 mW at
TT: clock tree 5.93, sequential 7.37, combinational 8.38, macros 37.04, leakage 0.99; estimate).

Kit update: the ECO started at +1.5 ps at SS on the raised capacitance (the frozen database's +51.8 ps, so
the update cost 50.3 ps and the margin holds by 1.5 ps), repaired to +11.7 ps on its view at the global
route, read +4.8 ps once routed, and its trim took that to +8.3 ps with one swap (4,712 cells left alone for
hold); hold +9.9 ps at SS and +3.9 ps at FF; 19 slew pins before its repair, 0 after. Sign-off of the ECO database (``signoff/fmi_eco.toml``): SIGNOFF PASS, 30 checks passed, the lock and the record (18 of 18) among them; setup at SS +8.3 ps, TT +176.8, FF +241.7; hold +9.9 / +10.5 / +3.9 ps; slew 0 pins over (worst 315.7 ps at SS, on an SI pin), port skew +36.0 ps at SS, clock slew 42.6 ps at TT, power 59.35 mW at TT (clock tree 6.06 mW; estimate).

Own checks: every item of ``make signoff`` but ``signoff-frozen`` ended with status 0 (21 items), and the 53
bad cases failed as they must (check-cases 17, check-own-cases 16, check-bench-cases 4, check-eco-cases 4,
check-kit-cases 4, check-view-sdc-cases 4, check-decap-cases 2, eco-swap-case 2, scan-shift-cases 2).
``make signoff`` exited with status 2 after 14,441 s, on ``signoff-frozen`` alone.

Open after this run
-------------------

- Slew: the frozen database's scan-enable net above. Commit dd27bdf adds a slew pass after the shift
  repair (``flow/route_repair.tcl``, mode ``slew``): where a pin is over its limit on the routed extraction,
  it repairs slew as the functional pass does and routes the block again. A side session of that pass on this run's shift-repaired database (``5_4_shift.odb``, 8 threads) counted the same 17 pins, repaired them (78 nets changed, hold round to +5.0 ps), routed the block again in the first attempt with 0 violations, and its output read 0 pins over the slew and capacitance limits at SS, TT and FF in both modes (flow report, one corner a session), setup at SS +37.3 ps before any trim, hold +5.0 / +6.9 / +4.1 ps at SS / TT / FF in ``func`` and +5.0 / +4.1 ps at SS / FF in ``shift``. The trim and the final stages were not run on it.
- Power: 58.71 mW at TT against below 58.62 mW, the third run at or above it (runs 017, 018 and 019: 58.95,
  58.71 and 58.71 mW). The hold buffers saved carry about 0.2 mW in all; the clock tree's share, 5.93 mW
  against release 1.0's 5.8, carries the balancing's delay buffers and climbs. Not met.
- Release 1.1: not named; a clean ``make signoff`` with the slew pass is the next release run.
