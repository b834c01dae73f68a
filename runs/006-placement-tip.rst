Placement of the bench-clean RTL
================================

Run 006 placed commit e4ab820, the first RTL on which every bench run passes (it includes the change to
``host_birsp_ready`` of 9531d76), with ``make place`` on 6 threads from an empty build folder. The flow was
run twice from scratch and gave the same figures both times.

.. code-block:: text

   floorplan: die 151.200 x 189.000 um, core 149.040 x 186.840 um
   floorplan: cells 8030.8 um2, macros 6468.1 um2, utilization 0.5207, aspect 1.2500
   pdn: 788 of 2363 M7 tracks reserved
   placed cells 56435 (taps 4052 more), flops 13276, clock gates 165, buffers and inverters 14563
   worst slack max -32.19
   tns max -324.21

Failing endpoints, grouped by register, with the worst slack of each group:

.. code-block:: text

   -32.2     4 u_host_if.req_addr_q -> u_host_if.u_decoder.window_base
   -30.2     1 u_host_if.req_addr_q -> u_host_if.u_decoder.window_hit
   -26.0     7 u_snoop.u_reverse_decoder.group_hit -> u_snoop.u_reverse_decoder.out_addr
   -21.2     7 u_host_if.req_addr_q -> u_host_if.u_decoder.window_dpa_base
   -17.1     2 u_host_if.req_addr_q -> u_host_if.u_decoder.window_vc
   -11.3     1 u_host_if.req_addr_q -> u_host_if.u_decoder.window_target

==================== ======== ========
figure               run 005  run 006
==================== ======== ========
cells at synthesis   53,719   54,743
placed cells         55,993   56,435
cell area (um2)      8,284    8,293
worst setup slack    -75.7 ps -32.2 ps
total negative slack -0.87 ns -0.32 ns
==================== ======== ========

The RTL change between the two runs is small (one comparison in the BI response queue), yet the worst slack
moved by 43 ps, because global placement lands the reverse decoder differently. Placed slack at this
level therefore carries a spread of some tens of picoseconds from run to run, and the margin that the
clock tree, routing and the kit update need is taken in the RTL of the forward and reverse decoders.

Placed timing is now within 5% of the period (-55 ps). Stage times: synthesis 57 s, scan 7 s, outline 3 s,
power grid 45 s, global placement 348 s, detailed placement with repair 38 s. Not checked: hold, the clock
tree, routing and IR drop. Macro paths rest on the fakeram typical-only view, so their slack is an estimate.
