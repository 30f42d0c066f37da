Run 017: the top with strip clock trees, balanced again on the global routes
==========================================================================

Run 017 takes the top from run 015's floorplan through placement, the clock tree, global and detailed routing, fill
and GDS, and signs it off whole. It is built by the flow of commit 987cc76 on the tile of run 014. Three trials on the
same placement decided the clock tree; they are named below by what they changed.

Causes found
------------

- **Port budgets against the wrong register.** The SDC picks the register nearest the mean clock arrival as it is
  read, as the reference of every port budget. The flow read it before the tree's wires were estimated, and on the
  global routes that register was 60 ps early: a fresh session read hold -55.2 ps at FF on the dispatch's inputs
  where the same database, with the SDC read again, reads +9.3 ps. The flow now reads the SDC again whenever the
  parasitics change their source (after the tree is estimated, on the global routes, after extraction).
- **Leaf trees that span a tile.** Run 015's k-means clusters spread up to 264 um across, and their trees took 60 to
  306 ps. One tree a row (a trial) spanned the tiles, and its buffers stood in the bands on both sides: leaf nets of
  25 registers crossed a tile and reached 470 ps of clock slew at SS. The registers now hang on strip buffers, three a
  row (west band, SRAM column, east band) and three more for the register band, 20 in all.
- **The tree builder's obstruction model.** With it, the builder reported 7 blockages for the 24 macros and their
  channels and moved the buffers of the SRAM column's trees to the bands, up to 130 um from their registers: 1,386 of
  3,101 clock pins were over 60 ps at TT on the global routes, the worst at 516.7 ps. Without it, legalization places
  them in the gaps beside the SRAMs.
- **Balance that chased its own overshoot.** Run 015 raised the balance target every round to the latest branch, so
  the branches that overshot drove the target from 707 to 907 ps in twelve rounds on the global routes. Each step's
  target is now fixed when it starts.

Trials on the placement of this run
-----------------------------------

==================================  =====================  =====================  =====================
Figure                              Obstruction model on   Obstruction model off  Pin buffers, ties
==================================  =====================  =====================  =====================
Delay buffers in the balance        164                    79                     90
Setup / hold, tree before repair    -92.0 / -142.1 ps      -64.7 / -36.8 ps       -66.9 / -39.4 ps
Hold buffers / delay cells, tree    923 / 153              11,543 / 93            4,668 / 88
Setup / hold, global route          -140.4 / -105.8 ps     -33.0 / -6.7 ps        -44.1 / -38.9 ps
Setup / hold, balanced again        -96.4 / -104.4 ps      -26.3 / -7.0 ps        -29.5 / -19.8 ps
Delay cells on the global routes    1,984                  18                     629
Setup / hold, global route repaired -53.8 / -7.3 ps        +1.9 / +10.9 ps        +1.9 / +10.0 ps
Clock pins over 60 ps at TT         1,386 (516.7 ps)       24 (98.2 ps, tiles)    16 (78.3 ps)
Global-route stage                  1,301 s                227 s                  589 s
==================================  =====================  =====================  =====================

Setup is at SS and hold at FF, in the functional mode; the clock slews are read on the global routes at TT. The
third trial is run 017. It adds a buffer at each tile's clock pin (the far tile's pin had 98 ps of slew without
one) and a tie cell beside each tie load (run 016's TIEHI drove set pins 360 um apart, at 0.78 ns of slew); its
placement also buffers every port. Its tree puts the SRAM clocks from 10.3 ps early to 65.4 ps late against their
targets 70 ps before their pair access, after they were delayed again on the global routes.

In the shift mode, read in a session of its own, the global routes of run 017 hold +5.8 ps at FF and +20.9 ps at SS,
and setup is +685.8 ps: no reset or set pin needed a delay cell.

Global route
------------

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1898078        205767           10.84%             0 /  0 /  0
   M3             2297437        285961           12.45%             0 /  0 /  0
   M4             1920241        248565           12.94%             0 /  0 /  0
   M5             2342106        160641            6.86%             0 /  0 /  0
   M6             2633591        479049           18.19%             0 /  0 /  0
   M7             4252431         34149            0.80%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 868933 um
   Global route repaired    SS  setup WNS      1.9 ps   hold WNS     26.5 ps
   Global route repaired    FF  setup WNS    245.4 ps   hold WNS     10.0 ps

The clock pins still over 60 ps at TT on the global routes are 16 registers on four nets of the bands' and the SRAM
column's trees, whose registers stand in a line up to 104 um long (the worst, 78.3 ps, at
``u_status.sat_band[4]``).
