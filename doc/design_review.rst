Design review
=============

The plan was reviewed against the requirements by working concrete cases through it, in two rounds. Each
finding below names the failing case, its severity, the fix taken and the test or run that covers it. The
state column says whether that test or run has passed on the current design, and a row stays open while
any part of its cover fails.

Bench cases and timing figures are those of the full sign-off of run 009, on the RTL and testbench of
commit 390fe2b. A bench case has passed when its run ends with BENCH PASS. Model checks are those of
``make model`` at commit f8b4ed8 (see :doc:`protocol_models`), in which every model with all of its rules
finds no error and every check with one rule removed reports its expected counterexample.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 25 18 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - L1
     - The pool holds a read of line X behind its own BI for X, while the block holds that BI until the
       read's data has left. Neither moves.
     - critical
     - The pool must return every accepted read and write without waiting on its own BIs (interface rule 1).
     - message model, deadlock check with the rule removed; bench case ``bi_across_inflight_read``
     - passed in run 009 (``bi_across_inflight_read``) and in ``messages_pool_parks_read``
   * - L2
     - Two BIs a beat outrun the one-a-cycle match, so the 32nd miss reaches the host about 19 cycles after
       acceptance. Hits one a cycle outrun a two-cycle ``u_snpq`` slot.
     - major
     - At most one BI a receive beat. ``u_snpq`` is written in any cycle with a hit. Releases read it in cycles
       without a write. Misses go ahead of releases.
     - bench run ``bi_burst`` (all misses, all hits, mixed), ``FIGURE snoop_miss_latency_cycles``
     - passed in run 009, worst miss 4 cycles
   * - L3
     - A toggle handshake on the register port creates or loses an access when one domain is reset alone.
     - major
     - Four-phase handshake on levels, each domain's reset state synchronized into the other, ``reg_ack``
       only from a core out of reset.
     - bench runs ``reset_core``, ``reset_reg``, ``reset_both`` (reset in every ``clk_reg`` cycle of a
       transfer)
     - passed in run 009, in the ``*_each_reg_cycle`` case of all three runs
   * - L4
     - A ready flop with a synchronous reset still reads 1 at the first edge of reset, so the host completes a
       request that the resetting capture register loses.
     - major
     - Every ready and outgoing valid is gated by the synchronized reset flop, so no handshake completes
       while the logic behind it is in reset. The gating is synchronous (see second round, case 2).
     - bench assertion in the reset runs that no transfer completes while a reset is in effect
     - passed in run 009, in all three reset runs
   * - L5
     - A core reset alone strands outstanding BIs and lets late responses meet reused tags.
     - major
     - After a core reset the block sends a RESET header, discards receive traffic until RESET_ACK and only
       then accepts host requests. The pool drops the window's BIs on RESET. The host controller resets its
       BI state with ``rst_core_n``.
     - bench run ``reset_core`` with late responses from the pool and host models
     - passed in run 009 (``core_reset_mid_traffic``)
   * - B1
     - With the macro stack centred, the north band is 39.7 um deep and the read tags and snoop engine
       overflow it.
     - major
     - The macro columns start about 20 um above the south edge, leaving a north band of about 59 um.
     - first placement run, group bounding box and density in its run record
     - passed in run 002, group within y 127.8 to 174.6 um at density 0.506
   * - B2
     - M6 over the macro columns was undercounted, about 768 crossing wires against about 900 usable tracks.
     - major
     - The write buffer halves merge in the east band, M6 straps over the columns are one pair in about
       11 um, and M6 use over the columns is judged first at global route.
     - global route of run 009: 519 and 592 nets cross the two columns on M6 against 1,383 free tracks
       each, with no overflow
     - passed in run 009
   * - B3
     - South edge pins were planned on horizontal layers, which cannot be entered from the south.
     - minor
     - South pins on M5, west and east pins on M4 and M6.
     - floorplan check, seen to fail on a pin moved to a wrong edge
     - passed in run 009 (``make signoff``, ``pin_wrong_edge.json``)
   * - B4
     - The core stage budget was about 45 ps too generous.
     - minor
     - The plan uses 905 ps and takes the kit-update margin out of it.
     - placed timing at SS of the trial netlist
     - open. Placed slack at SS is +4.7 ps in run 009, but routed setup is -32.2 ps, so none of the 30 ps kept
       for the kit update is left.
   * - O1
     - Besides a parked read, a parked write to X holds ``fab_tx_ready`` low, so the BI_RSP queued behind it
       never leaves.
     - critical
     - The pool serves every read and write and accepts every ``fab_tx`` beat without waiting on a BI_RSP. A
       read allocated after a match is ordered after that BI at the pool.
     - message model, deadlock check; bench case ``bi_across_inflight_read_with_write``
     - passed in run 009 (``bi_across_inflight_read_with_write``) and in ``messages_pool_parks_write``
   * - O2
     - As L2, from the receive side.
     - major
     - As L2. The 5-cycle bound holds while ``host_bisnp_ready`` is high.
     - as L2
     - passed in run 009, as L2
   * - O3
     - A BI response overtakes the host's writeback of the same line that waits behind other writes.
     - major
     - A BI_RSP waits on ``fab_tx`` until every write accepted before it has been sent.
     - bench case ``writeback_before_bi_rsp``; message model with writebacks
     - passed in run 009 (``writeback_before_bi_rsp``) and in ``messages_birsp_not_behind_writes``
   * - O4
     - One reorder keeps a VC on the buffer path for good, and the rate falls to 2.05 cycles a line.
     - major
     - A one-line holding register lets the next line in order bypass the buffer, payload is read on arrival,
       and the turnaround is counted inclusively.
     - bench run ``workload`` with reordering within a VC, ``read_cycles_per_line`` at most 2.0
     - passed in run 009, 2.000 cycles a line
   * - O5
     - Reads and writes fill ``host_req`` exactly, so a burst R,R,R,R,W,W,W,W drops ``host_req_ready`` and the
       lost cycles never return.
     - minor
     - A staging queue per direction ahead of allocation. The interface states a burst of 8 of one kind.
     - bench run ``workload`` with bursts of 8 of one kind
     - passed in run 009 (``workload_full_rate``)

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 25 18 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - R1
     - The host's writeback of a dirty line waits at ``host_req`` behind a full read queue, while its BI
       response on the separate ``host_birsp`` channel is accepted at once and reaches the pool first.
     - major
     - Interface rule 5: the host asserts ``host_birsp_valid`` for a line only after every earlier write of
       that line has been accepted. The message model includes the rule.
     - message model with the rule removed; bench case ``writeback_waits_at_host_req``
     - passed in run 009 (``writeback_waits_at_host_req``) and in ``messages_host_birsp_before_writeback``
   * - R2
     - Reset gating applied asynchronously drives metastable valid and ready into a running fabric.
     - major
     - Reset assertion is synchronized as well as release, and the port flops are gated by the synchronized
       reset flop. There is no asynchronous path from a reset input to a port and no timing exception for one.
     - bench reset runs; timing of the reset synchronizer paths
     - open. The reset runs passed in run 009, but the reset synchronizer paths miss hold in shift mode by up
       to 52.0 ps at SS.
   * - R3
     - A write that hits no window never goes out on ``fab_tx``, so a count of accepted against sent writes
       never balances and every later BI response hangs.
     - major
     - A write finishes when it is sent or ended with a decode error, and BI responses are released on the
       count of finished writes.
     - bench case ``decode_error_write_before_bi_rsp``
     - passed in run 009 (``decode_error_write_before_bi_rsp``)
   * - R4
     - After a core reset the pool sends BIs before software has reloaded the windows, and reverse decode has
       no HPA to snoop.
     - major
     - The RESET header is sent only after the first window commit. Until then receive traffic is discarded
       and ``host_req_ready`` stays low. The pool reissues the BIs that it dropped.
     - bench run ``reset_core`` (BI after reset and first commit)
     - passed in run 009 (``core_reset_mid_traffic``)
   * - R5
     - A stream of misses starves a released snoop, because credits bound the number of BIs outstanding but
       not the wait of one.
     - major
     - Queued misses, delayed by ``host_bisnp_ready`` low, take turns with waiting releases. Misses that were
       not delayed keep priority and their 5-cycle bound.
     - pipeline model; bench case ``release_not_starved``
     - passed in run 009 (``release_not_starved``) and in ``pipeline_misses_always_first``

Protocol models
---------------

The message model found one more case, which neither round had listed.

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 25 18 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - M1
     - The core is reset twice before the first RESET_ACK arrives. That RESET_ACK ends the second discard
       early, and messages that the pool sent between the two RESETs reach the block.
     - major
     - RESET carries a two-bit epoch that the core reset does not clear, and the block accepts only the
       RESET_ACK of the same epoch.
     - message model; bench cases ``core_reset_twice_before_reset_ack`` and
       ``both_resets_twice_before_reset_ack``
     - passed in run 009 (both cases) and in ``messages_stale_reset_ack``
