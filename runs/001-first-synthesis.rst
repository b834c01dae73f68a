First synthesis
===============

The RTL was synthesized flat at the slow corner (SS, LVT) from the design description's
file list, with ``READ_TAGS`` at its RTL default of 40. An earlier state of the same RTL,
with the default at 64 and the files listed by hand because the description had none yet,
was synthesized too, and once more with ``READ_TAGS`` = 40 set through make.

.. code-block:: text

   build/flow/1_synth.v: 63.612 s elapsed
   Chip area for module '\fmi': 6982.566120
     of which used for sequential elements: 3754.641600 (53.77%)
   scan: 12876 flops replaced, 113 clock gate test pins on scan_en, 0 tie cells removed, 0 plain flops left

=========================== ============== ============== ==============
figure                      listed RTL, 40 earlier RTL, 64 earlier RTL, 40
=========================== ============== ============== ==============
cells                       54,760         60,757         52,441
flops (DFFHQNx1)            12,876         15,348         12,828
clock gates (ICGx1)         165            213            165
cell area (um2)             6,983          8,006          6,814
=========================== ============== ============== ==============

Every flop mapped to DFFHQNx1, and every one was swapped for SDFHx1. Of the 165 clock gates,
113 were inferred by the synthesis (at least 8 flops a gate) and had their test enable moved
from a tie cell to ``scan_en``. The other 52 come from the RTL's own gate wrapper, which
already takes ``scan_en``. The earlier RTL gave about 350 cells for each read tag.

Each DFFHQN needs an inverter on its output or its input (7,997 INVx1 and INVxp67 here),
because the kit's scan flop has only QN.

Not checked: equivalence of the netlist to the RTL, and whether the 5,007 BUFx2 cells that
the mapper added are all needed.
