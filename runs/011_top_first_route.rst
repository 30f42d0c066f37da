Run 011: first routing pass of the top
======================================

The top was taken from synthesis through the floorplan, placement, clock tree, routing, fill and GDS on the tile's
views, so that a whole sign-off run lists every miss. The tile's abstract of this run leaves M6 open between the
tile's straps (run 008's fix). The floorplan and placement are run 009's, on the netlist with the equivalent rewrites
that let Icarus compile the top.

Clock tree
----------

The tree builder put the tiles on a macro tree and the top's registers on a register tree. The tiles' registers (pin
arrival plus the tile's 238.5 ps insertion delay in the early SS view) came 32 ps after the top's registers, and one
delay buffer at the register tree's root brought the two means to 6.5 ps apart. Each SRAM then took a clock buffer of
its own on the tap whose measured arrival came nearest to 70 ps before its pair access's registers:

::

   Clock tree: tiles' registers at 677.5 ps, top's registers at 645.5 ps
   Clock tree: tiles' registers at 677.5 ps, top's registers at 671.0 ps
   Clock tree: 1 delay buffers balance the tiles against the top's registers
   Clock tree: u_factor_ram_1.u_sram on clknet_3_3_0_core_clk_regs, clock at 584.9 ps, target 577.5 ps
   Clock tree: u_factor_ram_4.u_sram on clknet_leaf_41_core_clk_regs, clock at 763.1 ps, target 609.3 ps
   Clock tree               SS  setup WNS   -174.5 ps   hold WNS   -147.8 ps
   Clock tree repaired      SS  setup WNS    -41.8 ps   hold WNS     15.0 ps
   Clock tree repaired      FF  setup WNS    243.0 ps   hold WNS      8.5 ps

Five of the twelve SRAMs reached their target within 16 ps. The others found no tap within 100 um that arrives early
enough once the SRAM's own buffer and wire are added, and come 56 to 182 ps late, or 147 ps early in one case; hold
repair then added 5,572 buffers and 608 HB delay cells, most of them in front of SRAM inputs and tile pins.

=================================  ========================
Figure                             Run 011
=================================  ========================
Setup WNS at SS, placed            -48.7 ps
Setup / hold after the tree        -41.8 ps (SS) / +8.5 ps (FF)
Global-route overflow              269,273 (three iterations)
Setup WNS at global route          -1,234.9 ps (SS), not repaired
Detailed-route markers             544,405 after iteration 0, 373,526 after 1
=================================  ========================

Routing
-------

The first global route with ten congestion iterations took 32 minutes and left 194,016 overflow, and the repair that
followed had not finished 34,001 nets after 16 minutes. The pass was therefore restarted with three congestion
iterations, no repair on the global route, and detailed iterations 0 and 1 (``-droute_end_iter 1`` runs both). The overflow is on M6 (125,651) and M7 (56,181) over the tiles' lower
edges and in the middle channel, with M2 and M4 over the south band. The nets in the overflowed gcells are mostly
unnamed short nets of the top's own logic, 50 to 70 um long and horizontal: the register band's logic (3,155 cells in
a band 10 um tall) and the merge's output logic, which spread along the south band and into the middle channel, whose
soft blockages detailed placement and repair ignore. Timing at global route follows the detours (-1,234.9 ps).

After the detailed iterations the top was filled, extracted and streamed. The flow's last line read +177.2 ps, but it
was timed without parasitics (``extract_parasitics`` loads none into the timer, and the final stage now reads the
SPEF back). Flat timing with both levels' SPEFs gives -1,686.5 ps setup at SS on the unrepaired ``u_status`` counter,
whose net carries 68.7 fF with a 649 ps slew, and the sign-off run agrees.

.. image:: img/top_place_011.png
   :width: 250

.. image:: img/top_route_011.png
   :width: 250

The pictures show the placement and M6 and M7 of the routed top.

Own checks on the final databases
---------------------------------

The scan shift simulation passed through the tile's four chains and all 51 of the top's chains on the final netlists,
the four-state reset run passed on both RTLs and on the tile's final netlist, and the floorplan check passed every
item but the top's module bands (16,320 cells of the top's own logic outside their bands, 6,019 of them the merge's).
Flat timing is in ``runs/flat_timing``.

::

   scan_shift: PASS, every chain of mti_lane and mti_top shifts its pattern (185 s)
   reset_x: PASS, no unknown control output after reset in mti_lane-rtl, mti_top-rtl, mti_lane-netlist (35 s)
   check_floorplan: mti_top: FAIL  module bands: 16320 cells of dispatch, merge, register and pair access logic in their bands and gaps, outside: {west 2182} {east 6019} {south 418} ...

Sign-off run
------------

The whole ``signoff`` run of this database took 69 minutes, most of it in the DRC deck over 495 windows::

   SIGNOFF FAIL mti_top (not signed off): 19 passed; failed: structure, crossings, routing, ir, drc, lvs, slack, clocks, electrical; open: levels

It passes the bench, gate-level, coverage, mutant (27 of 30 and 20 of 20), equivalence, constraint, SDC, exception,
macro, grid, placement and power checks (200.2 mW on the workload, 578,863 cells over both levels). Structure and
crossings failed on configuration entries that were missing (the unread write-data bits 31 to 2, and the tiles' reset
and scan pins as static crossings); with those entries a rerun of the two checks passes. Levels stays open on the
tile's OPEN run. Routing (123,353 markers, 174 shorts), LVS, DRC (47,468 markers beyond the stock classes), slack,
clocks, electrical and IR (4.92% VDD, 6.20% VSS) follow from the congested, unrepaired routing and stand in
``signoff/pending``.
