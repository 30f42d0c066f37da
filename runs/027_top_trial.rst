Run 027: the release 1.1 top, a trial on run 026's tile
=======================================================

Run 027 builds the top from commit 5ef4a6a's RTL and flow (``out_ready`` registered at the east edge with a skid entry
in the output queue, the 113-bit history path, ``test_mode`` at every tile) on the views of run 026's tile, with
``make top-gds top-views`` and 8 threads. It is a trial of the top's own changes and of the tile's output drivers:
run 026's tile failed its rtl check, so this top cannot pass the levels check, and only the timing checks of
``signoff`` were run on it (``--only parasitics,slack,clocks,electrical,corners,sdc,constrained,exceptions``). Run 025
placed the same top RTL on a tile with the new ports only and read -4.4 ps at placement, against release 1.0's -38.3
ps.

==============================================  ===========================  ===========================
Stage or figure                                 Run 024 (release 1.0)        Run 027
==============================================  ===========================  ===========================
Setup at placement (SS)                         -38.3 ps                     -15.7 ps
Hold cells at the tree                          2,749                        3,915 (3,433 and 482)
Setup after the tree and after global route     +35.5, +17.9 ps              +1.6, +1.1 ps
Detailed route markers by pass                  11,293 to 0 in 7 passes      11,478, 1,009, 627, 21, 0
Slew buffers of the ECO stage                   1,133                        116
of them on tile output nets                     1,055                        6
ECO hold delay cells                            101 at 99 pins               6 at 6 pins
Tile output pins over their budget              1,024 over 10 fF             0 of 5,304
SRAM clock lead at SS                           57.6 to 110.8 ps             45.9 to 104.1 ps (mean 87.8)
Final setup, sign-off's timing (SS)             +11.6 ps                     -13.3 ps
Final hold, sign-off's timing (FF)              +3.6 ps                      +1.0 ps (shift), +9.5 (func)
Clock slew at TT                                41.9 ps                      42.5 ps
==============================================  ===========================  ===========================

The ECO stage's counts come from ``make measure-eco-counts`` and the loads from ``scripts/tile_port_loads.tcl``
(``runs/027/``). Run 024's 1,126 slew buffers "beside their drivers" are 1,055 on tile output nets and 71 beside
slow cells, as the same script counts them on run 024's top. The tile now drives its own outputs: the largest load
that the top puts on a tile output is 38.7 fF (a near tile's results, budget 48 fF), and the ECO stage buffers six
tile output nets.

The two misses of the sign-off timing::

   fail setup/func/SS: -0.013332 ns (at least 0), u_lane_11/bin_ready to u_dispatch.ready_row[11]$_SDFF_PN0_/D
   fail output_setup/func/SS: -0.002258 ns (at least 0), u_core_reset_sync.rst_n$_DFF_PN0_/QN to in_ready

Both are handshake outputs gated by a reset synchronizer, whose latest arc runs through the reset's fan-out. The
tile's view gives ``bin_ready`` 440 to 453 ps from the clock pin at SS (11.5 fF), against 386 to 397 ps in release
1.0's tile, because ``test_mode``'s bypass mux now stands ahead of the reset tree of 5,500 flops, and the gate takes
its input from the far end of that tree. The far tile of the top row then has 630 ps of wire and repeaters to the
dispatch in the west band, and the tree's hold repair put a delay cell (77 ps) on the same path, because the hold
margin that the top's repair adds for ``bin_ready`` (59 ps, ``boundary_hold_margins``) was measured for release
1.0's tile, whose early and late arcs lay closer. The same structure at the top gives ``in_ready`` its -2.3 ps.

The path report of run 028's tile later showed that the gate takes the bypass mux's output directly, not the far end
of the reset tree; the mux itself costs the gate's path 100 ps at SS (``runs/029_lane_gate_reset.rst``, design review
C9).

.. image:: img/top_final_027.png
   :width: 160
   :alt: Final top of run 027: tiles and SRAMs dark grey, the top's registers by module, ECO cells black

The final top of run 027, fill left out: the 12 tiles and 12 SRAMs in dark grey and the top's registers by module.

Work that follows from the trial, for the next build of both levels:

* Drive the five reset-gated tile outputs, and the top's ``in_ready`` and ``out_valid``, from a branch of their reset
  of their own at the gates, so that their latest arc is the gate's and not the reset tree's.
* Measure the view-to-flat gap of the new tile (``make measure-gap``) and set ``boundary_hold_margins`` from it.
* The 1,166 extra hold cells at the tree come from the same gap and from the stronger tile outputs, whose early
  arcs are faster; they are to be read again after both changes.
