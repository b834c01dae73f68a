Runs
====

``runs/signoff.csv`` holds the main figures of run 018 as ``signoff run signoff/fmi.toml --record`` wrote
them on its final database, and ``signoff run signoff/fmi_eco.toml --record`` on its ECO database with the
threshold trim of commit 0584954 (``runs/018-grt-balance.rst``); run 015's figures stood before, and run 014's
before them. Later runs are held within 2% of it (a slack within 2% of the period).

Every run is on 6 threads, except run 012 (8), run 010's routed repair (10), run 014's routed stages (8; its ECO on 6) and run 015's routed stages (8; its ECO on 8). Release 1.0's release run is on 6 threads, run 016 on 12 (its tree trials on 4, from a placement on 8), run 017 on 12 (its side sessions on 2 or 3), run 018 on 12 (its side sessions on 4 or 6), run 019 on 12, run 020 on 12 (its side sessions on 2), run 021 on 12 (nothing beside it; its clock summary, picture and decap count on 4 after it), run 022 on 12 (its global-route variants on 3, its clock summary, picture and decap count on 4 beside its sign-off), run 023 on 12 (its global-route side sessions on 4, its clock summary, picture and decap count on 4 beside its sign-off). Up to run 007 the figures are at the slow corner (SS) with ideal clocks and
placement parasitics, from ``make place``. Run 008 stopped in global route, and its cell count is after the clock tree,
taps included. Run 009's WNS, TNS and hold are the ``signoff`` command's on its
own extraction, and its cell area and count are of the final database without taps, fill and decap. Slack
through the macros rests on the fakeram typical-only view and is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - READ_TAGS
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - placed cells
   * - 001
     - 955172f RTL, before the default moved
     - 64 and 40
     - synthesis
     -
     -
     -
     -
     -
     - 8,006 and 6,814
     - 60,757 and 52,441 at synthesis
   * - 002
     - as 001
     - 64
     - placement
     - -160.6
     - -28.07
     - not run
     - not run
     - not run
     - 9,666
     - 63,215
   * - 003
     - 955172f
     - 40
     - placement
     - -61.3
     - -2.67
     - not run
     - not run
     - not run
     - 8,031
     - 54,407
   * - 004
     - 00cd459
     - 40
     - placement
     - -98.4
     - -4.47
     - not run
     - not run
     - not run
     - 8,195
     - 56,496
   * - 005
     - 82c93a4
     - 40
     - placement
     - -75.7
     - -0.87
     - not run
     - not run
     - not run
     - 8,284
     - 55,993
   * - 006
     - e4ab820
     - 40
     - placement
     - -32.2
     - -0.32
     - not run
     - not run
     - not run
     - 8,293
     - 56,435
   * - 007
     - 3266aa0 (RTL freeze)
     - 40
     - placement
     - -57.8
     - -0.19
     - not run
     - not run
     - not run
     - 8,536
     - 57,962
   * - 008
     - beb25af flow on the 3266aa0 RTL
     - 40
     - global route, failed
     - not reported
     - not reported
     - not reported
     - 12 (GRT-0116)
     - not run
     - not measured
     - 76,441 after the tree, taps included
   * - 009
     - 390fe2b
     - 40
     - GDS and full sign-off
     - -32.2
     - -0.26
     - -1.2 ps func FF, -52.0 ps shift SS
     - 0
     - 8 (V7.M7.EN.1)
     - 9,775
     - 67,937
   * - 010
     - 680a39c (flow of a526b18, RTL of ee562c4)
     - 40
     - GDS, views and full sign-off
     - +33.3
     - 0.00
     - +3.4 ps func FF, -48.9 ps shift SS
     - 0
     - 0
     - 9,499
     - 65,318
   * - 011
     - ECO of run 010 at ed76856
     - 40
     - ECO database, partial sign-off
     - +1.0
     - 0.00
     - +5.1 ps func FF, -66.1 ps shift SS
     - 0
     - 0 (router)
     - not measured
     - 65,345 (run 010 and 27 hold buffers, not counted by check_cells)
   * - 012
     - 6a48ce5 (gated leaf buffers moved), route retry of 4e726fd
     - 40
     - routed repair; stopped (router held 1,119 violations after a DRT-1231 retry)
     - +25.4 at global route
     - 0.00
     - +12.0 ps at global route
     - 0
     - 1,119 (router, stopped)
     - not measured
     - not measured
   * - 013
     - 4e726fd (flow of e624885, RTL of ee562c4)
     - 40
     - GDS, views, ECO and full sign-off of the frozen database
     - -41.5
     - -0.57
     - +5.3 ps func FF, +5.1 ps shift FF
     - 0
     - 0
     - 9,654
     - 66,827
   * - 013 ECO
     - ECO of run 013 at 4e726fd
     - 40
     - ECO database and full sign-off
     - -49.3
     - -0.48
     - +5.3 ps func and shift FF
     - 0
     - 0
     - 9,657
     - not measured
   * - 014
     - 1e12f6e (routed repair of 0d5549a on run 013's detailed route)
     - 40
     - GDS, views and full sign-off of the frozen database
     - +31.2
     - 0.00
     - +5.3 ps func FF, +5.3 ps shift FF
     - 0
     - 0
     - 9,655
     - 66,829
   * - 014 ECO
     - ECO of run 014 at 1e14497
     - 40
     - ECO database and full sign-off
     - +11.8
     - 0.00
     - +5.1 ps func and shift FF
     - 0
     - 0
     - 9,657
     - 66,847 (ECO report, taps, fill and decap not counted)
   * - 015
     - 664df42 (clock fixes of 4c74f15 in the routed repair, on run 014's detailed route)
     - 40
     - GDS, views and full sign-off of the frozen database (SIGNOFF PASS with --release)
     - +33.0
     - 0.00
     - +5.6 ps func FF, +5.1 ps shift FF
     - 0
     - 0
     - 9,655
     - 66,826
   * - 015 ECO
     - ECO of run 015 at 1d9f0da
     - 40
     - ECO database and full sign-off (SIGNOFF PASS, also with --release); release 1.0
     - +12.8
     - 0.00
     - +5.0 ps func and shift FF
     - 0
     - 0
     - 9,657
     - 66,844
   * - 1.0 release run
     - 24c5173, one clean ``make signoff`` (6 threads, 7 h 13 min)
     - 40
     - frozen and ECO databases, SIGNOFF PASS on both configurations, every own check passing
     - +22.0
     - 0.00
     - +5.4 ps func SS, +5.5 ps func FF
     - 0
     - 0
     -
     - 66,816
   * - 016 tree trials
     - 24c5173 placement, trees of f04784e and its trials (``runs/016-balanced-tree.rst``)
     - 40
     - tree stage with its repair, placement parasitics
     - -22.5 to -121.4
     -
     - hold buffers 5,243 down to 2,114
     -
     -
     -
     -
   * - 016
     - 68bed16 to detailed route, routed repair of 6d89c7b and 2fc0029 (12 threads, empty build folder)
     - 40
     - detailed route; the routed repair stopped on DRT-1231 in each attempt
     - -12.4 before the routed repair (flow's view)
     -
     - -8.3 ps before the routed repair; hold buffers 3,895
     - 0
     - 0 (router)
     -
     - 64,797 (global route)
   * - 017
     - 99e26d6 from an empty build folder, resumed at e2a1554 after the final report's recipe stopped (12 threads, ``runs/017-routed-balance.rst``)
     - 40
     - frozen and ECO databases; SIGNOFF FAIL on the frozen configuration on the record alone (wire length +2.4%), every own check passing
     - +35.0
     - 0.00
     - +9.0 ps func SS, +4.1 ps func FF; hold buffers 4,090
     - 0
     - 0
     - 9,473
     - 65,145
   * - 018
     - 0e6a754 from an empty build folder, restarted at fb2e4c3 from the global route after DRT-0222 (12 threads, ``runs/018-grt-balance.rst``)
     - 40
     - frozen and ECO databases; frozen sign-off passed but for the record (cell area 3.6% under run 015's), which was then recorded from it; the ECO ended at -5.2 ps at SS, +6.7 ps after the threshold trim tried on it
     - +40.1 (sign-off)
     - 0.00
     - +10.0 ps func SS, +3.3 ps func FF; hold buffers 2,530
     - 0
     - 0
     - 9,308
     - 63,554
   * - 019
     - 1cc019d from an empty build folder, uninterrupted (12 threads, ``runs/019-release.rst``)
     - 40
     - frozen and ECO databases and every own check; SIGNOFF FAIL on the frozen configuration on slew alone (17 scan-enable pins over 320 ps), SIGNOFF PASS on the ECO configuration (30 checks), every own check passing
     - +51.8 (sign-off)
     - 0.00
     - +9.0 ps func SS, +4.5 ps func FF; hold buffers 2,562
     - 0
     - 0
     - 9,311
     - 63,590
   * - 020
     - f823edc from an empty build folder, uninterrupted (12 threads, ``runs/020-release.rst``)
     - 40
     - frozen and ECO databases and every own check; SIGNOFF FAIL on the frozen configuration on one item alone, the slew row of ``signoff/pending`` that the run's slew pass had made stale (SIGNOFF PASS, 29 checks, on the same database with the row taken out); SIGNOFF PASS on the ECO configuration (30 checks); every own check passing
     - +50.1 (sign-off)
     - 0.00
     - +5.0 ps func SS, +4.1 ps func FF; hold buffers 2,572
     - 0
     - 0
     - 9,317
     - 63,639
   * - 021
     - 127d028 from an empty build folder, uninterrupted, alone on the machine (12 threads, 5 h 07 min, ``runs/021-release.rst``); release 1.1's release run
     - 40
     - frozen and ECO databases and every own check; SIGNOFF PASS on the frozen configuration (29 checks) and on the ECO configuration (30 checks), every own check passing; every stage report and figure identical to run 020's
     - +50.1 (sign-off)
     - 0.00
     - +5.0 ps func SS, +4.1 ps func FF; hold buffers 2,572
     - 0
     - 0
     - 9,317
     - 63,639
   * - 022
     - a2bfff4 from an empty build folder, stopped in the global route (EST-0104); resumed at 99c6cc7 in the same build folder from the tree stage, checked out at d765f30 by its end (12 threads, ``runs/022-release.rst``); release 1.2's release run
     - 40
     - frozen and ECO databases and every own check; SIGNOFF PASS on the frozen configuration (29 checks) and on the ECO configuration (30 checks), every own check passing after ``check-cases`` was run again on d765f30
     - +50.3 (sign-off)
     - 0.00
     - +4.8 ps func SS, +4.4 ps func FF; hold buffers 2,934
     - 0
     - 0
     - 9,384
     - 63,969
   * - 023
     - 03869d2 from an empty build folder, stopped in the global route (EST-0104), twice more there at fe7c3ac and 6e5162c; resumed at 4aa729f in the same build folder from the tree stage, checked out at 3357425 before its sign-off stage (12 threads, ``runs/023-release.rst``); release 1.3's release run
     - 40
     - frozen and ECO databases and every own check; SIGNOFF PASS on the frozen configuration (29 checks) and on the ECO configuration (30 checks), every own check passing
     - +49.1 (sign-off)
     - 0.00
     - +4.1 ps func SS, +4.2 ps func FF; hold buffers 3,483
     - 0
     - 0
     - 9,489
     - 65,122
