Run 016: balanced clock tree, fewer hold buffers, decap kept
==============================================================

Release 1.0's tree spread the ``clk_core`` registers over 153.7 ps at SS, and its hold repair put in 6,236
buffers. Three quarters of the registers (10,074 of 13,437) sit behind one of 180 clock gates, and the tree
builder gives the gates a tree of their own beside the register tree, balanced against it by chains of
delay buffers at the root. The trials below rebuilt the tree of one placement (synthesis to placement at
commit 24c5173's scripts, 8 threads) and judged each at placement parasitics after the tree stage's repair
with ``make clock-summary SUMMARY_DB=4_cts``. The full run then rebuilt everything from an empty build
folder at commit 68bed16 (flow of 716139f and later), 12 threads, ``make signoff -j 4``.

Trials of the tree
------------------

Right after the tree, on release 1.0's scripts, the gated branches arrived from 55 ps before to 37 ps after
the ungated registers' mean (463.0 ps at SS), and the leaves of the free tree spread over 67 ps. The first
trial brought every branch within 8 ps of the mean after the tree, by moving a late branch's clock input
up the tree or putting BUFx2 delay buffers ahead of an early one. After the repair's legalization the skew
was back at 96.4 ps: the legalization had moved two clock gates by 4 um, and their branches by +35.6 and
-20.5 ps, because the gate (ICGx1) drove a wire of 8 to 12 um to its branch's first BUFx12. The second
trial moved each gate's first buffer beside the gate, balanced on a legalized tree in three passes, and
locked the tree's cells (FIRM) so that later legalizations go round them.

A third trial took the gate tree away and hung every gate on the register tree at the level whose arrival
fitted its branch, with the builder's delay chains removed (insertion 314 ps against 463 ps at SS). The
gates landed on the top levels of the register tree, whose mean arrival rose to 409.6 ps with their load,
and the balancing passes did not converge (431 and then 476 branches changed). It was stopped and withdrawn.

The hold buffers follow the skew, and also the derates: an ungated and a gated register share only the
clock's root, so every clock path below it takes opposite derates at launch and capture. Before repair, on
the second trial's tree at FF, 2,579 endpoints were under the 12 ps hold margin, 994 of them from input
ports, whose budget counts from a register's clock path, 445 on SRAM inputs from gated registers, and 605
between gated registers. Scan paths between leaves were the rest of the scan class: with the leaves in
runs of eight in stitching order, 1,203 of the 2,122 such paths were under the margin; in the order of the
tree, so that consecutive leaves part low in it, 380.

.. list-table:: tree stage, placement parasitics, after the stage's repair
   :header-rows: 1

   * - tree
     - skew SS
     - skew FF
     - hold buffers
     - SRAM inputs
     - scan paths
     - functional
     - setup SS
   * - release 1.0's scripts
     - 118.7 ps
     - 68.3 ps
     - 5,243
     - 1,627
     - 1,111
     - 2,505
     -
   * - balanced after the tree
     - 96.4 ps
     - 52.0 ps
     - 4,683
     - 623
     - 1,215
     - 2,845
     - -121.4 ps
   * - gate buffers beside, tree locked, scan in tree order
     - 57.4 ps
     - 43.7 ps
     - 3,588
     - 476
     - 387
     - 2,725
     - -101.5 ps
   * - as above, hold margin 5 ps in place of 12
     - 57.4 ps
     - 43.7 ps
     - 2,626
     - 424
     - 107
     - 2,095
     - -22.5 ps
   * - run 016 (as above, SDC after the parasitics, hold repair within the setup margin)
     - 57.4 ps
     - 43.7 ps
     - 2,114
     - 424
     - 106
     - 1,584
     - -22.5 ps

The SRAM clock now climbs the tree from one level above its nearest leaf while hold at its inputs is short
of 12 ps and their setup stays above 80 ps (placement parasitics, before repair). Run 016's tree stage:

.. code-block:: text

   cts: u_rdbuf_hi.u_ram fed 3 levels above its nearest leaf clkbuf_leaf_38_clk_core_regs, -54.0 ps from the register mean; inputs setup +106.9 ps, hold -10.4 ps; outputs setup +659.9 ps
   cts: u_rdbuf_lo.u_ram fed 3 levels above its nearest leaf clkbuf_leaf_11_clk_core_regs, -58.0 ps from the register mean; inputs setup +89.6 ps, hold -8.4 ps; outputs setup +710.7 ps
   cts: u_rdpay.u_ram fed 5 levels above its nearest leaf clkbuf_leaf_81_clk_core_regs, -85.3 ps from the register mean; inputs setup +235.9 ps, hold +27.6 ps; outputs setup +656.3 ps

Flow against sign-off
---------------------

Release 1.0's flow read its worst path at SS at +41.5 ps and sign-off at +22.0 ps. The input budget counts
from the register nearest the mean clock arrival, which the SDC chooses as it is read, and every flow
session read the SDC before its parasitics. On run 016's tree the choice then sat 5.6 ps from the mean
(``u_link.state_q[2]`` at 447.9 ps against 442.3 ps); read after the parasitics, on the mean. Every session
now has its parasitics first, and the final report takes one corner a session.

Routing
-------

Global route (12 threads) ended with setup at +22.4 ps and hold at -11.3 ps at SS and FF on its own
parasitics, and detailed route with 0 violations (621,794 um of wire). The global-route report already
showed the packer's large gated branch late: ``u_packer.tx_data_q[169]`` +77.3 ps after the mean at SS,
380 port registers more than 30 ps late, where the tree stage's placement parasitics had shown none over
+33.8 ps. The tree is balanced on estimates with clock wires on M5 alone, and the routed clock wires take
M4 to M7 with their vias.

The routed repair's clock fixes added 5 BUFx4 for window-table leaves over 55 ps of slew and swapped 43
clock buffers of that branch to SLVT, which brought the latest port register from +73.5 to +58.5 ps at SS,
still over the limit of 55.6 ps, with 380 registers more than 30 ps late. Its repair rounds took setup from
-12.4 to +40.6 ps and hold from -8.3 to +5.2 ps; 48,990 of 49,303 decap cells went back, 313 places having
been taken by the repair.

Its detailed route then stopped on DRT-1231 (a pin without access point) in every attempt, on one or two
scan pins of flops that the repair had not moved, a different pin each time (``entry_q[0][0]/SE``,
``line_q[1][208]/SE``, ``next_q[34][5]/SE``, ``window[10].active_delta[10]/SI``), and the stage gave up
after its third attempt. The same stage run again with no decap put back stopped on the same pins, so the
decap was not the cause; the removal of decap beside such a pin, tried in between, was withdrawn. Each
failing pin went through once its own net had been unrouted, so old wires at pins beside the repair's new
and resized cells are the likely cause. Commit 2fc0029 unroutes the signal nets of every cell beside a new
or resized cell before the route (6,428 cells, 5,806 nets), and the stage has six attempts. Run again so,
it stopped on DRT-1231 in each of its first four attempts as before, on ``entry_q[0][0]/SE``,
``next_q[34][5]/SE``, ``u_snoop.mask_q[1][490]/SI`` and ``u_read_tags.line_q[2][168]/SI``, so old wires
beside the repair's cells are not the cause either, and the unrouting was withdrawn (commit e4caf74). Every failing pin is a scan enable or scan input of an
SDFHx1 that the repair did not move, and one new pin fails in each attempt. Its fifth attempt then ran to
the end of the router's 64 iterations with 10,136 violations left (4,204 shorts, 3,778 end-of-line
keep-outs), the same count from the 2nd iteration on, so the unrouting also left the route unable to converge.

A side session on the detailed route itself (``5_2_route.odb``, 0 violations, no repair) unrouted one net,
the scan-enable net of ``u_snoop.u_miss_queue.entry_q[0][0]`` (``net8972``, 23 pins), and ran the detailed
route again: it stopped on DRT-1231 at ``u_read_tags.line_q[1][208]_reg/SE``, one of that net's pins. The
router cannot reach again a pin that it reached in the first route, so the fault lies between this
database and an incremental route, not in what the repair changes. The same session with every FIRM cell set back to PLACED
(2,876 clock tree cells) stopped on the same pin, so the locked tree is not the cause. What makes that pin
unreachable has not been found.

The balance does not survive routing
------------------------------------

On the detailed route's own extraction (``5_2_route.spef``, before the routed repair), with
``flow/clock_summary.tcl`` run on that database:

.. list-table:: ``clk_core`` registers, ps
   :header-rows: 1

   * - stage
     - SS min / mean / max
     - skew SS
     - ungated SS
     - skew FF
     - hold buffers (SRAM / scan / functional)
     - placed cells
   * - tree stage, placement parasitics
     - 448.2 / 471.6 / 505.6
     - 57.4
     - 57.4
     - 43.7
     - 2,114 (424 / 106 / 1,584)
     - 62,879
   * - detailed route, its extraction
     - 432.6 / 473.3 / 590.1
     - 157.6
     - 60.3
     - 129.4
     - 3,895 (614 / 135 / 3,146)
     - 64,797

The ungated registers keep their spread (60.3 ps), but gated branches arrive up to 113.5 ps after the
ungated mean. The latest are the window table's gates and ``u_reg_port.u_response_gate`` at the die's
south-west, whose clock input arrives at about 455 ps on the extraction against about 340 ps on the
placement estimate: the gate tree's own nets, which the builder draws across the die to reach 180 gates,
are much slower routed than their estimate with clock wires on M5. The global route's repair added 1,781
hold buffers on its parasitics, where the skew had already opened.

The tree stage's database estimated with every clock wire on M2 in place of M5 (``flow`` tree statistics in a
side session) puts those gates where the extraction does: ``u_window_table.window[5].u_range_gate`` at
452.5 ps on its clock input and 563.9 ps at its registers (extraction 455.5 and 564.8 ps),
``u_reg_port.u_response_gate`` at 472.6 and 565.2 ps (478.9 and 570.6 ps). The ungated registers, though,
come out at a mean of 556.1 ps on M2 against 457.1 ps extracted, so the register tree routes about as its
M5 estimate and the gate tree about as M2. The gate tree's nets, which reach the gates from the tree
builder's separate gate tree, take the lower layers in routing or route much longer; one estimate for
all clock nets cannot balance both.

A balancing pass on the global route's parasitics, in a side session on ``5_1_grt.odb`` with the global
route run again, saw 67.5 ps over all registers at SS there (448.2 to 515.7 ps), and stopped with signal 8
(SIGFPE) inside its first pass; it was not pursued.

Routing the whole block again
-----------------------------

Commit 99e26d6 destroys the wires of every signal net after the repair's incremental global route and
lets the router route the block again inside the guides (``flow/reroute.tcl``), in the routed repair and
in the ECO. Run 016's routed repair run so (12 threads, on ``5_2_route.odb``, scripts of 99e26d6 before its
balancing pass) routed in its first attempt: 28,619 violations after the first iteration, 5,023 after the
second, 0 at the end; 28 minutes for the whole stage. Its repair rounds read as before (setup -12.4 to
+40.6 ps, hold -8.3 to +5.2 ps, -2.3 ps after legalization on the estimates of 490 changed nets).

Where the gated branches lose their balance
-------------------------------------------

A side session on ``5_2_route.odb`` compared each clock net's worst wire delay at SS on the extraction with
its placement estimate (clock wires on M5), over the 2,244 nets of ``clk_core``'s tree. The sum of the
differences is 1,169 ps, and one net carries 75.6 ps of it: ``delaynet_38_clk_core``, the output of the tree
builder's delay buffer ``delaybuf_38`` to three buffers 60 to 77 um away (159 um across), 12.8 ps estimated
and 88.4 ps extracted. It is routed over 270 um (M4 53, M5 119, M6 81, M7 16 um) with 52.9 fF and 5.0 kOhm,
against a star of about 190 um. The window table's gates and ``u_reg_port.u_response_gate`` hang below it.
The first nets below the window table's gates (``clknet_0_u_window_table.window[N].*``, 72 to 156 um across)
read 5 to 18 ps over their estimate, and the register tree's nets of the same span 3 to 8 ps.

The same session ran the tree stage's balancing on that extraction, gates only, a late gate climbing up to
eight levels to a net with a pin within 40 um of it, each pass judged with the changed nets estimated:
``clk_core`` registers at SS 432.6 / 473.3 / 590.1 ps (skew 157.6) before, 379.8 / 453.5 / 497.3 after the
first pass (34 branches changed; climbs overshot, as the climbed-to nets carry the estimate), and
432.6 / 459.3 / 497.3 (skew 64.7 ps) after the second (27 branches given delay buffers); a third changed 3
and kept 64.7 ps. The routed repair of commit 99e26d6 runs these passes before its clock fixes; the skew
after its own routing and extraction is that of the run that uses it.

What is open
------------

Run 016 reached the detailed route and its extraction; the routed repair did not finish, so there is no
final database, no sign-off and no ECO of this tree. The targets of the balanced tree (80 ps at SS and 50 ps
at FF on the final database) and of the hold buffers (3,000) are missed on the routed extraction, for the
cause above. The next attempt balances the gated branches on parasitics nearer the routed ones (a clock
wire estimate calibrated on this extraction, or the global route's), and lets the routed repair's clock
fixes act on late gated branches as well as on port registers.
