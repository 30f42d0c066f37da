Run 005: top unfenced
=====================

Run 005 starts from the global placement of run 004 and repeats the detailed placement and repair with the modules
left unfenced, so that the placer keeps each module where its nets pull it. The macros, rows, channels, pins and grid
are those of run 004. An earlier trial on the 84 um tiles had shown the same direction (-829.8 ps unfenced against
-2,177.7 ps fenced).

==============================  ==================  ==================
Figure                          Run 004 (fenced)    Run 005 (unfenced)
==============================  ==================  ==================
Setup WNS at SS                 -1,108.7 ps         -462.4 ps
Setup TNS at SS                 -194.3 ns           -61.6 ns
Placed cell area                3,905.6 um2         3,777.3 um2
==============================  ==================  ==================

From the placement log::

   Placed: 20300 cells, 3777.3 um2 of cells over 56375.3 um2 free core: 6.7% utilization, SLVT 0.0%
   Detailed placement       WNS   -462.4 ps   TNS   -61596.0 ps

The worst endpoints are the merge's credit counters (``u_merge.reserved``, ``u_merge.pending``), the register file's
read data from ``reg_addr`` and the tiles' scan inputs, which reach the far tiles from the south edge with no register
on the way. The flow now leaves the modules unfenced by default. The top is still 412 ps outside the 5% of the period
that this stage allows: the scan inputs need a pin placement next to each tile's chain or a register stage, and the
merge's credit logic another pipeline stage. The global-route overflow of this run was not recorded. Routing, the
clock tree and hold were not run.

.. image:: img/top_place_005.png
   :width: 300
