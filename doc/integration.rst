Integration notes
=================

These notes are for you if you place ``mti_top`` in the sensing processor. The ports and protocols are specified in
``interface.rst``.

Hand-off views
--------------

``make`` builds the views of both levels under ``build/``. Nothing in the table is committed, because every view is
rebuilt from the repository.

==============================  ===================================================================
View                            Path
==============================  ===================================================================
Tile layout                     ``build/mti_lane/6_final.gds`` (``make lane-gds``)
Tile abstract                   ``build/mti_lane/views/mti_lane.lef``
Tile timing models              ``build/mti_lane/views/mti_lane_ss.lib``, ``_tt.lib``, ``_ff.lib``
Top layout                      ``build/mti_top/6_final.gds`` (``make top-gds``)
Top abstract and timing models  ``build/mti_top/views/mti_top.lef``, ``mti_top_ss.lib``, ``_tt.lib``, ``_ff.lib``
Final netlists and parasitics   ``build/<level>/6_final.v``, ``build/<level>/6_final.spef``
Constraints                     ``constraints/<level>_func.sdc``, ``constraints/<level>_shift.sdc``
==============================  ===================================================================

The tile's signal pins are on M4 at its edges. Its abstract obstructs M1 to M5 over the whole tile and M6 only under
its supply straps, so that the top routes across the tiles on M6 between the straps and on M7.

The tile's timing models are written in one session per corner from an SDC without ``set_driving_cell``, because a
session with several corners loaded gives the fast model the slow clock-to-output and hides hold misses at the top.

Clocks and resets
-----------------

``core_clk`` enters at the middle of the west edge and ``cfg_clk`` at the south edge. The two clocks are asynchronous,
and every path between them is bounded by a maximum delay of 1 ns in the block's constraints. Both resets may be
asserted asynchronously and must be held for their minimum lengths (``interface.rst``).

Scan
----

In shift mode ``test_mode`` and ``scan_en`` are 1 and both clocks run at 100 MHz. The scan buses have 51 bits, one per
chain (``interface.rst``). The ``cfg_clk`` chain shifts on ``cfg_clk``, every other chain on ``core_clk``.

Power
-----

The top's grid ends in an M8 and M9 mesh for a 50 um bump array of each rail. The static IR drop share of the top is
2.5% and that of the tile 0.5%, which add to the specification's 3% per rail.
