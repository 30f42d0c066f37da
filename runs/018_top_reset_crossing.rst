Run 018: the top rebuilt with the reset crossing's RTL change and the flow set against run 017's misses
=======================================================================================================

Run 018 rebuilds the top from synthesis at commit e008804: the RTL change after the freeze (the register clock's
synchronizer of the core reset samples the core reset synchronizer in test mode too, ``doc/plan.rst``) and the flow
changes made for run 017's misses (hold margin 20 ps on the global routes, clock wires cut at 50 um, wires cut at
100 um with 20% slew margin, slew repair after the tree's hold repair). The tile is run 014's. Run 017's record has
the same flow changes tried at global route on the earlier netlist.

==================================  =====================  =====================
Figure                              Run 017                Run 018
==================================  =====================  =====================
Setup WNS at SS, placed             +11.0 ps               -38.3 ps
Long clock wires cut by the tree    20                     34
Delay buffers in the balance        90                     97
Hold buffers / delay cells, tree    4,668 / 88             6,236 / 242
Setup / hold, tree repaired         -9.5 / +18.9 ps        -21.0 / +18.3 ps
Setup / hold, global route          -44.1 / -38.9 ps       -45.2 / +11.5 ps
Setup / hold, balanced again        -29.5 / -19.8 ps       -34.2 / +4.9 ps
Delay cells on the global routes    629                    116
Setup / hold, global route repaired +1.9 / +10.0 ps        -15.1 / +14.2 ps
Global-route overflow               0                      0
Detailed-route markers left         0 (26 min, 12 threads) 0 (31 min, 10 threads)
Setup WNS at SS, extracted          +27.6 ps               +6.2 ps
==================================  =====================  =====================

Setup is at SS and hold at FF in the functional mode, from the stage logs. In the shift mode, read in a session of its
own, the global routes hold +14.2 ps at FF and setup is +612.7 ps: the reset crossing of run 017 (-4.4 ns) is gone,
since it now starts at the core reset synchronizer's register.

A sign-off run of the slack, clock and electrical checks alone on the final database (``--only``, its own folder)
came first, to set ``signoff/pending``::

   FAIL  slack        45 of 46 items passed
           fail pending/*: nothing fails under the pending row mti_top:slack:*: remove the row
   FAIL  clocks       16 of 17 items passed
           fail pending/*: nothing fails under the pending row mti_top:clocks:*: remove the row
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 99 pins over; worst _19203_/A 0.5381 ns (at most 0.32)
           fail slew/func/TT: 23 pins over; worst _19203_/A 0.4122 ns (at most 0.32)
           fail slew/func/FF: 1 pins over; worst _19203_/A 0.3522 ns (at most 0.32)
   figures: period_ns=1 setup_slack_ns=0.006209 hold_slack_ns=0.001806

Setup and hold are met in both modes at SS, TT and FF, and the clock checks pass, clock slew at TT included, so the
slack and clock rows leave ``signoff/pending``; the electrical row takes run 018's figures.

Whole sign-off run
------------------

``signoff run signoff/mti_top.toml -j 12 --record`` on the final database, with ``signoff/pending`` as set above::

   PASS  lock, size, placement, structure, design, equiv, parasitics, corners, crossings, grid, slack, clocks,
         constrained, bench, sdc, exceptions, gatesim, coverage, macros, rtl, power (201.33 mW), routing, ir,
         lvs, mutants, drc, levels, goals
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 99 pins over; worst _19203_/A 0.5381 ns (at most 0.32)
           fail slew/func/TT: 23 pins over; worst _19203_/A 0.4122 ns (at most 0.32)
           fail slew/func/FF: 1 pins over; worst _19203_/A 0.3522 ns (at most 0.32)
   PASS  drc          3 of 3 items passed, 1767 s
           note: 204841 markers lie in 18 rules that stock blocks break too, and are not judged
   figures: synth_cells=16364 die_area_um2=2.2035e+05 cell_area_um2=4374.4 wire_length_um=8.0966e+05
            power_mw=201.33 setup_slack_ns=0.006209 hold_slack_ns=0.001806
   SIGNOFF OPEN mti_top (not signed off): 28 passed; open: electrical

Everything but the electrical check passes: setup +6.2 ps and hold +1.8 ps over both modes and all three corners,
clock slew and port registers, IR drop (1.91% on VDD and 1.37% on VSS, read from the run's voltage maps, against
2.5%), DRC, LVS, routing, and the levels check on the tile's run 014. The figures are written to ``runs/signoff.csv``
(``--record``).

The 99 slew misses at SS lie on 97 nets of 93 to 143 um. 92 of them are driven by output pins of the mirrored tiles
(``u_lane_1`` to ``u_lane_11``, odd): 61 result pins (``lane_res_i``, ``lane_res_q``) into the merge and 30 SRAM
write-data pins (``lane_fac_wdata``, ``lane_his_wdata``); 3 more by the dispatch's ``row_valid`` inverters. The repair,
on placement estimates, left them unbuffered; routed, their drivers do not meet the limit over that length. A buffer
beside each of those tile pins, or a shorter wire bound for them, is the next change to the flow.

Own checks on the final databases
---------------------------------

- Flat timing (``runs/flat_timing``): the micro-rotation loop meets in every instance ``u_lane_0`` to ``u_lane_11``,
  +89.5 ps setup and +58.7 ps hold at SS, +502.5 ps and +24.4 ps at FF. Flat setup is met in both modes (+1.6 ps at
  SS in the functional mode). Flat hold misses: -6.4 ps at FF in the functional mode, and in the shift mode -42.6 ps
  at SS and -31.0 ps at FF, where the reset pin's removal check into the tiles' own reset synchronizers
  (``u_lane_4/u_reset_sync``) counts from the top's mean arrival, while the tiles' registers are clocked later. The
  sign-off run times the tiles by their Liberty views and does not see those paths.
- Clock arrival across the levels at SS: tile registers 724.6 ps on average, the top's registers 719.9 ps and the SRAM
  clock pins 686.5 ps (644.9 to 762.1 ps): the level means lie within 38.1 ps, and the SRAM pins lead the top's
  registers by 33 ps against the planned 70 ps.
- Scan shift through every chain of both levels on the final netlists: PASS.
- Floorplan check on the final databases: 31 of 33 checks pass; the top's module bands (6,409 cells outside, 5,019 of
  them the merge's) and the tile's utilization (62.7% against the check's 62% bound) fail. SLVT is 0.5% of the top's
  cells.

.. image:: img/top_place_018.png
   :width: 250

The picture shows the placed top of run 018: the dispatch (olive) at the west pins, the merge (blue) over the SRAM
column at the middle channel and in the east band, the register band (cyan) at the south edge, and each pair access
beside its SRAMs.
