Kit update by ECO on run 010
============================

Run 011 took run 010's final database through the kit update with ``make eco OUT=build/flow THREADS=4``. The
ECO scripts were those committed in ed76856 except that the shift pass still read the committed shift SDC,
which ed76856 replaced with a copy that leaves ``scan_en`` free. ``make kit`` had written the modified Liberty,
cell lists, extraction rules and layer RC:

.. code-block:: text

   kit_update: 45 libraries, 270 xp33 and 99 SLVT sequential cells removed over all corners, 123 banned names
   kit_update: M6: 562 capacitance entries in 27 tables x1.12, layer RC 0.176146 to 0.197284
   swap: 0 instances swapped, 0 banned instances left

The frozen design holds no banned cell, because synthesis, placement and every repair already kept xp33 and
SLVT sequential cells out, so the ECO is a repair of the raised capacitance alone. Steps: swap 23 s,
extraction of both corners 175 s, functional pass 765 s, shift pass 295 s, detailed route 14 min, then final,
GDS and views.

================================= ================= ================= =================
figure (ECO's own view, SS and FF) run 010 on the kit after functional pass after routing
================================= ================= ================= =================
setup, func, SS                    +33.3 ps          -19.2 ps          +10.2 ps
hold, func, FF                     +3.4 ps           -1.4 ps           +5.1 ps
hold, shift (flow view, see below) +10.5 ps          +10.7 ps          +10.7 ps
cells changed                                                          27 hold buffers, 5 resized (VT)
nets routed again                                                      82
router violations                                                      0
================================= ================= ================= =================

The raised capacitance cost the frozen database 52.5 ps of setup at SS in this view, close to the 54.9 ps
measured on run 009. The functional pass repaired it with 5 threshold swaps and 6 pin swaps, and FF hold with
27 buffers. Outline, pins, macros and the power grid are untouched by the stage, which runs no floorplan or
grid command.

The shift pass read the committed shift SDC with ``scan_en`` at 1, so, like the frozen flow, it did not see
the register-port paths behind the clock gates that sign-off times (run 010's record gives the cause). The
ECO database therefore carries the frozen database's shift hold miss.

``signoff run signoff/fmi_eco.toml --only lock,frozen,slack,electrical,clocks,corners,parasitics,size,grid,ir,placement``
(``build/signoff-011-eco``) passed lock, size, placement, frozen, grid, parasitics, corners and IR. Setup in
``func`` is +1.0 ps at SS and +232.7 ps at FF, hold +12.9 ps at SS and +5.1 ps at FF. Failed: hold in ``shift``
(-66.1 ps at SS), slew on the tie net (5 pins at SS, worst 582 ps), clock slew (327 pins over 60 ps at TT) and
port skew (31 registers at SS, 4 at TT). ``make check-banned``, ``check-frozen-grid`` and ``check-eco-cases``
pass. The other checks (design, bench, equivalence, gate simulation, LVS, DRC and the rest) were not run on the
ECO database.
