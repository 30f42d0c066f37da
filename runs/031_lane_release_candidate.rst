Run 031: the release 1.1 tile, signed off
=========================================

Run 031 built the tile of commit 7b648c8, whose RTL differs from run 028's by the row stage's event runs and the power
unit's held ``k_sel`` (commit 898ac6a), with ``make lane-gds lane-views`` on 8 threads (68 minutes, 45 of them in
detailed routing), and then ran ``signoff run signoff/mti_lane.toml -j 6 --record``, which wrote its figures to
``runs/signoff.csv``. The top of run 032 reads its views.

The sign-off run ends in SIGNOFF PASS with 27 checks, among them the rtl check that runs 026 and 028 failed::

   rtl | outputs   | 438 of 438 outputs proved equal to the RTL
   rtl | registers | 5536 of 5536 registers' next states proved equal to the RTL
   rtl | clocks    | 5527 of 5527 registers' clocks and edges proved equal to the RTL
   rtl | resets    | 5527 of 5527 registers' resets and sets proved equal to the RTL
   mutants | all     | 100 % (at least 85), 30 of 30 caught (2 others proved equivalent, 1 set aside)
   mutants | control | 95 % (at least 70), 19 of 20 caught (4 others proved equivalent)
   ir | drop/VDD | 0.26786 % (at most 0.5), 1.87 mV
   power | total   | 13.7 mW on the run test=sustained, mode func, corner TT

=============================================  ==================  ==================  ==================
Figure                                         Run 024             Run 028             Run 031
=============================================  ==================  ==================  ==================
Logic cells                                    46,997              51,531              51,587
Setup, all modes and corners (SS)              +28.0 ps            +18.1 ps            +13.7 ps
Hold, all modes and corners (FF)               +7.1 ps             +1.6 ps             +6.9 ps
Micro-rotation loop, setup at SS and FF        +87.9, +503.1 ps    +70.1, +489.2 ps    +67.9, +487.4 ps
Scaler into the CORDIC registers, SS           +40.7 ps            +32.9 ps            +28.4 ps
Clock slew at TT, port skew                    36.0 ps, 9.6 ps     36.1 ps, 21.2 ps    36.3 ps, 15.9 ps
Static IR drop                                 0.23%               0.24%               0.27%
Power, sustained workload                      11.82 mW            13.74 mW            13.70 mW
Cell area, utilization                         6,313.1 um2, 62.7%  7,004.2 um2, 69.6%  7,015.5 um2, 69.7%
=============================================  ==================  ==================  ==================

The path classes come from ``scripts/tile_paths.tcl`` (``runs/tile_paths/031_*``). The worst setup path at SS is
stage 1's unit B into its scaler operand (``u_stage_1.g_column[0].u_column_b.x[11]`` to
``u_stage_1.u_scaler.operand_q[17]``), and the worst hold path at FF is a port path, ``bin_valid`` into its pin
register, which the top times.

The gated handshake outputs' spreads at FF, which set the top's boundary hold margins (``flow/mti_top/clock.tcl``):

==========  ======================  ======================  ======
Output      Register path, min      Gate path, min          Spread
==========  ======================  ======================  ======
bin_ready   210.1 ps                292.9 ps                82.8 ps
res_valid   232.3 ps                298.8 ps                66.5 ps
fac_req     203.4 ps                303.4 ps                100.0 ps
his_req     201.9 ps                297.1 ps                95.2 ps
sts_sat     234.7 ps                274.9 ps                40.2 ps
==========  ======================  ======================  ======

They are larger than run 028's (15.4 to 77.1 ps) for the same structure: the gate's path runs through the bypass mux
(design review C9), and where the placer puts the mux against the five gates moves them by tens of picoseconds.

.. image:: img/lane_final_031.png
   :width: 160
   :alt: Routed tile of run 031 by module

The routed tile of run 031 by module (``flow/lib/module_picture.tcl`` and ``module_picture.py``).
