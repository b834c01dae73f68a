Clock tree, routed repair and the kit update
============================================

Run 010 built the RTL of commit ee562c4 with the flow of commit a526b18 from an empty folder (``make route
views``, 6 threads), with the routed repair stage of commit 680a39c (run at 10 threads) and the final steps
after it. The stage scripts that differ between a526b18 and 680a39c give the same database: the tree stage of
680a39c only reports the port registers where a526b18 ran a loop with no rounds, and ``backend.mk`` passes
the repair stage its mode. Figures marked sign-off are from ``signoff run signoff/fmi.toml -D flow=build/flow
--out build/signoff-010``; those through the SRAMs and the IR drop rest on the fakeram's typical-only view
and are estimates.

Clock tree
----------

The tree now has leaves of at most 10 sinks within 30 um, and each SRAM clock pin a BUFx12 of its own 3.7 um
west of the macro, fed from the tree level whose arrival brings the SRAM nearest its target before the
register mean at SS. Repairs after the tree leave every clock net alone: in a trial, ``repair_design`` split a
tree net with a buffer and made the leaves at the east edge 75 ps late.

.. code-block:: text

   cts: u_rdbuf_hi.u_ram on its own buffer, fed 3 levels above its nearest leaf ..., -73.7 ps from the register mean for -60
   cts: u_wrbuf_lo.u_ram on its own buffer, fed 5 levels above its nearest leaf ..., -83.9 ps from the register mean for -60
   cts: u_wrpay.u_ram on its own buffer, fed 2 levels above its nearest leaf ..., -32.8 ps from the register mean for -20
   cts: 12 delay buffers at the root of clk_reg, 8.7 ps from the mean of clk_core
   shift_hold: worst hold before repair -64.6 ps
   shift_hold: worst hold after repair 12.0 ps

``make clock-summary`` on the final database, on the flow's extraction:

======================================= ============= =============
figure                                  run 009       run 010
======================================= ============= =============
clk_core registers, SS min/mean/max     325.8/414.9/491.4 400.4/456.9/529.3
clk_core register skew, SS              165.7 ps      128.9 ps
clk_core register skew, FF                            96.0 ps
SRAM clock pins, SS mean                              387.0 ps (70 ps before the registers)
clk_reg registers, SS mean and skew                   436.8 ps, 8.1 ps
hold buffers                            6,423         4,756
on SRAM inputs                          2,849         747
on scan paths                           1,129         1,247
on functional paths                     2,445         2,762
======================================= ============= =============

Port registers
--------------

Port budgets count from the mean register arrival, and the sign-off holds every port register within
55.6 ps of it. The registers at the die's edges sit on the tree's latest leaves. Three ways to bring them in
were tried, each judged on placement parasitics right after the tree:

#. Moving a late register's clock pin onto the net that feeds its leaf buffer (the previous trial of this
   stage) loaded that net: 244 registers more than 30 ps off became 321, and the worst went from +75.4 ps to
   +114.0 ps.
#. One buffer for each leaf's late port registers, at their centroid, fed from the level whose arrival is
   nearest the mean (commit 03b4dd4). On run 010's placement the registers beyond 55.6 ps fell from 37 to 11,
   but the new buffers' inputs added wire to the upper nets and moved others out (244 to 281 beyond 30 ps).
   On run 011's placement it made things worse: 727 to 862 beyond 30 ps, worst +85.9 to +97.6 ps.
#. The same in up to four rounds, each round also moving the buffers of the previous one a level further up.
   It did not converge: after two rounds 579 registers were more than 30 ps off, groups swung between -65 and
   +50 ps, and the worst stayed at +69.8 ps. The trial was stopped.

None of them is in the flow. The tree stage reports the spread, and port skew stays open.

Reverse decoder placement
-------------------------

The reverse decoder's first stage missed by 51.8 ps at placement. Placement regions for the reverse decode
fields of the window table and the stage's registers stopped the global placer twice (GPL-0305 with an
inclusive region, GPL-0307 with an exclusive one). Seeding the same 1,204 flops in rows beside the receive path
and holding them during global placement (run 011, commit 03b4dd4) gave +28.6 ps at placement and +25.9 ps at
global route against +6.4 ps, but the window table then pulled the forward decoder and the host request
registers east: port registers more than 30 ps from the mean rose from 276 to 612 at global route, worst
+87.5 ps against +72.0 ps. Run 011 was stopped after global route and the seed taken out again (commit
dab22ab). The stage closes by sizing instead: the routed repair made 130 resizes, 103 of them to a faster
threshold flavour.

Routed repair
-------------

The repair stage reads the routed database with its own SPEF, written by an extraction session of its own,
because an in-session extraction changed the wires and did not annotate the timer (2.4 million router
violations on that trial). Unchanged cells are locked around legalization, and the gaps take plain filler
only: decap back in the gaps gave 44,768 violations at the router's first iteration on an unlocked trial, and
decap put back at its old places was overlapped by the filler placement (DPL-0033). The final database
therefore holds no decap.

.. code-block:: text

   5_3 before repair: setup worst 2.3 ps, hold worst -4.5 ps          (SS and FF, flow's view)
   [INFO RSZ-0038] Inserted 70 buffers in 59 nets.                     (slew)
   [INFO RSZ-0051] Resized 130 instances: 27 up, 0 up match, 0 down, 103 VT
   [INFO RSZ-0032] Inserted 16 hold buffers.
   route_repair: 650 nets to route again
   [INFO DRT-0199]   Number of violations = 0.
   6_final_func.txt: setup worst 33.3 ps, hold worst 3.4 ps

The V7 arrays between the M7 and M8 straps now have a cut pitch, which removed the 8 V7.M7.EN.1 of run 009.

Sign-off
--------

``signoff run signoff/fmi.toml`` ended SIGNOFF FAIL with 24 checks passed. Setup in ``func`` is +33.3 ps at SS
(+179.8 TT, +244.1 FF) and hold +6.8, +7.2 and +3.4 ps, so the setup and FF hold rows of run 009 no longer
apply. DRC has no judged violation. IR drop is 2.28% on VDD and 2.06% on VSS (estimate). Failed or open: hold in
``shift`` (-48.9 ps at SS, 52 endpoints), slew on one tie net (3 pins, worst 548 ps), clock slew behind the
window table's gates (263 pins over 60 ps at TT, worst 155.1 ps), port skew (31 registers, worst +70.1 ps),
three stale pending rows, and the record, whose figures moved from run 009 on purpose (setup -32.2 to +33.3 ps,
cell area 9,775 to 9,499 um2, power 60.2 to 58.5 mW). The record was not rewritten, because the run was not
repeated with ``--record``.

Shift-mode hold
---------------

The flow's own shift report read +10.5 ps of hold where sign-off read -48.9 ps on the same database. The
cause is the clock gates: their test enable is ``scan_en``, and with ``scan_en`` held at 1 by the shift SDC
OpenSTA passes no clock edge through them, so every register behind a gate goes untimed in the flow. With
``scan_en`` left free, the same session on the final database read -48.9 ps, sign-off's figure:

.. code-block:: text

   scan_en held at 1: worst hold SS 31.7 ps
   scan_en free:      worst hold SS -48.9 ps

The flow's shift sessions now read a copy of the shift SDC with ``scan_en`` free, and a stage after the
routed repair repairs shift hold on the extracted parasitics (commit 838ca30). That stage was run once on this database as a trial: it added 44 hold buffers and
routed 208 nets to 0 violations, but its result was not timed by sign-off before the session ended.

Kit update cost
---------------

With the raised capacitance the ECO's first timing of this database read -19.2 ps of setup at SS (from
+33.3 ps on the kit's rules in the flow's view) and -1.4 ps of hold at FF. The ECO run is recorded in
``011-kit-update-eco.rst``.
