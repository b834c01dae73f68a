Protocol models
===============

The ordering rules of :doc:`interface` are checked by two Murphi models and a Python reference model. The
message model follows one line through the host, the block and the pool. The pipeline model follows the
read tags and the snoop path of the block cycle by cycle. The reference model describes the block at its
ports, transfer by transfer, and the testbench can use it as a scoreboard.

``make model`` runs ``bash model/run.sh``, which is not part of CI. The script generates each model with
``rumur`` (Debian package ``rumur``), compiles the verifier with ``cc -O2 -mcx16`` and runs it with four
threads and a limit of 300 s. It first checks every model with all of its rules, and then each model again
with one rule removed, where the checker must report the expected counterexample. A run that cannot be
generated, compiled or finished, or that gives no verdict, fails. Counterexamples are searched with one
thread, which explores breadth first, so each trace is a shortest one. Outputs go to ``build/model/``.
``bash model/run.sh FILE.m`` checks one model, and ``tests/cases/model/birsp_overtakes_writeback.m`` is a
bad model on which it must fail.

Message model
-------------

``model/fmi_messages.m`` holds one host, the block, the pool and one other owner of the line. Every step
of an agent is a rule, so all interleavings are explored.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - part
     - contents
   * - host
     - a cache of line X (invalid, exclusive, modified), one read of X at a time, writebacks of dirty X,
       writes to an address U that no window maps, answers to snoops with a writeback where X is dirty
   * - host_req
     - one queue of two requests in host order, accepted by the block in any cycle in which it is ready
   * - block
     - one read tag, a write queue of two, one pending snoop entry, one BI response held behind earlier
       writes, window table state, the reset sequence of the Core reset section and the epoch
   * - fab_tx
     - a queue of four, delivered to the pool in order
   * - fab_rx
     - four messages delivered in any order, except that RESET_ACK passes no earlier message and no later
       message passes it
   * - pool
     - memory of X, a record of whether the host may hold X, one BI at a time, the rules on the pool
   * - other owner
     - asks for X, is given X once the host holds no copy, stores to it and releases it

A message that its receiver does not expect in its state is an error. These properties are checked.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - property
     - check
   * - ownership
     - the pool never gives X to the other owner while the host holds it, and the host never fills X while
       the other owner holds it
   * - data
     - every line handed out by the pool or filled into the host is the latest value written, so no
       writeback is lost
   * - order
     - a BI response reaches the pool only after every writeback of X that the host made before answering
   * - deadlock
     - from every reachable state, a state with every channel, queue and entry empty can be reached
       (liveness property ``traffic drains``), and no state is without a successor

Three resets are allowed in a run, each either the core reset alone or both resets together. The core reset
loses every accepted request, so a writeback lost by the reset restarts the data check from the pool's
memory. Both resets together also start the epoch again, and they are allowed only while no RESET is
unanswered, as the Both resets section of :doc:`interface` requires. The model leaves out reads and writes
of more than one coherent line, more than one read tag, the VC order, the pool's status codes, unsupported
opcodes and the register port, which the reference model covers.

Pipeline model
--------------

``model/fmi_snoop_pipeline.m`` fires one rule per ``clk_core`` cycle. The inputs of the cycle (a read
allocated on line A or B and VC 0 or 1, the line of one tag arriving, a BI for line A or B, ``host_rsp_ready``,
``host_bisnp_ready`` and a host response to the oldest open snoop) are the parameters of the rule, and every
combination is explored. The tables are those of the specification's Data flow section.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - table
     - model
   * - read tags
     - valid state, line and VC of each tag, allocated from the lowest free tag, valid from the cycle after
       allocation, free from the cycle after the response transfer
   * - VC order
     - head and tail per VC and a next pointer per tag. The retire scheduler takes a VC head whose line is
       ready, or arrives in that cycle, into the host response register or the holding register behind it
   * - BI path
     - receive register, match in the next cycle against every valid tag except the one whose response is
       accepted in that cycle, miss queue, pending entries by BI id with wait masks
   * - ``u_snpq``
     - written in the match cycle of a hit. An entry whose mask is empty is read in a later cycle without a
       write, into a release register
   * - ``host_bisnp``
     - output register loaded from the miss queue or the release register. Misses first, queued misses and
       releases taking turns while a backlog stands. A backlog starts in a cycle in which ``host_bisnp`` is
       stalled with a miss waiting and ends when no miss waits

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - property
     - check
   * - snoop after data
     - no snoop is presented on ``host_bisnp`` while a read that was in flight when its BI was accepted has
       a response not yet accepted on ``host_rsp``. This record is kept apart from the wait masks
   * - wait mask
     - a held entry's mask names only reads of that record, so no bit can outlive its read
   * - no loss or repeat
     - every BI id passes the states accepted, matched, held or missed, presented, issued and returned in
       that order, and from every state a state with every entry free can be reached (``snoops drain``)
   * - VC order
     - no response is accepted while an older read of its VC is unanswered
   * - miss bound
     - a miss accepted while no backlog stands, with ``host_bisnp_ready`` high in every later cycle, is
       transferred on ``host_bisnp`` at most 5 cycles after its transfer on ``fab_rx``
   * - starvation
     - a waiting release is passed over by at most two misses

The model has two read tags, two VCs, two lines and three BI ids, which is the least that gives two reads
of one line, a hit and a miss on one line, and a release that competes with two misses. With three tags it
explored 9,066,730 states in 3,851 s, far past the limit. It leaves out three or more reads in flight, the decoders and the reverse decode, the data and
payload SRAM slots, the rate of one line every two cycles, ``fab_tx`` and the BI responses, and a pool
with more than three BIs outstanding.

Results
-------

From the run of ``bash model/run.sh`` on the project's build machine. Times are wall clock. Counterexample
runs stop at the first error, so their state counts are partial.

.. list-table::
   :header-rows: 1
   :widths: 38 26 12 10 14

   * - check
     - rule removed
     - states
     - time (s)
     - result
   * - ``messages``
     - none
     - 88,266
     - 0.8
     - no error
   * - ``pipeline``
     - none
     - 408,822
     - 119
     - no error
   * - ``messages_pool_parks_read``
     - interface rule 1, reads
     - 1,044
     - 0.0
     - ``traffic drains`` violated
   * - ``messages_pool_parks_write``
     - interface rule 1, writes
     - 1,983
     - 0.0
     - ``traffic drains`` violated
   * - ``messages_pool_forgets_late_read``
     - read received after a BI is ordered after it
     - 1,487
     - 0.0
     - ownership
   * - ``messages_birsp_not_behind_writes``
     - BI_RSP waits for earlier writes
     - 838
     - 0.0
     - order
   * - ``messages_host_birsp_before_writeback``
     - interface rule 4
     - 742
     - 0.0
     - order
   * - ``messages_error_write_not_finished``
     - a decode error finishes a write
     - 685
     - 0.0
     - BI_RSP held by no write
   * - ``messages_hit_not_held``
     - a hit is held
     - 902
     - 0.0
     - ownership
   * - ``messages_reset_header_before_commit``
     - RESET after the first commit
     - 23,617
     - 0.1
     - ownership
   * - ``messages_no_discard_after_reset``
     - discard until RESET_ACK
     - 318
     - 0.0
     - unexpected message
   * - ``messages_stale_reset_ack``
     - RESET epoch (see Decisions)
     - 3,132
     - 0.0
     - unexpected message
   * - ``messages_both_resets_unanswered``
     - both resets only while no RESET is unanswered
     - 4,191
     - 0.0
     - unexpected message
   * - ``pipeline_match_takes_retiring``
     - match leaves out the retiring tag
     - 1,359
     - 0.0
     - wait mask
   * - ``pipeline_mask_clears_at_pick``
     - mask bit clears at the ``host_rsp`` transfer
     - 1,557
     - 0.1
     - wait mask
   * - ``pipeline_misses_always_first``
     - queued misses take turns
     - 391,062
     - 97
     - starvation

The miss bound has margin in the model. With the bound set to 4 cycles the pipeline model passes
(408,822 states), and with 3 cycles it fails, because a release that won its turn during a backlog delays
a miss accepted in the stalled cycle.

Counterexamples
---------------

Each counterexample is a case for the testbench, except the one on a rule that the block cannot see.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - check
     - trace
     - testbench case
   * - ``messages_pool_parks_read``
     - The host reads X and the read takes its tag. The pool sends a BI for X, which hits the read and is
       held. The read then reaches the pool, which holds it until the BI is answered. Nothing moves again.
     - ``bi_across_inflight_read``
   * - ``messages_pool_parks_write``
     - The host writes back dirty X. The pool sends a BI for X, which misses. The host answers once its
       writeback is accepted, and the BI_RSP follows the WRITE on ``fab_tx``. The pool holds the WRITE at
       the head of the channel until the BI is answered, so the BI_RSP never arrives.
     - ``bi_across_inflight_read_with_write``
   * - ``messages_pool_forgets_late_read``
     - The host reads X after answering a snoop for X, and the read reaches the pool before the BI_RSP. The
       pool takes the BI_RSP as proof that the host holds no copy and gives X to the other owner, while the
       host fills X.
     - ``read_after_bi_same_line``
   * - ``messages_birsp_not_behind_writes``
     - The host answers a snoop for dirty X with a writeback, which the block accepts. The BI_RSP leaves
       first, and the pool receives it with the writeback still behind it.
     - ``writeback_before_bi_rsp``
   * - ``messages_host_birsp_before_writeback``
     - The host answers a snoop for dirty X while its writeback still waits at ``host_req``. The block
       holds the BI_RSP only behind accepted writes and sends it at once.
     - ``writeback_waits_at_host_req``
   * - ``messages_error_write_not_finished``
     - A write to U is accepted and ended with a decode error. A BI_RSP accepted behind it waits for a write
       that will never be sent.
     - ``decode_error_write_before_bi_rsp``
   * - ``messages_hit_not_held``
     - The host's read of X is served and its line waits in the block. A BI for X is sent to the host at
       once, the host answers that it holds nothing, and the pool gives X away. The host then fills X.
     - ``bi_hit_before_read_data``
   * - ``messages_reset_header_before_commit``
     - The host holds X. After a core reset the RESET header goes out before the windows are loaded. The
       pool's BI for X finds no window and is answered without a snoop, and the pool gives X away.
     - ``reset_core_bi_before_commit``
   * - ``messages_no_discard_after_reset``
     - A read is sent and the core is reset. The read's data arrives after the reset and meets a free tag.
     - ``reset_core_late_read_data``
   * - ``messages_stale_reset_ack``
     - The core is reset twice, each time after the windows are committed and the RESET header sent. The
       RESET_ACK of the first header ends the discard of the second, and the second RESET_ACK then arrives
       while the link is up. Messages sent by the pool between the two RESETs, such as a BI that the second
       RESET drops, would then be processed by the block.
     - ``reset_core_twice_before_reset_ack``
   * - ``messages_both_resets_unanswered``
     - Both resets are applied, the windows are committed and a RESET with epoch 0 is sent. Both resets are
       applied again before its RESET_ACK, and the next RESET carries epoch 0 as well. The first RESET_ACK
       then brings the link up, and the second arrives while the link is up.
     - none, since the block cannot see the rule. The reference model test
       ``test_both_resets_while_reset_unanswered`` rejects it, and the testbench keeps the rule
   * - ``pipeline_match_takes_retiring``
     - A read of A is allocated. Its line arrives and goes straight to the host response register as a BI
       for A is accepted. In the next cycle ``host_rsp`` accepts the response and the BI is matched. The hit
       names a read that has left, so the mask never empties.
     - ``bi_match_in_retire_cycle``
   * - ``pipeline_mask_clears_at_pick``
     - With mask bits cleared when a tag leaves its VC order, a BI matched in the cycle in which its read
       moves into the host response register keeps that bit for good.
     - ``bi_match_in_retire_pick_cycle``
   * - ``pipeline_misses_always_first``
     - A hit is released while ``host_bisnp_ready`` is low most cycles. Two misses queue, the host answers,
       the pool reuses the id for another miss, and the release is passed over a third time.
     - ``release_not_starved``

Decisions
---------

The models needed these decisions. Those marked open are not yet in :doc:`interface`.

#. A read or write that the pool receives while its BI for the same line is outstanding is ordered after
   that BI (interface rule 1). In the model, the BI_RSP then leaves the host recorded as a holder of the
   line, and the pool sends another BI before it hands the line on. Without this the host can fill the
   line after the pool has given it away (``messages_pool_forgets_late_read``).
#. The pool receives ``fab_tx`` traffic of one window in the order sent. The BI_RSP order behind writes
   rests on it. ``fab_rx`` traffic may be reordered, except around RESET_ACK (interface rule 3).
#. A response accepted on ``host_rsp`` reaches the host's cache before a snoop transferred on
   ``host_bisnp`` at a later edge. The host link controller must keep that order.
#. A core reset loses every write accepted and not yet sent on ``fab_tx``. The data check accepts that
   loss, as the Core reset section does.
#. Without an identity on the RESET header and RESET_ACK, a RESET_ACK still on its way from before a
   second core reset ends the discard early (``messages_stale_reset_ack``). The model passes with a 2-bit
   epoch that advances with every RESET header sent, that the RESET header carries in its tag field and
   that RESET_ACK returns. The block then ignores a RESET_ACK with another epoch. This holds while fewer
   than four RESET headers are unanswered. The epoch must have a known value after power-up, when both
   resets are low, so both resets together start it again and the core reset alone keeps it. Both resets
   while a RESET is unanswered let a RESET_ACK from before them end the discard early
   (``messages_both_resets_unanswered``), so the interface allows them only while none is.
#. The miss bound of the Back-invalidate section holds for a miss that finds no miss queued from an
   earlier stall of ``host_bisnp``. The nominal path (receive register, match, miss queue, output
   register) presents a miss 3 cycles after acceptance. Once ``host_bisnp_ready`` has been low, *k* queued
   misses delay every later miss by *k* cycles while misses keep arriving, even with ``host_bisnp_ready``
   high, so the bound fails for *k* of 3 or more. Open. The model, with three BI ids, cannot queue enough
   misses to show it, and the interface's wording "as long as ``host_bisnp_ready`` stays high" needs this
   condition.
#. Open. Taking turns applies only after a stall. With ``host_bisnp_ready`` always high, a pool that sends
   a missing BI in every beat keeps a release waiting for as long as the stream lasts. A pool whose credit
   loop is shorter than 32 cycles can do this. The model's pool, with three ids, cannot. A rule on the pool
   (a beat without BI_REQ at least once in every 32) or a release turn after a fixed wait would close it.
#. A BI for a read accepted on ``host_req`` but not yet sent on ``fab_tx`` may or may not match it, because
   allocation is not visible at the ports. The reference model accepts both.

Reference model
---------------

``model/fmi_ref.py`` (Python 3.11, standard library only) holds the state of one window as its ports see
it. The testbench calls one method for each transfer, in the order of the transfers, and the model raises
``ProtocolError`` on any transfer that :doc:`interface` forbids to the block, or to the host or pool
where it states a rule for them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - method
     - transfer
   * - ``reg_write``, ``reg_read``
     - register access, with staged windows and ``WIN_COMMIT``
   * - ``host_req``
     - request accepted on ``host_req``, with the line of a write
   * - ``host_rsp``, ``host_cmp``
     - data slot and completion slot transfers, checked against VC order and expected status and data
   * - ``host_bisnp``, ``host_birsp``
     - snoop and snoop response transfers
   * - ``fab_tx``, ``fab_rx``
     - transmit header with its line, receive beat with its headers in slot order
   * - ``core_reset``, ``both_resets``
     - the core reset alone, or both resets together, after which the model expects the reset sequence
   * - ``expected_responses``, ``snoop_ready``, ``snoop_must_be_miss``
     - what may come next, and whether the miss bound applies to a BI
   * - ``replay``
     - a recorded list of transfers

It covers forward and reverse decode, status 1, 2 and 3 responses, read order per VC, holding of hit
snoops, BIs that no window maps, BI_RSP order behind finished writes, the register map with its
counters, and the core reset sequence. It leaves out cycle timing (the miss bound, ``host_bisnp``
arbitration, throughput and the burst of 8), the register port handshake and its reset, the window commit
boundary for requests between ``reg_req`` and ``reg_ack``, and the pairing of ``host_wdata`` beats with
requests. ``python3 -m pytest tests/model -q`` runs its tests. They include the counterexamples above as
scenarios and replay the bad transfer lists in ``tests/cases/model/``, each of which the model must reject
at its last transfer. The model carries the RESET epoch of decision 5 from power-up, which it takes as both
resets together, and rejects both resets while a RESET is unanswered.
