Placement at 40 read tags
=========================

The RTL of commit 955172f, with ``READ_TAGS`` at its new default of 40, was taken through synthesis, the
floorplan, the power grid and placement by ``make place`` on 6 threads. The outline follows from the
smaller cell area.

.. code-block:: text

   floorplan: die 149.904 x 187.380 um, core 147.744 x 185.220 um
   floorplan: cells 7749.5 um2, macros 6468.1 um2, utilization 0.5195, aspect 1.2500
   pdn: 781 of 2342 M7 tracks reserved
   [INFO GPL-1014] Final placement area: 8226.28 (+1.13%)
   placed cells 54407 (taps 4018 more), flops 12828, clock gates 165, buffers and inverters 14092
   worst slack max -61.25
   tns max -2669.70

================================ ============== ==============
figure                           run 002 (64)   run 003 (40)
================================ ============== ==============
cells at synthesis               60,757         52,441
placed cells, taps aside         63,215         54,407
die (um)                         156.8 x 196.0  149.9 x 187.4
utilization                      0.535          0.534
worst setup slack, SS            -160.6 ps      -61.3 ps
total negative slack             -28.07 ns      -2.67 ns
================================ ============== ==============

Forty tags is the end of the accepted range nearest 50,000 placed cells, and the design still stands about
9% above that figure there. The plan's estimate left out the host tag kept per read tag, the staging
queues, the response holding register and the scan flops' output inverters, so the planned size is
corrected in the specification rather than met by cutting function.

The worst path still starts at the link sequencer's state and runs through the gating of the back-invalidate
into the reverse decoder's first stage (1,111 ps of data against 1,050 ps required). Only the valid bit
needs that gating, so the fix is in the RTL. The next two groups of failing endpoints in run 002, the
``host_rsp_ready`` input into the wait-mask update and the receive valid into the per-VC next pointers, are
also RTL structure and are taken out of their stages in the same change.

Stage times: synthesis 68 s, scan 8 s, outline 3 s, power grid 54 s, global placement 437 s, detailed
placement with repair 40 s. Not checked: hold, the clock tree, routing and IR drop. Macro paths rest on the
fakeram typical-only view, so their slack is an estimate.
