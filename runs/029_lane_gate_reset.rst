Run 029: a second reset synchronizer for the tile's gates, withdrawn
=====================================================================

Run 029 built the tile of commit b46de17 (``make lane-gds lane-views``, 8 threads), in which the five reset-gated
outputs took a second synchronizer of their own, with its own ``test_mode`` bypass, and the dispatch's ``in_ready`` did
the same at the top. The change answered run 027's setup misses on the far tile's ``bin_ready`` and on ``in_ready``
(design review C9). It was not signed off, and commit 7b648c8 withdrew it for the reasons below.

The premise was wrong. Run 027's record puts the gate at the far end of the tile's reset tree, but the path report of
run 028's tile (``sta`` with its SPEF at SS, ``report_checks -to bin_ready``) shows the gate taking the bypass mux's
output directly::

   267.0  clock network delay (propagated)
    66.4  333.4 ^ u_reset_sync.rst_n$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_L)
    24.5  358.0 ^ _069382_/Y (OR2x2_ASAP7_75t_L)        fanout 1
    75.9  433.9 ^ _069383_/Y (AND2x2_ASAP7_75t_L)       fanout 11, 23.0 fF
    56.9  490.8 v _103340_/Y (NOR2x1_ASAP7_75t_L)       the gate
    47.3  538.1 v wire1/Y (BUFx16f_ASAP7_75t_R)
    47.6  585.7 v output2899/Y (BUFx6f_ASAP7_75t_L)     pin buffer, 41.1 fF
   589.4  data arrival time, slack 145.3 ps

The 100 ps of the mux is what release 1.1 added to the gate's path, and a second synchronizer brings its own mux.
``scripts/tile_paths.tcl`` now reports each gated output's earliest and latest arrival at FF through its data register
and through its gate's reset. Their spread is what the tile's timing view, which keeps only the latest path,
overstates the output's early arrival by:

==========  ============================  ============================  ============================
Output      Run 024 (release 1.0), ps     Run 028, ps                   Run 029, ps
==========  ============================  ============================  ============================
bin_ready   187.0 / 230.9, spread 43.9    254.1 / 269.5, spread 15.4    249.0 / 299.9, spread 50.9
res_valid   207.8 / 286.4, spread 78.6    241.2 / 271.9, spread 30.7    239.8 / 282.4, spread 42.6
fac_req     180.8 / 239.2, spread 58.4    217.5 / 294.6, spread 77.1    214.8 / 289.6, spread 74.8
his_req     181.5 / 240.5, spread 59.0    219.0 / 295.1, spread 76.1    213.6 / 289.3, spread 75.7
sts_sat     186.6 / 218.6, spread 32.0    248.8 / 266.3, spread 17.5    241.1 / 298.9, spread 57.8
==========  ============================  ============================  ============================

Each cell gives the earliest arrival through the register and through the gate (ps from the clock pin, FF, functional
mode). With the second synchronizer, ``bin_ready`` and ``sts_sat`` came out later than in run 028, not sooner. Read
with today's tile constraints, run 014's tile gives spreads of 42.2, 73.8, 55.7, 57.0 and 30.9 ps, and run 019
measured the view-to-flat gaps of that tile in its top at 59.0, 87.2, 70.1 (the SRAM requests) and 45.2 ps
(``runs/view_flat_gap.txt``), so the gap exceeded the spread by 13.1 to 16.8 ps.

The duplicate synchronizers were also logic that no port observes: in the top's mutant draw of b46de17, a first stage
stuck at 1 (``u_lane_8.u_gate_reset.u_reset_sync.meta``) and a bypass stuck open (``u_lane_9.u_gate_reset.gate_n`` in
test mode) survived every top bench run, and the draw fell to 25 of 30 against the bar of 26. Neither changes an
output of the top: the registers behind the gate are themselves held in reset when the gate opens early, and the
top registers a tile's gated outputs only at edges. Their flops are on no scan chain and are bypassed in test mode, so
no test reaches them either.

The rest of the build, for the record: placed at 67.4% with setup +49.0 ps at SS, the tree repaired to +5.5 ps,
global route repaired to +0.9 ps, detailed route in 38 minutes, and the final extracted setup +18.9 ps at SS (flow
report; no ``signoff`` run).

.. image:: img/lane_final_029.png
   :width: 160
   :alt: Routed tile of run 029 by module

The routed tile of run 029 by module (``make lane-module-picture``, from a build folder of its own).

Run 030 was the release run started on commit feb3b70 with this change inside. It was stopped during the tile's
global placement once the top's mutant draw had failed, and it produced nothing.
