Run 002: tile reshaped to a near-square outline
===============================================

Run 001 placed ``mti_lane`` on an outline as tall as an SRAM, 311 rows in an 84.000 um die. The area rule of the plan
(Floorplan) sizes the core at 1.36 times the synthesized cell area over 0.62. At that height this gives a core 151.9 um
wide, so the tile had an aspect ratio of 1.81 against the specification's 1.3 (design review, item C2).

The core is now 415 rows (112.050 um) tall, and the die keeps the 15 nm margin above and below it, so it is 112.080 um
tall. The width still comes from the area rule. With 5,814.5 um2 synthesized, the core is 113.832 um wide and the die
114.912 um. In the top the two SRAMs will stand centred in the tile's row. Their origin is 14.016 um above the tile's
bottom edge, which is 73 steps of the top's 0.192 um macro grid and the step nearest to the centre (14.040 um). Because
0.192 um is a whole number of M4 and M6 tracks, the SRAM pins stay on the tile's tracks. Each factor pin takes the M4
track of its SRAM pin moved up by 14.016 um, and each history pin takes the nearest free M6 track to that position. The
pin sides, the power grid, the taps, the four scan chains and the placement settings are unchanged. The floorplan
check now holds the tile's die height at 112.080 um.

=================================  ========================  ========================
Figure                             Run 001                   Run 002
=================================  ========================  ========================
Rows                               311                       415
Core (w x h)                       151.9 x 84.0 um           113.8 x 112.1 um
Die (w x h)                        153.0 x 84.0 um           114.9 x 112.1 um
Aspect ratio (core)                1.81 (limit 1.3)          1.02 (limit 1.3)
Placed cells                       49,176                    48,097
Placed cell area                   6,143.3 um2               6,105.2 um2
Utilization at placement           48.0%                     47.9%
HPWL after legalization            214,083 um                185,464 um
Setup WNS / TNS at SS              +0.4 ps / 0 ps            +65.8 ps / 0 ps
Micro-rotation loop, worst         +94.9 ps                  +117.8 ps
SLVT share                         0%                        0%
=================================  ========================  ========================

From the floorplan and placement logs::

   Cell area 5814.5 um2, core 113.832 x 112.050 um (12754.9 um2), die 114.912 x 112.080 um
   Floorplan: SRAM origin 14.016 um above the tile's, 73 steps of 0.192 um
   Scan: 4 chains, 0 synchronizer first stages kept off the chain ends
   Global placement         WNS     62.6 ps   TNS        0.0 ps
   Placed: 48097 cells, 6105.2 um2 of cells over 12754.9 um2 free core: 47.9% utilization, SLVT 0.0%
   Detailed placement       WNS     65.8 ps   TNS        0.0 ps
   Micro-rotation loop: 717 registers, worst slack 117.8 ps

All 522 factor pins lie exactly on their SRAM pin's y plus 14.016 um, on M4. The 206 history pins lie on M6 within
0.468 um of that position, because the pins stay off the M6 straps. The worst path at SS is a scaler output into a
column unit's register (``u_stage_1.u_scaler.middle_q[3]`` to ``u_stage_1.g_column[1].u_column_b.x[17]``). The
floorplan check passed every tile item::

   check_floorplan: mti_lane: ok    aspect ratio: die 114.912 x 112.080 um, 1.03:1, limit 1.3:1
   check_floorplan: mti_lane: ok    utilization: placed cell area 6105.2 um2 over free core 12754.9 um2 is 47.9%, limit 62%
   check_floorplan: mti_lane: ok    clock pin: core_clk at y 56.016 um of 112.080 um on the east edge
   check_floorplan: 16 checks, 0 failed

The LEF and the SS, TT and FF Liberty views were written from this placement, one corner a session. Note that the 84 um
outline gave -32.9 ps and a loop slack of +113.4 ps when it was placed again through make before this change, so the
setup figures of run 001 carry about 30 ps of spread between runs.

The clock tree, routing, hold, IR drop and early sign-off were not run on the new outline. The top was not rebuilt
with it, and the top's items of the floorplan check were not run. The top's floorplan still stacks its rows at
93.888 um with the SRAMs at the tile's origin, so it must move to a row pitch that is a multiple of 0.192 um and at
most 10 um more than the tile (121.920 um, 635 steps, leaves 9.840 um channels) and put the SRAMs 14.016 um above each
tile.

.. image:: img/lane_place_002.png
   :width: 600
