Run 008: trial global route of the top
======================================

The placement of run 006 was routed globally with the top's layer adjustments (M2 and M3 0.30, M4 0.20, M5 and M6
0.15, M7 0.10) and two congestion iterations, to judge the floorplan before the clock tree. The tiles' abstract of
that run obstructs M1 to M6 over each tile, so over a tile only M7, which is vertical, is free.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1480029        498019           33.65%            36 /  2 / 202913
   M3             1826716        432974           23.70%             2 / 19 / 151567
   M4             1528459        423670           27.72%            22 /  2 / 133016
   M5             1930949        242788           12.57%             2 / 12 / 59761
   M6             1613241        534677           33.14%            19 /  1 / 58257
   M7             1749321         68486            3.92%             1 /  9 / 24066
   Total         10128715       2200614           21.73%            82 / 45 / 629580

Sorted by place, 87% of the overflow is in gcells with no capacity over the tiles, within 20 um of a tile's lower and
upper edges and spread over their whole width, and 70% of that over the east tiles. The rest is in the channels (6%)
and the south band (5%). The nets that cross a row (the east tile's samples from the west band, the west tile's
results to the east band, the control and scan nets and the repair buffers in the channels) do not fit in the 9.84 um
channels, so the router spills them over the tiles' edges.

The channels cannot grow past the specification's 10 um. The tile instead routes its signals on M2 to M5 (it used M6
for 4% of its wiring in run 007), and its abstract obstructs M6 only under the tile's own supply straps, which leaves
about 90% of the M6 tracks over every tile to the top's horizontal wiring.
