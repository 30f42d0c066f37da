Run 033: the tile with the gated outputs budgeted at 650 ps
===========================================================

Run 033 built the tile of commit d5a1e37 in a clean checkout of its own (``make lane-gds lane-views``, 8 threads,
71 minutes), whose only change against run 031 is the tile's budget for the five reset-gated outputs: the outside
gets 650 ps of the cycle instead of 500 (plan, Budgets; design review C9). Timing met at every stage: +7.7 ps at SS
after the tree's repair, +0.5 ps at global route, +10.8 ps on the final extraction.

The gated outputs' gate paths now run close to their register paths. Earliest and latest arrival at FF from the
clock pin (``scripts/tile_paths.tcl``, ``runs/tile_paths/033_ff_func.txt``), against run 031:

==========  ====================================  ===============  ===============
Output      Register / gate, min (max), ps        Spread, run 033  Spread, run 031
==========  ====================================  ===============  ===============
bin_ready   231.8 / 265.7 (271.8 / 319.0)         33.9 ps          82.8 ps
res_valid   246.7 / 265.6 (295.0 / 321.0)         18.9 ps          66.5 ps
fac_req     214.6 / 268.1 (251.4 / 320.2)         53.5 ps          100.0 ps
his_req     212.2 / 267.8 (248.7 / 320.0)         55.6 ps          95.2 ps
sts_sat     255.1 / 260.9 (305.7 / 316.3)         5.8 ps           40.2 ps
==========  ====================================  ===============  ===============

The top's boundary hold margins follow from these spreads (``flow/mti_top/clock.tcl``, commit 838fd40). A top placed
on early views of this tile (run 035) no longer misses on the far tile's ``sts_sat`` and ``bin_ready``.

Its ``signoff`` run (``-j 8 --record``) passed 25 checks and failed one, electrical::

   fail slew/func/FF: 22 pins over; worst _069633_/A2 0.325 ns (at most 0.32)

All 22 pins are loads of one repair buffer (``place1989``, BUFx10) that drives about 90 pins over a long wire: 314 ps
at SS, 311 ps at TT and 325 ps at FF on the routed extraction. The routed tile then went through the ECO stage, now
switched on for the tile (nets over 250 ps at SS, commit 838fd40): 5 nets over the target, 5 buffers, 4 of them
halfway along resistive wires. The ECO stage routes every net again in detail.

Figures of the first sign-off run: setup +10.8 ps (SS), hold +3.8 ps (FF), IR 0.23%, 13.76 mW, 7,024.9 um2 of cells,
69.8% routed, clock slew 35.7 ps at TT, port skew 19.0 ps.

The ECO stage (``make lane-gds lane-views`` with the routed database held, 55 minutes, of which 51 in the detailed
routing of every net again) reported::

   ECO: 5 nets over 250 ps at SS before the ECO
   ECO: 5 buffers inserted, 1 beside their drivers and 4 halfway along resistive wires
   ECO, extracted           SS  setup WNS     10.9 ps   hold WNS     23.9 ps
   ECO, extracted           FF  setup WNS    157.7 ps   hold WNS      4.5 ps
   ECO: 1 nets over 250 ps at SS after the ECO
   Final, extracted         WNS     10.8 ps   TNS        0.0 ps

Its ``signoff`` run (``-j 12 --record``, in the same checkout at 838fd40) ends in SIGNOFF PASS with 26 checks, the
electrical check among them; the lock check had nothing to compare in that checkout (N/A), and passed in CI on the
same commit. Setup +10.8 ps (SS), hold +4.3 ps (FF), IR 0.23%, 13.76 mW, 7,025.5 um2 of cells, 69.8% routed, clock
slew 35.3 ps at TT, port skew 18.7 ps. Its figures are recorded in ``runs/signoff.csv``.
