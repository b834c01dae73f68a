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
(``make clock-summary``), at the register clock pins. The SRAMs are clocked on purpose about 60 ps
ahead of the registers around them (20 ps for the write payload SRAM) and are left out of the skew. The
``clk_reg`` tree is delayed at its root to ``clk_core``'s mean insertion delay at SS, so that the two
domains line up in shift.

.. list-table:: Clock insertion delay and skew of the final database, run 015 (``make clock-summary``, the flow's extraction)
   :header-rows: 1

   * - clock
     - corner
     - register insertion delay, min / mean / max (ps)
     - register skew (ps)
     - SRAM clock pins, mean (ps)
   * - ``clk_core``
     - SS
     - 399.4 / 452.6 / 553.1
     - 153.7
     - 402.8
   * - ``clk_core``
     - FF
     - 245.0 / 276.5 / 335.5
     - 90.5
     - 253.1
   * - ``clk_reg``
     - SS
     - 455.5 / 460.8 / 466.3
     - 10.8
     - none
   * - ``clk_reg``
     - FF
     - 271.9 / 276.3 / 280.3
     - 8.4
     - none

The port budgets count from the register nearest the mean arrival. In run 015 (sign-off) every one of the
2,077 port registers is within 55.6 ps of it: worst +35.3 ps at SS and TT, +36.8 ps at FF (run 014: 46 over
at SS, worst +64.2 ps). The routed repair brought the latest in by taking 67 clock buffers over them to SLVT
(``runs/015-clock-fixes.rst``). The skew at SS in run 015 lies behind the clock gates; the ungated registers
spread over 59.5 ps (run 014: 91.0 ps). Clock-pin slew at TT is at most 45.7 ps (limit 60 ps).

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

The die is 152.496 by 190.620 um. The block routes signals on M1 to M7 and leaves every third M7 track free
for the NIC's host-to-switch buses, which may cross the block on those tracks; the abstract LEF leaves them
open. M8 and M9 carry power, and the supply pins VDD and VSS are straps on M9. The block's static IR drop
limit of 2.5% per rail is that of the block alone, with sources on its own M9 straps. The NIC's own grid above
the M9 pins adds its drop to it, so the NIC's budget for the block's supply is 2.5% less the block's figure.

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
   * - constraints by mode
     - ``fmi_func.sdc``, ``fmi_shift.sdc``

The SRAMs have a typical view only, so every timing model's arcs through an SRAM, the SRAM paths in each
SPEF-based timing, and the IR drop (which takes the SRAMs' power from that view) are estimates. The timing
models are written from the constraints without ``set_driving_cell``.
