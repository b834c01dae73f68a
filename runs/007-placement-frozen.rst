Placement of the frozen RTL
===========================

Run 007 placed commit 3266aa0 with ``make place`` on 6 threads, with the scan chains stitched after global
placement, and fixed the outline from its synthesized netlist. Against run 006, the window table forms each
window's delta at commit, the forward decoder registers a one-hot match in its first stage, the reverse
decoder adds per group of four ahead of the group choice, and the fabric lane valids are cleared in reset.

.. code-block:: text

   floorplan: die 152.496 x 190.620 um, core 150.336 x 188.460 um
   floorplan: cells 8306.9 um2, macros 6468.1 um2, utilization 0.5215, aspect 1.2500
   pdn: 795 of 2383 M7 tracks reserved
   scan_chains: chain lengths 1130 1130 1130 1130 1130 1130 1130 1130 1130 1130 1130 1130
   scan_chains: 1 lockup latch (DLLx1_ASAP7_75t_L on clk_reg), 12 constant drivers removed
   placed cells 57962 (taps 4231 more), flops 13560, clock gates 180, buffers and inverters 13907
   worst slack max -57.80
   tns max -187.43
   -57.8    14 u_unpacker.rx_bi_line_q -> u_snoop.u_reverse_decoder.group_window

Every failing endpoint is in the reverse decoder's first stage, which fans the BI's device line out to the
compares of all 16 windows. On that path an INVx1 drives 11.4 fF at 157 ps of slew and two xp5 gates drive
4.8 and 7.5 fF at about 200 ps, so it is wire and drive strength rather than depth, which the sizing after
the clock tree takes up. The same decoder RTL placed on 4 threads, before the lane valid change, gave +22.4
ps with no failing endpoint, and the stage ranged from -11 to +40 ps across the placements made while the
other decoder changes were tried, with its own logic unchanged, so placed slack carries about 60 ps of spread from run to run.

==================== ======== ========
figure               run 006  run 007
==================== ======== ========
cells at synthesis   54,743   56,673
placed cells         56,435   57,962
flops                13,276   13,560
cell area (um2)      8,293    8,536
worst setup slack    -32.2 ps -57.8 ps
total negative slack -0.32 ns -0.19 ns
==================== ======== ========

The worst slack is 2.8 ps beyond 5% of the period, so the placed-slack target is missed by this run and
stays open. The forward decoder, the worst group of run 006, has 114 ps or more to spare. Not checked here:
hold, the clock tree and routing. Macro paths rest on the fakeram typical-only view and are estimates.
