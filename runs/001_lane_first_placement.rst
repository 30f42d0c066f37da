Run 001: first placement of the tile
====================================

The first full synthesis of ``mti_lane`` was placed on an outline as tall as an SRAM (84 um), as the plan then said.
Synthesis (Yosys, LVT, SS) gave 46,447 logic cells and 5,770 um2, about twice the specification's estimate of 24,000
cells. The core was sized as 1.36 times the synthesized area over 0.62, which at that height gives 151.9 um of width.

================================  =================
Figure                            Run 001
================================  =================
Core (w x h)                      151.9 x 84.0 um
Aspect ratio                      1.81 (limit 1.3)
Placed cells                      49,176
Placed cell area                  6,143.3 um2
Utilization at placement          48.0%
Setup WNS / TNS at SS             +0.4 ps / 0 ps
Micro-rotation loop, worst        +94.9 ps
SLVT share                        0%
================================  =================

From the placement log::

   Placed: 49176 cells, 6143.3 um2 of cells over 12796.0 um2 free core: 48.0% utilization, SLVT 0.0%
   tns max 0.0
   worst slack max 0.4
   Micro-rotation loop: 717 registers, worst slack 94.9 ps

Timing is met with ideal clocks, scan flops, 5% OCV and 30 ps of uncertainty. The outline is not: at 84 um the tile is
1.81 times as wide as tall. The size led to ``LANES`` = 12 (plan, Size) and to the tile reshape of run 002. Clock
tree, routing and hold were not run.

.. image:: img/lane_place_001.png
   :width: 600
