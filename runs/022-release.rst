Run 022: the round-robin picks and the covered abstract, laid out and signed off
================================================================================

What ran
--------

``make signoff -j 4`` at 12 threads (the Makefile's default) in a fresh clone of commit a2bfff4 (the
round-robin completion and own-BI_RSP picks, the covered abstract and the views by corner side by side),
with an empty build folder, started at 08:50. It stopped 55 minutes in, in the global route stage:
the stage's third balancing pass only moved one clock gate up a level, and ``repair_design`` then stopped
on EST-0104 (inconsistent parasitics state); runs 018 to 021 had passed the same stage script. A side
session on this run's tree database reproduced the stop, and so did two variants
that estimated the parasitics again, or ran an empty incremental route, before ``repair_design``; a
variant that makes each pass's changes inside an incremental global route, as the routed repair does,
went through the repairs. Commit 99c6cc7 makes that change.

The clone had meanwhile been moved to 0686186 (bench runs, bad cases, documents, ``signoff/pending`` and
a make target outside ``make signoff``, none an input of a flow stage) and was then moved to 99c6cc7, and
``make signoff -j 4`` was started again in the same build folder at 10:09. It rebuilt from the global
route on; synthesis, scan, floorplan, placement, the tree and the kit update kept the first attempt's
results, whose inputs are unchanged. This run is therefore not a clean ``make signoff`` of one commit, and
it measures nothing of the 5-hour target.
During the sign-off stage the clone was moved to d765f30 as well (CI script and one bad case's expected
line), and ``check-cases``, which had failed on that line, was run again there (below). Release 1.2 is
commit d765f30: its RTL, flow, constraints and settings are those of 99c6cc7 that this run laid out.

What changed since run 021
--------------------------

- a2bfff4: the write completion pick in ``fmi_write_tags`` and the pick among the BIs that ``fmi_snoop``
  answers itself are round robin from the tag (or id) after the last pick, in place of lowest first.
  Synthesis gives 56,611 cells against 56,393.
- 4b4c94d: the abstract covers M1 to M6 but for the pins and M7 but for a strip of +/- 0.048 um at each
  reserved track, its M7 cover marked DESIGNRULEWIDTH 0.032 (``flow/abstract.tcl``), in the frozen and the
  ECO views; ``make check-abstract``, ``check-abstract-eco`` and ``check-abstract-cases`` in ``make signoff``;
  the three corners' views and view SDCs run side by side at 4 threads each.
- 99c6cc7: each balancing pass of the global route makes its changes inside an incremental global route.
- ce5148f, 3167dc3, 0686186, 828ac3a, d765f30: bench runs and bad cases, documents, ``signoff/pending``,
  CI and a scan bad case's expected line, none an input of a flow stage.

Time by stage (seconds, from the recipes' own timers): first attempt, synthesis 87, floorplan 79, global
placement 732, tree 905, tree repair 265, kit update 80; after the restart, global route 1,008, detailed
route 1,917, routed repair 2,813, shift repair 2,225, slew pass 138 (no pin over its limit, so the database
passed through), trim 274 in four steps, final 66, ECO functional repair 551, ECO shift repair 287,
ECO route 2,849 (every signal net routed again inside its guides), ECO trim 391 in four steps, ECO final
170. A side session on the tree database (four global-route variants at 3 threads, about 20 minutes)
ran beside the restarted global route and slowed it. The frozen views and view SDCs, the corners side by
side, took 10 min 47 s (12:32 to 12:43), against about 29 minutes one after another in run 020; the ECO's
took 13 min 36 s (13:51 to 14:04), against 31 minutes in run 021. The restarted ``make signoff`` ran from
10:09 to 14:55.

Global route
------------

The three balancing passes changed 16, 10 and 3 branches (29, 1 and 2 clock buffers left without a
load removed). The stage's report: setup worst +25.0 ps and hold +4.1 ps at SS and FF, the latest port
register +31.8 ps at SS (5 more than 30 ps late); run 018 read +25.4 / +5.0 ps there.

Clock tree
----------

``make clock-summary`` on this run's final database (SS and FF, extracted parasitics), at 4 threads beside
the sign-off:

::

    clock     sinks                 pins   SS min / mean / max, skew    FF min / mean / max, skew
    clk_core  registers            13448   397.3 / 428.5 / 465.0, 67.7  239.2 / 262.7 / 297.2, 58.1
    clk_core  ungated registers     3374   397.3 / 420.5 / 462.0, 64.7  242.8 / 257.0 / 283.1, 40.3
    clk_core  behind clock gates   10074   402.5 / 431.2 / 465.0, 62.5  239.2 / 264.6 / 297.2, 58.1
    clk_core  SRAM clock pins          7   311.5 / 364.8 / 456.4, 144.9 193.8 / 224.8 / 275.4, 81.6
    clk_reg   registers              123   428.8 / 432.1 / 436.0,  7.2  255.9 / 259.0 / 262.3,  6.4

The skew target at SS (80 ps) is met; the one at FF (50 ps, gated registers included) is not: 58.1 ps,
against 49.1 ps in run 021. The ungated registers hold 40.3 ps at FF; the spread lies among the branches
behind the clock gates, which the flow balances at the tree, the global route and the routed repair. The
cause was not traced further in this run. Sign-off's clock check: slew worst 45.7 ps at TT (0 of 13,572 pins
over); port skew worst +33.3 ps at SS (0 of 2,090 ``clk_core`` port registers over), +3.7 ps for ``clk_reg``.

Hold buffers, decap, placed cells
---------------------------------

- Hold buffers (``make clock-summary``): 2,934 in all, 592 on paths into SRAM inputs, 219 on scan paths,
  2,123 on functional paths only (574 reach more than one class and are counted once); run 021: 2,572
  (431 / 169 / 1,972). 35 sit on paths within 50 ps of the worst setup at SS (+50.3 ps).
- Decap in the final database (``make decap-final``): 49,312 cells, 161.1 pF at TT.
- Placed cells (``check_cells``): 63,969 (clock tree 2,579, hold buffers 2,934, port buffers 2,109, repair
  3,608, scan 2, synthesis 52,737), SLVT 0.47%. Not met (at most 63,600): the round-robin picks add about
  220 cells in synthesis and the hold buffers 362 over run 021; the slew pass added none.

Worst paths at SS and flow against sign-off
-------------------------------------------

Flow's final report (``6_final_<mode>_<corner>.txt``) against sign-off (``build/signoff/report.json``):

- ``func`` SS: setup +50.3 / +50.3 ps, ``u_host_if.u_decoder.out_opcode[3]_reg`` to
  ``u_window_table.decode_error_count[31]_reg``; hold +4.8 / +4.8 ps, ``u_wrbuf_hi.u_ram`` to
  ``u_packer.high_half_q[77]_reg``.
- ``func`` TT: setup +206.0 / +206.0, hold +9.9 / +9.9; FF: setup +278.2 / +278.2 (output
  path ``u_core_reset_sync.stage2_q_reg`` to ``fab_tx_data_valid``), hold +4.4 / +4.4
  (``u_snoop.newer_id_q[1]_reg`` to ``u_snoop.older_id_q[1]_reg``).
- ``shift`` SS: setup +2,617.1 (``rst_reg_n`` to ``reg_ack``), register paths +4,673.7 (``scan_lockup_0`` to
  ``u_host_if.rsp_data_q[7]_reg/SI``); hold +4.8; sign-off the same
  (+2,617.1 at SS, +2,732.1 at TT, +2,794.8 at FF; hold +4.8 / +9.9 / +4.4). Flow and sign-off are equal to
  0.1 ps on every mode and corner.

Abstract
--------

``make check-abstract`` (in ``make signoff``) on ``views/fmi.lef``: M1 to M3 one rectangle each, M4 998,
M5 174, M6 993 (cover and pin cut-outs), M7 794 rectangles, open 14,538.97 um2, exactly the 795 reserved
strips; DESIGNRULEWIDTH 0.032 on the M7 cover; PASS (587 kB).
``make check-abstract-eco`` on the ECO's ``views/fmi.lef``: the same, PASS (588 kB).

The same check on an abstract written from this run's final database by release 1.1's views step
(``flow/views.tcl`` at 78e89c6: the flow's reserved-track obstructions taken out, then
``write_abstract_lef -bloat_factor 0``; a side session, 102 MB) fails as it must:

::

    check_abstract: FAIL M1 is open outside the reserved tracks: 18121.0511 um2 in 2139647 rectangles, ...
    check_abstract: FAIL M2 is open outside the reserved tracks: 18428.0897 um2 in 376680 rectangles, ...
    check_abstract: FAIL M3 is open outside the reserved tracks: 18801.6878 um2 in 786217 rectangles, ...
    check_abstract: FAIL M4 is open outside the reserved tracks: 19291.5614 um2 in 127437 rectangles, ...
    check_abstract: FAIL M5 is open outside the reserved tracks: 24706.2999 um2 in 59133 rectangles, ...
    check_abstract: FAIL M6 is open outside the reserved tracks: 24201.5039 um2 in 10545 rectangles, ...
    check_abstract: FAIL M7 is open outside the reserved tracks: 13813.1957 um2 in 2346 rectangles, ...
    check_abstract: FAIL M7 OBS without DESIGNRULEWIDTH 0.032 on every statement (none)

Picture
-------

``runs/022-final.png`` (``make summary-image`` on the final database, 4 threads, beside the sign-off)
colours every placed cell by unit, by the rules of runs 019 to 021: 80 of 63,969 cells fall in no unit
(30 tie or constant cells, 40 clock buffers shared by several units, 3 that reach no register and the 7
SRAM clock buffers).

Sign-off
--------

Frozen database (``signoff run signoff/fmi.toml`` inside ``make signoff``): SIGNOFF PASS, 29 checks passed
(not applicable: frozen, antenna, rebuilt, levels, faults), the lock and the record (18 of 18 within 2% of
run 018's figures: cell area 9,383.9 um2 against 9,307.6, wire length 616,642 um against 618,960, power
58.528 mW against 58.705, setup +50.3 ps against +40.1, hold +4.4 ps against +3.3, synthesized cells 56,604
against 56,386) among them; the bench's 12 runs, mutants 30 of 30 and 16 of 20 (control), 625 of 625 lines
and 347 of 348 branches, and gate-level simulation of all 12 runs on the synthesized and final netlists;
slew 0 pins over at SS, TT and FF in both modes (worst 287.9 ps at SS); DRC 258 rules, 0 violations; IR drop
VDD 2.28%, VSS 2.06% (estimate); power 58.53 mW at TT: clock tree 5.66, sequential 7.38, combinational
8.46, macros 37.03, leakage 0.99 (estimate, fakeram typical view). The power target (below release 1.0's
58.62 mW) is met, against run 021's 58.71 mW.

Kit update and ECO: start +0.8 ps at SS on the raised capacitance against the frozen +50.3 ps, so the cost
is 49.5 ps and the margin holds by 0.8 ps; 41 cells added (39 hold buffers, 2 buffers), 5 resized (flavour
only); routed with 0 violations; trim 1 swap (+3.0 to +7.4 ps). The ECO's own report: setup +7.4 ps at SS,
+261.5 at FF; hold +9.1 / +2.3 ps; slew and capacitance 0 over; placed cells 64,010, SLVT 0.48%; no cell of
the frozen database moved. ECO sign-off (``signoff/fmi_eco.toml``): SIGNOFF PASS, 30 checks passed (record 18 of
18); setup +7.4 ps at SS (TT +188.3, FF +261.5), hold +9.1 / +10.0 / +2.3 ps; shift setup +2610.0 / +2727.7 /
+2791.7 ps; slew 0 pins over; port skew +38.6 ps at SS in ``func`` (0 of 2,090 over); clock slew 46.0 ps; power 59.16 mW at TT (clock tree
5.79 mW; estimate); placed cells 64,010.

Own checks: of the 24 items of ``make signoff``, 23 ended with status 0 in the run
and ``check-cases`` with status 2: its scan bad case ``unequal_lengths.py`` expected the line "chain lengths
differ by 4", and with this run's 13,571 scan flops the check said "differ by 5" (it failed as it must, on
a line the case had tied to the old flop count). Commit d765f30 drops the figure from the expected line,
and ``make build/flow/signoff_status/check-cases`` in this run's build folder at d765f30 then ended with
status 0 (its rerun ended before ``make signoff``, which reads the items' statuses at its end, so that
``make signoff`` ended with exit status 0). The 62 bad cases (53 in release 1.1, and the 7 abstract cases and the 2 bench
patches new here) failed as they must.

Open after this run
-------------------

- ``clk_core`` register skew at FF: 58.1 ps against at most 50 ps (67.7 ps at SS meets 80). Not met; the
  ungated registers hold 40.3 ps, and the cause among the gated branches was not traced.
- Placed cells: 63,969 against at most 63,600. Not met.
- ``make signoff`` within 5 hours: not measured, since this run was resumed; the views by corner side by
  side took the frozen views from about 29 to 11 minutes.
- Full rate at round trips of twice the tag count: not met by the block's design (``make
  bench-rate-twice-tags`` on ce5148f: 216 of 3,000 ``host_req`` cycles lost at 80 / 122, 131 at 74 / 128).
- Power is met (58.53 mW at TT) and leaves the pending list.
