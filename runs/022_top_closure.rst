Runs 022 and 023: the top closed with its own checks
====================================================

Run 022 takes the top through ``make top-gds`` from its floorplan at commit 9822525 (the register band of run 021 cut
to the register clock's side), with the tile of run 014, to the routed database; its ECO stage, at commit 3a6d066,
also padded the hold misses. Run 023 takes run 022's routed database (``5_route.odb``) through the ECO stage again, at
commit 10f3a5e, then the final stage, the GDS and the views. Both are run by the flow's scripts, with 10 threads (12 in
run 022's ECO stage); the ECO passes were started by hand on the routed database, since make's stamps would have routed
the top again for the ECO settings in ``flow/mti_top/route.tcl``.

The routed top
--------------

Placement put every register of the module groups in its region (78 registers drawn in, 608 um in all, then 2 more
after the repair's legalization), with the same timing as run 018 (WNS -38.3 ps, TNS -79.2 ps at SS). After the tree,
the boundary margins widened the hold check at 96 clock pins (12 at +46 ps for ``sts_sat``, 12 at +59 ps for
``bin_ready``, 30 at +69 and 30 at +70 ps for the SRAM requests, 12 at +88 ps for ``res_valid``), and hold repair put
113 delay cells in at the tree and 255 on the global routes. The SRAM clocks, aimed at 100 ps ahead of their pair
access, were retimed on the global routes to within -12.9 and +27.5 ps of their targets. The detailed route ended with
0 violations (11,285, 934, 577, 19, 5, 5, 0 by pass) in 34 minutes. Extracted, it read setup +21.2 ps at SS and hold
-8.1 ps at FF, the worst hold misses at ``u_merge.row_result`` scan inputs, ``u_history_ram_3``'s address pins and the
dispatch.

The ECO stage's hold padding
----------------------------

The stage now finds every endpoint under 10 ps of hold at FF on the routed extraction (with the boundary margins) and
puts HB4xp67 delay cells in front of it: 85 endpoints, one cell each. In run 022 each cell went at the endpoint's own
pin, and sign-off failed one item::

   fail setup/func/SS: -0.004794 ns (at least 0), out_ready to out_power[3]$_DFFE_PP_/D; 1 of 13200 endpoints miss

``out_power[3]`` missed hold by 8.1 ps from ``u_merge.u_output.slots[0][83]`` through a NOR2 and an OA22, and the same
two gates carry the late ``out_ready`` (450 ps outside) to its D pin, with 80.3 ps of setup at SS. The delay cell
added 77 ps at SS to both paths. Its setup test allowed 60 ps a cell. In run 023 each miss gets its cells on the last
input pin of its hold path that has setup slack for them (80 ps a cell at SS and 20 ps to spare): ``out_power[3]``'s
went to the NOR2's input from the output slot, off the ``out_ready`` path, and the other 84 stayed at their endpoints.
The cause of the tight path, the output queue's enable, which ``out_ready`` fans out to 49 output registers through
three levels of BUFx2 after a late input, is unchanged; the path now has +26.6 ps in flat timing at SS, and no repair
was added to it. Run 022's first ECO pass also judged its result after reading the shift constraints in the same
session, whose input delays on the scan ports stayed behind (its log shows -4,084.6 ps): the stage now pads the
functional mode alone, and sign-off's shift-mode hold passed in both runs.

=============================================  ======================  ======================
Figure                                         Run 022                 Run 023
=============================================  ======================  ======================
Nets over 220 ps at SS before / after          1,126 / 163             1,126 / 155
Slew buffers, delay cells                      1,126, 85               1,126, 85
Detailed-route violations by pass              12,229, 983, 656, 23,   12,178, 903, 632, 31,
                                               2, 2, 0                 3, 3, 0
Final stage, setup WNS at SS                   -4.8 ps                 +20.0 ps
Sign-off                                       FAIL (slack)            PASS, 29 checks
=============================================  ======================  ======================

Run 022's sign-off run was stopped in its DRC after 25 checks had passed and slack had failed; it was not recorded.
Run 023's whole run, with ``--record``, ends::

   SIGNOFF PASS mti_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: setup +20.0 ps (functional, SS), hold +4.4 ps (shift, FF; +6.5 ps functional at FF), no pin over the
slew or capacitance limits (the worst 293.2 ps at SS against 320 ps), clock slew 39.5 ps at TT, the port registers
within 29.5 ps of their mean at SS, static IR drop 1.80% on VDD and 1.37% on VSS (both estimates, since the SRAMs' power
is), 201.5 mW in the sustained workload (an estimate), 4,212.2 um2 of the top's own cells and 834,108 um of wire. DRC
shows no marker outside the classes that stock blocks break, and LVS and the levels check against the tile's run 014
pass. The tile's own whole run was repeated on run 014 with the corrected locked limits and ends in
``SIGNOFF PASS mti_lane: 27 passed`` (the die-area goal of 10,253 um2 among them).

Before and after
----------------

=====================================================  ==========================  ==========================
Class                                                  Run 019                     Run 023
=====================================================  ==========================  ==========================
Sign-off setup, all modes and corners                  +6.4 ps                     +20.0 ps (functional, SS)
Sign-off hold, all modes and corners                   +5.3 ps                     +4.4 ps (shift, FF)
Sign-off slew and capacitance                          no pin over                 no pin over
Flat setup, functional, SS / FF                        +1.0 / +221.7 ps            +26.6 / +228.3 ps
Flat hold, functional, SS / FF                         +22.9 / -6.0 ps             +29.3 / +1.0 ps
Flat setup, shift, SS / FF                             +627.7 / +760.8 ps          +632.2 / +764.3 ps
Flat hold, shift, SS / FF                              -39.3 / -28.5 ps            +14.6 / +1.0 ps
Micro-rotation loop, setup and hold, SS / FF           +89.5, +58.7 / +502.5,      the same in every instance
                                                       +24.4 ps in every instance
SRAM clock lead (pair access's registers)              -11.5 to 74.4 ps            59.6 to 123.7 ps, window
                                                                                   0 to 140 ps
Floorplan check                                        31 of 33 (module bands,     33 of 33
                                                       tile utilization)
Registers outside their regions                        6,409 cells (voted groups)  0 of 2,539 registers
=====================================================  ==========================  ==========================

The worst flat paths of run 019 were: setup at SS from ``out_ready`` to ``u_merge.u_output.slots[1][36]``; hold at FF
from ``u_lane_4/u_ctrl.bin_ready`` to ``u_dispatch.ready_row[4]`` (the view's arc read it 59 ps late); in the shift
mode, hold from ``core_rst_n`` into ``u_lane_4/u_reset_sync.meta``. In run 023 they are: setup at SS from ``out_ready``
to ``out_q[6]``; hold at FF, in both modes, from ``u_lane_1/res_power[0]`` to ``u_merge.row_result[32]`` (a data output,
whose view and flat timing differ by at most 13.3 ps, inside the flow's 20 ps hold margin); hold in the shift mode at SS
from ``scan_in[50]`` into ``u_cfg_cdc.mirror[113]``. The removal check from ``core_rst_n`` into the tiles'
synchronizers is dropped in the shift constraints (plan, Clocks, resets and modes). The own checks on run 023's final
databases (``make own-checks`` as a script, since make's stamps would rebuild the levels): scan shift, four-state reset,
the tile's reset fan-out, flat timing at SS and FF in both modes, the loop-slack report (``runs/loop_slack.rst``) and the
floorplan check all pass.

.. image:: img/top_final_023.png
   :width: 250

.. image:: img/lane_final_014.png
   :width: 400

The final top of run 023, fill left out: tiles and SRAMs dark grey, the top's registers and logic by module, ECO
buffers and delay cells in black; and the tile of run 014 by module.
