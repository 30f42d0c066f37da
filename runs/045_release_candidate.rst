Runs 045 and 046: the release 1.1 candidate from an empty build, and its sign-off
=================================================================================

Run 045 rebuilt both levels from a fresh clone of commit 8d274bd, with ``build/`` linked to an empty folder and the
locked limits beside the checkout, by::

   make signoff SIGNOFF_FLAGS=--record RUN=045

with the flow's default of 8 threads (``THREADS`` unset) and both ``signoff`` runs with ``-j 8``. It ran for
4 h 37 min, with the tile's ``--release`` run beside it during the top's flow and run 046 beside it for its last
40 minutes. The tile was signed off. The top's whole
``signoff`` run passed every item of every check, and still ended in ``SIGNOFF FAIL``, because ``signoff/pending``
at that commit still held its two rows, ``mti_top:slack`` and ``mti_top:ir``, and sign-off fails a row under which
nothing fails. ``make signoff`` therefore stopped before the project's own checks, and release 1.1 was not made
from this run.

Commit 511b39a empties ``signoff/pending`` and changes nothing else. No flow stage reads that file, so the stages of
511b39a are those of 8d274bd. Run 046 ran ``make signoff SIGNOFF_FLAGS=--record RUN=046`` in a fresh clone of
511b39a on a copy of run 045's build (``signoff/`` left out of the copy). Every stage stamp matched its inputs, and
make ran no flow stage; the two GDS files were streamed again, because their rule follows the script's date, and
``strmcmp`` finds them equal to run 045's. The final databases are run 045's, byte for byte. Run 046 then ran both
sign-off runs, the own checks, ``signoff run signoff/<level>.toml --release`` on each level (each into a folder of
its own, with ``-j 4``), ``make views RUN=045`` and ``make measure MEASURE_RUN=045``.

The one step that release 1.1 still lacks is one ``make signoff`` from an empty build at the commit that it names.
Run 045 was that step for 8d274bd, whose flow inputs are 511b39a's.

============================  ==================================  ==================================================
Stage (run 045)               mti_lane                            mti_top
============================  ==================================  ==================================================
Floorplan                     23 s                                116 s (8 rows cut back at the SRAMs' edges)
Global placement              244 s                               69 s
Detailed placement, repair    51 s (WNS -10.2 ps at SS)           169 s (WNS +32.3 ps, TNS 0 at SS)
Clock tree and repair         102 s                               600 s (3,127 + 242 hold cells at the tree, 8
                                                                  padding cells on reset pins)
Global route and repair       309 s                               289 s (+1.8 ps setup at SS, +20.0 ps hold at FF)
Detailed route                2,046 s                             2,298 s; markers by pass 10,959, 840, 593, 17,
                                                                  1, 1, 0
ECO stage                     1,850 s; 5 slew buffers, routed     2,293 s; 136 slew buffers (125 beside their
                              again                               drivers), 39 delay cells at 39 pins, routed again
                                                                  to 0 markers
Hold ECO                      passes through (no hold margin)     2,335 s; 1 delay cell at 1 pin, routed again to
                                                                  0 markers
Final stage, setup at SS      +10.8 ps                            +9.1 ps
Whole ``signoff`` run 045     SIGNOFF PASS, 27 checks             SIGNOFF FAIL: 27 passed; ir and slack failed
                                                                  only on their pending rows
Whole ``signoff`` run 046     SIGNOFF PASS, 27 checks             SIGNOFF PASS, 29 checks
``signoff --release`` 046     SIGNOFF PASS, 28 checks             SIGNOFF PASS, 30 checks (88 min, ``-j 4``)
============================  ==================================  ==================================================

The tile
--------

The tile is run 033's and run 040's: its detailed placement mirrored one instance more (23,743 against 23,742) and
came out 0.2 um shorter, and every later figure of its logs and of its sign-off is theirs. Both whole runs ended::

   SIGNOFF PASS mti_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

(the lock check passed, with the locked limits beside the checkout), and ``--release`` on run 045's tile, in run 045
and again in run 046::

   SIGNOFF PASS mti_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Setup +10.8 ps (SS) and hold +4.3 ps (FF) in both modes, IR drop 0.23%, 13.76 mW in the sustained workload,
7,025.5 um2 of cells and 69.8% routed, 51,587 logic cells and 5,501 registers, clock slew 35.3 ps at TT, port
registers within 9.1 ps of the mean at SS, 0 router markers, the DRC deck on 36 of the die's 120 windows with no
marker beyond the 13 stock classes, lines 99.4% and branches 98.6% covered, mutants 30 of 30 and 19 of 20. The worst
setup path is the scaler's (``u_stage_1.u_scaler.low_q[10]`` to ``u_stage_1.u_gamma.x[12]``, +12.4 ps), as in runs
033 and 040.

The top
-------

The top's floorplan cut back the 8 rows at the SRAMs' edges (design review C13), and its placement and tree repeat
run 043's to the figure: +32.3 ps at detailed placement, +7.8 ps setup at SS and +19.1 ps hold at FF after the tree's
repair, with 3,127 and 242 hold cells. On the global routes the tile rows were balanced to 738.3 ps and the strip
trees to 782.5 ps, and the SRAM clocks ended within -8.4 and +35.2 ps of their targets; the global route's repair
ended at +1.8 ps setup at SS and +20.0 ps hold at FF. The detailed route ended with 0 markers. Extracted, the routed
top read +1.9 ps setup at SS and -5.2 ps hold at FF, with the boundary hold margins. The ECO stage padded the 39 hold
endpoints short of its 10 ps margin at FF, buffered the 136 nets over 220 ps at SS (125 buffers beside their
drivers), and routed the changed nets to 0 markers again: +5.0 ps setup at SS and -7.4 ps hold at FF. The hold ECO
(design review C12) then found one pin short of its margin on the ECO's extraction, the scan input of
``u_merge.half_result[37]``, run 040's failing endpoint, and put one HB4xp67 cell (``eco_hold8598``) in front of it;
after its route (0 markers) it read +9.1 ps setup at SS and +10.0 ps hold at FF with the boundary margins. The final
stage read +9.1 ps.

Sign-off's items, as run 045 wrote them (``build/signoff/mti_top/report.json``); run 046's are the same::

   slack pass setup/func/SS | 0.009062 ns (at least 0), u_lane_11/bin_ready to u_dispatch.ready_row[11]$_SDFF_PN0_/D
   slack pass hold/func/FF | 0.011661 ns (at least 0), u_dispatch.order_lane[1]$_DFF_P_/QN to u_merge.entry_lane[1]$_DFF_P_/D
   slack pass hold/shift/FF | 0.011661 ns (at least 0), u_dispatch.order_lane[1]$_DFF_P_/QN to u_merge.entry_lane[1]$_DFF_P_/D
   clocks pass slew/func/TT | 45.027 ps (at most 60), u_status.sat_band[6]$_SDFF_PN0_/CLK; 0 of 3077 pins over
   clocks pass port_skew/func/SS/core_clk | 0.020939 ns (at most 0.05), u_dispatch.input_q[3]$_DFFE_PP_/CLK at 0.6815, mean 0.7024; 0 of 150 port registers over
   electrical pass slew/func/SS | 0 pins over; worst wire8068/A 0.2877 ns (at most 0.32)
   ir pass drop/VDD | 1.5877 % (at most 2.5), 11.1 mV at u_lane_1 (227.394, 74.88)
   ir pass drop/VSS | 1.3949 % (at most 2.5), 9.76 mV at u_history_ram_5.u_sram (163.218, 685.488)
   power pass total | 224.8 mW on the run test=workload, mode func, corner TT
   mutants pass all | 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
   mutants pass control | 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   goals pass bench_symbol_cycles | 8192 (at most 8200)
   goals pass bench_symbol_drain_cycles | 8568 (at most 8920)

and in run 045 only, from the two rows that ``signoff/pending`` still held::

   slack fail pending/* | nothing fails under the pending row mti_top:slack: remove the row
   ir fail pending/* | nothing fails under the pending row mti_top:ir: remove the row
   SIGNOFF FAIL mti_top (not signed off): 27 passed; failed: ir, slack; not applicable: frozen, antenna, rebuilt, faults, record

The worst VDD drop left the strip above the north SRAMs: 1.59% at a tile's pin in the south row, against 3.04% in
run 040 above the north SRAMs and 1.80% in release 1.0. The hold miss of run 040 is mended by one delay cell, and the
worst hold is +11.7 ps at FF, inside the top. Every other check passed, among them DRC (the deck on 456 of the die's
2,280 windows, 2,812 s, no marker beyond the 18 stock classes), LVS (0 of 33,221 nets open, 0 shorts), electrical,
clocks, the 12 bench runs and their 24 gate-level runs, equivalence, the rtl check and coverage (lines 100%, branches
99.8%).

``signoff run signoff/mti_top.toml --release -j 4`` on run 045's top, in run 046's checkout (88 min, beside the own
checks and measurements), ended::

   SIGNOFF PASS mti_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks, views and measurements
----------------------------------

``make own-checks``, as run 046's ``make signoff`` ran it on run 045's final databases, ended::

   own checks: PASS (scan-shift, reset-x, tile-reset-fanout, flat-timing, loop-slack, check-floorplan)

- Scan shift: the tile's 4 chains (1,374, 1,375, 1,375 and 1,375 flops) and all 51 chains of the top, the tiles'
  48 among them, shift their patterns on the final netlists. Four-state reset: no control output unknown after
  reset on both RTLs and the tile's final netlist. Tile reset fan-out: with ``test_mode`` at 0, ``core_rst_n``
  reaches one BUFx2 and the two flops of ``u_reset_sync`` only; with ``test_mode`` at 1 it reaches the same 333
  pins and 5 outputs as the synchronized reset. The floorplan check passed 33 of 33.
- Flat timing of both netlists with their extractions, every tile instance in place (``runs/flat_timing``):

  ======  ======  ==========================================  ==========================================
  Mode    Corner  Setup                                       Hold
  ======  ======  ==========================================  ==========================================
  func    SS      +5.9 ps, ``u_lane_11/u_reset_sync.rst_n``   +29.8 ps
                  to ``u_dispatch.ready_row[11]``
  func    FF      +302.8 ps                                   +7.1 ps, ``u_lane_n/u_ctrl.history3[45]``
                                                              to ``history3[44]``, in every tile
  shift   SS      +615.8 ps                                   +29.8 ps
  shift   FF      +762.9 ps                                   +7.1 ps, the same paths
  ======  ======  ==========================================  ==========================================

  Flat timing reads hold 4.6 ps below sign-off's +11.7 ps at FF, which times the tiles by their views; the worst
  flat path lies inside the tiles, where the tile's own sign-off reads +4.3 ps on its scan input.
- The micro-rotation loop (``runs/loop_slack.rst``): +79.5 ps setup and +62.2 ps hold at SS, +495.8 ps and +25.9 ps
  at FF, in each of ``u_lane_0`` to ``u_lane_11`` (release 1.0: +93.8, +58.9, +505.2 and +24.5 ps).
- ``make views RUN=045`` wrote both levels' views from run 045's databases, each manifest naming commit 511b39a with
  a dirty tree (the files that the own checks and ``--record`` wrote), and the integration check passed at SS and
  FF: two ``mti_top`` instances, 286 pins in the netlist, LEF and Liberty, every port class within its budget, the
  worst hold 36.9 ps (``reg_wdata`` at FF) and the worst setup 105.4 ps (``out_valid`` at SS).
  The self-test then caught the missing pin and the negative slack.
- ``make measure MEASURE_RUN=045`` (3 threads, 22 min):

  - ``runs/045_tile_port_loads.txt``: no tile output over its class's budgeted load, before or after the ECO
    stage (0 of 5,304 pins); 3 of the ECO stage's 136 slew buffers sit on tile output nets, against 1,126 of 1,133
    in release 1.0 (run 024), where the tile budgeted 10 fF on every output. The largest loads are 40.7 fF on a
    near tile's results (budget 48 fF) and 26.5 fF on a far tile's factor write data (budget 32 fF).
  - ``runs/045_view_flat_gap.txt``: the largest hold gap at FF per tile output class, view minus flat, is 53.2 ps
    on ``bin_ready``, 35.5 ps on the results, 71.4 ps on the SRAM requests, 10.3 ps on the SRAM write data and
    23.2 ps on the status; hold for the whole top is 11.66 ps with the views and 7.13 ps flat at FF.
  - ``runs/045_sram_clock_slack.txt``: each SRAM leads its pair access registers by 57.1 to 107.1 ps at SS, mean
    87.8 ps (release 1.0: 56.9 to 111.4 ps, mean 92.5 ps), and every SRAM keeps a 10 ps window for the plan's
    100 ps lead.
  - The ECO and tree counts, from the logs: 136 ECO slew buffers (125 beside their drivers, 11 halfway along
    resistive wires), 39 ECO delay cells at 39 pins, 3,369 hold cells at the tree (3,127 and 242; release 1.0:
    2,749), and 8 padding cells on reset pins in the shift mode.
- ``out_ready``, release 1.0's worst path (+11.6 ps into the output queue), now ends on one register,
  ``u_merge.u_output.ready_sampled``: +114.0 ps setup at SS and +44.7 ps hold at FF in sign-off.

The final top by module, fill left out, is ``runs/img/top_final_045.png`` (``make top-final-picture
TOP_PICTURE_RUN=045`` on run 046's copy of the build): the 12 tiles and 12 SRAMs in dark grey, ECO buffers and delay
cells in black.
