Run 009: top placed within the period
=====================================

Run 009 places the top on the netlist with the merge's registered one-hot selects, with the merge's gate reset
synchronizer fixed in the east band beside ``out_valid`` by the floorplan script, and with the M9 straps at a 50 um
pitch under the bump columns. The tiles are placed from the placed tile's early views, as in run 006. Setup repair
after placement brings every endpoint to +2.0 ps, and the legalization that follows leaves -27.8 ps, inside the 5% of
the period that the trial netlist must meet at placement.

=================================  ========================  ========================
Figure                             Run 006                   Run 009
=================================  ========================  ========================
Setup WNS at SS                    -149.3 ps                 -27.8 ps
Setup TNS at SS                    -0.89 ns                  -0.14 ns
Violating endpoints                39                        11
Placed cells                       20,326                    19,554
Placed cell area                   3,782.3 um2               3,708.6 um2
Utilization of the free core       6.7%                      6.6%
SLVT share                         1.1%                      0.2%
Top synthesized logic cells        15,316                    14,917
=================================  ========================  ========================

From the placement log::

       final |       0 |      72 |        4 |      0 |     0 |    +0.0% |    2.037 |   -67500.0 |        0.0 |      0 | u_dispatch.u_queue.slots\[0\]\[53\]$_DFFE_PP_/D
   Placed: 19554 cells, 3708.6 um2 of cells over 56375.3 um2 free core: 6.6% utilization, SLVT 0.2%
   Detailed placement       WNS    -27.8 ps   TNS     -144.6 ps

The endpoints below zero are the merge's head queue and order count (-27.8 ps and -24.1 ps), four head queue slots,
two output registers and the status counters, all within 28 ps. The micro-rotation loop lies inside the tiles. The
tile's own placement with signals on M2 to M5 gives it +117.3 ps (setup WNS +59.6 ps, 48,090 cells, 47.9%
utilization), and flat timing per instance comes with the routed levels. The clock tree, routing and hold were not run
on this placement.

.. image:: img/top_place_009.png
   :width: 300
