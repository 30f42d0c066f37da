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

Those two rows are removed.

Whole sign-off run
------------------

A whole ``signoff run`` of the trial (configuration of commit 57131c6, 6 jobs, 68 minutes) ends SIGNOFF FAIL with 23
checks passed. It is the first whole run on the new floorplan, and it shows what the unrepaired database still misses
beside its timing::

   PASS  routing, lvs, grid, placement, macros, power (63.6 mW), corners, parasitics, sdc, constrained, exceptions
   FAIL  drc          3 of 4 items passed, 3452 s
           fail pending/*: nothing fails under the pending row mti_top:drc:*: remove the row
   OPEN  ir           1 of 2 items passed
           fail drop/VDD: 2.5763 % (at most 2.5), 18 mV at clkload85 (274.833, 371.25)
   OPEN  clocks       fail slew/func/TT: 370.49 ps (at most 60), u_merge.order_entries[18][1]$_DFFE_PP_/CLK;
                      1207 of 3077 pins over
   OPEN  electrical   fail slew/func/SS: 619 pins over; fail port_buffers: 48 ports meet logic with no buffer
   OPEN  slack        fail setup/func/SS: -0.15835 ns; fail hold/func/FF: -0.053975 ns;
                      fail setup/shift/SS: -4.5003 ns, core_rst_n to u_cfg_cdc.u_core_reset_sync.meta$_DFF_P_/D;
                      fail removal/shift/SS: -0.033825 ns, cfg_rst_n to u_cfg_reset_sync.meta$_DFF_PN0_/RESETN
   FAIL  levels       fail mti_lane: no run of its own has judged this GDS
   FAIL  record       the recorded figures are run 011's

The findings and what the next run does about them:

- The DRC deck finds nothing beyond the stock classes on the new floorplan (run 011: 47,468 markers), so the pending
  row mti_top:drc:* is removed.
- The worst VDD drop, 2.58%, lies at the east band next to the middle channel, where the leaf trees of two k-means
  clusters put their buffers and dummy loads side by side; VSS passes.
- The leaf trees' buffers stand in the bands on both sides of the tiles, so their last nets cross a tile: 1,207 clock
  pins are over the 60 ps clock slew limit at TT. The next tree keeps each tree within one strip of the floorplan.
- 48 ports, among them cfg_rst_n and reg_ack, have no buffer of their own: the top now buffers every data input and
  every output at placement, as the tile does.
- In the shift mode the core reset reaches the register clock's synchronizer of it through the test-mode bypass, as a
  crossing whose 1 ns bound counts the 4 ns shift input budget of the pin. Timing that flop against the register clock
  instead left the crossing without a bound, which the crossing check does not accept, so the constraints stay as
  they were and the miss is listed. The synchronizers' removal checks, dropped in the functional mode, get delay cells
  in the shift mode.
- The levels check fails because the trial's folder holds a copy of the tile's GDS that the tile's own run did not
  judge; the top's next run reads the tile's views from the tile's signed-off build.

The top of this trial has the placement of run 015 (picture there); no layout picture of the routed GDS is kept,
because the klayout rendering labels the empty SRAM views over the metal.
