Run 023: the BI_RSP turns, laid out and signed off
==================================================

What ran
--------

``make signoff -j 4`` at 12 threads (the Makefile's default) in a fresh clone of commit 03869d2 (the BI_RSP
turns in ``fmi_packer``), with an empty build folder, started at 15:47. It stopped in the global route
stage at 16:49 (62 minutes in): the stage's second balancing pass changed two branches by climbs alone
(clock gates reconnected by odb, no delay buffer), its third changed nothing, and ``repair_design`` stopped
on EST-0104 (inconsistent parasitics state), as run 022's first attempt had. Two further attempts in the
same build folder, at fe7c3ac (an estimate after the passes) and 6e5162c (a pass that would change
nothing opens no incremental route), stopped the same way (16:59 and 17:29). Side sessions on this run's
tree database at 4 threads, each from the same state, showed that a detailed placement inside the empty
incremental route, a further incremental route after it, or a full global route after it (which let
``repair_design`` run and stopped at the next incremental start) did not mend the session either.
Commit 4aa729f runs the stage in two sessions: the first routes, balances and writes
``5_1_grt_balanced.odb``, and the second reads it, routes it globally again and repairs as before. It
withdraws 6e5162c's option and leaves ``flow/clock_gates.tcl`` as it was at 03869d2.

``make signoff -j 4`` was started again in the same build folder at 4aa729f at 17:30. It rebuilt from the
global route on; synthesis, scan, floorplan, placement, the tree and the kit update kept the first
attempt's results, whose inputs are unchanged (the flow, constraints and settings of 03869d2 and 4aa729f
differ only in ``flow/global_route.tcl`` and the global route's recipe). At 17:33 the clone was moved to
3357425 (bench, bad case and documents, none an input of a flow stage), before any sign-off item had
started. This run is therefore not a clean ``make signoff`` of one commit. Release 1.3 is commit 3357425.

What changed since run 022
--------------------------

- 03869d2: in ``fmi_packer``, the one header slot that a transmit beat with a READ or a WRITE alone leaves
  for BI_RSPs goes to host BI_RSPs and the block's own in turn while both wait (flop ``own_turn_q``).
  Synthesis gives 57,091 cells against 56,611 (sign-off's count 57,084 against 56,604).
- 4aa729f: the global route stage runs in two sessions (above); fe7c3ac and 6e5162c, the two attempts
  before it, are withdrawn by it.
- 3357425: the ``bi_rsp_fairness`` run's phase ``bi_rsp_turns_between_kinds``, an every-run scoreboard
  bound on host BI_RSPs passing an own one, the bad case ``bi_rsp_host_first.patch``, and documents; none
  an input of a flow stage.

Time by stage (seconds, from the recipes' own timers): first attempt, kit update 80, synthesis 86, scan 8,
outline 2, grid 75, global placement 669, chains 5, placement 46, tree 906, reorder 4, tree repair 289 and
shift hold 71; the global route's first session 457 s to its stop. After the restart at 17:30: global
route 346 (balancing session) and 659 (repair session), detailed route 1,672, routed repair 1,943 (and 25,
26 and 93 for extraction and report), shift repair 1,644, slew pass 148 (no pin over its limit), trim 259 in
four steps, final 37, views and view SDCs with the corners side by side took 5 min 50 s (19:24:44 to 19:30:34), ECO functional repair 306, ECO shift repair 283, ECO route 1,268, ECO trim 142 in four steps, ECO final 65, and the ECO views 5 min 11 s (20:07:09 to 20:12:20).
The restarted ``make signoff`` ran from 17:30 to 20:30:47 (3 h 00 min 33 s) and ended with exit status 0. The first attempt took 54 min 06 s from its start to the global route (15:47:36 to 16:41:42); with the restart's 3 h 00 min 33 s that makes 3 h 54 min 39 s, a sum of two parts and not a measurement of one clean run. The first attempt ran alone; beside the restart ran a bench session (4 threads, about 20 minutes) and ``make clock-summary``, ``summary-image`` and ``decap-final`` at 4 threads.

Global route
------------

The three balancing passes changed 40, 2 and 0 branches (48, 2 and 0 clock buffers left without a load
removed); the second pass's two changes were climbs alone. The stage's report after the repair session:
setup worst +0.7 ps and hold +5.0 ps at SS, the latest port register +32.1 ps at SS (6 more than 30 ps
late); run 022 read +25.0 / +4.1 ps there. The worst path, ``u_unpacker.rx_bi_line_q[28]_reg`` to
``u_snoop.u_reverse_decoder.group_window[1][8]_reg`` (the reverse decode of a BI's line, unchanged RTL),
stays the worst to the end.

Routed repair and trim
----------------------

The routed repair read -28.4 ps at SS before it (run 022: -8.4), +1.0, +6.6 and +12.9 ps after its three
rounds and +11.5 after legalization; routed again and extracted, its report read -3.4 ps at SS on the same
path. The shift repair left functional setup alone. The trim (``flow/vt_trim.tcl``) swapped 47 cells to
the faster flavour and brought the worst setup at SS to +49.1 ps (hold +4.1 ps at SS; 3,370 cells guarded
for less than 15 ps of hold at FF), with every routed wire kept.

Clock tree
----------

``make clock-summary`` on this run's final database (SS and FF, extracted parasitics), at 4 threads beside
the sign-off:

::

    clock     sinks                 pins   SS min / mean / max, skew    FF min / mean / max, skew
    clk_core  registers            13449   389.4 / 419.6 / 457.6, 68.3  237.3 / 259.0 / 304.2, 66.9
    clk_core  ungated registers     3375   389.4 / 412.2 / 457.6, 68.3  237.3 / 251.1 / 304.2, 66.9
    clk_core  behind clock gates   10074   396.8 / 422.1 / 456.6, 59.8  244.0 / 261.7 / 296.4, 52.4
    clk_core  SRAM clock pins          7   296.1 / 361.4 / 439.7, 143.6 182.8 / 222.0 / 273.8, 91.0
    clk_reg   registers              123   430.0 / 432.8 / 436.0,  6.0  256.6 / 259.1 / 261.0,  4.4

The skew target at SS (80 ps) is met; the one at FF (50 ps, gated registers included) is not: 66.9 ps,
against 58.1 ps in run 022 and 49.1 ps in run 021. Unlike run 022, the ungated registers hold the extremes
at FF (237.3 to 304.2 ps); the cause was not traced. Sign-off's clock check: slew worst 50.0 ps at TT (0 of
13,573 pins over); port skew worst 26.9 ps at SS (0 of 2,094 ``clk_core`` port registers over; 33.2 at TT,
38.2 at FF), 2.7 ps for ``clk_reg``.

Hold buffers, decap, placed cells
---------------------------------

- Hold buffers (``make clock-summary``): 3,483 in all, 1,240 on paths into SRAM inputs, 173 on scan paths,
  2,070 on functional paths only (1,241 reach more than one class and are counted once); run 022: 2,934
  (592 / 219 / 2,123). Not met (at most 3,000). 13 sit on paths within 50 ps of the worst setup at SS
  (+49.1 ps). The tree stage fed ``u_rdbuf_hi.u_ram``'s clock one level above its nearest leaf, 26.6 ps
  after the register mean, with its inputs at -64.2 ps of hold on the placement estimate (run 022: three
  levels up, 67.7 ps before the mean, +10.4 ps); that SRAM's 256 data inputs and address are the likely
  place of the 648 more SRAM-input buffers, which were not counted by SRAM.
- Decap in the final database (``make decap-final``): 48,882 cells, 159.6 pF at TT.
- Placed cells (``check_cells``): 65,122 (clock tree 2,645, hold buffers 3,483, port buffers 2,109, repair
  3,707, scan 2, synthesis 53,176), SLVT 0.56%. Not met (at most 63,600): synthesis gave 473 more cells and
  the hold buffers are 549 more than run 022's.

Worst paths at SS and flow against sign-off
-------------------------------------------

Flow's final report (``6_final_<mode>_<corner>.txt``) against sign-off (``build/signoff/report.json``):

- ``func`` SS: setup +49.1 / +49.1 ps, ``u_unpacker.rx_bi_line_q[28]_reg`` to
  ``u_snoop.u_reverse_decoder.group_window[1][8]_reg``; hold +4.1 / +4.1 ps, ``u_wrbuf_hi.u_ram`` to
  ``u_packer.high_half_q[106]_reg``.
- ``func`` TT: setup +190.4 / +190.4, hold +11.3 / +11.3; FF: setup +251.0 / +251.0, hold +4.2 / +4.2
  (``u_unpacker.rx_data_q[225]_reg`` to ``u_unpacker.low_q[225]_reg``).
- ``shift`` SS: setup +2,578.6 / +2,578.6, TT +2,706.5, FF +2,776.9; hold as in ``func``. Flow and sign-off
  are equal to 0.1 ps on every mode and corner.

Picture
-------

``runs/023-final.png`` (``make summary-image`` on the final database, 4 threads, beside the sign-off)
colours every placed cell by unit, by the rules of runs 019 to 022: 72 of 65,122 cells fall in no unit (30
tie or constant cells, 31 clock buffers shared by several units, 4 that reach no register and the 7 SRAM
clock buffers).

Sign-off
--------

Frozen database (``signoff run signoff/fmi.toml`` inside ``make signoff``): SIGNOFF PASS, 29 checks passed
(not applicable: frozen, antenna, rebuilt, levels, faults), the lock and the record (18 of 18 within 2% of
run 018's figures: cell area 9,488.6 um2 against 9,307.6, wire length 623,846 um against 618,960, power
58.963 mW against 58.705, setup +49.1 ps against +40.1, hold +4.1 ps against +3.3, synthesized cells 57,084
against 56,386) among them; the bench's 12 runs, mutants 29 of 30 and 16 of 20 (control), 630 of 630 lines
and 350 of 351 branches, and gate-level simulation of all 12 runs on the synthesized and final netlists;
slew 0 pins over at SS, TT and FF in both modes (worst 289.8 ps at SS); DRC 258 rules, 0 violations; IR drop
VDD 2.28%, VSS 2.07% (estimate); power 58.96 mW at TT: clock tree 5.79, sequential 7.39, combinational
8.75, macros 37.03, leakage 0.99 (estimate, fakeram typical view). The power target (below release 1.0's
58.62 mW) is not met, against run 022's 58.53 mW.

The mutants that survived: ``u_packer.own_turn_q`` stuck at 1 in its set (new with the turn flop: with it,
the block's own BI_RSPs always take the one slot, and the bench checked host BI_RSP waits only where own
BIs are few), and in the control draw the four that survived in run 022 as well (``fmi_snoop.sv`` line 264
and 394, ``fmi_unpacker.sv`` line 153, ``fmi_write_tags.sv`` line 135). After this run, commit
7790520 adds the bench case ``host_bi_rsp_turns``, which catches the first (``own_turn_stuck.patch``); the
verification plan's Mutants table gives, for the other four, why none is caught by a check taken from the
Interface chapter. The release's bench (3357425) does not have that case. The test command
(``signoff run signoff/fmi.toml --only lock,design,bench,mutants,coverage``) on 7790520 then caught 30 of 30
and 16 of 20 (control), with 630 of 630 lines and 350 of 351 branches.

Kit update and ECO: start +5.9 ps at SS on the raised capacitance against the frozen +49.1 ps, so the cost
is 43.2 ps and the margin holds by 5.9 ps; 87 cells added (84 hold buffers, 3 buffers), 28 resized (24 in
flavour only); routed with 0 violations; the trim found nothing to swap (+7.5 ps against its 5 ps). The
ECO's own report: setup +7.5 ps at SS, +230.9 at FF; hold +2.6 / +2.5 ps; slew and capacitance 0 over;
placed cells 65,209, SLVT 0.59%; two cells of the frozen database moved, by up to 0.22 um (the report's count; which cells
was not looked at; run 022: none). ECO sign-off (``signoff/fmi_eco.toml``): SIGNOFF PASS, 30
checks passed (record 18 of 18; frozen logic, pins, pin order and outline unchanged); setup +7.5 ps at SS
(TT +166.2, FF +230.9), hold +2.6 / +10.5 / +2.5 ps; shift setup +2,573.8 / +2,703.8 / +2,775.1 ps; slew 0
pins over (worst 307.8 ps at SS); port skew 31.4 ps at SS in ``func`` (0 of 2,094 over; 41.1 at FF); clock
slew 46.7 ps; power 59.61 mW at TT (clock tree 5.92 mW; estimate); placed cells 65,209.

Own checks: all 24 items of ``make signoff`` ended with status 0, and the 63 bad cases (62 in release 1.2 and
``bi_rsp_host_first.patch``, new here) failed as they must.

Open after this run
-------------------

- Hold buffers: 3,483 against at most 3,000. Not met (run 022: 2,934).
- ``clk_core`` register skew at FF: 66.9 ps against at most 50 ps (68.3 ps at SS meets 80). Not met.
- Placed cells: 65,122 against at most 63,600. Not met.
- Power at TT: 58.96 mW against below 58.62 mW. Not met (run 022: 58.53 mW).
- ``make signoff`` within 5 hours: not measured, since this run was resumed.
- Full rate at round trips of twice the tag count: not met by the block's design; ``make bench-rate-twice-tags``
  on 3357425 after this run (4 threads) lost 216 of 3,000 ``host_req`` cycles at 80 / 122, 131 at 74 / 128,
  216 at 80 / 128 and none at 74 / 122, as on ce5148f.
