Run 021: release 1.1's release run, clean make signoff of 127d028
=================================================================

What ran
--------

``make signoff -j 4`` at 12 threads (the Makefile's default) in a fresh clone of commit 127d028, with an
empty build folder and nothing else running on the machine, started at 19:24 and not interrupted: 5 h 07 min
(18,441 s) from the start of ``make`` to its end, exit status 0. ``make signoff`` ended with "SIGNOFF PASS
fmi: 29 passed; ... SIGNOFF PASS fmi_eco: 30 passed; ... every own check passed". This run is release 1.1's
release run, and release 1.1 is commit 127d028.

What changed since run 020
--------------------------

- Commit ab598e5 takes the slew row out of ``signoff/pending`` (run 020's only failing item), and adds
  records and documents; commit 3345ed5 adds ``make hold-probe``, which ``make signoff`` does not run.
- The flow, the constraints and the RTL are those of run 020 (f823edc).
- ``signoff/pending`` at 127d028 held four rows without a check of a configuration (power, placed cells,
  the 5-hour ``make signoff`` and release 1.1 not yet named), worded for run 020; sign-off passed with them.
  The commit after this run brings them to this run: the release row goes, the other three stay as misses.

Every stage report compared with run 020's is identical byte for byte (``3_place_report.txt``,
``4_1_tree_arrival.txt``, ``4_1_balance_3.txt``, ``5_1_grt_report.txt``, ``5_1_grt_balanced.txt``, every
``5_3_repair_*.txt``, ``5_4_shift_*.txt``, ``5_5_slew_*.txt`` report and ``5_6_trim.txt``), and so are every
figure of both sign-off reports and of the ECO report; the databases differ only in bytes that are not
figures (their first difference lies near byte 890,000 of files of several hundred megabytes, the same
offset in each). The figures of run 020's record (``runs/020-release.rst``) are therefore this run's too,
and the ones below were read again on this run's own databases.

Time by stage (seconds, from the recipes' own timers): global placement 511, tree 907, tree repair 220,
global route 737, detailed route 1,293, routed repair 2,404, shift repair 1,965, slew pass 1,819, trim 235
in four steps, final 63, views and view SDCs beside the ECO, ECO functional repair 574, ECO shift repair
213, ECO route 1,574, ECO trim 294, ECO final 119. The frozen sign-off ended at 23:29, 4 h 05 min into the
run. The ECO's views and its six view SDCs, one after another at 12 threads, ran from about 23:12 to 23:43
(31 minutes), and the ECO's sign-off, which waits for them, from 23:43 to 00:31 (48 minutes, almost alone
on the machine). That tail is what takes the run over 5 hours; run 020 took 4 h 55 min with side sessions
beside it, its ECO's sign-off sharing the machine with the frozen one's rerun.

Clock tree
----------

``make clock-summary`` on this run's final database (SS and FF, extracted parasitics), beside
``make summary-image`` and ``make decap-final`` after ``make signoff`` had ended (4 threads each):

::

    clock     sinks                 pins   SS min / mean / max, skew    FF min / mean / max, skew
    clk_core  registers            13437   430.7 / 459.7 / 492.6, 61.9  259.4 / 277.6 / 308.4, 49.1
    clk_core  ungated registers     3363   430.7 / 455.6 / 492.6, 61.9  261.8 / 277.3 / 308.4, 46.6
    clk_core  behind clock gates   10074   432.0 / 461.1 / 491.7, 59.8  259.4 / 277.8 / 301.4, 42.0
    clk_core  SRAM clock pins          7   353.6 / 377.9 / 408.9, 55.3  215.5 / 231.3 / 249.0, 33.4
    clk_reg   registers              123   479.0 / 484.0 / 488.5,  9.5  286.1 / 290.4 / 293.9,  7.9

Both skew targets (80 ps at SS, 50 ps at FF, gated registers included) are met, the one at FF by 0.9 ps;
the figures equal run 020's. Sign-off's clock check: slew worst 45.7 ps at TT (0 of 13,561 pins over);
port skew worst +32.9 ps at SS (0 of 2,081 ``clk_core`` port registers over), +5.3 ps for ``clk_reg``.

Hold buffers, decap, placed cells
---------------------------------

- Hold buffers (``make clock-summary``): 2,572 in all, 431 on paths into SRAM inputs, 169 on scan paths,
  1,972 on functional paths only (438 reach more than one class and are counted once); release 1.0: about
  1,644 / 1,200 / 3,396, 6,236 in all. 49 sit on paths within 50 ps of the worst setup at SS (+50.1 ps), the
  nearest at +52.5 ps (``hold11088``); why, in ``runs/019-release.rst`` and ``runs/020-release.rst``.
- Decap in the final database (``make decap-final``): 49,476 cells, 162.2 pF at TT; run 020's detailed route
  held 49,880 (163.6 pF), from identical reports. DRC passed in sign-off (258 rules, 0).
- Placed cells (``check_cells``): 63,639, SLVT 0.66% (the ECO database 63,686, SLVT 0.67%). Not met (at
  most 63,600): the slew pass added 39 buffers and 10 hold buffers to run 019's 63,590; see run 020's record
  and ``make hold-probe`` there (943 of 2,572 hold buffers, 862 by the chain estimate, read as no longer
  needed by the final timing; estimates).

Worst paths at SS and flow against sign-off
-------------------------------------------

As run 020, equal to 0.1 ps on every mode and corner (flow's final report ``6_final_<mode>_<corner>.txt``
against ``build/signoff/report.json``; setup, the flow's figure first, sign-off's register / output paths):

- ``func`` SS: setup +50.1 / +50.1 / +67.0 ps, ``u_host_if.req_addr_q[33]_reg`` to
  ``u_host_if.u_decoder.request_hit_reg``; hold +5.0 / +5.0 ps, ``scan_in[8]`` to
  ``u_host_if.rsp_read_tag_q[3]_reg/SI``.
- ``func`` TT: setup +182.1 / +182.1 / +194.6, hold +6.9 / +6.9; FF: setup +251.6 / +251.6 / +262.6 (input
  path ``fab_rx_hdr[2]`` to ``u_unpacker.rx_bi_line_q[36]_reg``), hold +4.1 / +4.1
  (``u_host_if.hold_data_q[193]_reg`` to ``u_host_if.rsp_data_q[193]_reg``).
- ``shift`` SS: setup +2,496.4 / +4,652.4 / +2,496.4 (``rst_reg_n`` to ``reg_ack`` against the shift clock's
  3,000 ps input and 4,000 ps output budgets; register paths ``scan_lockup_0`` to
  ``u_host_if.rsp_data_q[8]_reg/SI``); hold +5.0 / +5.0. TT: +2,645.1 / +4,771.0 / +2,645.1, hold +6.9. FF:
  +2,726.0 / +4,829.2 / +2,726.0, hold +4.1.

Picture
-------

``runs/021-final.png`` (``make summary-image`` on this run's final database) colours every placed cell by
unit, by the rules of runs 019 and 020; it is byte-identical to ``runs/020-final.png``, and its table is
run 020's: 79 of 63,639 cells fall in no unit (30 tie or constant cells, 41 clock buffers shared by several
units, 1 that reaches no register and the 7 SRAM clock buffers).

Sign-off
--------

Frozen database (``signoff run signoff/fmi.toml`` inside ``make signoff``): SIGNOFF PASS, 29 checks passed
(not applicable: frozen, antenna, rebuilt, levels, faults), the lock and the record (18 of 18 within 2% of
run 018's figures: cell area 9,316.9 um2, wire length 618,480 um, power 58.714 mW, setup +50.1 ps, hold
+4.1 ps) among them; slew 0 pins over at SS, TT and FF in both modes; port skew worst +32.9 ps at SS;
IR drop VDD 2.28%, VSS 2.06% (estimate); power 58.71 mW at TT: clock tree 5.93, sequential 7.37,
combinational 8.38, macros 37.04, leakage 0.99 (estimate).

Kit update and ECO: start +1.2 ps at SS on the raised capacitance against the frozen +50.1 ps, so the cost
is 48.9 ps and the margin holds by 1.2 ps; 47 cells added (44 hold buffers, 3 clock split buffers), 12
resized (8 flavour only); routed in the first attempt, 0 violations; trim 0 swaps. ECO sign-off
(``signoff/fmi_eco.toml``): SIGNOFF PASS, 30 checks passed (record 18 of 18); setup +6.5 ps at SS (TT
+164.1, FF +231.3), hold +7.4 / +9.9 / +3.2 ps; shift setup register paths +4,659.9 / +4,777.0 / +4,834.2
ps; power 59.35 mW at TT (clock tree 6.06 mW; estimate); placed cells 63,686.

Own checks: all 21 items of ``make signoff`` ended with status 0 (both sign-off runs, chains, four-state,
cells and routed layout of both databases, banned cells, frozen grid, the ECO's swap case and every case
list, in which the 53 bad cases failed as they must).

Pending file: with the committed ``signoff/pending`` of commit ea86bc3 (its release row gone, the other
rows brought to this run), ``signoff run signoff/fmi.toml --only electrical`` on this run's final database
passed 13 of 13 items (a partial run, no sign-off; 192 s), so no pending row is left stale.

Open after this run
-------------------

- ``make signoff`` within 5 hours: 5 h 07 min, not met; run 020 took 4 h 55 min with side sessions but did
  not pass. The tail after the frozen sign-off (ECO views and view SDCs in series, 31 minutes, then the
  ECO's sign-off, 48 minutes) is the place to take it back: the ECO's views by corner side by side, or the
  ECO's sign-off started on its database and views without waiting for the view SDCs if sign-off does not
  read them. Not tried in this run.
- Placed cells: 63,639 against at most 63,600. Not met.
- Power: 58.71 mW at TT against below 58.62 mW (runs 017 to 021: 58.95, 58.71, 58.71, 58.71, 58.71). Not
  met.
