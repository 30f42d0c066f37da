Run 007: tile clock tree and global route
=========================================

The tile of run 002 was taken through the clock tree, repair and global routing with signals on M2 to M6. The tree is
built in LVT from the east clock pin with its wires estimated on M5. The tree builder makes one tree for the free
registers (six levels) and one for the 18 CORDIC clock gates, with a two-level tree below each gate.

Two faults showed on the first tries and were fixed in the flow:

- With the test pins free, ``scan_en`` was timed as an input at the functional period, and setup repair chased its
  unbuffered 4,886-pin net (-24,053 ps, then -1,264 ps after buffering). The pins are now freed only for
  ``repair_design`` and held again for timing repair. The scan flops' hold check on ``SI`` has no condition, so hold
  repair still covers the shift paths.
- ``repair_timing -hold`` stopped at -33 ps on the input-port registers after one buffer each (RSZ-0064). A second
  pass closes them, and any endpoint still short of the margin gets an HB delay cell. The HB cells are freed only for
  hold repair.

=================================  ==============  ==============  ==============
Figure                             Placed          Clock tree      Global route
=================================  ==============  ==============  ==============
Setup WNS at SS                    +59.4 ps        +20.5 ps        +1.0 ps
Hold WNS at FF (margin 10 ps)      -11.8 ps        +8.8 ps         +10.1 ps
Cell area                          6,105 um2       6,440 um2       6,442 um2
Hold buffers                       0               1,749           1,749
Global-route overflow              not routed      not routed      0
=================================  ==============  ==============  ==============

From the clock tree and routing logs::

   [INFO RSZ-0032] Inserted 1403 hold buffers.
   [INFO RSZ-0032] Inserted 346 hold buffers.
   Hold padding: 0 delay cells (HB4xp67_ASAP7_75t_L)
   Clock tree repaired      SS  setup WNS     20.5 ps   hold WNS     26.4 ps
   Clock tree repaired      FF  setup WNS    294.0 ps   hold WNS      8.8 ps
   Global route repaired    SS  setup WNS      1.0 ps   hold WNS     26.9 ps
   Global route repaired    FF  setup WNS    291.8 ps   hold WNS     10.1 ps

Layer usage at global route (M2 50.1%, M3 40.7%, M4 26.7%, M5 8.4%, M6 4.0%) showed that the tile hardly needs M6.
A trial global route of the top on the same tile views (run 008) then overflowed over the tiles, so the tile is now
routed on M2 to M5 and M6 carries only its straps and edge pins. Detailed routing of this database was stopped in its
first iteration for that change. The clock insertion delay is about 276 ps at SS to the free registers and 234 ps to
the gated ones, and the port registers are within 29 ps of the mean arrival at FF.
