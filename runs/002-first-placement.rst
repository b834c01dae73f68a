First placement
===============

The netlist of the first synthesis (``READ_TAGS`` = 40) went through the floorplan, power
grid, timing-driven global placement, port buffering, ``repair_design`` and detailed
placement, all at SS with the functional constraints (5% derate, 10% on the macros, 33 ps of
setup uncertainty, ideal clocks, wire parasitics estimated from placement).

.. code-block:: text

   floorplan: die 150.768 x 188.460 um, core 148.608 x 186.300 um
   floorplan: cells 7921.2 um2, macros 6468.1 um2, utilization 0.5197, aspect 1.2500
   floorplan: u_rdbuf_lo.u_ram fakeram7_64x256 at 25.056 21.600 R0
   floorplan: u_rdbuf_hi.u_ram fakeram7_64x256 at 25.056 69.120 R0
   floorplan: u_wrbuf_lo.u_ram fakeram7_64x256 at 74.304 21.600 R0
   floorplan: u_wrbuf_hi.u_ram fakeram7_64x256 at 74.304 69.120 R0
   floorplan: u_rdpay.u_ram fakeram7_64x28 at 25.056 179.280 R0
   floorplan: u_snpq.u_ram fakeram_32x46 at 53.676 174.960 R0
   floorplan: u_wrpay.u_ram fakeram7_64x28 at 74.304 179.280 R0
   pdn: 786 of 2356 M7 tracks reserved
   [INFO GPL-1014] Final placement area: 8494.60 (+1.62%)
   Design area 14781 um^2 53% utilization.
   worst slack max -98.41
   tns max -4465.52

The cell area after the scan swap (7,921 um2) is a third above the plan's 6,000 um2, so the
outline came out at 150.8 by 188.5 um instead of about 138 by 173. With the columns kept
20 um above the south edge, the north band is 70 um deep rather than 59.

============================== ===================================
figure                         placed
============================== ===================================
cells (without 4,054 taps)     56,496
flops                          12,876
buffers and inverters          14,747
utilization (cells, taps,      0.534
macros over the core)
worst setup slack, clk_core    -98.4 ps
total negative slack           -4.47 ns
read tags and snoop cells      5,342 cells, 1,947 um2
middle 90% box of that group   15.0..139.7 by 127.8..174.6 um, density 0.506
============================== ===================================

The worst path runs from ``u_unpacker.rx_bi_line_q[28]_reg`` into
``u_snoop.u_reverse_decoder.group_window[1][40]_reg``: 1,144 ps of data against 1,045 ps
required. In the earlier RTL (64 tags) the same reverse decoder held the twelve worst
endpoints at -160.6 ps. It is a matter of logic depth for the RTL rather than of placement.
The group figures count only the cells whose names carry the unit, which after flat mapping
are mostly its registers.

The picture ``002-first-placement.png`` shows the read tags (green), snoop engine (yellow)
and host interface (teal) in the north band and along the west edge, the four data buffers
in their two columns, and the payload and snoop queue macros at the north edge.

CI's checks of the globally placed database passed: ``check_setup`` clean and no
unconstrained endpoint in the functional mode, no timing warning in any log, every supply pin
connected and both grids whole, and the floorplan check (outline, macros, keep-outs, pins,
layers, reserved tracks). Each bad input under ``tests/cases/floorplan`` failed as it must.
The early sign-off run on the same database gave ``SIGNOFF PARTIAL`` with lock, placement,
exceptions, constrained and sdc passed, with a configuration that also gave the port drivers,
loads and shift-mode budgets. With the committed configuration, which lacks those entries,
its sdc check fails on them.

Stage times on 6 threads: synthesis 64 s, scan 6 s, outline 3 s, power grid 58 s, global
placement 505 s, detailed placement with repair 40 s.

Not checked: hold, the clock tree, routing, and the IR drop of this grid. Slack rests on the
fakeram typical-only view, so the macro paths are estimates.
