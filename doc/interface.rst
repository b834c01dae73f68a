Interface
=========

This chapter specifies what is seen at the ports and registers of ``fmi``. It is complete enough to verify
the block from. Sizes that depend on the read tag count are given in terms of ``READ_TAGS`` (the parameter of
``fmi``, default set in the specification's Size section). The block sits between a host link controller
(the host) and the fabric switch that leads to the memory pool (the pool).

Ports
-----

All channels except the register port are valid/ready channels on ``clk_core``. Every output is driven from
a flop, every input is captured in a flop, and no combinational path runs from an input port to an output
port.

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 62

   * - port
     - dir
     - width
     - function
   * - ``clk_core``
     - in
     - 1
     - core clock, 900 MHz
   * - ``clk_reg``
     - in
     - 1
     - register port clock, 100 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - core reset, active low, asynchronous input
   * - ``rst_reg_n``
     - in
     - 1
     - register port reset, active low, asynchronous input
   * - ``host_req_valid``
     - in
     - 1
     - host request
   * - ``host_req_ready``
     - out
     - 1
     -
   * - ``host_req_opcode``
     - in
     - 4
     - request opcode (table below)
   * - ``host_req_addr``
     - in
     - [51:6]
     - host physical address of the line (HPA)
   * - ``host_req_tag``
     - in
     - 16
     - host tag, returned with the response
   * - ``host_wdata_valid``
     - in
     - 1
     - host write data, one full line a beat
   * - ``host_wdata_ready``
     - out
     - 1
     -
   * - ``host_wdata_data``
     - in
     - 512
     - line data, byte *k* on bits [8k+7:8k]
   * - ``host_rsp_ready``
     - in
     - 1
     - host response, shared by both slots
   * - ``host_rsp_valid``
     - out
     - 1
     - data slot (read response)
   * - ``host_rsp_tag``
     - out
     - 16
     -
   * - ``host_rsp_status``
     - out
     - 2
     - status (table below)
   * - ``host_rsp_data``
     - out
     - 512
     - line data
   * - ``host_rsp_cmp_valid``
     - out
     - 1
     - completion slot (write completion)
   * - ``host_rsp_cmp_tag``
     - out
     - 16
     -
   * - ``host_rsp_cmp_status``
     - out
     - 2
     -
   * - ``host_bisnp_valid``
     - out
     - 1
     - back-invalidate snoop to the host
   * - ``host_bisnp_ready``
     - in
     - 1
     -
   * - ``host_bisnp_addr``
     - out
     - [51:6]
     - HPA of the line
   * - ``host_bisnp_bitag``
     - out
     - 5
     - snoop tag, equal to the pool's back-invalidate id
   * - ``host_birsp_valid``
     - in
     - 1
     - back-invalidate response from the host
   * - ``host_birsp_ready``
     - out
     - 1
     -
   * - ``host_birsp_bitag``
     - in
     - 5
     -
   * - ``host_birsp_opcode``
     - in
     - 4
     - host's response code, passed to the pool unchanged
   * - ``fab_tx_valid``
     - out
     - 1
     - fabric transmit beat
   * - ``fab_tx_ready``
     - in
     - 1
     -
   * - ``fab_tx_hdr_valid``
     - out
     - 2
     - bit *s* marks header slot *s* as used
   * - ``fab_tx_hdr``
     - out
     - 128
     - slot 0 on [63:0], slot 1 on [127:64]
   * - ``fab_tx_data_valid``
     - out
     - 1
     - the data lane holds half a line
   * - ``fab_tx_data``
     - out
     - 256
     - two 16-byte flit slots
   * - ``fab_rx_valid``
     - in
     - 1
     - fabric receive beat, the mirror image of transmit
   * - ``fab_rx_ready``
     - out
     - 1
     -
   * - ``fab_rx_hdr_valid``
     - in
     - 2
     -
   * - ``fab_rx_hdr``
     - in
     - 128
     -
   * - ``fab_rx_data_valid``
     - in
     - 1
     -
   * - ``fab_rx_data``
     - in
     - 256
     -
   * - ``reg_req``
     - in
     - 1
     - register request level, on ``clk_reg``
   * - ``reg_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - register index
   * - ``reg_wdata``
     - in
     - 64
     - write data
   * - ``reg_ack``
     - out
     - 1
     - acknowledge level
   * - ``reg_rdata``
     - out
     - 64
     - read data
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - 0 in functional mode
   * - ``scan_in``
     - in
     - 12
     - scan chain inputs
   * - ``scan_out``
     - out
     - 12
     - scan chain outputs

Channel rules
-------------

A transfer takes place at a rising edge of ``clk_core`` at which both valid and ready are high. The block
keeps to these rules on every channel that it drives, and the host and the pool must keep to them on the
channels that they drive.

* Once valid is high it stays high, with every payload signal unchanged, until the transfer.
* Ready may rise and fall at any edge, whatever valid is.
* ``host_rsp`` has two slots under one ready. Each slot follows the first rule on its own valid. A slot that
  is not valid may become valid while the other slot waits, and both then transfer at the next edge with
  ``host_rsp_ready`` high.

The value of an output's payload while its valid is low is not specified.

Host request
------------

.. list-table::
   :header-rows: 1

   * - ``host_req_opcode``
     - request
   * - 1
     - read one line
   * - 2
     - write one line, with one beat on ``host_wdata``
   * - any other
     - unsupported. The block answers on the data slot with status 3 and takes no write data.

The *n*-th write request accepted on ``host_req`` owns the *n*-th beat accepted on ``host_wdata``. A data beat
may be offered before, with or after its request, and the block may hold ``host_wdata_ready`` low until the
request has arrived. The host offers each write's beat without waiting for its completion. A write, status 1
included, is completed only after its beat has been accepted.

Reads and writes pass through separate staging queues ahead of tag allocation. ``host_req_ready`` does not
depend on the opcode offered. With both queues empty, free tags, ``host_wdata`` beats offered with their
writes and ``fab_tx_ready`` high, the block accepts a burst of up to 8 requests of one kind on consecutive
cycles without lowering ``host_req_ready``. A request that follows such a burst in the next cycle may wait one
cycle. The block sustains at its average rate any mix in which each kind averages at most one request in two
cycles over every 16 cycles.

Host response
-------------

.. list-table::
   :header-rows: 1

   * - status
     - meaning
   * - 0
     - done
   * - 1
     - the address hit no enabled window (decode error)
   * - 2
     - the pool returned a nonzero status
   * - 3
     - unsupported opcode

A read that completes normally returns its line on the data slot with the request's ``host_req_tag``. A read
with status 1, 2 or 3 returns on the data slot with ``host_rsp_data`` all zero. A write returns on the
completion slot with its ``host_req_tag`` once the pool has completed it (status 0 or 2), or once the block
has ended it with a decode error (status 1).

Read responses with status 0 or 2 return in request order within each fabric virtual channel (VC) and in
any order between VCs. The VC of a read is that of the window that translated it. Responses with status 1
or 3 are not ordered against any other response. Write completions are not ordered against reads or each
other. After the edge that accepts a write's WRITE_CMP on ``fab_rx``, at most 65 completions of other writes
are transferred on ``host_rsp`` before its own.

Back-invalidate
---------------

The pool sends a back-invalidate request (BI) for a device line on ``fab_rx``. The block translates it to
the host line (reverse decode below) and matches it against every read in flight.

* A read is in flight from the cycle in which the block allocates its read tag, which follows its
  acceptance on ``host_req``, until its response is accepted on ``host_rsp``. A BI matches a read in flight
  whose target and device line address equal its own. The match takes place in the cycle that ends at the
  second ``clk_core`` edge after the edge that accepts the BI on ``fab_rx``. A read allocated in that cycle or
  later is not matched, and neither is a read whose response is accepted on ``host_rsp`` at that edge or
  earlier. A read accepted on ``host_req`` and not yet sent on ``fab_tx`` may or may not be matched.
* A BI that matches no read (a miss) is presented on ``host_bisnp`` no later than the fifth rising edge after
  the edge that accepts it on ``fab_rx``, as long as ``host_bisnp_ready`` stays high. That is, the transfer on
  ``host_bisnp`` takes place at most 5 cycles after the transfer on ``fab_rx``. A stall can queue misses from
  an edge at which ``host_bisnp_valid`` is high, ``host_bisnp_ready`` is low and a miss accepted on ``fab_rx``,
  other than the snoop presented, has not been transferred, until every miss accepted so far has been
  transferred. The bound holds for a miss accepted outside that span.
* A BI that matches reads (a hit) is held until the response of every read that it matched has been
  accepted on ``host_rsp``. It is then released to ``host_bisnp``. Releases have no latency bound. The
  pool's credit limit of 32 bounds how many BIs wait.
* ``host_bisnp`` serves misses ahead of releases. When misses have queued because ``host_bisnp_ready`` was
  low, queued misses and waiting releases take turns, so that a release is never held back by a stream of
  misses.
* ``host_bisnp_bitag`` is the pool's BI id, and ``host_bisnp_addr`` the translated HPA.
* A BI whose target and device address hit no enabled window is not sent to the host. The block answers it
  on ``fab_tx`` itself, with a BI_RSP header whose tag bit 5 is set, whatever reads are in flight. Software
  must therefore not disable or move a window while the host may still cache lines that it maps. The block's
  own answers are sent in turn by BI id, round robin from the id after the last one sent, so that no unmapped BI
  waits while others keep arriving.
* The host answers each snoop on ``host_birsp`` with its ``bitag`` and a response code. The block sends a
  BI_RSP header with that id and code to the pool, but only after every write accepted on ``host_req``
  before the ``host_birsp`` transfer has finished. A write finishes when its WRITE header is accepted on
  ``fab_tx``, or when the block ends it with a decode error.
* A ``host_birsp`` transfer whose ``bitag`` names no snoop transferred on ``host_bisnp`` and not yet answered
  is accepted and dropped.

Fabric channels
---------------

Each beat carries a header lane of two 64-bit slots and a 256-bit data lane. A line takes two data beats:
bytes 0 to 31 (``host_wdata_data[255:0]``) in the beat that carries its header and bytes 32 to 63 in the next
beat transferred on the same channel. A beat may carry headers without data, data without headers (the
second data beat), or both. Headers in one beat are ordered slot 0 first. The block fills slot 0 before
slot 1. On ``fab_rx`` either slot may be used alone.

On ``fab_tx``, slot 0 takes the first header waiting in the order RESET, READ, WRITE, BI_RSP, and slot 1 the
next WRITE or BI_RSP. A READ or a RESET therefore always stands in slot 0, and slot 1 carries only a WRITE or
a BI_RSP. One READ a beat is twice the read rate. A WRITE takes slot 0, or slot 1 beside a READ, and no
WRITE starts in its second data beat, which can still carry a READ and a BI_RSP. In every two beats one READ
and one WRITE thus take two of the four slots, so both directions keep one line every two cycles while
``fab_tx_ready`` is high. A BI_RSP takes a slot that neither holds, at most one from the host and one of the
block's own a beat, and none in a beat that carries a READ and a WRITE. A beat with a READ or a WRITE alone
leaves one slot for BI_RSPs. When BI_RSPs of both kinds wait, it goes to the host's unless the block's own
have the turn: the turn passes to the block's own BI_RSPs when a host BI_RSP takes a slot while one of them
waits, and back when one of them is sent. A beat with a READ and a WRITE is followed by one without a WRITE
header, so the first waiting BI_RSP of each kind is sent within four beats transferred on ``fab_tx``, and
while READs and WRITEs fill every other beat and both kinds wait, each kind leaves at one every four beats.
The block's own answers leave round robin by BI id, so one of them is sent within 32 times four beats of
the block's decision to answer it.

Header format
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - use
   * - [3:0]
     - opcode
     - tables below
   * - [5:4]
     - vc
     - fabric VC of the request
   * - [11:6]
     - target
     - pool target
   * - [17:12]
     - tag
     - read tag, write tag or BI id
   * - [21:18]
     - aux
     - status or response code
   * - [63:22]
     - line
     - device physical address DPA[47:6]

Transmit opcodes (block to pool):

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - fields
   * - 1
     - READ
     - vc, target, tag (read tag), line. aux 0.
   * - 2
     - WRITE
     - vc, target, tag (write tag), line. aux 0. Data starts in the same beat.
   * - 3
     - BI_RSP
     - tag[4:0] BI id, tag[5] set when the block answers without a host snoop, aux the host's
       ``host_birsp_opcode`` (0 when tag[5] is set). vc, target and line 0.
   * - 4
     - RESET
     - tag[1:0] the reset epoch, every other field 0. Sent alone in slot 0 of its beat.

Receive opcodes (pool to block):

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - fields
   * - 8
     - READ_DATA
     - tag (read tag), aux status. Data starts in the same beat. Other fields are ignored.
   * - 9
     - WRITE_CMP
     - tag (write tag), aux status. Other fields are ignored.
   * - 10
     - BI_REQ
     - tag[4:0] BI id, target, line. tag[5], vc and aux are ignored.
   * - 11
     - RESET_ACK
     - tag[1:0] the epoch of the RESET that it answers. Other fields are ignored.

The block ignores a receive header with any other opcode. At most one data-carrying header (WRITE or
READ_DATA) and at most one BI_REQ may stand in one beat, and no data-carrying header may stand in a second
data beat. The tag of a READ_DATA or WRITE_CMP is that of an outstanding READ or WRITE. Which tag the block
uses for a request is not specified.

Address translation
-------------------

The window table holds 16 windows at 256 MiB granularity. Window *n* translates host line *h* when it is
enabled and ``base[n] <= h[51:28] <= limit[n]``. The lowest numbered such window wins. The device address is

* ``d[47:28] = (h[51:28] - base[n] + dpa_base[n]) mod 2^20``
* ``d[27:6] = h[27:6]``

and the request goes to ``target[n]`` on ``vc[n]``.

Reverse decode of a BI for target *t* and device line *d* uses the lowest numbered window *n* that is
enabled, has ``target[n] = t`` and ``limit[n] >= base[n]``, and for which
``o = (d[47:28] - dpa_base[n]) mod 2^20`` satisfies ``o <= limit[n] - base[n]``. The host line is then
``h[51:28] = base[n] + o`` and ``h[27:6] = d[27:6]``.

Register port
-------------

The register port is a four-phase handshake on levels, on ``clk_reg``. The master raises ``reg_req`` with
``reg_write``, ``reg_addr`` and ``reg_wdata`` valid and keeps them steady while ``reg_req`` is high. The block
raises ``reg_ack`` when the access is done. The master then lowers ``reg_req`` and the block lowers
``reg_ack``. The master raises ``reg_req`` again only once ``reg_ack`` is low.

``reg_rdata`` changes only at the edge where ``reg_ack`` rises for a read, where it takes the register's
value, and when ``rst_reg_n`` clears it. With both clocks running and both resets high, ``reg_ack`` rises at
most 12 ``clk_reg`` cycles after ``reg_req`` and falls at most 6 cycles after ``reg_req`` falls. An access
held through a core reset is acknowledged at most 12 ``clk_reg`` cycles after ``rst_core_n`` rises.

Each register is 64 bits wide. Bits not listed read 0 and are not stored.

.. list-table::
   :header-rows: 1
   :widths: 14 18 10 58

   * - index
     - name
     - access
     - bits
   * - 2n (n = 0 to 15)
     - ``WIN_RANGE[n]``
     - read, write
     - [23:0] ``base``, HPA[51:28] of the first 256 MiB unit. [55:32] ``limit``, HPA[51:28] of the last unit.
   * - 2n + 1
     - ``WIN_MAP[n]``
     - read, write
     - [19:0] ``dpa_base``, DPA[47:28]. [37:32] ``target``. [41:40] ``vc``. [63] ``enable``.
   * - 0x20
     - ``WIN_COMMIT``
     - write
     - writing bit 0 as 1 copies all 16 staged windows into the active table in one ``clk_core`` cycle.
       Reads 0.
   * - 0x21
     - ``STATUS``
     - read
     - [0] windows committed since the core reset. [1] link up (RESET_ACK received since the core reset).
   * - 0x22
     - ``DECODE_ERRORS``
     - read
     - [31:0] requests answered with status 1 since the core reset, saturating.
   * - 0x23
     - ``BI_UNMAPPED``
     - read
     - [31:0] BIs answered without a host snoop since the core reset, saturating.
   * - 0x24
     - ``ID``
     - read
     - the constant 0x0000_464D_4900_0001
   * - others
     -
     - read, write
     - read 0. A write has no effect. Both are acknowledged.

A write to a read-only register, or to ``WIN_COMMIT`` with bit 0 clear, has no effect and is acknowledged.

``WIN_RANGE`` and ``WIN_MAP`` read and write the staged copy. Translation uses only the active copy, so a
window is changed atomically by writing its staged registers and then ``WIN_COMMIT``. A request accepted on
``host_req`` after ``reg_ack`` has risen for a ``WIN_COMMIT`` write is translated with the committed table,
and so is a BI accepted on ``fab_rx`` after that point. A request accepted before ``reg_req`` rose for the
commit uses the old table. For requests in between, either table may be used.

Resets
------

Each reset input is synchronized to its own clock for both assertion and release, so every port changes
only at a clock edge. Both clocks must run while either reset is low. Either clock may stop while both resets
are high and no register access is under way. Each reset must be held low for at least 40 ns, which is
4 ``clk_reg`` cycles and 36 ``clk_core`` cycles, because each domain's reset state crosses into the other
through a two-flop synchronizer. The logic behind a reset is in reset from the second ``clk_core`` (or
``clk_reg``) edge after the input falls until the second edge after it rises.

No port accepts a transfer while the logic behind it is in reset. While in reset, every valid and every
ready output of that domain is low, and ``reg_ack`` is low.

Core reset
~~~~~~~~~~

``rst_core_n`` clears every read, write and BI in flight, the window table (staged and active), the
counters and ``STATUS``. Nothing in flight is answered. After release, the block proceeds in three steps.

#. ``host_req_ready``, ``host_wdata_ready`` and ``host_birsp_ready`` stay low. Every receive beat is accepted
   and discarded. ``fab_rx_ready`` is high whenever the core is out of reset.
#. After the first ``WIN_COMMIT`` write, the block sends a RESET header on ``fab_tx`` and keeps discarding
   receive beats until a beat with a RESET_ACK of the same epoch arrives. Headers in the same beat after
   that RESET_ACK are processed.
#. The link is then up. ``host_req_ready``, ``host_wdata_ready`` and ``host_birsp_ready`` may rise.

On RESET the pool drops this window's outstanding BIs and their credits and sends RESET_ACK after every
response that it still owes for requests received before the RESET. It then reissues the BIs that it
still needs. The host link controller resets its back-invalidate state with ``rst_core_n``.

The epoch is a two-bit count that advances with every RESET header accepted on ``fab_tx``. The core reset
alone keeps it, and ``rst_reg_n`` alone does not change it. It tells apart the RESET_ACK of an earlier RESET,
which can still be on its way when the core is reset twice in quick succession, so that messages sent
between the two RESETs are discarded as well. This holds while fewer than four RESETs are unanswered. A
RESET is unanswered from its acceptance on ``fab_tx`` until its RESET_ACK is accepted on ``fab_rx``. Both
resets together start the count again (see Both resets).

A register access that the core has not performed when the core reset begins is held and performed after the
core reset ends, with the effect of one access made after the reset. The two clocks are asynchronous, so the
core can have performed an access whose acknowledge is still crossing to ``clk_reg`` when the core reset
begins, and the reset clears its effect. If its ``reg_ack`` has not risen by the third ``clk_reg`` edge after
``rst_core_n`` falls, such an access is performed again after the reset and acknowledged only then. A
``WIN_COMMIT`` can then send a RESET header on each side of the reset, and both count among the unanswered
RESETs. Software reprograms the windows after every core reset in any case.

Register port reset
~~~~~~~~~~~~~~~~~~~

``rst_reg_n`` clears the ``clk_reg`` side of the register port: ``reg_ack`` and ``reg_rdata`` fall to 0.
``reg_rdata`` is 0 from the third ``clk_reg`` edge after ``rst_reg_n`` falls. The core, its windows and its
traffic are not affected. An access in flight is abandoned, and a write may or may not take effect. The first
access after the reset may start in the first cycle after release. The block acknowledges it only after the
core has finished its part of the abandoned access.

Both resets
~~~~~~~~~~~

``rst_core_n`` and ``rst_reg_n`` low together have the effects of both resets above, and they also start the
epoch again, so that the first RESET after them carries epoch 0. This is the reset at power-up, when the
epoch has no known value. Both resets low together for at least 40 ns start the epoch again. With a shorter
overlap the epoch may or may not start again. The core side sees ``rst_reg_n`` through a synchronizer, for
up to about 23 ns after the pin rises, so a core reset that begins less than 40 ns after ``rst_reg_n`` rises
counts as both resets as well: it may start the epoch again, and the rule below applies to it.

A RESET_ACK of a RESET sent before both resets cannot be told apart from the answer to a RESET sent after
them. Both resets together must therefore be applied only while no RESET is unanswered. That is the case
from power-up until the first RESET, and whenever ``STATUS`` shows the link up.

Rules on the host and the pool
------------------------------

The block relies on these rules. The testbench's host and pool models keep them.

#. The pool returns every accepted READ and WRITE and accepts every ``fab_tx`` beat without waiting on any
   BI_RSP of its own. A read or write that the pool receives after it sent a BI for the same line is ordered
   after that BI.
#. The pool keeps at most 32 BIs outstanding on one window, counted until their BI_RSP, issues no second BI
   for a line while one is outstanding, and sends at most one BI_REQ in a receive beat.
#. The pool answers each RESET with one RESET_ACK that carries the RESET's epoch, sent after every response
   owed for requests received before that RESET, the RESET_ACKs of earlier RESETs among them.
#. The pool leaves at least one ``clk_core`` cycle in every 32 without a BI_REQ accepted on ``fab_rx``, so that
   held snoops find a turn on ``host_bisnp`` while it is ready.
#. The host asserts ``host_birsp_valid`` for a line only after every earlier write of that line has been
   accepted on ``host_req``. A host that has just evicted a dirty line must have offered the writeback
   first.
#. The host resets its back-invalidate state with ``rst_core_n`` and answers each snoop exactly once.
#. The host does not use opcodes other than 1 and 2 in normal operation.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - A BI for a line that a read in flight is reading
     - the snoop is held until that read's response is accepted on ``host_rsp``
   * - A BI for a line that several reads in flight are reading
     - the snoop is held until every one of those responses is accepted
   * - A BI matched in the cycle in which a matching read's response is accepted
     - that read is left out of the match
   * - A BI matched in the cycle in which a read of its line is allocated
     - that read is not matched. The pool orders the read after the BI
   * - A BI for a line with a write in flight
     - writes are not matched. The BI_RSP waits until earlier accepted writes have finished
   * - A BI and a host snoop release competing for ``host_bisnp``
     - the miss goes first, except for queued misses, which take turns with releases. A release also goes in
       any cycle with no miss to send
   * - A BI for a line that no window maps
     - answered by the block on ``fab_tx``, no host snoop
   * - Two reads of one line
     - both go to the pool. Responses follow VC order
   * - A read and a write of one line
     - not ordered against each other by the block. A host that needs the read to see the write waits for
       the write's completion
   * - Two writes
     - sent to the pool in ``host_req`` order. Completions in any order
   * - Two headers in one receive beat
     - processed slot 0 first
   * - A response and a completion for the host in one cycle
     - both may leave in one ``host_rsp`` beat
   * - A window commit while requests are in flight
     - requests already translated keep their translation. See Register port for the boundary
   * - A register access during a core reset
     - performed after the reset. One that the core performed just before the reset may have been performed
       there as well (see Core reset)
   * - A register access during a register port reset
     - abandoned. A write may or may not take effect

Performance
-----------

Reads and writes each sustain one line every two cycles, together, while ``host_rsp_ready``,
``host_bisnp_ready`` and ``fab_tx_ready`` are high and the pool answers each READ and WRITE within the round
trip *R*. *R* is counted from the edge that accepts the beat with the READ (or WRITE) header on ``fab_tx``
to the edge that accepts the beat with its READ_DATA (or WRITE_CMP) header on ``fab_rx``. The block holds full
rate for *R* up to 2 x ``READ_TAGS`` - 6 cycles for reads and up to 122 cycles for writes. The derivation is in
the specification's Tags and throughput section. Responses may be reordered within a VC inside that bound.

A BI miss reaches ``host_bisnp`` within 5 cycles as stated above.
