Design review
=============

The plan was reviewed against the requirements by working concrete cases through it, in three rounds. Each
finding below names the failing case, its severity, the fix taken and the test or run that covers it. The
state column says whether that test or run has passed on the design of the latest release, and a row stays
open while any part of its cover fails.

States are those of release 1.3's release run (run 023: ``make signoff`` of commit 4aa729f, resumed from
the tree stage after stops in the global route, and checked out at 3357425 before its sign-off stage), and
before it of release 1.2's (run 022), release 1.1's (run 021, one clean ``make signoff`` of commit 127d028)
and release 1.0's (one clean ``make signoff`` of commit 24c5173), whose figures the rows quote where they are
named. Each gave SIGNOFF PASS on the frozen and ECO configurations, so every bench case named below ran and
passed in each, as did equivalence, LVS, DRC, timing in both modes and corners, port skew, clock slew and
the crossing checks. A row closed in run 021 holds in run 023 as well (kit-update margin +49.1 ps against a
cost of 43.2 ps, 48,882 decap cells in the final database, flow and sign-off equal to 0.1 ps, routed stages
ending with 0 violations), whose figures are in ``runs/023-release.rst``. Every own check of ``make
signoff`` passed as well, and its bad cases (47 in release 1.0, 53 in release 1.1, 62 in release 1.2, 63 in
release 1.3) failed as they must. A row whose cover that run does not measure, such as a
placement or global route figure, names the run that does. Model checks are those of ``make model`` at
commit f8b4ed8 (see :doc:`protocol_models`), in which every model with all of its rules finds no error and
every check with one rule removed reports its expected counterexample.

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
     - passed in the release 1.0 run (clean ``make signoff`` of 24c5173) and in
       ``messages_pool_parks_read``
   * - L2
     - Two BIs a beat outrun the one-a-cycle match, so the 32nd miss reaches the host about 19 cycles after
       acceptance. Hits one a cycle outrun a two-cycle ``u_snpq`` slot.
     - major
     - At most one BI a receive beat. ``u_snpq`` is written in any cycle with a hit. Releases read it in cycles
       without a write. Misses go ahead of releases.
     - bench run ``bi_burst`` (all misses, all hits, mixed), ``FIGURE snoop_miss_latency_cycles``
     - passed in the release 1.0 run (clean ``make signoff`` of 24c5173). The worst miss took 4 cycles
       in run 009.
   * - L3
     - A toggle handshake on the register port creates or loses an access when one domain is reset alone.
     - major
     - Four-phase handshake on levels, each domain's reset state synchronized into the other, ``reg_ack``
       only from a core out of reset.
     - bench runs ``reset_core``, ``reset_reg``, ``reset_both`` (reset in every ``clk_reg`` cycle of a
       transfer)
     - passed in the release 1.0 run (clean ``make signoff`` of 24c5173), in the ``*_each_reg_cycle``
       case of all three runs
   * - L4
     - A ready flop with a synchronous reset still reads 1 at the first edge of reset, so the host completes a
       request that the resetting capture register loses.
     - major
     - Every ready and outgoing valid is gated by the synchronized reset flop, so no handshake completes
       while the logic behind it is in reset. The gating is synchronous (see second round, case 2).
     - bench assertion in the reset runs that no transfer completes while a reset is in effect
     - passed in the release 1.0 run (clean ``make signoff`` of 24c5173), in all three reset runs
   * - L5
     - A core reset alone strands outstanding BIs and lets late responses meet reused tags.
     - major
     - After a core reset the block sends a RESET header, discards receive traffic until RESET_ACK and only
       then accepts host requests. The pool drops the window's BIs on RESET. The host controller resets its
       BI state with ``rst_core_n``.
     - bench run ``reset_core`` with late responses from the pool and host models
     - passed in the release 1.0 run (clean ``make signoff`` of 24c5173), case
       ``core_reset_mid_traffic``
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
     - passed in the release 1.0 run (clean ``make signoff`` of 24c5173), where it failed on
       ``pin_wrong_edge.json`` as it must
   * - B4
     - The core stage budget was about 45 ps too generous.
     - minor
     - The plan uses 905 ps and takes the kit-update margin out of it.
     - placed timing at SS of the trial netlist
     - closed in run 021 (below). Placed slack at SS was +4.7 ps in run 009. In the release 1.0 run (clean ``make signoff`` of
       24c5173) setup at SS is +22.0 ps, less than the kit update's cost of 47.2 ps in the flow's own view
       (+41.5 ps on the final database, -5.7 ps at the ECO's start), so the margin is not met. Run 017: +35.0 ps
       against a cost of 44.5 ps (-9.5 ps at the ECO's start), not met. Run 018: +40.1 ps against 40.5 ps, not
       met. Commit 5bad60a ends the frozen flow with a setup repair by threshold flavour alone to 50 ps on the
       routed extraction: run 019 (clean ``make signoff`` of 1cc019d, not a release: SIGNOFF FAIL on slew)
       read +51.8 ps at SS in sign-off against a cost of 50.3 ps (+1.5 ps at the ECO's start), met. Run 020
       (clean ``make signoff`` of f823edc, not a release: SIGNOFF FAIL on a stale pending row alone) read
       +50.1 ps against a cost of 48.9 ps (+1.2 ps at the ECO's start), met. Run 021, release 1.1's release run (clean ``make signoff`` of 127d028, SIGNOFF PASS on
       both configurations), repeated run 020's figures: +50.1 ps against a cost of 48.9 ps, met; closed.
   * - O1
     - Besides a parked read, a parked write to X holds ``fab_tx_ready`` low, so the BI_RSP queued behind it
       never leaves.
     - critical
     - The pool serves every read and write and accepts every ``fab_tx`` beat without waiting on a BI_RSP. A
       read allocated after a match is ordered after that BI at the pool.
     - message model, deadlock check; bench case ``bi_across_inflight_read_with_write``
     - passed in the release 1.0 run (clean ``make signoff`` of 24c5173) and in
       ``messages_pool_parks_write``
   * - O2
     - As L2, from the receive side.
     - major
     - As L2. The 5-cycle bound holds while ``host_bisnp_ready`` is high.
     - as L2
     - passed in the release 1.0 run (clean ``make signoff`` of 24c5173), as L2
   * - O3
     - A BI response overtakes the host's writeback of the same line that waits behind other writes.
     - major
     - A BI_RSP waits on ``fab_tx`` until every write accepted before it has been sent.
     - bench case ``writeback_before_bi_rsp``; message model with writebacks
     - passed in the release 1.0 run (clean ``make signoff`` of 24c5173) and in
       ``messages_birsp_not_behind_writes``
   * - O4
     - One reorder keeps a VC on the buffer path for good, and the rate falls to 2.05 cycles a line.
     - major
     - A one-line holding register lets the next line in order bypass the buffer, payload is read on arrival,
       and the turnaround is counted inclusively.
     - bench run ``workload`` with reordering within a VC, ``read_cycles_per_line`` at most 2.0
     - passed in the release 1.0 run (clean ``make signoff`` of 24c5173). Run 009 measured 2.000 cycles
       a line.
   * - O5
     - Reads and writes fill ``host_req`` exactly, so a burst R,R,R,R,W,W,W,W drops ``host_req_ready`` and the
       lost cycles never return.
     - minor
     - A staging queue per direction ahead of allocation. The interface states a burst of 8 of one kind.
     - bench run ``workload`` with bursts of 8 of one kind
     - passed in the release 1.0 run (clean ``make signoff`` of 24c5173), case
       ``workload_full_rate``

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
     - passed in the release 1.0 run (clean ``make signoff`` of 24c5173) and in
       ``messages_host_birsp_before_writeback``
   * - R2
     - Reset gating applied asynchronously drives metastable valid and ready into a running fabric.
     - major
     - Reset assertion is synchronized as well as release, and the port flops are gated by the synchronized
       reset flop. There is no asynchronous path from a reset input to a port and no timing exception for one.
     - bench reset runs; timing of the reset synchronizer paths
     - passed in the release 1.0 run (clean ``make signoff`` of 24c5173), the reset runs and hold in shift
       mode on the reset synchronizer paths alike. In run 009 these paths missed hold by up to 52.0 ps
       at SS.
   * - R3
     - A write that hits no window never goes out on ``fab_tx``, so a count of accepted against sent writes
       never balances and every later BI response hangs.
     - major
     - A write finishes when it is sent or ended with a decode error, and BI responses are released on the
       count of finished writes.
     - bench case ``decode_error_write_before_bi_rsp``
     - passed in the release 1.0 run (clean ``make signoff`` of 24c5173)
   * - R4
     - After a core reset the pool sends BIs before software has reloaded the windows, and reverse decode has
       no HPA to snoop.
     - major
     - The RESET header is sent only after the first window commit. Until then receive traffic is discarded
       and ``host_req_ready`` stays low. The pool reissues the BIs that it dropped.
     - bench run ``reset_core`` (BI after reset and first commit)
     - passed in the release 1.0 run (clean ``make signoff`` of 24c5173), case
       ``core_reset_mid_traffic``
   * - R5
     - A stream of misses starves a released snoop, because credits bound the number of BIs outstanding but
       not the wait of one.
     - major
     - Queued misses, delayed by ``host_bisnp_ready`` low, take turns with waiting releases. Misses that were
       not delayed keep priority and their 5-cycle bound.
     - pipeline model; bench case ``release_not_starved``
     - passed in the release 1.0 run (clean ``make signoff`` of 24c5173) and in
       ``pipeline_misses_always_first``

Third round
-----------

The third round took the changes made after the RTL freeze: the RESET epoch set in both resets (commit
ee562c4), the rule that slot 1 of a transmit beat carries only a WRITE or a BI_RSP, the clock tree of commit
a526b18 and the repair stage after routing. It rests on the RTL and scripts of commit f2341e8, on short
zero-delay simulations of single units and on small OpenROAD sessions, each named where it is used. The
review itself ran neither the physical flow nor the sign-off command. The state column gives the release
1.0 run where it covers a row, and otherwise the later run that the row names.

These cases found no failure. A pulse of ``rst_reg_n`` alone while the core runs leaves the epoch as it was,
because the epoch is set only while the core is in reset. With both resets 40 ns long, a simulation of the two
reset synchronizers, the register port's synchronizer into ``clk_core`` and ``fmi_link`` restarted the epoch
after every overlap of 40 ns, at skews from -90 to 90 ns in steps of 0.25 ns and at eight phases of
``clk_reg``, and missed it only after overlaps of 20.5 ns or less, which the interface leaves open. A core
reset alone, repeated, keeps the count, so the protection of M1 holds while ``rst_reg_n`` stays high (T1 is
the exception). No RESET_ACK from before both resets can arrive while the interface rule holds, and if the
rule is broken a RESET_ACK of epoch 0 ends the new discard early, as ``messages_both_resets_unanswered``
shows, which the block cannot see. At power-up with every flop unknown, ``scripts/four_state.sh rtl`` passed
(first RESET with epoch 00, link up), and it failed as it must with ``epoch_not_set.patch``. After scan shift,
both resets of 40 ns set the epoch whatever the chains left in the synchronizers, because the reset pins
overwrite every synchronizer stage within about 23 ns. READ and WRITE never wait on a BI_RSP, so both keep one
line every two cycles in every mix, and ``fmi_packer`` alone, run for 2,000 cycles with a WRITE always ready,
a READ every two cycles and BI_RSPs always waiting, sent 999 WRITEs and 998 or 999 READs. A host BI_RSP at the
head of its queue leaves within two beats while ``fab_tx_ready`` is high and no earlier write holds it. The
SRAM read paths gain setup from the early clock, and their hold at FF keeps most of the SRAM's 218 ps read-out
less 10% (an estimate on the typical-only view). SRAM input hold at FF is still repaired by the hold repair at
FF, although the offset set at SS shrinks there with the buffer delays, so fewer hold buffers are saved than
at SS. In shift mode the delay chain at the root of ``clk_reg`` and the core tree scale differently between
corners, which ``flow/shift_hold.tcl`` repairs at both corners before routing (see T5).
``flow/route_repair.tcl`` keeps the outline, pins, macros and grid, because it runs no floorplan or grid
command and moves only the cells that it added or resized. It keeps every clock net out of its repairs, the
nets of the delay chain at the root of ``clk_reg`` among them, since ``insert_buffer`` gives its new net the
CLOCK type (seen in an OpenROAD session on a one-flop design). It keeps the scan order, because it buffers
scan nets but never reconnects them.

The script of ``make model``, run with two threads, passed its 16 checks, and the 37 reference model tests
passed (``python3 -m pytest -q tests/model``).

Commit 03b4dd4 was reviewed after that, for its seed of the reverse decode fields at global placement and
its clock buffers for late port registers (T9 to T11), in OpenROAD sessions that read the placed databases
and trees of run 010 and of run 011 (the seeded placement, with its tree built without the port buffers)
and the seeded placement trial, and in one that applied the new port step to run 010's tree. These cases
found no failure: the reverse decoder's first stage, +71.7 ps on run 011's tree against -87.6 ps on run
010's (SS, placement parasitics, before repair), the window commit path (44.6 ps against 11.8), the forward
decoder's two stages (-1.4 and 55.3 ps against 13.2 and 56.5), the reverse decoder's second stage (11.1 ps
against 17.4), hold at FF into the seeded registers (worst -22.9 ps against -23.0, on 223 endpoints against
78, which the hold repair takes), the register port's writes into the staged copy (504 ps at placement),
the twelve scan chains of 1,130 flops (18,903 um of scan wire against 19,484), the M7 obstructions, which
neither change touches, a port register on a leaf driven by a clock gate or one late at SS and early at FF
(run 010 has neither among its 2,076), and the port step at TT and FF, after which every port register lay
within 55.6 ps of a mean that moved by 0.5 ps.

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 25 18 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - T1
     - ``rst_reg_n`` alone and then ``rst_core_n`` alone, without overlap, act as both resets. The core sees
       the register port reset through its synchronizer for up to about 23 ns after ``rst_reg_n`` rises, so
       a core reset that begins in that time sets the epoch to 3. After power-up, with the first RESET
       (epoch 0) unanswered, such a pair makes the next RESET carry epoch 0 again, and the first RESET_ACK
       ends the second discard early, as in M1. The interface says that either reset alone keeps the
       epoch. A simulation of the synchronizers and ``fmi_link`` restarted it with ``rst_core_n`` falling up
       to 18.5 ns after ``rst_reg_n`` rose.
     - major
     - The interface counts a core reset that begins less than 40 ns after ``rst_reg_n`` rises as both
       resets, which may start the epoch again and are allowed only while no RESET is unanswered. The
       bench takes such a gap as an overlap in its check of the epoch, and a ``reset_both`` case sweeps the
       gap from 0 to 45 ns. A synchronizer of the ``rst_reg_n`` pin straight into ``clk_core`` would shorten
       the gap to about three ``clk_core`` cycles but not remove it.
     - bench case ``reset_gap_sweep`` in ``reset_both``, which ``epoch_reg_reset_held.patch`` fails
     - passed in the release 1.0 run (clean ``make signoff`` of 24c5173)
   * - T2
     - The SRAM clock offsets were chosen against input setup slack from run 009, where the SRAMs arrived up
       to 120 ps after the registers. Moving such an SRAM to 60 ps before the register mean takes 180 ps
       from its input paths, not 60, so a long input path with 133 ps of slack ends near -47 ps at SS. The
       write payload's 95 ps ends near -45 ps if it arrived as late.
     - major
     - ``flow/cts.tcl`` limits each SRAM's offset by its input setup slack timed at SS on the new tree,
       keeping the routed setup margin, and prints that slack with the offset.
     - setup at SS on every SRAM input pin in the next routed run (an estimate on the typical-only view)
     - passed in the release 1.0 run (clean ``make signoff`` of 24c5173): setup at SS +22.0 ps, every SRAM
       input inside it (an estimate on the typical-only view)
   * - T3
     - Port budgets count from the mean clock arrival, and the sign-off holds every port register within
       55.6 ps (5% of the period) of it. Run 009's tree had no step for port registers and left
       ``u_host_if.rsp_host_tag_q[7]`` 70.8 ps early. The step of commit a526b18 moved late registers onto
       the net above their leaf, which loaded the upper tree, and its trials left 244 to 321 registers more
       than 30 ps off and the worst 75.4 to 114.0 ps late (the trial tree cited in
       ``flow/settings/cts.tcl``). The step is therefore off (``port_rounds`` 0), and nothing bounds the port
       registers.
     - major
     - Port registers get leaves of their own, at most 10 within 30 um, each driven by a new buffer fed from
       the tree level whose arrival brings it to the mean, as ``flow/cts.tcl`` already feeds each SRAM. The
       stage prints the worst port register against 55.6 ps.
     - sign-off clock check ``port_skew/func/SS/clk_core`` in the next routed run
     - passed in the release 1.0 run (clean ``make signoff`` of 24c5173). The limit was first met in run 015 sign-off (commit 664df42): 0 of 2,077 port registers over at SS, worst +35.3 ps (TT +35.3, FF +36.8), by a fifth way: SLVT clock buffers over the subtrees whose port registers are all late, on the routed database (``runs/015-clock-fixes.rst``). Three earlier ways were tried and withdrawn (runs/010); a fourth, every clock buffer moved to its loads with the tree's repeater removed (runs/012-013), met the limit at global route (+47.4 ps) but not after routing (run 014: 46 over, +64.2 ps)
   * - T4
     - The interface says that in every two beats one READ and one WRITE leave two slots for BI_RSPs. The
       packer sends at most one host BI_RSP a beat, and none in a beat with a READ and a WRITE, so while a
       READ and a WRITE are ready in the same beats (both queued behind a stall of ``fab_tx_ready``) host
       BI_RSPs leave at one in two cycles. ``fmi_packer`` alone sent 999 host BI_RSPs in 2,000 cycles with
       READs offered in the WRITEs' phase, and 1,998 with READs in the other phase. A BI_RSP that the block
       answers itself yields to host BI_RSPs, and it went once in 2,000 cycles while they waited in every
       cycle.
     - minor
     - The Fabric channels section states the BI_RSP rate as it is. The one slot that a beat with a READ or a
       WRITE alone leaves for BI_RSPs goes to the two kinds in turn while both wait (RTL changes after
       freeze, in the specification's table), so that a block BI_RSP no longer waits while host BI_RSPs
       keep arriving.
     - the interface text; the bench's ``bi_rsp_fairness`` run, which checks each BI_RSP's wait with host
       BI_RSPs refilled and ``fab_tx_ready`` high every other cycle
     - closed by the Fabric channels text and the turn rule of commit 03869d2
   * - T5
     - Hold in shift mode is repaired only by ``flow/shift_hold.tcl``, after the tree, on placement
       parasitics with 12 ps of margin. The global route and routed repair stages time functional mode
       alone, so the extracted wires and their own changes are not timed in shift before sign-off. In run 009
       the same 12 ps on placement parasitics ended at -1.2 ps of functional hold at FF after extraction, and
       the shift paths are those that missed by up to 52.0 ps there.
     - major
     - ``flow/route_repair.tcl`` also repairs hold in shift mode on the routed parasitics, after its
       functional repair and before the changed nets are routed again.
     - sign-off slack ``hold/shift/*`` in the next routed run
     - passed in the release 1.0 run (clean ``make signoff`` of 24c5173). Run 013 sign-off read shift hold
       +13.1 ps at SS, +9.5 at TT and +5.1 at FF (commit 838ca30's routed shift stage with ``scan_en`` free;
       run 010 missed by 48.9 ps).
   * - T6
     - ``flow/route_repair.tcl`` reads the extracted parasitics once and runs three repairs on them. A net
       that a repair creates has no parasitics and is timed without wire, and the net that a buffer splits
       keeps its whole old wire on the driver's side. In an OpenROAD session on a five-cell path read with
       a SPEF, three hold buffers left their three output nets unannotated and three nets partly annotated,
       while resizing alone kept every annotation. The stage's +55 ps setup and +5 ps hold on run 009's
       database are therefore the repair's own view, and the nets routed again are first timed on
       extracted wires by sign-off.
     - minor
     - The stage extracts again after its detailed route and reports setup and hold of both modes on that
       extraction, and a run's figures for the stage are taken from there.
     - ``5_3_repair_func.txt``, the stage's functional report on its own extraction after routing (commit 0d5549a)
     - closed in run 021 (below); seen failing in run 013: the stage's view read +55.4 ps of setup after repair and its routed database -41.5 ps, from a clone and a swapped pin on a 106 um net that the view timed without wire (``runs/014-routed-repair-view.rst``). Commit 0d5549a reads the extraction again after each repair round, estimates the nets whose pins changed, and reports on the routed extraction: run 014 read +54.4 ps in the view and +43.3 ps on its own extraction. Commit 4c74f15 estimates every net once before the extraction is read over it, so that the per-net estimates carry wire, and takes pin swaps out of the stage's setup repair (run 014: 34 swaps), as the ECO stage does since commit 1e14497: run 015 read +45.1 ps in the view and +33.0 ps on its own extraction, and +33.0 ps in sign-off. Open again in the release 1.0 run: the flow's final report read +41.5 ps at SS and sign-off +22.0 ps, because each flow session read the SDC before its parasitics, and the port budgets' reference register, chosen as the SDC is read, sat 19.5 ps from sign-off's. Commit 35f9601 reads the parasitics first and reports one corner a session. Run 017 (``runs/017-routed-balance.rst``, not a release run: resumed once after a recipe error, see there) read the flow's final report and sign-off equal to 0.1 ps on setup and hold of both modes at SS, TT and FF. Run 019 (clean, uninterrupted ``make signoff`` of 1cc019d; SIGNOFF FAIL on slew, so not a release run) read them equal to 0.1 ps again on every mode and corner (``runs/019-release.rst``), and so did run 020 (clean ``make signoff`` of f823edc, not a release run; ``runs/020-release.rst``), and so did run 021, release 1.1's release run (clean ``make signoff`` of 127d028, SIGNOFF PASS on both configurations; ``runs/021-release.rst``); closed
   * - T7
     - ``remove_fillers`` removes every cell of class CORE SPACER, and ASAP7's DECAP cells are of that
       class, so ``flow/route_repair.tcl`` takes out all the decap that ``flow/detail_route.tcl`` placed and
       puts back plain filler alone. The final database then holds no decap, where the stage's comment
       expects to lose only the decap around changed cells. In an OpenROAD session ``remove_fillers`` removed
       DECAPx1 and DECAPx4 with FILLER and kept the tap and the buffer.
     - minor
     - Before ``remove_fillers`` the stage records each decap's master and place, and after placement it
       puts back every one whose sites are still free, so only the decap under changed cells is lost.
     - a count of decap cells in the final database against the routed one, not yet written
     - closed in run 021 (below). The final database of the release 1.0 run (clean ``make signoff`` of 24c5173) holds no decap
       (``check_cells``: decaps 0). Putting decap back at its old places was overlapped by the filler placement (DPL-0033) in run 010. Commit fe7c49f puts the decap back before a second legalization and the filler: run 017's final database holds 48,882 decap cells (159.6 pF at TT) of the 49,303 (160.9 pF) on its detailed route, with DRC passed in sign-off. Run 019 (clean ``make signoff`` of 1cc019d, not a release run): 49,530 decap cells in the final database of the 49,880 on its detailed route, DRC passed. Run 020 (clean ``make signoff`` of f823edc, not a release run): 49,476 in the final database, DRC passed. Run 021, release 1.1's release run (clean ``make signoff`` of 127d028): 49,476 decap cells, 162.2 pF at TT, in the final database (``make decap-final``), DRC passed in sign-off; closed
   * - T8
     - The stage moves cells beside routed nets and runs ``detailed_route`` once. A pin left with no access
       point (DRT-1231) stops the router for the whole design, even on a net that the repair did not
       touch, as the ECO stage found on its own incremental route, so the build would stop there.
     - minor
     - The stage retries as the ECO's route step does. The nets of the pins that DRT-1231 names are unrouted
       and the route runs again, three attempts at most.
     - the next routed run
     - closed in run 021 (below); retry loop in commit 03b4dd4; run 010's routed repair ended with 0 violations and needed no retry.
       Run 016's routed repair stopped on DRT-1231 at untouched scan pins in every attempt, a new pin each
       time, so the retry did not serve. Commit 99e26d6 destroys the wires of every signal net after the
       incremental global route and routes the block again inside its guides, in the routed repair and in
       the ECO (``flow/reroute.tcl``): in run 017 the functional and shift repairs and the ECO each routed in
       the first attempt to 0 violations. Passed in run 017, not a release run, and in run 019 (clean
       ``make signoff`` of 1cc019d, SIGNOFF FAIL on slew): both routed repairs and the ECO routed in the
       first attempt, 0 violations. Run 019 also showed the cost of routing the whole block again: the shift
       repair's route gave one scan-enable net a slower route (339 ps of slew at its far pins against 202 ps
       in run 018, 320 ps allowed), which no later stage checked; commit dd27bdf adds a slew pass after
       it. Run 020 (clean ``make signoff`` of f823edc): the slew pass repaired the 17 pins and routed the
       block again in the first attempt, 0 violations, and sign-off read 0 pins over the slew limit (worst
       289.0 ps at SS); the routed repairs and the ECO routed in the first attempt too. Run 021, release 1.1's
       release run (clean ``make signoff`` of 127d028), repeated it with identical reports: 0 violations,
       0 pins over the slew limit, SIGNOFF PASS on both configurations; closed
   * - T9
     - The seed rows fill the east band between the write buffer column's keep-out (x 109.7 um) and the
       core's edge from y 100 to 136 um, beside 161 fabric pins, and the rest of the window table follows
       them there. In the seeded placement trial that box holds 5,904 cells at 0.66 of its area, against
       2,252 at 0.27 in run 010 and a placement density of 0.60. The wire demand estimated from net bounding
       boxes is 44 um per um2 there on average, four times run 010's 11, and its worst 4 um bin (74) is the
       highest of the core. No seeded placement has been routed, so the overflow in that box is not known.
     - minor
     - The global route of the next run is judged first in the box x 108 to 152 um, y 45 to 155 um, with
       the M7 obstructions in place. If it overflows there, the seed rows are spread and the trial repeated.
     - global route overflow and congestion map of that box in the next run
     - withdrawn: the seed was taken out again in commit dab22ab
   * - T10
     - The forward decoder's first stage compares each request with the active ranges, which follow the
       seeded fields east, and the timing-driven placer draws the host request registers after it, away from
       their pins at the west edge. On run 011's tree the 68 host request registers stand at a mean x of
       58 um (35 um in run 010), 24 of them east of x 100 um, and 61 arrive more than 55.6 ps after the
       mean at SS, worst ``u_host_if.req_addr_q[48]`` at +85.9 ps. In all, 85 port registers are beyond
       55.6 ps at SS (35 in run 010) and 52 at FF (none in run 010), 46 of these the host request registers,
       worst +67.0 ps. The trial judged the seed by setup slack at placement alone.
     - major
     - The host request registers are seeded beside their pins at the west edge below the columns, and the
       active ranges with the forward decoder's first stage beside them, so that the long wire lies on the
       copy from the staged ranges, which carries no logic. The trial is taken through the clock tree and
       judged by the port registers' spread at SS and FF as well as by setup.
     - sign-off clock check ``port_skew`` at SS, TT and FF in the next routed run
     - withdrawn with the seed (commit dab22ab); run 011 read 612 port registers more than 30 ps off at global route, against 276 without the seed
   * - T11
     - The port step chooses each group's feed level by the group's own arrival, and puts its buffer at the
       group's centroid, so the wire from the feed net to that buffer stays on the feed net. Applied in an
       OpenROAD session to run 010's tree (SS, placement parasitics), it gave the 159 port registers more
       than 35 ps late 24 buffers on four upper nets, 51 to 139 um from those nets' drivers, ten of them on
       the level-2 net ``clknet_2_0_0_clk_core_regs``. That wire made 510 other registers later by more
       than 5 ps, by up to 35.4 ps. Eleven port registers of one leaf below it (``u_unpacker.rx_data_q[23]``
       among them), 32.8 to 34.9 ps late before and not moved, ended 63.7 to 68.3 ps late against 55.6. The
       stage's own report gave 281 registers more than 30 ps off after the buffers against 244 before, worst
       +68.3 ps. This is the loading of the upper nets that the buffers were meant to avoid.
     - major
     - Groups fed from one net share a branch. One buffer beside the feed net's driver drives the wire to
       their buffers, so the feed net gains a single input pin and no long wire, and the level is chosen with
       that buffer in the path. After the groups are placed, every port register is measured again, and any
       that the step has made more than 35 ps late goes through it once more.
     - sign-off clock check ``port_skew`` at SS, TT and FF in the next routed run, and the stage's count
       after its buffers
     - withdrawn in commit 4e58486; on the seeded placement the step moved the worst port register from +85.9 to +97.6 ps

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
     - passed in the release 1.0 run (clean ``make signoff`` of 24c5173), both cases, and in
       ``messages_stale_reset_ack``
