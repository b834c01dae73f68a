Integration notes
=================

These notes are for the NIC that places four copies of ``fmi``, one per host link. The port-level behaviour
is specified in :doc:`interface`.

Neighbours
----------

The host link controller and the fabric switch keep the rules listed in :doc:`interface` (Rules on the host
and the pool). Two of them reach beyond the ports of the block.

* The host link controller resets its back-invalidate state with ``rst_core_n`` of the same window, so that
  no snoop response from before a core reset is offered after it.
* On a RESET header the pool drops every outstanding back-invalidate of that window together with its credit,
  answers with a RESET_ACK carrying the RESET's epoch, and reissues the back-invalidates that it still needs
  once the window is up again.

Software
--------

After every core reset, software loads the 16 windows through the register port and writes ``WIN_COMMIT``.
The block starts the fabric reset handshake only after that first commit, and accepts host requests only
once the pool has acknowledged it (``STATUS`` bit 1). A window must not be disabled or moved while the host
may still cache lines that it maps, because a back-invalidate that no window translates is answered to the
pool without a host snoop.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - signal
     - requirement
   * - ``clk_core``
     - 900 MHz in function, 100 MHz in scan shift
   * - ``clk_reg``
     - 100 MHz, asynchronous to ``clk_core``; from the same tester source as ``clk_core`` in shift
   * - ``rst_core_n``, ``rst_reg_n``
     - asynchronous, active low, at least 40 ns with both clocks running
   * - ``scan_en``, ``test_mode``
     - 0 in function, 1 in scan shift

At power-up both resets are held low together for at least 40 ns with both clocks running, which starts the
RESET epoch at 0. Later, either reset may be applied alone at any time. Both together, or a core reset that
begins less than 40 ns after ``rst_reg_n`` rises, may be applied only while no RESET header is unanswered,
which holds whenever ``STATUS`` bit 1 shows the link up (see :doc:`interface`, Both resets). After a core
reset, software reloads the windows and commits them before the block sends its RESET.

Clock insertion delay and skew are measured on the final database with the flow's extraction
(``make clock-summary``), at the register clock pins. The SRAM clock pins are timed on their own paths and
left out of the skew. The ``clk_reg`` tree is delayed at its root to ``clk_core``'s mean insertion delay at
SS, so that the two domains line up in shift.

.. list-table:: Clock insertion delay and skew of release 1.3's final database, run 023 (``make clock-summary``, the flow's extraction)
   :header-rows: 1

   * - clock
     - corner
     - register insertion delay, min / mean / max (ps)
     - register skew (ps)
     - SRAM clock pins, min / mean / max (ps)
   * - ``clk_core``
     - SS
     - 389.4 / 419.6 / 457.6
     - 68.3
     - 296.1 / 361.4 / 439.7
   * - ``clk_core``
     - FF
     - 237.3 / 259.0 / 304.2
     - 66.9
     - 182.8 / 222.0 / 273.8
   * - ``clk_reg``
     - SS
     - 430.0 / 432.8 / 436.0
     - 6.0
     - none
   * - ``clk_reg``
     - FF
     - 256.6 / 259.1 / 261.0
     - 4.4
     - none

The SRAM clock pins arrive on average 58.2 ps ahead of the register mean at SS and 37.0 ps at FF. The port
budgets count from the register nearest the mean arrival. In run 023 (sign-off) every one of the
2,094 ``clk_core`` port registers is within 55.6 ps of it: worst 26.9 ps at SS, 33.2 ps at TT and 38.2 ps
at FF. Clock-pin slew at TT is at most 50.0 ps (limit 60 ps).

Port timing
-----------

The block's constraints give the outside of each port a share of the period, measured from the mean clock
arrival at the block's port registers. The NIC must keep to the rest.

.. list-table::
   :header-rows: 1

   * - ports
     - outside the block
   * - ``host_*``
     - 450 ps in each direction
   * - ``fab_*``
     - 500 ps in each direction, because the fabric port sits across a channel
   * - ``reg_*``
     - 4 ns on ``clk_reg``

Layout
------

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layers
   * - west
     - ``host_*``: requests at the south end, line data beside the SRAM columns, responses and snoops above
     - M4 and M6
   * - east
     - ``fab_*``: line data beside the SRAM columns, headers and handshakes above
     - M4 and M6
   * - south
     - ``reg_*``, ``scan_*``, ``scan_en``, ``test_mode``, clocks and resets, clocks near the middle
     - M5

The die is 152.496 by 190.620 um, with its origin at the south-west corner. The block routes signals on M1
to M7 and leaves every third track of its M7 grid (offset 0.016 um, pitch 0.064 um) free for the NIC's
host-to-switch buses, which may cross the block on those tracks. The reserved tracks are tracks 0, 3, 6 and
so on, at x = 0.016 + 0.192 *k* um from the block's west edge, over the full height. The die width is not a
whole number of 0.192 um periods, so a copy placed one die width beside another does not keep this phase.
The block's origin must sit on a 0.192 um grid in phase with the NIC's bus tracks.

The abstract LEF obstructs M1 to M6 over the whole block except the block's own pin shapes. It obstructs M7
everywhere except a strip over each reserved track, the track's centre line +/- 0.048 um (the M7 wire width
plus the minimum spacing on each side), over the full height. The M7 obstructions carry DESIGNRULEWIDTH 0.032
(the M7 wire width), since only the block's minimum-width wires stand beside the strips, so that a router
keeps the minimum spacing from them rather than the wide-metal spacing. M8 and M9 carry power, and the supply pins VDD
and VSS are straps on M9.

The block's static IR drop limit of 2.5% per rail is that of the block alone, with sources on its own M9
straps. The NIC's own grid above the M9 pins adds its drop to it, so the NIC's budget for the block's supply
is 2.5% less the block's figure.

Scan
----

Every flop is in one of twelve chains, ``scan_in[11:0]`` to ``scan_out[11:0]``, of near-equal length. Chain 0
starts with the ``clk_reg`` flops of the register port and passes to ``clk_core`` flops through one lockup
latch (DLLx1, clocked by ``clk_reg``). ``scan_en`` opens every clock gate. Each chain inverts, because the
kit's scan flop has only an inverted output. The chains of the final database are listed by
``make check-chains CHAINS_DB=6_final`` in ``6_final_chains.json``.

Views
-----

``make views`` writes the frozen database's views to ``views/`` in the output folder, and ``make eco`` the ECO
database's to ``eco/views/``, the ECO's on the modified kit views.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``fmi.gds``
   * - abstract, with the reserved M7 tracks open
     - ``fmi.lef``
   * - timing model, each corner written in a session of its own
     - ``fmi_SS.lib``, ``fmi_TT.lib``, ``fmi_FF.lib``
   * - netlist
     - ``fmi.v``
   * - parasitics
     - ``fmi_SS.spef``, ``fmi_FF.spef`` (and ``fmi_TT.spef`` for the ECO)
   * - constraints by mode and corner, stand-alone
     - ``fmi_func_SS.sdc``, ``fmi_func_TT.sdc``, ``fmi_func_FF.sdc``, ``fmi_shift_SS.sdc``, ``fmi_shift_TT.sdc``,
       ``fmi_shift_FF.sdc``, each written from the database of its folder
   * - constraints by mode, as committed
     - ``fmi_func.sdc``, ``fmi_shift.sdc``

The SRAMs have a typical view only, so every timing model's arcs through an SRAM, the SRAM paths in each
SPEF-based timing, and the IR drop (which takes the SRAMs' power from that view) are estimates. The timing
models are written from the constraints without ``set_driving_cell``.

View constraints
~~~~~~~~~~~~~~~~

The stand-alone constraints time the block by itself, flat from ``fmi.v`` and a SPEF file with the kit's and
the SRAMs' Liberty, and need nothing else. Each file holds one mode at one corner.

.. list-table::
   :header-rows: 1

   * - corner
     - function
     - scan shift
     - timing model
   * - SS
     - ``fmi_func_SS.sdc``
     - ``fmi_shift_SS.sdc``
     - ``fmi_SS.lib``
   * - TT
     - ``fmi_func_TT.sdc``
     - ``fmi_shift_TT.sdc``
     - ``fmi_TT.lib``
   * - FF
     - ``fmi_func_FF.sdc``
     - ``fmi_shift_FF.sdc``
     - ``fmi_FF.lib``

ASAP7 has one set of extraction rules, so either SPEF file serves every corner. Each file is the committed SDC
of its mode with every clock propagated and every port budget written as a plain delay against its clock. The
budget counts from a reference arrival, which is the mean clock arrival at the block's registers of that clock,
in that mode and at that corner. It is measured on the final database with its extracted parasitics and the
file's own drivers and derates, and each register's arrival is taken midway between its early and late
arrival. SRAM clock pins are not counted. In scan shift OpenSTA passes no clock through a clock gate whose
test enable is held at 1, so with the shift files the registers behind clock gates are unclocked, and the shift
reference arrivals count only the registers that no gate feeds. A comment in each file gives its reference
arrivals in ps.

An input delay is the budget plus the reference arrival, and an output delay is the budget less it. For
example, at a reference arrival of 430 ps on ``clk_core`` the host budget of 450 ps becomes
``set_input_delay -clock clk_core -max 880`` and ``set_output_delay -clock clk_core -max 20``, and the budget
of 0 ps for hold becomes ``-min 430`` on the inputs and ``-min -430`` on the outputs.

The files keep the drivers and loads of the committed SDC (``set_driving_cell``, ``set_load``), because the
budgets assume them and the driving cell of each clock port is part of the clock path that the reference
arrival measures. Every delay therefore counts from the clock edge at the input of that driving cell, which
stands for the chip's last clock buffer before the port. If the chip's clock reaches that point L ps after the
edge at the chip's clock source, L is source latency to the block. Given as ``set_clock_latency -source L`` on
the block's clock, it moves the port budgets by as much as the registers, so no delay in the file changes.
Where the block is timed against the chip's clock source without that command, L is added to every input
delay and taken from every output delay.

The committed files are handed over as well. They are the constraints that the block was signed off with, and
they pick their reference when they are read, so they stay right after a change to the clock tree. They need
``at_mean_arrival`` from the sign-off installation (``/opt/signoff/sdc.tcl``). A committed file counts each
budget from the clock pin of the one register nearest the mean, and OpenSTA takes that register's late
arrival in a setup check and its early arrival in a hold check. A stand-alone file counts from the mean in
both. It is therefore more lenient than the committed file on the inputs and stricter on the outputs, at each
port by no more than the larger distance of that register's early or late arrival from the mean. Most of
that distance is half the spread that the 5% derates put between its early and late clock arrival.

``make views`` writes each file in a session of its own and checks it there. A copy of the same text, with
the register's late and early arrival in place of the mean, must give the committed file's worst port slacks
(setup and hold, from the inputs and to the outputs) within 1 ps. The mean measured with the written file read
must equal its reference arrival within 0.1 ps, and the written file's worst port slacks must lie within that
register's distance from the mean, plus 1 ps, of the committed file's. The figures are kept in
``7_view_sdc_MODE_CORNER.txt`` in the output folder, and ``make check-view-sdc-cases`` shows that the check
fails on bad copies (``tests/cases/views``).

The timing models describe the functional mode at the same corners as arcs on the block's pins. They are
written from the functional constraints with the clocks propagated and without the driving cells, so their
arcs count from the edge at the clock pin itself. In the chip's timing with the models, the chip's own
constraints time the block's ports and the view SDCs are not read. The budgets in the view SDCs say what the
chip must leave the block at its ports.
