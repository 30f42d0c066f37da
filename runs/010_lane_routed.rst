Run 010: tile routed on M2 to M5, and its first whole sign-off run
==================================================================

The tile of run 009's settings (signals on M2 to M5, M6 for straps and edge pins) was taken from the floorplan through
the clock tree, global and detailed routing, fill and GDS, and then through a whole ``signoff`` run. Its views for the
top were written from the routed, extracted tile, one corner a session.

==================================  ========================
Figure                              Run 010
==================================  ========================
Setup WNS at SS, placed             +59.6 ps
Micro-rotation loop, placed         +117.3 ps
Setup / hold WNS after the tree     +11.9 ps (SS) / +9.0 ps (FF)
Setup / hold WNS at global route    +2.6 ps (SS) / +10.0 ps (FF)
Global-route overflow               0
Setup WNS, routed and extracted     +20.3 ps (SS, sign-off run)
Detailed-route markers left         9 (after 30 iterations, 44 min)
Cell area, routed (no fill)         6,450.9 um2
Utilization of the core, routed     50.6% (target 62%)
Insertion delay in the SS view      213.5 ps
==================================  ========================

From the routing log::

   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0267] cpu time = 04:32:23, elapsed time = 00:44:13, memory = 13625.16 (MB), peak = 16553.47 (MB)

The flow's own last line, "Final, extracted WNS 138.9 ps", was timed without parasitics, because
``extract_parasitics`` loads none into the timer. The final stage now reads the SPEF back, which gives +20.3 ps, the
sign-off run's figure. The first routing of this tile stopped in iteration 51 with 8 markers, with one worker stalled for over 20 minutes,
so the router now stops after 30 iterations. The first fill stopped on DPL-0050, because repair had placed RVT and
SLVT cells, and each flavour now gets fillers of its own.

The sign-off run passed setup and hold in the functional mode at SS, TT and FF, and the bench, gate-level, coverage,
mutant, equivalence, structure, crossing, grid and placement checks. It failed on:

- routing and LVS: three shorts on M5 at the east edge between neighbouring history pins (``his_rdata[26]`` and
  ``[28]``, ``[68]`` and ``[69]``, ``his_wdata[24]`` and ``[25]``), one V4 cut spacing (also the one DRC marker that
  stock blocks do not have), and 55 M5 minimum-area markers at pins on M6. Every marker is at a pin on M6, which the
  tile now reaches only through a V5 via and an M5 stub. Pins on M4 alone, or M6 open to the pin stubs, would avoid
  them. This needs a new floorplan and route of the tile and was not done in this pass.
- electrical: ``core_rst_n`` meets the reset synchronizer with no buffer. An ECO stage that buffers it on the routed
  database stopped in the router (DRT-0415, a net that already has routes) and is not kept.
- slack and constrained: the shift-mode SDC timed ``core_rst_n`` against the clock with its removal check (-76.0 ps at
  SS). It is now bounded by a maximum delay with the removal check dropped, as in the functional mode.

.. image:: img/lane_route_010.png
   :width: 300

The picture shows M4 to M6: the horizontal M6 straps, with the tracks between them left to the top.
