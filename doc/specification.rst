Mirandela-FMI specification
===========================

Mirandela-FMI (``fmi``) is the fabric memory initiator window of a CXL-attached memory-pooling NIC. It takes
CXL.mem reads and writes from the adjacent host link controller, translates each host physical address (HPA)
through a 16-window range decoder to a fabric target and a device physical address (DPA), and carries the
lines over a 256-bit fabric channel pair to the memory pool. It turns back-invalidate requests (BIs) from
the pool into host back-invalidate snoops, and holds each one that collides with a read in flight until that
read's data has left for the host. The NIC places four copies of the block, one per host link. The block is
built flat on ASAP7 at 900 MHz with seven SRAMs.

The ports, headers, registers, resets and ordering rules are specified in :doc:`interface`. This chapter
describes how the block meets them, and derives its sizes and margins.

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - function
   * - ``fmi_host_if``
     - host channel registers and skid buffers, response merge, error responses
   * - ``fmi_decoder``
     - forward range decode of the HPA against 16 windows in two stages, DPA
   * - ``fmi_window_table``
     - register file, 16 windows staged and committed whole, status and counters
   * - ``fmi_reg_port``
     - four-phase register handshake across ``clk_reg`` and ``clk_core``
   * - ``fmi_read_tags``
     - ``READ_TAGS`` read tags in flops, free list, per-VC order, retire scheduler
   * - ``fmi_write_tags``
     - 64 write tags, free list, completion tracking
   * - ``fmi_packer``
     - fabric transmit arbitration and flit packing
   * - ``fmi_unpacker``
     - fabric receive decode and line assembly
   * - ``fmi_snoop``
     - BI match, reverse decode, pending snoops and wait masks, host snoop issue, BI responses
   * - ``fmi_sram_*``, ``fmi_clock_gate``, ``fmi_sync``, ``fmi_reset_sync``
     - wrappers around the SRAMs, the ICG cell and the synchronizers

A read passes the host request register, the two decode stages, the read staging queue, tag allocation with
its payload write, the transmit header register and the fabric. Its data returns through the receive
register and the unpacker. If the read heads its VC, the line goes straight to the host response register.
Otherwise it is written into the read buffer at the tag's line, the tag is marked ready, and the retire
scheduler later reads it out when the tag reaches the head of its VC. A one-line holding register behind the
host response register lets the next line in VC order return on the straight path after a reorder, so a
single swap does not leave the VC on the buffer path.

A write passes the host request and write data registers, the decoder, the write staging queue, write tag
allocation with its payload and data buffer writes, and the packer, which reads the line back and sends it
in two data beats. The pool's completion frees the write tag, and the payload read at completion gives the
host tag for the completion slot.

A BI is registered at the receive port and matched in one cycle against every valid read tag on target and
DPA line, while the reverse decoder computes the HPA in parallel. The match leaves out a tag whose response
is accepted on ``host_rsp`` in the same cycle, and tags allocated in that cycle. A miss goes to
``host_bisnp`` through a short miss queue. A hit takes the pending snoop entry named by the BI id, stores
its HPA in ``u_snpq`` and keeps a wait mask of the tags that it hit. Each mask bit clears when its read's
response is accepted, and an entry with an empty mask is released to ``host_bisnp``. The host's response
returns the entry. Its BI_RSP waits on ``fab_tx`` until every write accepted before it has finished, which a
count of accepted writes against finished writes decides.

Address decoders
----------------

Both decoders take two cycles. The forward decoder compares the host unit (HPA[51:28]) with the base and
limit of all 16 windows in its first stage and registers the lowest matching window as a one-hot vector.
The second stage selects that window's target, VC and delta, and forms the device unit as the host unit
less the delta, modulo 2^20. The delta of a window is its base less its ``dpa_base``.

The reverse decoder tests every window for the BI's target and device unit in its first stage and keeps the
lowest match within each group of four windows, together with that window's delta and whether the device
unit lies below ``dpa_base``. In the second stage each group forms its host unit as the delta plus the
device unit, plus 2^20 where the device unit lies below ``dpa_base``, and the lowest group with a match
is chosen after the four sums. A miss reaches ``host_bisnp`` at the fourth edge after its acceptance on
``fab_rx``, one cycle inside the bound.

The window table forms each window's delta, and its span (limit less base), when the window is committed,
so neither decoder subtracts two table fields on its own path. A commit loads the ranges and enables of the
active table in one cycle and the mapping fields (target, VC, ``dpa_base``, delta, span and a second copy
of the enables, which the reverse decoder reads) in the next. A request matched against the old ranges in
the forward decoder's first stage therefore takes the old fields in its second stage, and every
translation uses one table.

Memories and slot schedule
--------------------------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - use
     - access
   * - ``u_rdbuf_lo``, ``u_rdbuf_hi``
     - ``fakeram7_64x256``
     - read data buffer, low and high half line, by read tag
     - line write from the unpacker, line read by the retire scheduler
   * - ``u_wrbuf_lo``, ``u_wrbuf_hi``
     - ``fakeram7_64x256``
     - write data buffer, by write tag
     - line write from the host, line read by the packer
   * - ``u_rdpay``
     - ``fakeram7_64x28``
     - read payload: host tag (16), VC (2), target (6), opcode (4)
     - write at allocation, read when the line arrives
   * - ``u_wrpay``
     - ``fakeram7_64x28``
     - write payload, same fields
     - write at allocation, read at completion
   * - ``u_snpq``
     - ``fakeram_32x46``
     - HPA line of a held snoop, by BI id
     - write at a hit, read at release

Every macro has one port, and its read data appears in the cycle after the read. At one line every two
cycles, each data and payload macro needs exactly one write and one read per line, so each is shared on a
fixed two-cycle slot: the fill side owns one phase and the drain side the other. Full rate is then a
property of the schedule, and the cost is at most one cycle of latency where a request waits for its
phase. ``u_snpq`` is the exception, because hits can arrive one a cycle. It is written in any cycle with a
hit, and a release reads it in a cycle without a write. Releases have no latency bound, and the pool's 32
credits bound their wait. The buffers stay 64 lines deep whatever ``READ_TAGS`` is.

The fakeram views have a typical corner only and no usable simulation model. The project's behavioural
models (``rtl/macro_models``) follow the kit's pin names. Every timing figure that rests on these views is an
estimate.

Tags and throughput
-------------------

A read tag is held from allocation to the acceptance of its response on ``host_rsp``. At one read every two
cycles, ``READ_TAGS`` tags sustain full rate for tag lifetimes up to 2 x ``READ_TAGS`` cycles, counted in the
frame of the tag table. The lifetime is the pool's port-to-port round trip *R* plus the block's own
turnaround, which is the time from allocation to the transmit handshake plus the time from the receive
register to the host response transfer, counted inclusively, plus the second data beat. The turnaround is
budgeted at 6 cycles, so the block holds full rate for *R* up to 2 x ``READ_TAGS`` - 6 cycles. Writes have
64 tags and the same accounting, so they hold full rate up to 122 cycles.

The target is full rate for round trips up to twice the tag count, which is 2 x ``READ_TAGS`` cycles (80 at
40 tags) for reads and 128 cycles for the 64 write tags. The block's figures fall 6 cycles short of it. With
*R* counted between the ports, no block with *T* tags can meet it at *R* = 2 *T*. A tag cannot be sent again
until its response has been accepted on ``fab_rx``, and the fabric ports are registered (the header leaves
from a flop and the response is captured in one), so a tag is held for at least *R* + 1 cycles, while *T*
tags at one line every two cycles cover lifetimes of only 2 *T*.

Each direction has a staging queue ahead of allocation. Reads and writes fill ``host_req`` exactly at full
rate, so without the queues a burst of one kind would stall on the other kind's slot and lose cycles that
never come back. The request credits allow 7 requests per kind, counting the request register, both decode
stages and the queue. Allocation takes the first request of a burst before the eighth arrives, so a burst of
8 of one kind is accepted without a stall.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - clocks
   * - ``clk_core``
     - 1.111 ns
     - everything except the register port's own side
   * - ``clk_reg``
     - 10 ns
     - register request capture, handshake levels and read data register

The two clocks are asynchronous. Every crossing goes through ``fmi_sync`` (two flops) or is data held steady
under a synchronized handshake. The register handshake is four-phase on levels, not toggles, because a reset
of one side alone would make two toggles disagree and create or lose an access. The core acts on the request
level, ``reg_ack`` rises only on a high acknowledge from a core that is out of reset, and a new request
starts only when the returned acknowledge is low.

Flops and clock buffers are LVT, except the clock buffers that the routed repair's clock fixes take to SLVT
(below). SLVT is otherwise used for combinational repair only, at most 35% of cells. Clock
gating uses the kit's ICG cell through ``fmi_clock_gate``, with its test enable on ``scan_en``.

The clock tree is built with LVT buffers (BUFx4 to BUFx12), its wires estimated on M5, and leaves of at most
10 sinks within 30 um. Three quarters of the ``clk_core`` registers (10,074 of 13,437) sit behind one of 180
clock gates, and the tree builder gives the gates a tree of their own beside the register tree, balanced
against it by chains of delay buffers. That balance is coarse: on run 016's placement the gated branches
arrived from 55 ps before to 37 ps after the ungated registers' mean at SS, and the skew over all registers
was 118.7 ps after the tree stage's repair. The tree is therefore balanced after it is built, at SS on the
placement estimate:

* Each gate's first buffer is moved beside the gate. The gate (ICGx1) is weak, and its delay followed the
  length of the wire that it drives: a legalization that moved two gates by 4 um moved their registers by
  24 and 25 ps.
* Each gated branch, and each leaf buffer of the free tree that drives registers alone, is brought to the
  ungated registers' mean arrival. A branch more than 8 ps late takes its clock from the net one or more
  levels up, the level that comes nearest the mean. A branch more than 8 ps early gets BUFx2 delay buffers
  beside its input, one for each 20 ps. Three passes are made, each on a legalized tree.
* The tree's cells are then locked (placement status FIRM), so that the repairs that follow legalize around
  them and leave the branches where they were balanced.

The balance on the placement estimate does not survive routing everywhere. The register tree's routed
nets read close to their estimate, but the nets that reach the clock gates, which the builder draws across
the die, can route much longer than a Steiner tree: on run 016 one such net read 88.4 ps at SS extracted
against 12.8 ps estimated, and the gated branches below it came up to 114 ps after the ungated mean. The
global route therefore balances the gates again on its own parasitics before its repairs, and the routed
repair once more on the detailed route's own extraction before its clock fixes, with the same rules, except
that a late gate may climb up to eight levels, to a net with a pin within 40 um of it. After each pass the
global route routes the changed nets again and estimates every net from its routes, and the routed repair
estimates the changed nets until they are routed again. A buffer that a climb leaves without a load is
removed, with any buffer before it that is then left without one, since the router finds no guide to its
output. Balancing at the global route keeps its hold repair from adding buffers for skew that the routed
balancing would then take away (a side session on run 016's tree: 2,364 hold buffers after the global route
against 3,895).

An ungated register and a gated one that exchange data share only the clock's root, so every clock path
below it takes the opposite derates at launch and capture. The skew that the balancing leaves therefore
counts in full, and each further picosecond of it is a hold buffer on many paths. The SRAM clock pins are
taken off while the tree is built, because the builder would otherwise give them a tree of their own. Each
SRAM gets a BUFx12 of its own, 3.7 um west of the macro and level with its clock pin, fed first from one
level above its nearest register leaf. It then climbs the tree while the worst hold slack at its inputs is
below 12 ps on the estimate before any repair, as long as the worst setup
slack at its inputs stays above 80 ps, which covers the routed repair's setup margin and the rise from
estimate to extraction. An early SRAM clock gives the SRAM inputs hold and takes their setup, and its
outputs gain setup, which they have in plenty (at least 612 ps at SS on run 016's tree). Each SRAM's level
and slacks are logged by the tree stage. In shift mode both clocks come from one tester source, so
``clk_reg``'s tree is delayed at its root by BUFx12 stages to ``clk_core``'s mean insertion delay at SS, and
the paths between them, the lockup latch among them, hold against the skew alone. The repairs after the tree
leave every clock net alone, because an earlier repair split a tree net with a buffer and made its leaves
75 ps late.

Hold is repaired to 5 ps at every stage, on the estimate after the tree and at global route and on the
routed extraction after routing, and the repairs before routing keep the setup margin of 25 ps, so that no
hold buffer goes on a path whose setup must then be won back. Port budgets count from the register nearest
the mean clock arrival, which the SDC chooses as it is read, so every flow session has its parasitics
before it reads the SDC.

Two clock fixes run on the routed database's extraction before the routed repair's rounds, the split before
the balancing and the port-skew fix after it, and again in the kit-update ECO on the raised capacitance
(``flow/clock_fix.tcl``), each changing only what its figures name.
A register clock pin with more than 55 ps of slew at SS, farther than 15 um from its leaf driver, gets a
BUFx4 of its own at the centre of its group of such pins, fed from the same net: the window table's gated
leaves reach registers up to 50 um from their BUFx12, whose output slew was 22 ps while the far pins read
78.7 ps at TT (run 014). A buffer fed from the leaf net puts its registers a buffer's delay after the rest
(runs 017 and 018: the latest registers of the block, 531.5 ps against a mean of 460.5 ps at SS on run 018),
so in the routed repair this split goes in ahead of the balancing passes, which bring each split buffer to
the ungated mean like a gate: it climbs to the net one or more levels up, no higher than its gate's own net,
or gets delay buffers. On run 018's detailed route the five split buffers came from 48 to 66 ps late to
within 13 ps of the mean on the estimate (three passes). Port registers must arrive within 5% of the period of the mean register arrival,
and the latest sit on whole subtrees at the die's west and south edges (run 014: +64.2 ps at SS). A clock
buffer whose every port register below it arrives more than 30 ps after the mean at SS takes its SLVT
flavour, which has the same footprint and pins, so no wire changes and registers on other subtrees keep
their arrival; rounds go on until the latest port register is within 40 ps of the mean. The hold and
setup rounds that follow repair what the earlier arrival moved.

The routed repairs repair slew before they route the whole block again (below), and a route of the whole
block can give a net a slower route than the one that the repair judged: run 019's shift repair gave one
scan-enable net (70 loads, driven by a BUFx8) 339 ps of slew at its far pins, against 202 ps in run 018 with
the same wire capacitance and 320 ps allowed. A slew pass therefore follows the shift repair
(``flow/route_repair.tcl``, mode ``slew``): on the routed extraction, with the functional SDC and
``scan_en`` free, it counts the pins over their slew and capacitance limits, and only if there are any it
repairs them as the functional pass does, with hold rounds after, and routes the block again; otherwise the
database goes on unchanged. On run 019's shift-repaired database it repaired the 17 pins and routed the block
again, and its output read no pin over the limits at SS, TT or FF in either mode (a side session). In run
020 (clean ``make signoff`` of f823edc) it did the same inside the flow: 39 buffers on the 39 nets within
its 20% margin and 10 hold buffers, 0 pins over in sign-off (worst 289.0 ps at SS), at a cost of 49 placed
cells. The flow's
final report gives the count of such pins for each mode and corner.

The routed repairs end by routing the whole block again (below), which leaves less setup than their margin
of 55 ps: run 018 ended at +40.1 ps at SS, while the kit update costs about 40 to 45 ps (runs 017 and 018,
from the frozen database to the ECO's start), which the frozen design holds as margin. The last stage before
the final database (``flow/trim.tcl``) therefore extracts the routed database and repairs setup at SS, with
the committed functional SDC in a session of its own as sign-off times it, by threshold flavour alone
(``flow/vt_trim.tcl``), until the worst setup is 50 ps, leaving alone every cell with less than 15 ps of hold
at FF on a path through it (named by a session at FF before the trim, as in the ECO below). An LVT cell and
its SLVT flavour share one layout, so the swaps keep every wire and the extraction with it. On run 018's
routed database the guard named 5,157 cells, and the trim swapped 9 others, three of them hold buffers on
the worst path, and took the worst setup at SS from +40.1 to +50.4 ps; hold stayed at +10.0 ps at SS, and
+3.3 ps at FF in both modes (a report at FF on the same swaps without the guard).

Resets
------

Each domain has its own reset synchronizer of two flops, which synchronizes both the assertion and the
release of its reset input. Logic flops take a synchronous reset from it, because the kit's scan flops have
no asynchronous reset. Every port valid and ready is a flop output gated by the synchronizer's output, which
is itself a flop, so port signals change only at clock edges. An output to a running neighbour that fell
at an arbitrary time in the cycle could make that neighbour's flops metastable, so the reset is never
applied to a port asynchronously.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - effect
   * - ``rst_core_n`` alone
     - loses every read, write and BI in flight and clears the windows. The block then waits for the first
       window commit, sends the RESET header, discards receive traffic until RESET_ACK, and only then accepts
       host requests. No late response from the pool can meet a reused tag, and no BI can arrive before the
       windows that translate it. The RESET epoch is kept.
   * - ``rst_reg_n`` alone
     - clears the register port's ``clk_reg`` side. Core traffic continues.
   * - both
     - both of the above, and the RESET epoch starts again, so that the first RESET carries epoch 0

The epoch register in ``fmi_link`` keeps its count through a core reset, because the count tells apart a
RESET_ACK still on its way from before the reset. It is set to 3 in every cycle in which the core is in reset
and the register port reset is seen as well, through the register port's synchronizer of ``rst_reg_n`` into
``clk_core``, which the core reset does not clear. Both resets together therefore give the epoch a known
value at power-up, while the core reset alone leaves the count running. When both resets fall together for
40 ns they overlap on the core side by at least 16 ``clk_core`` cycles, because the register port reset
reaches the core side at most 20 ns plus three ``clk_core`` cycles after its input falls.

The minimum length of either reset is 40 ns with both clocks running. Each domain's reset state reaches the
other through a two-flop synchronizer, which needs up to three periods of the receiving clock to show it, and
``clk_reg`` is the slower clock at 10 ns. Four ``clk_reg`` periods are 36 ``clk_core`` cycles, which also
covers the core's own synchronizer and pipeline.

Scan
----

Every flop is a scan flop in one of twelve chains of near-equal length, stitched by location after global
placement: the chains fill twelve horizontal bands of equal flop count from south to north, each ordered as a
snake from ``scan_in`` at the south-west corner to ``scan_out`` at the south-east corner. Chain 0 takes the
``clk_reg`` flops of the register port first. After the clock tree each chain keeps its flops but is linked
again leaf by leaf, with the leaves in the order of the tree and the later-clocked leaves of one buffer
first. A scan path between two leaves holds against the skew between them and against the opposite derates
on their clock paths below the point where they part, so leaves that part low in the tree follow each
other. On run 016's tree this left 380 of 2,122 scan paths between leaves short of the hold margin at FF
before repair, against 1,203 with runs of eight leaves in stitching order. ``scan_en`` opens every clock gate in
shift. A chain that passes from ``clk_reg`` flops to ``clk_core`` flops does so
through a lockup latch, and no chain ends on the first stage of a synchronizer. In the ``shift`` mode both
clocks run at 100 MHz with ``scan_en`` and ``test_mode`` at 1.

Timing budget
-------------

At the slow corner (SS, 0.63 V, 100 C) a core stage has 1,111 ps. Taking away 33 ps of uncertainty, 70 to
95 ps of clock-to-output of a scan flop at real slew and load, 25 ps of setup and about 22 ps of clock-path
derating on a 300 ps tree leaves about 905 ps, from which the 5% data derate is taken as well. The kit update
raises wire capacitance by 12% on M1 to M7. Where wires are about a quarter of a path's delay, that costs
about 3% of the path, or some 27 ps, so the frozen design keeps at least 30 ps of setup slack at the slow
corner on its routed paths.

Port stages get 450 ps (host) or 500 ps (fabric) of the period outside the block, so the register at each
port is placed within reach of its pin. The SRAMs read out 218 ps after the clock at typical, more with the
10% derate on their typical-only views, and need 50 ps of setup and hold, which at the fast corner means
hold buffers on their inputs.

The single-cycle BI match (address fan-out to every tag, a 48-bit compare, the mask with the retiring tag,
the hit into tag state and wait mask) is one of the long stages. The first stages of both decoders are as
long, because each fans an address out to the compares of all 16 windows. The forward decoder therefore
leaves the field selection and its subtraction to its second stage, and the reverse decoder adds only after
the group select (see Address decoders). The straight response path, from the receive header through the
VC head compare to the load of the host response and holding registers, is the other long path after
placement. The retire scheduler reads the host tag of a buffered line in the cycle that it is pushed rather
than in the cycle that it is launched, which keeps a 40-way select out of the launch path.

Size
----

``READ_TAGS`` is 40, the end of the accepted range that comes nearest the estimate of about 50,000 placed
cells. Each read tag costs about 350 cells. At 64 tags the first synthesis gave 60,757 cells and placement
63,215. The plan's estimate left out the host tag kept with each read tag, the staging queues for the burst of
8, the response holding register and the inverter that each scan flop needs, because the kit's scan flop has
only an inverted output, and it left out the cells that the back end adds. The planned size was therefore
corrected from the counts of run 010, and is brought here to the counts of run 018's final database, by the
origin that each cell's name gives (``scripts/check_cells.py``).

.. list-table::
   :header-rows: 1

   * - origin
     - run 010
     - run 017
     - run 018
   * - synthesis (in the netlist, less those that repair removed or resized into its own names)
     - 52,523
     - 52,545
     - 52,545
   * - scan (lockup latch and test-mode buffer)
     - 2
     - 2
     - 2
   * - port buffers
     - 2,108
     - 2,108
     - 2,108
   * - clock tree, the SRAM clock buffers, the ``clk_reg`` delay and the balancing's delay buffers included
     - 2,392
     - 2,755
     - 2,744
   * - hold buffers (run 010: 747 on paths into SRAM inputs, 1,247 on scan paths, 2,762 on functional paths;
       run 017: 614, 165 and 3,311; run 018: 426, 167 and 1,937)
     - 4,756
     - 4,090
     - 2,530
   * - timing and slew repair
     - 3,537
     - 3,645
     - 3,625
   * - placed cells, taps, fillers and decaps not counted
     - 65,318
     - 65,145
     - 63,554

The plan is 63,500 placed cells, which run 018's count meets within 0.1%, and ``check_cells.py`` holds the
final database to it within 10% (57,150 to 69,850). Neither the design nor its function was changed to meet
the plan.

Floorplan
---------

The outline is derived from the synthesized cell area and the macro area at 52% utilization, with the height
1.25 times the width. It was fixed at RTL freeze from the synthesized netlist of the frozen RTL (8,306.9 um2
of cells and 6,468.1 um2 of macros): the die is 152.496 by 190.620 um (29,068.8 um2) and the core, 1.08 um
inside it, 150.336 by 188.460 um. Later netlists keep this outline. The four 64x256 macros stand in two columns 20 um above the core's
south edge, with their pins facing west, the read buffer column 24 um from the west edge and a 16 um channel
between the columns. The payload macros and the snoop queue sit at the north edge beside the read tags and
the snoop engine. Host pins are on M4 and M6 at the west edge, fabric pins on M4 and M6 at the east edge, and
the register port, clocks, resets and scan on M5 at the south edge. Every third M7 track is blocked for the
NIC's buses.

The reverse decoder's first stage compares the received BI line with the reverse decode fields of all 16
windows (``active_dpa_base``, ``active_span``, ``active_delta`` and ``active_span_valid``). Placed freely, the
window table sits in the south-east corner, and the stage's compares end up between it, the receive
registers at the east edge and the channel between the SRAM columns, so the stage missed setup by 52 ps at
placement (run 010) and is closed by sizing after the clock tree and after routing. Seeding those fields and
the stage's ``group_window`` registers, 1,204 flops, in rows beside the receive path while the rest was placed
gave +28.6 ps at placement and +25.9 ps at global route (run 011), but the window table then pulled the forward
decoder and the host request registers east, away from their pins, and the port registers more than 30 ps
from the mean clock arrival rose from 276 to 612 at global route (worst +87.5 ps against +72.0). The seed is
therefore not part of the flow until the host request registers can be held at their pins as well.
Placement regions for the same cells stopped the global placer (GPL-0305 with an inclusive region, GPL-0307
with an exclusive one).

RTL freeze
----------

The RTL is frozen from commit 3266aa0 on, with the outline above. A later change to the RTL needs a reason
from a report, a design-review finding or a failing test, which its run record gives. These changes were
made after the freeze.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - change
     - reason
   * - The RESET epoch is set to 3 while both resets are in effect. The register port's synchronizer of
       ``rst_reg_n`` into ``clk_core`` no longer takes the core reset, and its output goes to ``fmi_link``.
     - The four-state reset simulation failed on the netlists of run 009. The epoch had no reset, so the
       first RESET left with epoch xx, and ``host_req_ready``, ``host_wdata_ready`` and ``host_birsp_ready``
       were unknown after the RESET_ACK on the synthesized and the final netlist. On the RTL the link never
       came up.
   * - The write completion pick is round robin, from the tag after the last pick.
     - The pick took the lowest completed tag first. A tag returns to allocation as soon as its completion is
       picked, so while writes kept completing, low tags could hold off a completed high tag without bound.
       The bench's ``write_fairness`` run fails on it (run 022).
   * - The pick of a BI_RSP that the block answers itself is round robin by BI id, from the id after the last
       one sent.
     - The pick took the lowest id first, and the pool may reuse an answered BI id at once, so low ids could
       hold off an unmapped BI without bound. The bench's ``bi_rsp_fairness`` run fails on it (run 022).
   * - The one header slot that a transmit beat with a READ or a WRITE alone leaves for BI_RSPs goes to host
       BI_RSPs and the block's own in turn while both wait.
     - Host BI_RSPs took that slot whenever one waited. With ``fab_tx_ready`` high every other cycle, READs
       stood in every beat and answers to snoops kept the host queue filled, so an unmapped BI's BI_RSP
       could wait without bound. The bench's ``bi_rsp_fairness`` run fails on it (run 023).

Power grid
----------

The grid has M1 and M2 rails, M5 and M6 straps, thin M7 straps on unreserved tracks only, and M8 and M9
straps, with the supply pins on M9. M6 straps over the macro columns are one pair in 10.8 um to leave
tracks for the wires that cross the columns. The macros connect through their M4 pins to the M5 pairs that
cross them, one pair every 2.7 um. The snoop queue and payload macros are only 6 um across, and with pairs
5.4 um apart each drew its current through a single pair (3.1% drop on VDD and 3.6% on VSS in the first
routed pass). Static IR drop is held within 2.5% per rail with the workload's power and 4 mW for each
64x256 macro and 1 mW for each smaller one.

Kit update
----------

A rule release after sign-off bans every cell of drive strength xp33 and every SLVT sequential cell, and
raises the wire capacitance per unit length of M1 to M7 by 12%. ``make kit`` applies it at build time.
``eco/kit_update.py`` reads the views that the flow names in ``flow/platform.tcl`` and writes changed copies
to ``kit/`` in the output folder, so the installed platform is never touched. The ECO flow reads these
copies, and the ECO's sign-off configuration names their Liberty files and extraction rules in its SS, TT
and FF corners in place of the kit's own. The LEF and GDS views are used as installed.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - view
     - change
     - completeness
   * - Liberty, the five libraries of each flavour (L, R and SL) at SS, TT and FF, 45 files
     - Every cell of drive strength xp33 is removed, found by the drive part of its name.
     - Every flavour must give up xp33 cells at every corner, and a cell banned at one corner must be found,
       and banned, in the same library at the other two.
   * - Liberty, SL flavour
     - Every sequential cell is removed, found by its Liberty content: an ``ff``, ``latch`` or
       ``statetable`` group, or the ``clock_gating_integrated_cell`` attribute.
     - The cell's name plays no part, so a flop of any name is found. The SL libraries of every corner must
       give up sequential cells and keep none.
   * - extraction rules
     - The coupling and fringe columns of every capacitance table of M1 to M7 (over, under, diagonal and
       over-under) are raised by 12%.
     - The rules number their metals by routing level, which the technology LEF maps to layer names. Every
       line must parse, and each of M1 to M7 must have capacitance entries. Resistance tables and columns,
       and every table of M8, M9 and Pad, are copied unchanged. Each corner gets its own copy.
   * - layer RC
     - The capacitance of ``set_layer_rc`` on M1 to M7, and of the signal and clock wire estimates, is
       raised by 12%.
     - Every line must parse, and each of M1 to M7 must have a capacitance. Resistances and vias are
       unchanged.

A removed cell's group is cut out whole, and the rest of each file is kept as installed. Each library must
still hold a cell of every kind that it held before (inverter, buffer, tie, other logic, flop, latch, clock
gate), except the sequential kinds of an SL library. The update stops with a message on any of these
faults and on a missing input, and ``make check-kit-cases`` shows it stopping on each bad input in
``tests/cases/kit``. The counts below are the same at every corner.

.. list-table::
   :header-rows: 1

   * - library
     - cells removed, L
     - R
     - SL
   * - AO
     - 12
     - 12
     - 12
   * - INVBUF
     - 1
     - 1
     - 1
   * - OA
     - 13
     - 13
     - 13
   * - SIMPLE
     - 4
     - 4
     - 4
   * - SEQ
     - 0
     - 0
     - 33 (17 flops, 6 latches, 10 clock gates)

That makes 123 banned cell names, listed in ``kit/banned.txt`` with the counts in ``kit/removed.json``.
Eighteen functions exist only at xp33 and leave the kit with their cells: A2O1A1I and the AOI and OAI gates
222, 311, 32, 321, 33, 331, 332 and 333, and OAI322. The frozen design holds no banned cell, because
synthesis and repair already kept out xp33 and SLVT sequential cells. ``scripts/check_banned_cells.py``
finds none in the run 009 database or its netlist.

The sign-off command stops on a cell without Liberty ("corner TT has no Liberty for ..."), but OpenROAD
loads such an instance as a cell with no timing arcs and gives no warning, so an ECO session would time
past it. ``make check-banned`` therefore holds the ECO database to the banned list, and
``make check-frozen-grid`` compares its macros (name, master, location and orientation) and every special
wire, via and pin of VDD and VSS with the frozen database. ``make check-eco-cases`` shows both checks
failing on edited copies of the frozen database.

The table gives the cost of the capacitance raise on the run 009 database, timed by the sign-off command
with the ECO configuration and the unchanged database in place of the ECO database, against run 009's own
sign-off. Slack on paths through the SRAMs rests on their typical-only view and is an estimate.

.. list-table::
   :header-rows: 1

   * - mode and corner
     - check
     - kit's rules (ps)
     - raised rules (ps)
     - difference (ps)
   * - func, SS
     - setup
     - -32.2, 14 endpoints
     - -87.1, 98 endpoints
     - -54.9
   * - func, SS
     - hold
     - 0.0
     - 2.3
     - +2.3
   * - func, FF
     - setup
     - 275.1
     - 259.4
     - -15.6
   * - func, FF
     - hold
     - -1.2
     - -6.1
     - -4.9
   * - shift, SS
     - setup
     - 2,746.5
     - 2,741.6
     - -4.9
   * - shift, SS
     - hold
     - -52.0
     - -55.2
     - -3.2
   * - shift, FF
     - setup
     - 2,861.7
     - 2,859.7
     - -2.0
   * - shift, FF
     - hold
     - -39.6
     - -48.7
     - -9.2

The worst stage, the reverse decoder's first stage, loses 55 ps at SS, about twice the 27 ps that the
timing budget allowed for, so the ECO has to repair it rather than absorb it.

ECO stage
---------

``make eco`` takes the frozen routed database (``6_final.odb``, or ``ECO_START``) through the kit update and
writes the ECO database and its views to ``eco/`` in the output folder. Every session reads the modified
Liberty of ``kit/``, its layer RC and the extraction rules of its corner, never the installed views. The
frozen flow and its scripts are not changed, so ``make`` still rebuilds the frozen database, and each ECO
step reruns when the content of its inputs changes.

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - step
     - output
     - work
   * - swap
     - ``1_swap.odb``, ``1_swap.txt``
     - Every instance of a banned cell takes an allowed cell of the same function.
   * - extraction
     - ``1_swap_SS.spef``, ``1_swap_FF.spef``
     - The frozen wires with each corner's raised rules, and the timing of both modes at SS and FF.
   * - repair
     - ``2_1_func.odb``, ``2_repair.odb``
     - Slew, setup and hold in ``func``, then hold in ``shift``, each at SS and FF in one session and each up
       to the incremental global route of what it changed.
   * - route
     - ``3_route.odb``
     - Fill and decap, detailed route, antenna check.
   * - final
     - ``6_eco.odb``, ``.def``, ``.v``, ``.gds``, ``.png``, SPEF of SS, TT and FF, ``views/``
     - As in the frozen flow, on the modified views and the raised rules.
   * - summary
     - ``6_eco_report.txt``
     - Swaps by type, cells added and resized, slack of each mode and corner before and after, router
       violations and what moved.

A banned cell is absent from the modified Liberty, so its own function is read from the views that the
frozen database was built with. An allowed cell stands in for it if it has the same input pins, the same
function on each output, the same timing arcs with their edges (which tell a rising from a falling flop and
a flop from a latch) and the same site and height. The same flavour is taken first, LVT for a banned SLVT
flop, latch or clock gate, and then the nearest drive at or above the banned one. An instance of one of the
eighteen functions that exist only at xp33 stops the ECO. ``make eco-swap-case`` plants banned cells in a
copy of the frozen database (``tests/cases/eco/swap``) and shows the swap bringing back each one's twin, and
stopping on a cell that has none.

Each repair pass times one mode at SS and FF together. The port budgets then count from the register nearest
the mean clock arrival at both corners, where sign-off takes one corner a session. The reports before and
after the ECO take one corner a session. Nets keep the parasitics
extracted from the frozen wires, and a net whose pins changed takes an estimate from placement on the flow's
wire layers. A buffer that a repair command inserts leaves its new net, and the part of the net that it
splits, without extracted parasitics, so the extraction is read again after each command, the changed nets
are estimated, and setup and hold are repaired in rounds
until both keep their margins (10 ps and 5 ps) on that view, four rounds at most. Setup is repaired by
sizing and threshold flavour only, without buffers, clones or pin swaps. The repairs take the flow's list of cells not to use and every
banned cell.

Cells that the ECO did not change are locked around detailed placement, so only new, resized and swapped
cells move. Every net whose pins changed shape or place loses its wires, and the global router takes the
wires off every other net on a cell that it saw change. The decap of the frozen database goes back where
the ECO left its place free, and the other gaps take plain filler before the detailed route, because decap
in a gap that held filler would land under wires routed around the old fill. Routing only the changed
nets stopped on pins without an access point (DRT-1231) at scan pins that no change had touched (run 016's
routed repair, in every attempt), so the ECO, like the frozen flow's routed repair, destroys the wires of
every signal net and routes the block again inside the incremental global route's guides
(``flow/reroute.tcl``); a pin that still has no access point has its net unrouted and the route runs again.
Routing the whole block again moves the worst path by several ps either way: run 018's ECO read +10.2 ps at
SS on its estimate after repair and -5.2 ps once routed. The routed ECO database is therefore extracted again
with the kit update's rules and trimmed at SS, in a session of its own with the committed functional SDC as
sign-off times it, by threshold flavour alone until the worst setup is 5 ps (``eco/trim.tcl``,
``flow/vt_trim.tcl``). ASAP7's LVT and SLVT flavours of a cell share one layout, the same outline and pin
shapes, so a swap keeps every wire and its extraction; the trim stops on any other change. A faster flavour
takes hold from every path through the cell, and the repair does not look at hold: unguarded on run 018's
ECO database, its 9 swaps took hold at FF from +3.2 to -3.8 ps. A session at FF therefore first names every
cell with less than 15 ps of hold on a path through it, and the trim leaves those alone. On run 018's ECO
database the guard named 4,684 cells, and the trim swapped 9 others and took the worst setup at SS from
-5.2 to +6.7 ps, with hold unchanged (+7.9 ps at SS, +3.2 at FF). The repair command's own swaps take the
wires off the swapped cells' nets (34 nets without wires after 9 swaps on run 018's frozen database), and
an extraction changes the wires that it reads (extracted in the trim's own session, run 018's ECO database
read 24 open nets in sign-off), so the extraction runs in a session of its own, the repair only chooses
the swaps, and a last session makes them in the routed database by a plain master swap, which keeps every
wire; it stops if any routed net has lost its wires. On run 018's ECO and frozen databases every net's
wires were then the same before and after the trim. ``flow/gds.py`` is used unchanged, in a folder of links that give the ECO's DEF and LEF
list its fixed names.
