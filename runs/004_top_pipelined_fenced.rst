Run 004: top with pipelined RTL and reshaped tiles, fenced
==========================================================

The top was placed again after two changes: the merge, the status counters and the dispatch were pipelined (the merge
reads its order queue ahead and decides from flops, each counter is two 16-bit halves with a registered carry, each
module has its own reset copy), and the tiles now have the 114.9 x 112.1 um outline of run 002. The SRAMs stand
14.016 um above their tiles, the row pitch is 121.92 um and the channels are 9.84 um. The die is 320.0 x 741.5 um.
After global placement each module's cells were fenced into its band or gap, as in run 003.

==============================  ==================  ==================
Figure                          Run 003             Run 004
==============================  ==================  ==================
Setup WNS at SS                 -2,177.7 ps         -1,108.7 ps
Setup TNS at SS                 -111.0 ns           -194.3 ns
Global-route overflow           495,532             583,343
Widest channel                  9.888 um            9.840 um
==============================  ==================  ==================

From the placement log::

   Global placement         WNS  -1967.3 ps   TNS  -222441.8 ps
   Placed: 20820 cells, 3905.6 um2 of cells over 56375.3 um2 free core: 6.9% utilization, SLVT 0.0%
   Detailed placement       WNS  -1108.7 ps   TNS  -194251.0 ps

The worst paths now end at the output registers (``out_i``) and start at the merge's reset copy. They run through the
output queue's shift logic, which the 10 um east band stretches along the whole east edge, with about 1 ns of wire
buffers. The fences hold the logic of a 700 um tall band in a strip 10 um wide, so a module that needs to be compact
cannot be. Routing, the clock tree and hold were not run.

.. image:: img/top_place_004.png
   :width: 300
