Snoop stage and reverse decoder
===============================

Run 004 placed commit 00cd459, which took ``host_rsp_ready`` out of the wait-mask update, wrote the per-VC
next pointers from registered enables and gated only the valid bit of a back-invalidate with the link
state. The host response and next-pointer groups left the failing list, but the worst slack moved to
-98.4 ps, because the back-invalidate line now entered the reverse decoder straight from its register and
the first stage subtracted twice before its compare.

.. code-block:: text

   run 004: worst slack max -98.41, tns max -4465.52
   174 failing endpoints u_unpacker.rx_bi_line_q -> u_snoop.u_reverse_decoder.group_window
    35 failing endpoints u_host_if.req_addr_q -> u_host_if.u_decoder.window_*
     8 failing endpoints u_snoop.u_reverse_decoder.group_hit -> u_snoop.u_reverse_decoder.out_addr

Commit 82c93a4 loads each window's span (limit - base) and its sign into the active copy at commit, so the
first stage has one carry chain. Run 005 placed it.

.. code-block:: text

   run 005: worst slack max -75.74, tns max -865.27
   worst path u_snoop.u_reverse_decoder.group_hit[1]_reg -> u_snoop.u_reverse_decoder.out_addr[50]_reg

==================== ======== ========
figure               run 004  run 005
==================== ======== ========
worst setup slack    -98.4 ps -75.7 ps
total negative slack -4.47 ns -0.87 ns
placed cells         56,496   55,993
cell area (um2)      8,195    8,284
==================== ======== ========

The target is -55 ps. The reverse decoder's second stage (the choice among groups and the add that forms
the HPA) and the forward decoder's first stage are what remain. Storing each window's end address at commit,
so the first stage becomes two compares against constants, and splitting the add from the group choice are
the next changes. Not checked: hold, the clock tree, routing and IR drop.
