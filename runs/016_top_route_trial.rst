Run 016: trial detailed route of run 015's top
==============================================

Run 015's repair on the global routes did not finish, so this trial takes its clock-tree database through global
routing without repair and into detailed routing, to see how the new floorplan routes. The change is
``runs/016_top_route_trial.patch`` (``global_route_repair`` set to 0), which applies to commit eaa1ba3.

==================================  ========================  ========================
Figure                              Run 011                   Run 016
==================================  ========================  ========================
Global-route overflow               269,273 (3 iterations)    0 (30 iterations allowed)
Global route, time                  68 min                    8 min
Global-route wirelength             not recorded              1,024,490 um
Detailed-route markers, iteration 0 544,405                   20,189
Detailed-route markers left         373,526 (2 iterations)    0 (59 min)
Setup / hold at global route        -1,234.9 ps / not read    -149.6 ps (SS) / -36.7 ps (FF)
Setup WNS, routed and extracted     -1,686.5 ps               -158.4 ps (SS, unrepaired)
==================================  ========================  ========================

From the routing log::

   [INFO DRT-0199]   Number of violations = 20189.
   [INFO DRT-0199]   Number of violations = 4103.
   [INFO DRT-0199]   Number of violations = 3190.
   [INFO DRT-0199]   Number of violations = 475.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 07:26:28, elapsed time = 00:58:52, memory = 17274.26 (MB), peak = 20741.89 (MB)
   Final, extracted         WNS   -158.4 ps   TNS   -11561.3 ps

The top routed to no marker in 59 minutes on 12 threads, and was filled, extracted and streamed to GDS. Its timing is
unrepaired and misses setup by 158.4 ps at SS, extracted, much as at global route, so this database is a routability
trial and not a candidate for sign-off. A sign-off run of only the routing and LVS checks on it passes every item
but the pending rows of run 011's routing markers and shorts, under which nothing fails any more::

   FAIL  lvs          7 of 8 items passed, 368 s
           fail pending/shorts: nothing fails under the pending row mti_top:lvs:shorts: remove the row
   FAIL  routing      6 of 7 items passed, 394 s
           fail pending/*: nothing fails under the pending row mti_top:routing:*: remove the row

Those two rows are removed. The DRC deck, IR drop and the other checks were not run on this trial.

The top of this trial has the placement of run 015 (picture there); no layout picture of the routed GDS is kept,
because the klayout rendering labels the empty SRAM views over the metal.
