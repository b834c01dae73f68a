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
     - 100 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``, ``rst_reg_n``
     - asynchronous, active low, at least 40 ns with both clocks running
   * - ``scan_en``, ``test_mode``
     - 0 in function, 1 in scan shift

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

Host pins are on the west edge, fabric pins on the east edge, and the register port, scan, clocks and resets
on the south edge. The block routes signals on M1 to M7 and leaves every third M7 track free for the NIC's
host-to-switch buses, which may cross the block on those tracks. M8 and M9 carry power, and the supply pins
are on M9. The block's static IR drop limit of 2.5% per rail is that of the block alone. The NIC's own grid
above the M9 pins adds its drop to it.
