Run 024: release 1.0 from one clean rebuild
===========================================

Run 024 is release 1.0. It rebuilds both levels from a fresh clone of commit 045e759, with ``build/`` linked to an
empty folder, so that nothing comes from an earlier build. One command made both levels, from synthesis through both
sign-off runs to the project's own checks::

   make signoff SIGNOFF_FLAGS=--record RUN=024

and ``make views RUN=024 LANE_RUN=024`` then wrote the hand-off views and ran the integration check. (At commit
045e759 the Makefile's default for the tile picture's run also set the tile views' run to 014, so ``LANE_RUN`` was
given; the picture target has its own variable since.) A first ``make views``, started while the top's sign-off run
was still writing its report, stopped on the missing report without writing the top's views, and was started again
after it. The flow's stages ran with the flow's default of 8 threads (``THREADS`` unset) and both ``signoff`` runs
with ``-j 8``. Runs 014, 022 and 023 ran their stages with 10 to 12 threads, so run 024's routes and repairs are its
own and not copies of theirs. The only file of the checkout that the run changed before the views were written is
``runs/signoff.csv`` (``--record``), which the manifests name as a dirty tree; the own checks then wrote
``runs/flat_timing/`` and ``runs/loop_slack.rst``. ``signoff run signoff/<level>.toml --release`` then ran on each
level's final database, each into a folder of its own.

============================  ==================================  ==================================================
Stage                         mti_lane                            mti_top
============================  ==================================  ==================================================
Floorplan                     26 s                                127 s
Global placement              215 s                               84 s
Detailed placement, repair    48 s (WNS +70.7 ps at SS)           302 s (WNS -38.3 ps, TNS -75.3 ps at SS)
Clock tree and repair         105 s                               987 s (2,749 hold cells at the tree)
Global route and repair       290 s                               424 s
Detailed route                1,880 s; markers by pass 14,772,    2,723 s; markers by pass 11,293, 983, 558, 20, 3,
                              2,006, 1,568, 49, 2, 2, 0           3, 0
ECO stage                     passes through (no target)          2,775 s; 1,133 slew buffers, 101 delay cells at
                                                                  99 pins, routed again to 0 markers
Final stage, setup at SS      +28.0 ps                            +11.6 ps
Whole ``signoff`` run         SIGNOFF PASS, 27 checks             SIGNOFF PASS, 29 checks (its DRC 2,779 s)
============================  ==================================  ==================================================

The whole command ran for 4 h 21 min on the machine's 15 cores (the tile's ``--release`` run alongside it, and the
top's from the start of the top's sign-off run). It ended with::

   own checks: PASS (scan-shift, reset-x, tile-reset-fanout, flat-timing, loop-slack, check-floorplan)

The tile
--------

The tile's placement is that of run 014 to the cell (the same logs up to the tree). The tree's repair differs by a few
cells: since commit af4a1c3 the clock-tree stage reads the constraints again after it estimates the tree's wires, so
that the port budgets pick their reference register on them, and 1,179 and 133 hold cells went in where run 014 put
1,173 and 132. Every sign-off figure lies within half a picosecond of run 014's:

=============================================  ==================  ==================
Figure                                         Run 014             Run 024
=============================================  ==================  ==================
Setup, all modes and corners (SS)              +28.5 ps            +28.0 ps
Hold, all modes and corners (FF)               +7.2 ps             +7.1 ps
Clock slew at TT, port registers about mean    36.4 ps, 9.8 ps     36.0 ps, 9.6 ps
Insertion delay at SS, FF                      213.8, 125.0 ps     213.8, 124.8 ps
Static IR drop                                 0.23%               0.23%
Power, sustained workload                      11.82 mW            11.82 mW
Cell area, utilization                         6,311.6 um2, 62.7%  6,313.1 um2, 62.7%
Wire, router markers                           229,280 um, 0       229,492 um, 0
=============================================  ==================  ==================

The whole run ends::

   SIGNOFF PASS mti_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

and ``signoff run signoff/mti_lane.toml --release`` on the same database::

   SIGNOFF PASS mti_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top
-------

Placement drew 78 registers into their regions (608 um in all), with the timing of runs 018 and 022 (WNS -38.3 ps at
SS). The boundary hold margins widened 96 clock pins as in run 022, and hold repair put 2,416 and 333 delay cells in at
the tree. On the global routes the strip trees were balanced to 785.4 ps (run 022: 779.3 ps) and the top's registers
came out at 786.1 ps (775.3 ps); the SRAM clocks ended within -12.3 and +28.2 ps of their targets. The global route's
repair ended at +8.7 ps setup at SS and +7.7 ps hold at FF (run 022: -12.1 ps and +17.1 ps). The detailed route ended
with 0 markers. Extracted, the routed top read +17.9 ps setup at SS and -20.3 ps hold at FF; the ECO stage buffered the
1,133 nets over 220 ps at SS, padded the 99 hold endpoints under 10 ps at FF with 101 HB4xp67 cells, and routed the
changed nets to 0 markers again (+10.7 ps setup at SS and +8.6 ps hold at FF, with the boundary margins, 161 nets
still over 220 ps and none over the Liberty limit). The final stage read +11.6 ps.

The whole run ends::

   SIGNOFF PASS mti_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and ``signoff run signoff/mti_top.toml --release``::

   SIGNOFF PASS mti_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Sign-off's items, as it wrote them (``build/signoff/mti_top/report.json``)::

   slack pass setup/func/SS | 0.011614 ns (at least 0), out_ready to u_merge.u_output.slots[1][35]$_DFFE_PP_/D
   slack pass hold/func/FF | 0.010509 ns (at least 0), u_dispatch.product_q[15]$_DFF_P_/QN to u_dispatch.split_q[15]$_DFF_P_/D
   slack pass hold/shift/FF | 0.003592 ns (at least 0), scan_in[50] to u_cfg_cdc.mirror[113]$_SDFFE_PN0P_/SI
   clocks pass slew/func/TT | 41.889 ps (at most 60), u_merge.first_token[2]$_SDFF_PN0_/CLK; 0 of 3077 pins over
   clocks pass port_skew/func/SS/core_clk | 0.034516 ns (at most 0.05), u_merge.u_output.slots[1][41]$_DFFE_PP_/CLK at 0.6905, mean 0.725; 0 of 247 port registers over
   electrical pass slew/func/SS | 0 pins over; worst _19396_/A 0.3085 ns (at most 0.32)
   ir pass drop/VDD | 1.7967 % (at most 2.5), 12.6 mV at clkbuf_3_6__f_clock_strip_5_middle_net (138.132, 728.73)
   ir pass drop/VSS | 1.3741 % (at most 2.5), 9.62 mV at u_history_ram_5.u_sram (163.218, 685.488)
   power pass total | 201.6 mW on the run test=workload, mode func, corner TT
   mutants pass all | 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   mutants pass control | 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

Own checks and views
--------------------

``make own-checks``, as ``make signoff`` ran it on the final databases:

- Scan shift: the tile's 4 chains of 1,242 flops and all 51 chains of the top shift their patterns on the final
  netlists. Four-state reset: no control output unknown after reset on both RTLs and the tile's final netlist. Tile
  reset fan-out: ``core_rst_n`` reaches one BUFx2 and the two flops of ``u_reset_sync`` only.
- Flat timing of both netlists with their extractions, every tile instance in place:

  ======  ======  ==========================================  ==========================================
  Mode    Corner  Setup                                       Hold
  ======  ======  ==========================================  ==========================================
  func    SS      +23.0 ps, ``out_ready`` to                  +27.5 ps, inside the tiles
                  ``u_merge.u_output.slots[1][35]``
  func    FF      +239.5 ps                                   +5.9 ps, ``out_ready`` to ``out_q[6]``
  shift   SS      +635.7 ps                                   +13.8 ps, ``scan_in[50]`` to
                                                              ``u_cfg_cdc.mirror[113]``
  shift   FF      +767.9 ps                                   +3.6 ps, the same path
  ======  ======  ==========================================  ==========================================

- Micro-rotation loop (``runs/loop_slack.rst``): +93.8 ps setup and +58.9 ps hold at SS, +505.2 ps and +24.5 ps at
  FF, the same in each of ``u_lane_0`` to ``u_lane_11``. SRAM clock lead at SS: 56.9 to 111.4 ps, mean 92.5 ps,
  inside the plan's 0 to 140 ps.
- Floorplan check: 33 of 33, among them the tile's routed utilization of 62.7% (at least 62%), SLVT 0.1% (tile) and
  0.6% (top), channels of 9.84 um, the 2,539 registers of the module groups in their regions, and chains of 1,428,
  1,429 and 214 flops at the top.

``make views`` wrote 16 files a level, each manifest naming run 024 and commit 045e759, and the integration check of
two ``mti_top`` instances passed at SS and FF: 286 signal pins agree across netlist, LEF and Liberty, and each port
class has its arcs and meets its budget, the worst setup 53.2 ps (``out_ready`` at SS) and the worst hold 20.5 ps
(``out_power[9]`` at FF). Its self-test then failed the check, as it must, on a LEF without ``out_power[7]`` and on a
``core_clk`` reference 500 ps late. ``scripts/sram_clock_slack.tcl`` on the release databases
(``runs/sram_clock_slack.txt``): the SRAMs lead their pair access registers by 57.6 to 110.8 ps at SS, mean 92.5 ps,
with 181.4 ps of setup at SS and 13.3 ps of hold at FF left on their worst paths. Each SRAM's lead lies inside its
own window for a 10 ps margin; the tightest is ``u_factor_ram_1``, whose clock could come only 5.5 ps later before its
write data's hold at FF (13.3 ps) fell under 10 ps.

Against runs 019 and 023
------------------------

=====================================================  ==================  ==================  ==================
Figure (top)                                           Run 019             Run 023             Run 024
=====================================================  ==================  ==================  ==================
Sign-off setup, worst mode and corner                  +6.4 ps             +20.0 ps            +11.6 ps
Sign-off hold, worst (shift, FF)                       +5.3 ps             +4.4 ps             +3.6 ps
Sign-off hold, functional, FF                          +8.1 ps             +6.5 ps             +10.5 ps
Worst slew at SS (limit 320 ps)                        under the limit     293.2 ps            308.5 ps
Clock slew at TT                                       40.8 ps             39.5 ps             41.9 ps
Port registers about the mean, core_clk, SS            25.8 ps             29.5 ps             34.5 ps
core_clk mean arrival at the top's registers, SS       675.3 ps            706.5 ps            725.0 ps
Static IR drop, VDD / VSS                              1.91% / 1.37%       1.80% / 1.37%       1.80% / 1.37%
Power, sustained workload                              201.4 mW            201.5 mW            201.6 mW
Top's own cell area                                    4,499.9 um2         4,212.2 um2         4,223.6 um2
Wire length                                            830,776 um          834,108 um          831,488 um
Flat setup, functional, SS                             +1.0 ps             +26.6 ps            +23.0 ps
Flat hold, functional, FF                              -6.0 ps             +1.0 ps             +5.9 ps
Flat hold, shift, SS / FF                              -39.3 / -28.5 ps    +14.6 / +1.0 ps     +13.8 / +3.6 ps
Loop, setup and hold at SS                             +89.5, +58.7 ps     +89.5, +58.7 ps     +93.8, +58.9 ps
Loop, setup and hold at FF                             +502.5, +24.4 ps    +502.5, +24.4 ps    +505.2, +24.5 ps
SRAM clock lead at SS                                  -11.5 to 74.4 ps    59.6 to 123.7 ps    56.9 to 111.4 ps
Floorplan check                                        31 of 33            33 of 33            33 of 33
=====================================================  ==================  ==================  ==================

Runs 019 and 023 carry the tile of run 014; run 024 its own. Run 019 predates the module regions, the boundary hold
margins, the SRAM lead of 100 ps and the ECO stage's hold padding, which explain its column (runs 020 to 023). Against
run 023, which has the same flow and constraints, these differences exceed a few picoseconds:

- Sign-off setup, 20.0 to 11.6 ps. Both worst paths start at ``out_ready`` (450 ps outside) and end in the output
  queue that it enables, the path named in run 023's record. Its input delay counts from the port budget's reference
  register, whose clock arrives 19.4 ps later in run 024 (1,221.4 against 1,202.0 ps of input arrival at SS), while
  the data path is about as long; the flat setup, which reads the same path, moved only from +26.6 to +23.0 ps. The
  later reference comes from the clock tree's balance on the global routes: the strip trees were aimed at 785.4 ps
  instead of 779.3 ps, and the top's registers came out at 786.1 ps instead of 775.3 ps. The global routes differ
  because run 024's stages ran with 8 threads and run 022's with 10; the placement and the tree before the global
  route agree to within 1.5 ps.
- The mean ``core_clk`` arrival at the top's registers, 706.5 to 725.0 ps, and the port registers' spread, 29.5 to
  34.5 ps: the same balance. The integration notes give run 024's figures, and the port budgets count from them.
- Worst slew at SS, 293.2 to 308.5 ps: a different wire on the new routes (``_19396_/A``); the ECO stage's target of
  220 ps left 161 nets over it (run 023: 155), all under the limit.
- Functional hold at FF, 6.5 to 10.5 ps, and flat hold at FF, 1.0 to 5.9 ps: the routed top read -20.3 ps at FF
  before the ECO stage (run 022: -8.1 ps), and the stage padded 99 endpoints instead of 85.

The tile's figures moved by at most 0.5 ps (table above). The loop's worst setup moved from
``g_column[2].u_column_a.y[16]`` to ``g_column[0].u_column_b.x[15]`` at SS, 4.3 ps better, from the tile's own
repair. Commits after 045e759 change documents, records, the Makefile's picture targets and the views' run variable,
and the report header of ``scripts/sram_clock_slack.tcl``; no flow input, constraint or RTL file.

.. image:: img/top_final_024.png
   :width: 250

.. image:: img/lane_final_024.png
   :width: 400

The final top of run 024, fill left out: tiles and SRAMs dark grey, the top's registers and logic by module, ECO
buffers and delay cells in black (``make top-final-picture TOP_PICTURE_RUN=024``); and the tile of run 024 by module
(``make lane-module-picture LANE_PICTURE_RUN=024``).
