Run 032: the top on run 031's tile, stopped in detailed routing
===============================================================

Run 032 built the top of commit 21fa4e9 on run 031's views (``make top-gds top-views`` with the tile's views held as
built, 8 threads). It carried two changes against run 027: the tile boundary hold margins bind only the paths from the
gated tile outputs, as a minimum delay through the pins (``flow/lib/corners.tcl``), and the top's core reset
synchronizer stands fixed beside ``in_ready``. It was stopped in its first detailed routing pass, since its timing
at global route was not met and the tile of run 033 was to change the same paths.

========================================  ====================  ====================  ====================
Figure (SS setup, worst)                  Run 024 (release)     Run 027               Run 032
========================================  ====================  ====================  ====================
Detailed placement, ideal clock           -41.7 ps              -15.7 ps              -79.0 ps
After the tree, repaired                  -25.3 ps              +1.6 ps               -101.7 ps
Global route, repaired                    not read              +1.1 ps               -15.9 ps
Hold buffers at the tree (two passes)     2,416 + 333           3,433 + 482           3,607 + 440
========================================  ====================  ====================  ====================

The worst setup endpoints after the tree's repair, from ``4_cts.odb`` with placement parasitics at SS::

   u_status.sat_row[11]$_SDFF_PN0_/D      -110.9 ps   from u_lane_11/sts_sat (537.5 ps in the view, 626 ps of wire)
   u_status.deliver_seen$_SDFF_PN0_/D      -52.9 ps   from u_status.reset_n
   in_ready                                -27.2 ps   from u_core_reset_sync.rst_n
   u_dispatch.ready_row[11]$_SDFF_PN0_/D   -18.9 ps   from u_lane_11/bin_ready

The margins now bind where they should: ``Boundary hold margins: 96 endpoints``, and the far tile's ``bin_ready`` path
into ``ready_row[11]`` no longer carries a delay cell for the dispatch's reset path. What remains are the gated tile
outputs' late arcs (run 031's tile, design review C9) and ``in_ready``: fixing the synchronizer's flops beside the pin
left the core reset's bypass mux and its buffer in the SRAM column, at the centre of the reset's loads, so the gate took
the reset back across 160 um of repeaters. The next top fixes the mux beside the synchronizer too, and runs on run 033's
tile, whose gated outputs have the tighter budget.

Run 034 placed the same top again in a checkout of its own (6 threads), with the core reset's bypass mux and its
buffer fixed beside the synchronizer as well. ``in_ready`` then met at placement, but the status collection lost
more, and a third placement with neither fixed (4 threads) gave the middle ground. Placement setup at SS, ideal clock:

====================================  ================  ================  ================  ================
Endpoint                              Run 027, 8 thr.   None fixed, 4     Run 032, 8 thr.   Run 034, 6 thr.
====================================  ================  ================  ================  ================
``u_status.sat_row[11]`` (far tile)   -15.7 ps          -51.5 ps          -79.0 ps          -87.8 ps
``u_status.deliver_seen``             +13.7 ps          -37.0 ps          -56.6 ps          -70.7 ps
``in_ready``                          -4.6 ps           -7.0 ps           met               met
====================================  ================  ================  ================  ================

Run 027 had run 026's tile, the others run 031's. Rooting the core reset at the west edge draws the status
collection's reset copy west, and its synchronous resets then cross the die. The floorplan therefore leaves the core
synchronizer to the placer again, and ``in_ready`` stays open.

Run 035 placed the top of commit 86cc048 (the core synchronizer left to the placer) on early views of run 033's tile,
written from its placed database (``VIEW_STAGE=3_place``, 6 threads), whose five gated outputs have the 650 ps budget.
The far tile's ``sts_sat`` and ``bin_ready`` left the list of misses, and the worst paths at placement are the status
collection's own reset into ``u_status.deliver_seen`` (-14.4 ps) and ``in_ready`` (-7.2 ps); ``out_valid`` has
+28.7 ps.
