Runs 036 to 039: the status collection's reset and in_ready
===========================================================

Run 036 was a release run of commit c2bb4b4 (``make signoff SIGNOFF_FLAGS=--record RUN=036`` from an empty build,
8 threads). It was stopped in the tile's clock tree stage when run 037 showed that the top of the same commit missed
setup at placement; it produced nothing.

Run 037 placed the top of commit c2bb4b4 on run 033's signed-off tile (its views and GDS held as built, 6 threads)
and was stopped in the clock tree stage. Runs 038 and 039 placed the top again on the same tile (4 threads each), 038
with the status collection's first stage without a reset (``rtl/mti_status.sv``), 039 with that change and with the
core reset synchronizer and its bypass mux fixed beside ``in_ready`` (the floorplan of run 034,
``runs/034_top_mux_fixed.patch``). Design review C11 gives the cause and the change.

Setup at SS after detailed placement, placement parasitics, ideal clock (``3_place.odb``; the path report of
``logs/3_place.log`` and ``report_checks`` on the database):

====================================  ================  ================  ================  ================
Endpoint                              Run 035           Run 037           Run 038           Run 039
====================================  ================  ================  ================  ================
Tile views                            033, placed       033, final        033, final        033, final
``u_status.deliver_seen``             -14.4 ps          -37.0 ps          met               +592.7 ps
``in_ready``                          -6.3 ps           not read          +10.1 ps          +126.4 ps
``u_status.sat_row[11]`` (far tile)   +154.5 ps         not read          +117.3 ps         not read
Worst endpoint, core_clk              -14.4 ps          -37.0 ps          +9.3 ps           +28.3 ps
Worst endpoint after the change       (as above)        (as above)        ``in_ready``      ``u_status.lower[31]``
====================================  ================  ================  ================  ================

In run 037 the placement's repair began at -274.3 ps on ``u_status.deliver_seen`` and ended at -30.1 ps. In run 035's
database the path ran from ``u_status.reset_n`` at (80.0, 13.5) um through repeaters to the deliver event's ``AND3``
at (278.3, 358.0) um, beside ``out_ready``, and back to ``deliver_seen`` at (86.7, 17.8) um: synthesis had merged the
register's synchronous reset into the event's last gate. Without that reset, the event's gate feeds the register
alone, and the status collection's reset copy reaches only the counters and flags beside it. The core reset's root
at the west edge then no longer draws the status paths across the die, and ``in_ready``'s gate takes the reset from
cells fixed in its own row. Run 039's worst endpoint is the status counters' own adder, +28.3 ps at placement.

Run 039's placement, by module, is ``runs/img/top_place_039.png``.

The change passed the top's function checks before it was committed (``signoff run signoff/mti_top.toml --only
lock,design,bench,mutants`` and ``--only coverage`` in a checkout of its own, where the lock was not applicable):
design 14 of 14, bench 16 of 16, mutants 26 of 30 and 18 of 20 with the survivors of design review C4, C5, C6, C8
and C10, coverage 3 of 3; and the four-state reset simulation of both RTL levels passed.

Run 041: the top of commit aaaf16a on run 033's tile
----------------------------------------------------

Run 041 built the top of commit aaaf16a, which carries both changes of run 039, on run 033's views and GDS held as
built (``make top-gds top-views``, 6 threads). It was stopped in the ECO stage's detailed routing, once the release
run (run 040) of the same commit had reached the same figures at global route, so that the release had the machine.

==========================================  ====================  ====================
Figure (SS setup, FF hold)                  Run 041               Run 040 (release)
==========================================  ====================  ====================
Detailed placement, ideal clock             +28.3 ps              +28.3 ps
After the tree, repaired                    -18.7 ps, +16.8 ps    -18.4 ps, +16.8 ps
Hold buffers at the tree (two passes)       2,892 + 268           2,892 + 268
Global route, repaired                      +6.2 ps, +13.1 ps     +6.2 ps, +13.1 ps
Routed, extracted, before the ECO stage     +20.9 ps, +1.4 ps     (see the release record)
==========================================  ====================  ====================

After the tree the worst endpoints at SS were the merge's ``row_result[267]``, from ``first_token[11]`` across the
SRAM column and back, and the status counters' ``lower[31]``, whose increment ``deliver_seen`` now stands beside its
source in the middle of the die, 350 um from the counters in the south band; the global route's repair met both.
The ECO stage found 134 nets over 220 ps at SS (run 024: 1,133) and put 134 buffers in, 120 of them beside their
drivers, and 8 delay cells in front of 8 hold endpoints.
