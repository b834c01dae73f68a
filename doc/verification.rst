Verification
============

The top-level testbench ``fmi_tb`` checks ``fmi`` at its ports against the Interface chapter, which is its
only reference. It drives the block from a host model, a pool model and a register-port master, and a
scoreboard watches every port. It never looks inside the design, uses no DPI and writes no files. The
``signoff`` command builds it with Verilator and runs it once for each run below, with ``+period_ns`` added.
A run passes when its last line is ``BENCH PASS``. Any mismatch prints ``BENCH FAIL`` with the case, the
reason and the ``clk_core`` cycle, and the run stops after five of them.

Bench structure
---------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - module
     - function
   * - ``fmi_tb``
     - clocks, resets, the design as ``dut``, the window tables and the test sequences
   * - ``fmi_tb_host``
     - host link controller: requests paced to a given cycle, write data before, with or after its request,
       ready patterns on ``host_rsp`` and ``host_bisnp``, snoop answers that keep host rule 4, answers that
       are late on purpose
   * - ``fmi_tb_pool``
     - memory pool: a line memory, read and write round trips, reordering within a VC, back-pressure on
       ``fab_tx_ready``, BI requests within 32 credits, RESET handling with epochs, late responses
   * - ``fmi_tb_reg_master``
     - four-phase register master, which abandons an access on ``rst_reg_n`` and can start one in the first
       cycle after a reset
   * - ``fmi_tb_scoreboard``
     - every check listed below
   * - ``fmi_tb_pkg``
     - constants, forward and reverse decode, header and register encodings, the bench's own random
       generator

``READ_TAGS`` is held once, in ``fmi_tb_pkg``, equal to the design's default of 40. ``clk_core`` has the
period given by ``+period_ns`` (1.111 ns by default) and ``clk_reg`` a period of 10 ns, starting 3.73 ns
into the run. The reset sweeps add 0.37 ns to one ``clk_reg`` low phase after every access, so that the
phase between the clocks moves through the sweep, and the commit case stretches one low phase before each
commit to place the next ``clk_reg`` edge at a chosen phase. Each reset pulse is 40 ns, the minimum
length. All stimulus is driven 20% of a period after the rising edge and sampled at the edge. The models
use their own random generator, so a run repeats exactly, and ``+seed=N`` gives another draw. A watchdog
ends a run after 100 us of simulated time.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - subject
     - check
   * - channel rules
     - on ``host_rsp`` (each slot), ``host_bisnp`` and ``fab_tx``: once valid, valid and payload hold until
       the transfer
   * - reads
     - each accepted read answered exactly once with its tag, status 0 with the line that the pool sent for
       its READ, status 2 with zero data when the pool's status was nonzero, status 1 with zero data when no
       window maps it, and in request order within its VC
   * - writes
     - each write completed exactly once, only after its WRITE_CMP (status 0 or 2) or with status 1 when no
       window maps it. Its data beat is paired in order and sent on ``fab_tx`` in two beats that equal the
       host's line. Writes of one line leave in ``host_req`` order. After the edge that accepts its
       WRITE_CMP, at most 65 completions of other writes go out before its own
   * - other opcodes
     - answered on the data slot with status 3 and zero data, taking no write data
   * - headers
     - opcodes, zero fields, slot 0 before slot 1, at most one WRITE a beat, the second data beat next and
       alone on the data lane, no empty beat, no read or write tag reused while outstanding, translation of
       target, VC and device line for every READ and WRITE
   * - translation
     - forward and reverse decode as specified, lowest window first. A request or BI accepted before
       ``reg_req`` rose for a ``WIN_COMMIT`` write takes the old table, one accepted at an edge after the rise
       of ``reg_ack`` the new table, and one in between either table, with target, VC and device line all from
       the same one
   * - snoops
     - address and bitag of every snoop, no snoop lost or repeated, no snoop presented while a read of its
       line that was sent before the BI is unanswered, a miss on ``host_bisnp`` within 5 cycles, an unmapped
       BI answered with tag bit 5 and no snoop, a ``host_birsp`` with no snoop waiting dropped
   * - BI responses
     - id and code as answered, sent only after every write accepted before the host's answer has gone out
       on ``fab_tx`` (a write ended by a decode error is exempt), and never before the answer. Each BI_RSP
       of the block's own passed by at most 5 + 2 (*n* + 1) host BI_RSPs after the edge that accepts its BI,
       where *n* counts the block's own BI_RSPs for other BIs sent in that time (see BI_RSP turns)
   * - register port
     - values of every register, unlisted bits 0, ``reg_ack`` only while ``reg_req`` is high and once an
       access, ``reg_rdata`` changing only as ``reg_ack`` rises for a read or in reset, ``reg_ack`` within 12
       cycles and its fall within 6
   * - resets
     - every valid and ready low at each edge while a reset is in effect, ``reg_ack`` low and ``reg_rdata``
       cleared in a register-port reset, every output changing only at an edge of its own clock, nothing in
       flight answered after a core reset, the link sequence (nothing on ``fab_tx`` before the first commit,
       then RESET alone with the next epoch, or epoch 0 after both resets, discard until the RESET_ACK of
       that epoch, host readies low until then, ``fab_rx_ready`` high), and the outcome of a register
       access cut by either reset. A core reset that begins less than 40 ns after ``rst_reg_n`` rises
       counts as both resets with a short overlap
   * - drain
     - at the end of a run every request is answered and every BI answered, with nothing left over

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - run
     - what it covers
     - cases
   * - ``workload``
     - 2,560 reads and 2,560 writes together at one line every two cycles each, in bursts of 8 of one kind,
       with a BI miss every 48 cycles. Reads return within 2 x ``READ_TAGS`` - 6 cycles (66 to 74), and
       pairs of one VC swap places. Writes return in 122 cycles. Gives the activity for power
     - ``workload_full_rate``
   * - ``bi_burst``
     - BIs back to back, one a receive beat. Each BI id used twice in a row, so that its second snoop
       goes out while the host's last answer still names that id
     - ``misses_back_to_back``, ``misses_with_writes``, ``hits_back_to_back``, ``mixed_hits_and_misses``,
       ``reads_of_one_line``, ``match_in_retire_cycle``, ``bi_across_inflight_read``,
       ``bi_across_inflight_read_with_write``, ``release_not_starved``, ``bi_id_reuse``
   * - ``order``
     - 1,500 random requests and BIs on small line sets, heavy reordering within VCs, pool error status,
       back-pressure on every channel, headers in either slot
     - ``vc_order_random``
   * - ``tags``
     - round trips of 300 cycles and more, so that read and write tags run out. Writes alone, with a
       decode error after each, until all 64 write tags are held, so that decode errors meet tags of every
       number. Then 64 writes completed with a pool error status in slot 1, one a beat, while
       ``host_rsp_ready`` is low, so that every completion waits in the block
     - ``tag_exhaustion``, ``writeback_waits_at_host_req``, ``write_tag_exhaustion``, ``write_error_held``
   * - ``errors``
     - decode misses through unmapped, disabled and empty windows and below the lowest window,
       unsupported opcodes, unmapped BIs, overlapping and aliased windows, a window at the top of the
       HPA, a window rewritten between accesses and with requests in flight, the two error counters.
       Half of the pool's READ_DATA and WRITE_CMP with an error status, sharing beats in either slot.
       All 16 windows in a shuffled order with gaps between them, first all enabled, then with every
       device base inverted, then the even and the odd windows alone. Each table is first only staged
       and then committed, and gets reads and writes at both ends of every window and in the gaps, and
       BIs with random ids at both ends of every device range and just outside it, one range wrapping at
       2^20
     - ``decode_miss``, ``unsupported_opcode``, ``unmapped_bi``, ``overlap_and_alias``, ``window_rewritten``,
       ``pool_error_status``, ``every_window``
   * - ``registers``
     - every register written and read with random values, ten unused indices, a commit write with bit 0
       clear, traffic on the active table while the staged copy changes. Then 16 window commits, each with
       a read or a write accepted on ``host_req`` in every cycle and a BI offered in every cycle, from before
       ``reg_req`` rises until after ``reg_ack`` has risen (see below)
     - ``register_map``, ``commit_each_cycle``
   * - ``writeback``
     - writebacks queued behind 20 writes with a BI to their line, a write ended by a decode error ahead of
       a BI response
     - ``writeback_before_bi_rsp``, ``writeback_before_bi_rsp_at_full_rate``,
       ``decode_error_write_before_bi_rsp``
   * - ``reset_core``
     - ``rst_core_n`` alone, four times at random points of random traffic, twice before the first RESET_ACK,
       and in every ``clk_reg`` cycle of a register transfer for four kinds of access
     - ``core_reset_mid_traffic``, ``core_reset_twice_before_reset_ack``, ``core_reset_each_reg_cycle``
   * - ``reset_reg``
     - ``rst_reg_n`` alone, the same way, while traffic runs on
     - ``reg_reset_mid_traffic``, ``reg_reset_each_reg_cycle``
   * - ``reset_both``
     - both resets together, the same way. Then ``rst_reg_n`` alone followed by ``rst_core_n`` alone, with
       the gap between them swept (see below)
     - ``both_resets_mid_traffic``, ``both_resets_then_core_reset_before_reset_ack``,
       ``both_resets_each_reg_cycle``, ``reset_gap_sweep``
   * - ``write_fairness``
     - writes alone for 20,000 cycles with ``host_rsp_ready`` high one cycle in three and each WRITE_CMP 10
       cycles after its WRITE, then 6,000 reads and writes alternating in every cycle, writes completed out of
       order in 61 to 118 cycles. Prints each case's longest wait from WRITE_CMP to completion and the most
       completions of other writes in between. The first case also fails on a wait over 200 cycles
     - ``write_turns_slow_host``, ``write_turns_full_rate``
   * - ``bi_rsp_fairness``
     - 1,000 BIs, three in four unmapped, as fast as the 32 credits allow and with the lowest free id reused,
       while reads and writes alternate in every cycle and ``fab_tx_ready`` is high one cycle in two. Fails
       if more than 34 of the block's own BI_RSPs for other BIs go out after the edge that accepts a BI and
       before its own. Prints the longest wait. Then 20,000 cycles of reads alone, one offered in every cycle,
       with a BI sent whenever the pool holds a credit and ``fab_tx_ready`` again high one cycle in two, so
       that host and own BI_RSPs compete for one slot a beat (see BI_RSP turns). Then 6,000 cycles of the same
       reads with three BIs in four unmapped, so that own BI_RSPs always wait, and host BI_RSPs held to the
       same limit
     - ``own_bi_rsp_turns``, ``bi_rsp_turns_between_kinds``, ``host_bi_rsp_turns``
   * - ``rate_twice_tags``
     - not a sign-off run, started by ``make bench-rate-twice-tags``. 3,000 requests, reads and writes
       alternating in every cycle, each answered exactly *R* cycles after its header: at the stated bounds
       (74 and 122), with reads at 2 x ``READ_TAGS`` (80), with writes at twice the 64 write tags (128), and
       with both. Fails on any cycle with ``host_req_valid`` high and ``host_req_ready`` low. It lost none at
       the stated bounds and 216, 131 and 216 cycles in the other three cases
     - ``rate_stated_bound``, ``rate_twice_read_tags``, ``rate_twice_write_tags``, ``rate_twice_both``

Every run starts with both resets, loads the windows, commits them and waits for the link. After every reset
the host keeps offering its next request, and the register master starts an access in the first ``clk_reg``
cycle after release. In the mid-traffic core resets the pool still owes responses, sends BIs before any
window is loaded and reissues the dropped ones after its RESET_ACK (sometimes in the same beat). The host
then sends a stale answer whose bitag names a BI that is held behind a read, which must be dropped.

Each case prints ``CASE`` with its name and the findings that it covers as it starts. Each run takes less
than 3 seconds on the RTL.

Both resets are applied only while no RESET is unanswered, as the Interface chapter requires, so in
``reset_both`` the second of the two resets before the RESET_ACK is a core reset alone.

Reset gap
~~~~~~~~~

``reset_gap_sweep`` applies ``rst_reg_n`` alone for 40 ns and then ``rst_core_n`` alone for 40 ns. The gap
from the rise of ``rst_reg_n`` to the fall of ``rst_core_n`` is swept from 0 to 45 ns in steps of 2.5 ns, and
the sweep is repeated with ``rst_reg_n`` falling and rising 0.5, 3.0, 5.5 and 8.0 ns after a ``clk_reg`` edge,
76 pairs in all. The link is up before every pair, so no RESET is unanswered. After each pair one window is
loaded and committed, and the next RESET must carry epoch 0 or the next count after a gap under 40 ns, and the
next count after a gap of 40 ns or more. The link must then come up on the RESET_ACK of that epoch,
``host_req_ready`` must rise within 100 cycles, and 20 random reads, writes and BIs must complete. From epoch
3 a restart and the next count are both 0, so a core reset alone first moves such an epoch on. A restart is
never required, because the Interface chapter allows either outcome below 40 ns.

The case prints, for each phase, the largest gap after which the epoch started again. With the default seed
the epoch started again after gaps of up to 17.5, 15.0, 12.5 and 10.0 ns at the four phases, and advanced
from 20.0, 17.5, 15.0 and 12.5 ns on.

Window commit
~~~~~~~~~~~~~

``commit_each_cycle`` alternates between two tables of four windows. The first two windows swap their host
ranges, and so do the other two, and every mapping changes, so each host line and each BI of the case
translates to a different target, VC and device line in each table. A request that took the ranges of one
table and a field of the other, or fields of both, matches neither translation. The BIs are for targets 10
and 13, which both tables map, to different host lines.

Each commit stages the other table and stretches one ``clk_reg`` low phase, so that the next ``clk_reg``
edge falls in the middle of one eighth of the ``clk_core`` period. From that edge on, a stream alternates
reads and writes on ``host_req`` in every cycle and offers a BI on ``fab_rx`` in every cycle for 160
cycles, and ``WIN_COMMIT`` is written at the next ``clk_reg`` edge. Offsets are counted from the first
``clk_core`` edge after ``reg_req`` rises. Each phase gets two commits, one in each direction, and the second
puts the reads on the other cycles. After the stream has drained, every request and BI must have used
exactly one table, the old one before offset 0 and the new one from the first edge after ``reg_ack`` rose,
and every cycle from offset -4 to 4 cycles after the rise of ``reg_ack`` must have accepted a request. Over
the 16 commits every offset from -4 to 4 past the earliest ``reg_ack`` must have had a read, a write and a
BI. At each of the eight phases the change of table must have fallen once between a read and the next
write and once between a write and the next read, in consecutive cycles, and once between BIs in
consecutive cycles, so that at every phase a read, a write and a BI each stood on either side of the change.
The case prints one line a commit with the phase, the offset of ``reg_ack`` and the offsets at which
requests and BIs changed tables, and then the coverage of offsets and phases.

BI_RSP turns
~~~~~~~~~~~~

In the Interface chapter the first waiting BI_RSP of each kind is sent within four beats transferred on
``fab_tx``. The chapter gives no latency from the acceptance of a BI on ``fab_rx``, or from a ``host_birsp``
transfer, to the edge from which its BI_RSP waits in the transmit pick. The bench allows 5 cycles for it,
the bound of a BI miss on ``host_bisnp``, which is the only port-to-port latency given on the BI path. A
BI_RSP that waits while *n* others of its kind are sent must then leave within 4 (*n* + 1) beats after
those 5 cycles, since each of the others was first in line for at most four beats.

``bi_rsp_turns_between_kinds`` runs with windows 0 to 3 enabled and ``host_rsp_ready`` and
``host_bisnp_ready`` high. The host offers a read of window 0 in every cycle, and the pool answers each
READ 10 cycles after the edge that accepts it, with a BI_REQ in the other header slot of a beat wherever it
holds a credit. Most BIs are misses on lines of window 1 that no read uses, and the host answers each
snoop in the cycle after its transfer. For the first 12,000 cycles about one BI in twenty (drawn at
random) is for a target from 50 to 58, which no window maps, and at 14,000 cycles one more is for target
59. Traffic stops after 20,000 cycles. Until then a READ stands in every beat, and ``fab_tx_ready`` is high
one cycle in two, so that the one slot left in each beat is all that both kinds of BI_RSP get. While a BI_RSP
waits the block can offer a beat at every edge at which ``fab_tx_ready`` is high, so four beats take at
most 8 cycles, and the limit is 5 + 8 (*n* + 1) cycles. That is 13 cycles for a BI_RSP with none of its
kind sent meanwhile, and 8 more for each one that is. The wait of an own BI_RSP runs from the edge that
accepts its BI on ``fab_rx``, and that of a host BI_RSP from its ``host_birsp`` transfer, to the edge that
accepts its beat on ``fab_tx``. A BI_RSP that is still waiting past its limit fails the case at that
edge. The case prints the shortest and the longest wait of each kind, the smallest margin to the limit,
and the wait of the BI for target 59.

``host_bi_rsp_turns`` reverses the mix, so that the block's own BI_RSPs never run out while host BI_RSPs
wait. It runs for 6,000 cycles after that case with the same windows, readies, reads and READ round trip, and
the pool again sends a BI whenever it holds a credit. Three BIs in four (drawn at random) are for targets 50 to 58, and the
rest are misses on lines of window 1 that the host answers in the cycle after the snoop. Each host BI_RSP is
held to the limit derived above, 5 + 8 (*n* + 1) cycles from its ``host_birsp`` transfer, with *n* the host
BI_RSPs for other BIs sent meanwhile, and one still waiting past it fails the case at that edge. The case
also fails unless at least half of the host BI_RSPs leave while an own BI_RSP has waited more than 5 cycles
after its BI, since otherwise the two kinds did not compete. It prints the shortest and the longest wait of
each kind and that count.

The scoreboard also bounds, in every run, how many host BI_RSPs leave while an own BI_RSP waits. The
count runs in beats, so it holds at any pattern of ``fab_tx_ready``. Each beat accepted after the BI and
picked before its BI_RSP could be picked carries at most one host BI_RSP, and with the 5-cycle allowance
there are at most 5 such beats. After that a host BI_RSP that takes the one free slot of a beat passes the
turn to the block's own, and a beat with two free slots carries one BI_RSP of each kind, so at most two
host BI_RSPs leave for each own BI_RSP sent. An own BI_RSP may therefore be passed by at most
5 + 2 (*n* + 1) host BI_RSPs, with *n* the own BI_RSPs for other BIs sent after the edge that accepted its
BI.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure, ``bi_rsp_fairness``
     - present RTL
     - ``bi_rsp_host_first.patch``
   * - own BI_RSP wait, 298 BI_RSPs
     - 7 to 13 cycles, at least 4 under the limit
     - 201 to 9,123 cycles, all 298 over the limit
   * - host BI_RSP wait, 9,729 BI_RSPs
     - 5 to 15 cycles, at least 8 under the limit
     - 4 to 9 cycles
   * - own BI_RSP wait, BI for target 59
     - 9 cycles
     - 6,059 cycles, until 62 cycles after the traffic stopped
   * - host BI_RSPs passing an own BI_RSP, whole run
     - at most 22, at least 3 under the limit
     - up to 4,532, with 298 of the 3,311 own BI_RSPs over the limit

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure, ``host_bi_rsp_turns``
     - present RTL
     - ``own_turn_stuck.patch``
   * - host BI_RSP wait, 767 BI_RSPs
     - 4 to 14 cycles, at least 8 under the limit
     - 9 to 192 cycles, 148 over the limit
   * - host BI_RSPs sent while an own BI_RSP waited
     - 767
     - 0
   * - own BI_RSP wait, 2,262 BI_RSPs
     - 6 to 107 cycles, at least 7 under the limit
     - 6 to 45 cycles

The present RTL's figures come from ``signoff run signoff/fmi.toml --only design,bench`` on the
repository, and the others from the same command in a copy with the patch applied (see Checks seen to
fail). Among the other runs only ``errors`` sends own BI_RSPs, 410 of them, passed by at most 4 host
BI_RSPs and at least 5 under the limit.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - figure
     - meaning
   * - ``read_cycles_per_line``
     - ``workload`` only. Cycles between the first and the last read response accepted in the measured
       window, divided by the responses less one. The window starts 400 cycles after the first request and
       ends with the last request. Target at most 2.0
   * - ``write_cycles_per_line``
     - the same for write completions
   * - ``snoop_miss_latency_cycles``
     - every run. The worst latency, from the ``fab_rx`` transfer to the ``host_bisnp`` transfer, over the
       misses to which the 5-cycle bound applies. 0 when no such miss was sent. Limit 5

The ``workload`` run also fails if ``host_req_ready`` is low in any cycle of the measured window, since the
Interface chapter promises bursts of 8 of one kind at that rate.

Review findings
---------------

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - finding
     - run
     - case and check
   * - L1
     - ``bi_burst``
     - ``bi_across_inflight_read``
   * - L2, O2
     - ``bi_burst``
     - ``misses_back_to_back``, ``misses_with_writes``, ``hits_back_to_back``, ``mixed_hits_and_misses``,
       and ``snoop_miss_latency_cycles``
   * - L3
     - ``reset_core``, ``reset_reg``, ``reset_both``
     - ``*_each_reg_cycle``
   * - L4
     - all runs
     - readies and valids low at every edge in reset, checked in every run and stressed in ``*_mid_traffic``
   * - L5
     - ``reset_core``, ``reset_both``
     - ``*_mid_traffic`` (late pool responses, stale host answer), ``core_reset_twice_before_reset_ack``,
       ``both_resets_then_core_reset_before_reset_ack``
   * - O1
     - ``bi_burst``
     - ``bi_across_inflight_read_with_write``
   * - O3
     - ``writeback``
     - ``writeback_before_bi_rsp``, ``writeback_before_bi_rsp_at_full_rate``
   * - O4
     - ``workload``
     - ``workload_full_rate``, ``read_cycles_per_line``
   * - O5
     - ``workload``
     - ``workload_full_rate``, no stall of ``host_req_ready``
   * - R1
     - ``tags``
     - ``writeback_waits_at_host_req``, which fails unless the host really held its answer for the writeback
   * - R2
     - all runs
     - every output changes only at an edge of its own clock, stressed in ``*_mid_traffic``
   * - R3
     - ``writeback``
     - ``decode_error_write_before_bi_rsp``, which fails if the BI_RSP is not out within 300 cycles
   * - R4
     - ``reset_core``, ``reset_both``
     - ``*_mid_traffic``: BIs before the first commit are discarded and the reissued ones are snooped at the
       address of the new windows
   * - R5
     - ``bi_burst``
     - ``release_not_starved``, with ``host_bisnp_ready`` high one cycle in four. Fails if more than 3 other
       snoops go between the read's response and the released snoop
   * - T1
     - ``reset_both``
     - ``reset_gap_sweep``
   * - M1
     - ``reset_core``, ``reset_both``
     - ``core_reset_twice_before_reset_ack``, ``both_resets_then_core_reset_before_reset_ack``: the pool holds
       its first RESET_ACK until the block has sent its second RESET, then sends it and BIs for 40 cycles as
       if it had not seen the second RESET, and only then the RESET_ACK of the second. Fails unless such BIs
       were sent

B1 to B4 concern the floorplan and timing budgets, which a bench cannot show.

Checks seen to fail
-------------------

The window commit, reset gap, write completion and BI_RSP checks were run on eight patched copies of the RTL,
kept in ``tests/cases/bench``. Each patch was applied with ``patch -p1`` to a copy of the repository, and ``signoff
run signoff/fmi.toml --only design,bench`` was run in that copy. Every patch failed the bench as it must.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - patch
     - fault
     - result
   * - ``window_mapping_late.patch``
     - the mapping fields load two cycles after the ranges
     - ``registers`` fails in ``commit_each_cycle`` with a WRITE to target 10, VC 0, that matches no
       host write (a request matched on the new ranges took the old fields of its window). The other eleven
       runs pass
   * - ``window_target_late.patch``
     - each window's target loads a cycle after the rest of its mapping
     - ``registers`` fails in ``commit_each_cycle``, first with a BI answered by the block although both
       tables map it, then with a WRITE that matches no host write. The other eleven runs pass
   * - ``window_commit_after_ack.patch``
     - the table loads 28 cycles after the ``WIN_COMMIT`` write, a few cycles after ``reg_ack`` rises
     - ``registers`` fails in ``commit_each_cycle`` on BIs accepted at the first edge after the rise of
       ``reg_ack`` and up to 4 cycles later, snooped through the old table. A check that took ``reg_ack``
       at the next ``clk_reg`` edge, 9 cycles later, would accept them. ``reset_core`` and ``reset_both``
       fail as well, with decode errors, because the link comes up before the table has loaded
   * - ``epoch_reg_reset_held.patch``
     - the link keeps the register port reset in view for 48 ``clk_core`` cycles after its synchronizer
       releases it
     - ``reset_both`` fails in ``reset_gap_sweep`` after the gaps of 40, 42.5 and 45 ns, each with a RESET of
       epoch 0 where the next count was due, and the run stops after five misses. The other eleven runs pass
   * - ``write_pick_lowest.patch``
     - the write completion pick takes the lowest completed tag first
     - ``write_fairness`` fails in ``write_turns_slow_host``, where 58 writes were passed by more than 65
       completions of other writes, the most by 6,672, and the longest wait was 20,019 cycles, and in
       ``write_turns_full_rate``, where 31 writes were passed by more than 65, the most by 718, over up to
       1,438 cycles. The other eleven runs pass
   * - ``bi_rsp_pick_lowest.patch``
     - the pick among the BIs that the block answers itself takes the lowest id first
     - ``bi_rsp_fairness`` fails in ``own_bi_rsp_turns``, where 22 BIs were passed by more than 34 of the
       block's own BI_RSPs, the most by 724, and the longest wait was 1,934 cycles. The other eleven runs pass
   * - ``bi_rsp_host_first.patch``
     - the one BI_RSP slot of a beat with a READ or a WRITE alone goes to a waiting host BI_RSP every time
     - ``bi_rsp_fairness`` fails in ``bi_rsp_turns_between_kinds`` on an own BI_RSP still waiting 14
       cycles after its BI (limit 13), and in the scoreboard on an own BI_RSP sent 987 cycles after its BI,
       after 493 host BI_RSPs (limit 7). All 298 own BI_RSPs of the case were over their limits (see BI_RSP
       turns). The other eleven runs pass
   * - ``own_turn_stuck.patch``
     - the turn between the two kinds of BI_RSP stays with the block's own answers
     - ``bi_rsp_fairness`` fails in ``host_bi_rsp_turns`` on a host BI_RSP still waiting 14 cycles after its
       ``host_birsp`` transfer (limit 13). 148 of the case's 767 host BI_RSPs were over their limits, none left
       while an own BI_RSP had waited more than 5 cycles, and the earlier cases of the run pass. The other eleven runs pass

Mutants
~~~~~~~

Five mutants drawn by the sign-off's mutant check are examined below. One is caught by the bench, three
change the ports only in ways that the Interface chapter leaves free, and one cannot change an output.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - mutant
     - outcome
   * - ``fmi_packer``: ``own_turn_q`` stuck at 1, so the turn between the two kinds of BI_RSP stays with the
       block's own answers
     - caught by ``bi_rsp_fairness`` in ``host_bi_rsp_turns`` (``own_turn_stuck.patch``)
   * - ``fmi_snoop``: ``last_release_q`` never loaded (``read && !read_miss`` stuck at 0)
     - not caught. Releases that are ready together then leave lowest id first from id 1, with id 0 last,
       in place of round robin, so their order on ``host_bisnp`` changes. The Interface chapter leaves that
       order free and gives releases no latency bound, so no check taken from it can see the change
   * - ``fmi_write_tags``: the head write tag reloaded in every cycle without a completion pick
       (``go_q || !head_found_q`` stuck at 1)
     - not caught. A WRITE then takes the lowest free write tag in place of one just freed by a completion
       pick. Both are free and ``head_found_q`` takes the same values, so only the tag field of WRITE headers
       changes, and the Interface chapter leaves the tag free
   * - ``fmi_snoop``: ``store_miss_q`` stuck at 0 in ``queued_miss``
     - not caught. A miss in the store stage no longer counts as queued, so a later miss can go ahead of
       it, and the turns between queued misses and releases can end in the first cycle after a stall. The
       order of queued misses is free. A sweep of the end of a stall against 24 misses in consecutive beats,
       run in a copy of the bench, showed the mutant holding a released snoop behind 12 to 14 misses where
       the present RTL sent it at once, but at the neighbouring timings the present RTL also held it behind
       12 to 14 misses, while misses accepted before it were still unsent. The turn rule is not stated at the
       ports closely enough to tell the two apart
   * - ``fmi_unpacker``: ``payload_done_q`` loaded with 0 in place of 1 after the payload read
     - cannot change an output. The read payload macro is then read again at the line's tag in every drain
       cycle until the second data beat. That tag stays allocated until the line's response is sent, the
       macro is written only at allocation in fill cycles, and its read data holds on a write, so every
       read returns the same payload as the first

Readings of the specification
-----------------------------

Where the Interface chapter leaves room, the bench takes the reading below.

* A BI is certainly a miss only if no read of its line that may be in flight was accepted on ``host_req``
  up to 4 cycles after the BI and is still unanswered. Other BIs are not held to the 5-cycle bound, because
  the match cycle cannot be seen at the ports. The bound is applied only after ``host_bisnp_ready`` has
  been high for 80 cycles, which leaves no miss queued from an earlier stall.
* "A write finishes when ... the block ends it with a decode error" cannot be seen at the ports, so such a
  write does not hold a BI response in the check.
* Both resets overlap for the time that both inputs are low together. After an overlap of at least 40 ns,
  the power-up reset among them, the next RESET must carry epoch 0, and after a shorter one either 0 or the
  next value.
* A request or BI accepted at a ``clk_core`` edge that coincides with the ``clk_reg`` edge at which
  ``reg_ack`` rises for a commit is not after that rise, so it may use either table.
* A BI_RSP is taken to wait in the transmit pick from the fifth edge after the acceptance of its BI, or
  after its ``host_birsp`` transfer, at the latest (see BI_RSP turns).
* A transmit beat that carries neither a header nor data is taken as an error, since the Fabric channels
  section lists only the three kinds of beat.
* Outputs that are not valid are not checked, since their value is not specified.
* ``DECODE_ERRORS`` and ``BI_UNMAPPED`` may count an event at any point between its request and its answer,
  so a read is held between those two counts.
* ``STATUS`` read during a commit or while the link comes up may show either value of the changing bit.
* An access held through a core reset is taken as made after the reset unless ``reg_ack`` rises before the
  fourth ``clk_reg`` edge after ``rst_core_n`` falls. The 12 and 6 cycle limits of ``reg_ack`` are checked
  only on accesses with no reset within 30 ``clk_reg`` cycles before or during them.
* ``fab_rx_ready`` is required high from the third edge after a core reset until the link is up.

Not covered
-----------

* Scan (``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``). They are held at 0 and ``scan_out`` is not
  read.
* Saturation of ``DECODE_ERRORS`` and ``BI_UNMAPPED`` at 2^32 - 1.
* Ordering of a read and a write to one line, which the block leaves free. Reads and writes use separate
  lines so that the data a read gets does not depend on that order.
* Which of two reads of one line, both in flight, a READ header belongs to. Such reads see the same pool
  data.
* Which read or write tag the block uses for a request, and the order among misses queued by a stall of
  ``host_bisnp`` and among releases that are ready in the same cycle. The Interface chapter leaves all of
  them free.
* The RESET epoch after more than one RESET held back at once.
* Timing of the asynchronous reset inputs against the clocks, which simulation without delays cannot show.
