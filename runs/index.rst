Runs
====

Every figure is at the slow corner (SS) with ideal clocks and placement parasitics, from ``make place`` on 6
threads. Hold, overflow and DRC come with the clock tree and routing, which have not been run. Slack through
the macros rests on the fakeram typical-only view and is an estimate.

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
