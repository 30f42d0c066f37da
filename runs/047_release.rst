Run 047: release 1.1 from one clean rebuild
===========================================

Run 047 is release 1.1. It rebuilt both levels from a fresh clone of commit 2d44b6c, with ``build/`` linked to an
empty folder and the locked limits beside the checkout, so that nothing came from an earlier build. One command made
both levels, from synthesis through both sign-off runs to the project's own checks::

   make signoff SIGNOFF_FLAGS=--record RUN=047

The flow's stages ran with the flow's default of 8 threads (``THREADS`` unset) and both ``signoff`` runs with
``-j 8``. The command ran for 4 h 58 min on the machine's 15 cores, with the tile's ``--release`` run beside the top's
flow, and the top's ``--release`` run and the measurements beside the top's sign-off and the own checks. Of the files
that the run writes into the checkout, ``runs/signoff.csv`` (``--record``) and ``runs/flat_timing/`` (the own
checks) came out byte for byte as committed from runs 045 and 046, and ``runs/loop_slack.rst`` changed only in the
run and commit that it names. ``signoff run signoff/<level>.toml --release -j 4``
ran on each level's final database, each into a folder of its own, and ``make views RUN=047``, ``make measure
MEASURE_RUN=047`` and ``make top-final-picture TOP_PICTURE_RUN=047`` in the same checkout.

Every figure of both levels' logs and sign-off reports equals run 045's, the release candidate of commit 8d274bd,
whose flow inputs are those of 2d44b6c (``runs/045_release_candidate.rst``); only the stage times differ. The final
netlists and extractions of both levels equal run 045's byte for byte, apart from the extraction's date line, and so
does the top's final database.

============================  ==================================  ==================================================
Stage                         mti_lane                            mti_top
============================  ==================================  ==================================================
Floorplan                     25 s                                118 s (8 rows cut back at the SRAMs' edges)
Global placement              261 s                               65 s
Detailed placement, repair    48 s (WNS -10.7 ps at SS)           158 s (WNS +32.3 ps, TNS 0 at SS)
Clock tree and repair         101 s                               603 s (3,127 + 242 hold cells at the tree, 8
                                                                  padding cells on reset pins)
Global route and repair       302 s                               286 s (+1.8 ps setup at SS, +20.0 ps hold at FF)
Detailed route                1,940 s                             2,227 s; markers by pass 10,959, 840, 593, 17,
                                                                  1, 1, 0
ECO stage                     1,866 s; 5 slew buffers, routed     2,277 s; 136 slew buffers (125 beside their
                              again                               drivers), 39 delay cells at 39 pins, routed again
                                                                  to 0 markers
Hold ECO                      passes through (no hold margin)     2,313 s; 1 delay cell at 1 pin, routed again to
                                                                  0 markers
Final stage, setup at SS      +10.8 ps                            +9.1 ps
Whole ``signoff`` run         SIGNOFF PASS, 27 checks             SIGNOFF PASS, 29 checks
``signoff --release``         SIGNOFF PASS, 28 checks             SIGNOFF PASS, 30 checks
============================  ==================================  ==================================================

The tile
--------

The tile is that of runs 033, 040 and 045, cell for cell. Its whole run ended::

   SIGNOFF PASS mti_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

(the lock check passed, with the locked limits beside the checkout), and ``--release`` on the same database::

   SIGNOFF PASS mti_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Setup +10.8 ps (SS) and hold +4.3 ps (FF) in both modes, IR drop 0.23% of VDD and 0.21% of VSS, 13.76 mW in the
sustained workload, 7,025.5 um2 of cells and 69.8% routed, 51,587 logic cells and 5,501 registers, clock slew 35.3 ps
at TT, port registers within 9.1 ps of the mean at SS, 0 router markers, the DRC deck on 36 of the die's 120 windows
with no marker beyond the 13 stock classes, LVS with 0 of 56,467 nets open and no short, lines 99.4% and branches
98.6% covered, mutants 30 of 30 and 19 of 20. The worst setup path is the scaler's, as in runs 033 to 045.

The top
-------

The top is run 045's: its placement, tree, routes and both ECO passes give the same figures, and the hold ECO again
put one HB4xp67 cell in front of the scan input of ``u_merge.half_result[37]`` (design review C12). Its whole run
ended::

   SIGNOFF PASS mti_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and ``--release`` on the same database::

   SIGNOFF PASS mti_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Sign-off's items (``build/signoff/mti_top/report.json``)::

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

Every other check passed, among them DRC (the deck on 456 of the die's 2,280 windows, no marker beyond the 18 stock
classes), LVS (0 of 33,221 nets open, 0 shorts), electrical, clocks, the 12 bench runs and their gate-level runs,
equivalence, the rtl check and coverage (lines 100%, branches 99.8%).

Own checks, views and measurements
----------------------------------

``make own-checks``, as ``make signoff`` ran it, ended::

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
- ``make views RUN=047`` wrote both levels' views from run 047's databases, each manifest listing 16 files from
  run 047 at commit 2d44b6c with one changed file named as a dirty tree (``runs/loop_slack.rst``, which the own
  checks wrote), and the integration check passed at SS and FF: two ``mti_top`` instances, 286 pins in the netlist,
  LEF and Liberty, every port class within its budget, the worst hold 36.9 ps (``reg_wdata`` at FF) and the worst
  setup 105.4 ps (``out_valid`` at SS), each figure as in run 046's views of run 045. The self-test then caught the
  missing pin and the negative slack.
- ``make measure MEASURE_RUN=047`` (3 threads, 24 min), every figure equal to run 045's:

  - ``runs/047_tile_port_loads.txt``: no tile output over its class's budgeted load, before or after the ECO
    stage (0 of 5,304 pins); 3 of the ECO stage's 136 slew buffers sit on tile output nets, against 1,126 of 1,133
    in release 1.0 (run 024), where the tile budgeted 10 fF on every output. The largest loads are 40.7 fF on a
    near tile's results (budget 48 fF) and 26.5 fF on a far tile's factor write data (budget 32 fF).
  - ``runs/047_view_flat_gap.txt``: the largest hold gap at FF per tile output class, view minus flat, is 53.2 ps
    on ``bin_ready``, 35.5 ps on the results, 71.4 ps on the SRAM requests, 10.3 ps on the SRAM write data and
    23.2 ps on the status (release 1.0: up to 87 ps, run 019); hold for the whole top is 11.66 ps with the views
    and 7.13 ps flat at FF.
  - ``runs/047_sram_clock_slack.txt``: each SRAM leads its pair access registers by 57.1 to 107.1 ps at SS, mean
    87.8 ps (release 1.0: 56.9 to 111.4 ps, mean 92.5 ps), and every SRAM keeps a 10 ps window for the plan's
    100 ps lead. The worst SRAM paths keep 251.2 ps of setup at SS and 18.5 ps of hold at FF.
  - The ECO and tree counts, from the logs: 136 ECO slew buffers (125 beside their drivers, 11 halfway along
    resistive wires), 39 ECO delay cells at 39 pins, 3,369 hold cells at the tree (3,127 and 242; release 1.0:
    2,749), and 8 padding cells on reset pins in the shift mode.
- ``out_ready``, release 1.0's worst path (+11.6 ps into the output queue), now ends on one register,
  ``u_merge.u_output.ready_sampled``: +114.0 ps setup at SS and +44.7 ps hold at FF in sign-off, from ``out_ready``.

The final top by module, fill left out, is ``runs/img/top_final_047.png`` (``make top-final-picture
TOP_PICTURE_RUN=047``): the 12 tiles and 12 SRAMs in dark grey, ECO buffers and delay cells in black.
