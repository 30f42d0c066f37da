Run 020: trials of the top's module regions at placement
========================================================

Run 020 is a set of placement trials on the top (floorplan and placement only, 4 threads each), from the synthesized
netlist of run 019, to place each module where the floorplan check holds it. Run 019's floorplan check found 6,409
cells of the top's own logic outside their bands, 5,019 of them the merge's, and the placement had been left to
wirelength with the modules grouped but unfenced.

Where run 019 put the merge
---------------------------

The merge's registers follow its data flow in run 019's routed top. Each row's two results meet in that row's column
between the tiles: the row selection registers (``u_merge.row_result``) stand in the east gap, the SRAM column's free
rows and the east band of their own row, the halves (``u_merge.half_result``) in rows 2 and 4, the order queue
(``u_merge.order_entries``, 640 flops fed by the dispatch from the west band) in the SRAM column of the two middle rows,
and the output queue (``u_merge.u_output``) in the east band beside ``out_*``. From the tiles' result pins to their first
gate or register, the west tiles' results ran a median of 202 um (at most 479 um) and the east tiles' a median of 6 um;
the registers that drive ``out_*`` stood within 20 um of their pins. The plan's new regions follow that: the merge
takes the east band and the column between the tiles in every row, the dispatch the west band and the middle rows'
columns, each pair access its own row's column, and the register file, status and clear logic the south band.

Trials
------

=====  ====================================================  ===============================================================
Trial  Method                                                Outcome
=====  ====================================================  ===============================================================
A      Global placement unfenced, legalization fenced into   The legalizer (``Opendp::placeGroups2``, a diamond search) ran
       the regions; groups of named registers and of the     for over 15 minutes on one thread without ending, and was
       logic that joined them by a vote of its nets          stopped.
B      Global placement fenced into the regions              GPL-0305 (divergence) at iteration 2,010, in every region; the
                                                             top-level region kept 5 movable cells.
B2     As B, with the SRAMs and their halos cut out of the   GPL-0305 again.
       regions
C      As A with B2's regions; each cell outside its region  1,099 cells moved, 79,204 um in all; the fenced legalizer still
       moved first to the region's nearest point             searched for over 10 minutes, and was stopped.
D      As C with legalization unfenced, twice, with the      Placement WNS -711.2 ps (run 018: -38.3 ps): gates of the merge's
       cells drawn in again between the two                  output queue that the vote had put in the register file's
                                                             group were drawn
                                                             350 um south to the register band.
E      As D with the groups holding only the registers       141 registers moved (11,516 um), WNS -39.5 ps, TNS -258.9 ps;
       named by their modules (3,026)                        42 registers outside their regions after the repair's
                                                             legalization (2 dispatch, 9 merge, 31 register band).
F      As E, with the registers drawn in on the site grid,   0 registers outside at the end of placement, WNS -38.3 ps,
       inset 0, 1 and 3 um in three rounds, after every      TNS -104.2 ps, 21,566 cells.
       legalization that ends a stage
=====  ====================================================  ===============================================================

Trial F is the flow of commit da98183 (``legalize_in_regions`` in ``flow/lib/setup.tcl``, ``snap_groups`` in
``flow/mti_top/setup.tcl``), which run 021 takes through the whole flow. In trial E the same 42 registers went out at
every round: a register drawn in to the exact edge of a region that does not lie on the row grid was put back by the
legalizer in the row that straddles the edge.
