Global route of the first clock tree: congestion
================================================

Run 008 took run 007's placement (commit 3266aa0 with the constraint fix of c369a41) through the
clock tree and global route of commit beb25af, on 6 threads in ``build/flow``. Global route stopped after 82
extra iterations with overflow left, so the run went no further.

.. code-block:: text

   cts: 13 delay buffers at the root of clk_reg, -1.7 ps from the mean of clk_core
   cells after the tree and repair: 76,441, of which 10,877 hold buffers, 1,848 clock buffers and 1,167 dummy loads
   [INFO GRT-0096] Final congestion report:
   M2              454677        183040           40.26%             1 /  0 /  2
   M4              603885        207883           34.42%             1 /  0 /  2
   M5              650792        159343           24.48%             0 /  1 /  1
   M6              573114        154366           26.93%             1 /  0 /  7
   Total          3470291       1092601           31.48%             3 /  1 / 12
   [ERROR GRT-0116] Global routing finished with congestion.

The hold buffers were the cause. The chains had been stitched by location before the tree, so 8,855 of the
13,548 links between scan flops joined flops on different clock leaves, and with the scan enable free in the
flow every such link whose capture flop is clocked later needed a hold buffer: 5,870 of the buffer chains
end on a scan input. The clock skew among flops is moderate (10% to 90% of arrivals within 404 to 453 ps
at SS before repair), so the fix is the order of the chains, not the tree. An SRAM clock pin on a leaf also
arrived some 130 ps after its flops, which put hold buffers on the write data of the 64x256 macros.

Commit 390fe2b reorders each chain by clock leaf after the tree (later leaves first within runs of eight),
gives every SRAM a clock buffer of its own, and halves the M5 strap pitch for the IR drop of the small
macros. Run 009 is that commit.

Not run: detailed routing and everything after it.
