Run 040: release run of commit aaaf16a, the top's sign-off failing on one hold path
===================================================================================

Run 040 rebuilt both levels from a fresh clone of commit aaaf16a, with ``build/`` linked to an empty folder, by::

   make signoff SIGNOFF_FLAGS=--record RUN=040

with the flow's default of 8 threads. The tile was signed off, and ``signoff run signoff/mti_lane.toml --release``
passed on its database. The top's whole ``signoff`` run failed the slack check on one scan path whose hold the ECO
stage had shortened, and the IR check on the static drop of VDD in the strip above the north SRAMs, so ``make
signoff`` stopped there, before the project's own checks, and release 1.1 was not made from this run.

============================  ==================================  ==================================================
Stage                         mti_lane                            mti_top
============================  ==================================  ==================================================
Floorplan                     30 s                                172 s
Global placement              309 s                               98 s
Detailed placement, repair    56 s                                246 s (WNS +28.3 ps, TNS 0 at SS)
Clock tree and repair         120 s                               959 s (2,892 + 268 hold cells at the tree)
Global route and repair       383 s                               467 s (+6.2 ps setup at SS, +13.1 ps hold at FF)
Detailed route                2,751 s                             3,688 s; markers by pass 10,824, 949, 587, 21, 2,
                                                                  1, 1, 0
ECO stage                     5 slew buffers, routed again        3,670 s; 134 slew buffers (120 beside their
                                                                  drivers), 8 delay cells, routed again to 0 markers
Final stage, setup at SS      +10.8 ps                            +19.3 ps
Whole ``signoff`` run         SIGNOFF PASS, 26 checks             SIGNOFF FAIL: 27 passed, slack and IR failed
============================  ==================================  ==================================================

The tile
--------

The tile is run 033's to the cell: every placement, tree, route and ECO figure of its logs is run 033's, and its
sign-off figures are the same. Its whole ``signoff`` run ended::

   SIGNOFF PASS mti_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

The lock check had nothing to compare beside that checkout. ``signoff run signoff/mti_lane.toml --release -j 4`` on
the same database, with the locked limits beside the checkout, ended::

   SIGNOFF PASS mti_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Setup +10.8 ps (SS) and hold +4.3 ps (FF) in both modes, IR drop 0.23%, 13.76 mW in the sustained workload,
7,025.5 um2 of cells and 69.8% routed, clock slew 35.3 ps at TT, port registers within 9.1 ps of the mean at SS,
0 router markers, lines 99.4% and branches 98.6% covered, mutants 30 of 30 and 19 of 20, the rtl check proving
5,536 of 5,536 registers. The scaler path and the micro-rotation loop are those of ``runs/tile_paths/033_*``.

The top
-------

The top's placement, tree and global route repeat run 041's to the figure. The routed top read +20.9 ps setup at SS
and +1.4 ps hold at FF on its extraction. The ECO stage found 8 hold endpoints short of its 10 ps margin at FF on
that extraction and padded them, then put in 134 slew buffers. One of them, ``eco_buffer8296``, took the output of
``u_merge.row_result[132]``, which also feeds the scan input of its neighbour ``u_merge.half_result[37]``, and the
buffer shortened that scan path. After the ECO's route the top read +19.3 ps setup at SS and -15.1 ps hold at FF
with the boundary margins. The sign-off's slack check then failed in every mode and corner on that one endpoint::

   fail hold/func/SS: -0.003953 ns (at least 0), u_merge.row_result[132]$_DFFE_PP_/QN to u_merge.half_result[37]$_DFF_P_/SI; 1 of 13449 endpoints miss
   fail hold/func/FF: -0.015251 ns (at least 0), u_merge.row_result[132]$_DFFE_PP_/QN to u_merge.half_result[37]$_DFF_P_/SI; 1 of 13449 endpoints miss
   fail hold/shift/FF: -0.015251 ns (at least 0), u_merge.row_result[132]$_DFFE_PP_/QN to u_merge.half_result[37]$_DFF_P_/SI; 1 of 13500 endpoints miss

and TT alike. The path launches on the east strip of row 2 at 427.5 ps and is captured on the middle strip at
506.9 ps at FF, 79 ps later, through 27.9 ps of flop and 14.9 ps of ECO buffer. An ECO stage that looked for hold
misses after its buffers were in did not mend it (run 042, ``runs/042_top_hold_ir.rst``) and was withdrawn.

The IR check failed too::

   fail drop/VDD: 3.0364 % (at most 2.5), 21.3 mV at wire4441 (143.1, 728.73)

Release 1.0's sign-off read 1.80% (12.6 mV) at ``clkbuf_3_6__f_clock_strip_5_middle_net`` (138.132, 728.73), the same
strip of rows between the north SRAMs and the die's north edge, on the same grid: the strap and via counts over the
strip are the same in both final databases. Compared cell by cell, the 971 tap cells of the two runs read within 1.4 mV
of each other everywhere but in that strip, where they read up to 8.2 mV lower. The cells in the strip above the north
SRAMs (x 118 to 175 um, y above 727.6 um) draw 0.128 mW in run 040 against 0.058 mW in run 024, most of it the buffers
of strip 5's middle clock branch, its root and six of its eight third-level buffers, which the tree put there this time.
The first rail above those SRAMs had vias only beside them; the rows at the SRAMs' edges are now cut back to the halos'
sides (run 043, design review C13).

The final top by module, fill left out, is ``runs/img/top_final_040.png`` (``make top-final-picture
TOP_PICTURE_RUN=040`` on run 040's build): the 12 tiles and 12 SRAMs in dark grey, ECO buffers and delay cells in
black.

The top's whole run ended::

   SIGNOFF FAIL mti_top (not signed off): 27 passed; failed: ir, slack; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed, among them DRC (the deck on 456 of the die's 2,280 windows, no marker beyond the stock
classes), LVS, electrical, clocks, power, the bench and gate-level runs, equivalence and the rtl check. The whole
command ran for 5 h 50 min, with other runs beside it for most of that time.
