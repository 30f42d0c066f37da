Run 028: the tile synthesized without FSM extraction
====================================================

Run 028 rebuilds the release 1.1 tile from commit 621c165, which differs from run 026's only in synthesis: FSM
extraction is off, so that ``u_scale.sample_bits`` stays the 5-bit register of the RTL instead of a one-hot code of
15 flops. It ran as ``make lane-gds lane-views`` with 6 threads in a checkout of its own, while the top of run 027
ran beside it, and then as ``signoff run signoff/mti_lane.toml -j 6 --record``, which wrote its figures to
``runs/signoff.csv``.

=============================================  ==================  ==================  ==================
Figure                                         Run 024             Run 026             Run 028
=============================================  ==================  ==================  ==================
Synthesized cell area                          5,814.5 um2         6,405.8 um2         6,398.7 um2
Placed utilization, setup at placement (SS)    60.5%, +70.7 ps     67.4%, +36.5 ps     67.4%, +35.2 ps
Router markers by pass                         14,772 to 0         18,274 to 0         18,207, 2,836,
                                               in 7 passes         in 6 passes         2,287, 106, 14, 10,
                                                                                       10, 0
Setup, all modes and corners (SS)              +28.0 ps            +9.0 ps             +18.1 ps
Hold, all modes and corners (FF)               +7.1 ps             +5.8 ps             +1.6 ps
Micro-rotation loop, setup at SS and FF        +87.9, +503.1 ps    +63.2, +488.8 ps    +70.1, +489.2 ps
Scaler into the CORDIC registers, SS           +40.7 ps            +9.0 ps             +32.9 ps
Clock slew at TT, port registers about mean    36.0 ps, 9.6 ps     37.8 ps, 14.9 ps    36.1 ps, 21.2 ps
Static IR drop                                 0.23%               0.25%               0.24%
Power, sustained workload                      11.82 mW            13.73 mW            13.74 mW
Cell area, utilization                         6,313.1 um2, 62.7%  7,007.6 um2, 69.6%  7,004.2 um2, 69.6%
=============================================  ==================  ==================  ==================

The path classes come from ``scripts/tile_paths.tcl`` (``runs/tile_paths/``). The worst setup path at SS is now
inside stage 2's scaler selection (``u_stage_2.pick_gamma_y`` into ``u_stage_2.u_scaler.operand_q[19]``), and the
worst hold path at FF is the scan input of chain 0 into its first flop, a port path that the top times.

.. image:: img/lane_final_028.png
   :width: 240
   :alt: Routed tile of run 028, cells by module

The routed tile of run 028 by module (``make lane-module-picture LANE_PICTURE_RUN=028``).

The whole run ended in SIGNOFF FAIL with 26 checks passing and the rtl check failing again::

   FAIL  rtl          4 of 5 items passed, 626 s
           fail registers: 303 of 5536 registers' next states differ from the RTL: u_stage_1.g_column[0].u_column_a.x[0],
           u_stage_1.g_column[0].u_column_a.x[10], u_stage_1.g_column[0].u_column_a.x[11], ... and 298 more

The sample bit length is matched now. Every register that still differs is a CORDIC register or a scaler operand of
stage 1 or 2, which load the stored rows from ``u_scale`` at a stage's start; stage 3's do not differ. The check also
proves all 438 outputs equal to the RTL, the bench passes on the final netlist from random starts (gatesim), and the
equivalence of the final netlist with the synthesized one passes. The cause of the remaining differences was not
found in this run; the item stands in ``signoff/pending``. Since the record check now holds run 028's figures, the next
recorded run of the tile is compared with them.
