Run 017: the top with strip clock trees, balanced again on the global routes
==========================================================================

Run 017 takes the top from run 015's floorplan through placement, the clock tree, global and detailed routing, fill
and GDS, and signs it off whole. It is built by the flow of commit 5fbe35e on the tile of run 014 (the shift constraints of 987cc76, which that commit
restored, are read only where no reset pin needed a delay cell, so the database is the same). Three trials on the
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

Detailed route, fill and GDS
----------------------------

::

   [INFO DRT-0199]   Number of violations = 11105.
   [INFO DRT-0199]   Number of violations = 1034.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 04:29:58, elapsed time = 00:25:58
   [INFO ANT-0002] Found 0 net violations.
   Final, extracted         WNS     27.6 ps   TNS        0.0 ps

The top routed to no marker in 26 minutes on 12 threads (run 016: 59 minutes) and was filled, extracted, streamed
and its views written, one corner a session.

Whole sign-off run
------------------

``signoff run signoff/mti_top.toml -j 8 --record`` on this database::

   PASS  lock, size, placement, structure, design, equiv, parasitics, corners, crossings, grid, constrained,
         bench, sdc, exceptions, coverage, power (200.88 mW), macros, gatesim, routing, rtl, mutants, lvs, levels,
         goals
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 336 pins over; worst _19301_/A 0.5233 ns (at most 0.32)
           fail slew/func/TT: 43 pins over; worst _19301_/A 0.3786 ns (at most 0.32)
           fail slew/func/FF: 1 pins over; worst _19246_/C 0.3438 ns (at most 0.32)
   OPEN  slack        40 of 45 items passed
           fail hold/func/FF: -0.005069 ns, u_merge.row_result[30]$_DFFE_PP_/QN to
                u_merge.row_result[80]$_DFFE_PP_/SI; 10 of 13179 endpoints miss
           fail setup/shift/SS: -4.4 ns, core_rst_n to u_cfg_cdc.u_core_reset_sync.meta$_DFF_P_/D
           (and the same at TT and FF, and hold/shift/FF as in func)
   OPEN  clocks       14 of 16 items passed
           fail slew/func/TT: 72.2 ps (at most 60), u_merge.row_result[176]$_DFFE_PP_/CLK; 12 of 3077 pins over
   FAIL  ir           2 of 3 items passed
           fail pending/*: nothing fails under the pending row mti_top:ir:*: remove the row
   FAIL  drc          3 of 4 items passed, 2427 s
           fail pending/*: nothing fails under the pending row mti_top:drc:*: remove the row
           note: 205883 markers lie in 18 rules that stock blocks break too, and are not judged
   figures: die_area_um2=2.2035e+05 cell_area_um2=3950.7 wire_length_um=8.0826e+05 power_mw=200.88
            setup_slack_ns=-4.4 hold_slack_ns=-0.005069
   SIGNOFF FAIL mti_top (not signed off): 24 passed; failed: ir, drc; open: slack, clocks, electrical

Functional setup is met at SS, TT and FF; port registers lie within their limit. IR drop and DRC pass: the two
failures are the pending rows of run 011, under which nothing fails any more, and are removed. The worst static drop
is 2.50% on VDD (the limit is 2.5%) and 1.37% on VSS, read from the run's voltage maps. The levels check passes on
the tile's own sign-off run 014. The figures are written to ``runs/signoff.csv`` (``--record``).

What stays open, and why:

- **Shift-mode setup, -4.4 ns at SS.** Through the test-mode bypass the core reset pin feeds the register clock's
  synchronizer of it, so that crossing's 1 ns bound counts the pin's 4 ns shift budget. Timing the flop against the
  register clock left the crossing without a bound, which the crossing check refused in CI. The RTL now feeds that
  synchronizer from the core reset synchronizer in test mode too (``doc/plan.rst``, RTL freeze); the top is not yet
  rebuilt with it.
- **Hold, -5.1 ps at FF.** Ten scan inputs of the merge's row results, held 10 ps on the global routes, lost it once
  extracted. The flow now holds 20 ps on the global routes.
- **Clock slew at TT, 72.2 ps against 60 ps.** Twelve registers of the bands' and the SRAM column's strip trees stand
  in lines up to 104 um long on one net. The flow now cuts clock wires at 50 um.
- **Slew, 336 pins over 0.32 ns at SS (43 at TT, 1 at FF).** Most are the inputs of the placement repair's own wire
  buffers, 160 um apart, driven through M2 and M3. The flow now cuts wires at 100 um with 20% of slew margin, and
  repairs slew again after the tree's hold buffers.

Each of those flow changes was tried at global route (below) and is not yet routed.

Own checks on the final databases
---------------------------------

- Flat timing (``runs/flat_timing``, sta with both levels' final netlists and each instance's SPEF): the
  micro-rotation loop meets in every instance ``u_lane_0`` to ``u_lane_11``, setup +89.5 ps and hold +58.7 ps at SS.
  Flat setup is +0.8 ps at SS and hold -7.7 ps at FF in the functional mode; the shift mode misses setup by 4.4 ns at
  SS on the reset crossing above and hold by 8.7 ps at FF.
- Clock arrival across the levels at SS: tile registers 678.3 ps on average, the top's registers 650.4 ps and the
  SRAM clock pins 610.6 ps (from 545.8 to 673.0 ps), so the SRAM pins lead their registers by about 40 ps against the
  planned 70 ps.
- Scan shift through every chain of both levels on the final netlists: PASS (4 tile chains, 51 top chains).
- Floorplan check on the final databases: 31 of 33 checks pass. The top's module bands fail as in run 015 (the merge's
  5,008 cells over the SRAM column), and the tile's utilization, 62.7%, fails the check's 62% bound.

.. image:: img/top_place_017.png
   :width: 250

The picture shows the placed top of run 017: the dispatch (olive) at the west pins, the merge (blue) over the SRAM
column at the middle channel and in the east band, the register band (cyan) at the south edge, and each pair access
beside its SRAMs.

Trial of the flow changes that follow run 017
---------------------------------------------

The flow changes made for run 017's misses (hold margin 20 ps on the global routes, clock wires cut at 50 um, wires
cut at 100 um with 20% slew margin, slew repair after the tree's hold repair) were tried through global route on run
017's netlist, before the RTL change. Setup, the clock slews and the slew misses are read in a fresh session on the
global routes, hold at FF at the end of the global-route stage:

==================================  =====================  =====================
Figure                              Run 017                Trial
==================================  =====================  =====================
Setup WNS at SS, placed             +11.0 ps               -10.5 ps
Clock wires cut by the tree's       20                     33
repair (long wires)
Setup / hold, global route repaired +4.3 / +10.0 ps        -19.5 / -5.8 ps
Clock pins over 60 ps at TT         16 (78.3 ps)           1 (66.4 ps)
Slew and capacitance misses at SS   174                    54
==================================  =====================  =====================

The changes remove most of the slew misses and all but one clock slew miss, but cost setup at placement and on the
global routes, and the delay cells of the routed hold repair stop short where setup has less than 60 ps, so hold at FF
is not met either. The next run needs the setup back before it is routed.
