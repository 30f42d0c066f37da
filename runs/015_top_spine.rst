Run 015: top placed globally, with a clock spine, routed on the tile of run 014
==============================================================================

Cause of the top's congestion
-----------------------------

Every top run from 003 to 012 was placed by detailed placement alone. The floorplan puts the top's cells into groups,
one per module, for the floorplan check, and global placement leaves every cell of a group that has no region where
it stands, as a fixed cell::

   [INFO GPL-0007] Movable instances:                   5
   [INFO GPL-0008] Fixed instances:                 21431

Detailed placement then dragged the cells from their start positions into the nearest free sites, up to 300 um, which
packed the register band and the middle channel and gave run 011 its overflow. Placement now empties the groups
around global placement and fills them again after it (16,323 movable instances). Fenced into their bands instead,
global placement diverges (GPL-0305), so the modules stay unfenced.

Floorplan
---------

The tile of run 014 is 91.5 um wide, so the top's die comes to 293.2 x 751.5 um (220,354 um2, against 237,286 in
run 011). The west and east bands are 20.088 um wide and the register band 19.968 um tall, and the rows in every
channel are cut back to the bands (run 012's trial), so the channels carry wires alone.

With the cells placed globally the merge's order queue and selection gather next to the middle channel over the SRAM
column, where the twelve lanes' results meet; the floorplan check counts 6,458 of the modules' cells outside their
bands, 5,008 of them the merge's.

==================================  ========================  ========================
Figure                              Run 011                   Run 015
==================================  ========================  ========================
Die                                 320.0 x 741.5 um          293.2 x 751.5 um
Movable cells in global placement   5                         16,323
Setup WNS at SS, placed             -48.7 ps                  -7.0 ps
Overflow, placed estimate           not recorded              0
Overflow, global route              269,273                   0
==================================  ========================  ========================

Clock distribution
------------------

The tree is now built as the plan has it. A trunk buffer at the west pin drives the spine's centre in the west gap of
the SRAM column, which splits into a tile spine and a register spine, each with a buffer in the lower and upper half
of the die and one a row. The tile row buffers drive the two tiles' clock pins of their row. The top's 2,861 registers
are grouped by place into 29 clusters (k-means), each with a leaf buffer at its centre on the nearest register row
buffer, and the tree builder builds only the 29 leaf trees and the register clock's tree. The branches are then
balanced by measurement with BUFx4 delay buffers, and the SRAM clocks hung 70 ps ahead of their pair access.

Balanced on placement estimates, the leaf trees spread over 62 to 86 ps once the wires were routed globally, and the
delay buffers, placed on one spot, moved apart in legalization. The balance is therefore measured on legal places,
and measured again on the global routes, where each round of delay buffers is routed incrementally before it is timed.

==================================  ===========================  ===========================
Figure                              Hold margin 10 ps at tree    Hold margin 70 ps at tree
==================================  ===========================  ===========================
Setup / hold after the tree         +1.4 ps (SS) / +7.5 ps (FF)  -72.1 ps (SS) / +52.3 ps (FF)
Hold cells added at the tree        not counted                  1,891 HB4 pads after repair
Setup / hold at global route        -61.7 ps / -101.2 ps         -149.6 ps / -36.7 ps
Endpoints under hold at FF, routed  1,806 (after the balance)    the merge's alone (worst 36.7 ps)
Global-route overflow               0                            0
==================================  ===========================  ===========================

Hold at global route
--------------------

With 10 ps of hold margin at the tree, 1,232 endpoints missed hold at FF on the global routes, and 1,806 after the
balance on the routes. Repair on the global routes reroutes every change and had added 314 cells in 25 minutes, so it
was stopped. The tree's repair now holds 70 ps at FF on placement estimates, since the top's long nets come out
faster on the global routes. That leaves only the merge's registers under hold at FF (worst -36.7 ps, at
``u_merge.group_entry[14]``), but it costs setup: -72.1 ps after the tree and -149.6 ps at global route, where the
worst paths are the range-FFT input registers of the dispatch (``u_dispatch.input_bin[6]``, -173.6 ps), whose leaf
tree arrives well before the mean arrival that the port budget counts from. Balanced again on the global routes (an
option of the flow, left off), the top's registers came out later and setup fell to -277.6 ps.

The worst input path on the global routes shows both causes. The leaf tree of the dispatch's input registers arrives
at 645.0 ps against the 771.3 ps mean from which the 400 ps input budget is counted, and the tree's hold repair at 70
ps put eight hold buffers and one HB4 pad on the path, 380 ps of the 549 ps from ``in_valid`` to the register::

   771.3  clock network delay (propagated)
   400.0 1171.3 v input external delay
   ...      hold24463, hold4948, hold20953, hold3433, hold20954, hold20955, hold3434, hold20956, hold_pad_98237136
   1728.0   data arrival time
   645.0 1645.0   clock network delay (propagated)
   -132.7   slack (VIOLATED)

The leaf trees therefore need to be balanced on estimates that match the routed wires, before hold is repaired, and
the hold repair needs the routed estimates with its normal margin. That is the next work on the top.

Not done in this run
--------------------

On the global routes repair_design then added 680 buffers on 345 nets (128 slew misses, 44 long wires), after which
setup read -799.6 ps at ``u_merge.row_result[139]``, and setup repair of 561 endpoints had not finished its first pass
when this record was written. The top of this run therefore has no detailed route, fill, GDS or sign-off run. Run 016 routes its tree's database
without repair, as a trial of the floorplan's routability. The last whole sign-off run of the top is run 011's. The
shift-mode constraints now bound the crossings between the two clocks to one shift cycle and drop their hold checks,
as the functional mode does: run 011 read -0.500 ns of hold in shift mode on ``u_cfg_cdc.status_acknowledge`` into its
synchronizer, a path that carries no data while the chains shift.

.. image:: img/top_place_015.png
   :width: 250

The picture shows the placed top: the dispatch (olive) at the west pins, the merge (blue) over the SRAM column at the
middle channel and at the east pins, the register band (cyan) at the south edge, and each pair access beside its
SRAMs.
