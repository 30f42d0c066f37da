Run 026: the tile with row exponents
====================================

Run 026 builds the release 1.1 tile from commit 5ef4a6a: the row exponents, the ``test_mode`` bypass of the tile's
reset synchronizer, the 113-bit history pins and the output buffers sized for the loads that the top measured. It
ran as ``make lane-place`` and then ``make lane-gds lane-views`` with 8 threads, followed by a whole ``signoff run
signoff/mti_lane.toml -j 6``. The outline is release 1.0's, frozen, with the pins on their edges.

Area first
----------

The change was measured at synthesis and placement before the tile went on to the tree.

==============================  ==========================  ==========================
Figure                          Release 1.0 (run 024)       Run 026
==============================  ==========================  ==========================
Synthesized cell area           5,814.5 um2                 6,405.8 um2 (+591)
Synthesized cells               49,845                      54,831
Placed cell area, utilization   6,131.5 um2, 60.5%          6,829.5 um2, 67.4%
Setup at placement (SS)         +70.7 ps                    +36.5 ps
Global route, M2 and M3 use     60.9%, 53.9%, no overflow   64.7%, 60.8%, no overflow
Setup after global route        +3.2 ps                     +1.7 ps
Routed cell area, utilization   6,313.1 um2, 62.7%          7,007.6 um2, 69.6%
==============================  ==========================  ==========================

The 591 um2 of synthesized area lie inside the plan's estimate of 420 to 800 um2. The history carried to write-back
(198 flops), stage 1's row register (128 flops), the wider stored rows and stage outputs, the four shifters and the
shared renormalizer make most of it; writing the renormalized rows straight into the factor write data removed 192
flops. The output buffers (369 BUFx5, 18 BUFx4, 49 BUFx8 and 6 BUFx6f at the pins) add about 54 um2, and each class
reaches its budgeted load with 86 to 92 ps of slew at SS at placement, where the same loads gave 200 to 373 ps
unbuffered. Global routing had no overflow, so the tile went on to detailed routing, which took 1,998 s with markers
by pass of 18,274, 2,829, 2,479, 105, 1 and 0 (run 024: 14,772, 2,006, 1,568, 49, 2, 2, 0).

Paths before and after
----------------------

``scripts/tile_paths.tcl`` times the routed tile from the flow's extraction, in one session a corner and mode, and
sorts the worst paths by class (``runs/tile_paths/``):

================================  ============  ============  ============  ============
Class, setup                      SS, run 024   SS, run 026   FF, run 024   FF, run 026
================================  ============  ============  ============  ============
Micro-rotation loop               +87.9 ps      +63.2 ps      +503.1 ps     +488.8 ps
Scaler into the CORDIC registers  +40.7 ps      +9.0 ps       +477.5 ps     +452.2 ps
Port registers into the stages    +28.0 ps      +699.7 ps     +461.9 ps     +826.9 ps
Whole tile                        +28.0 ps      +9.0 ps       +270.6 ps     +277.4 ps
Whole tile, hold                  +26.8 ps      +25.3 ps      +7.1 ps       +5.8 ps
================================  ============  ============  ============  ============

Release 1.0's worst path at SS was not the scaler's, as the change review assumed (finding X1), but the history read
data through the snapshot's rounding into stage 1's vectoring unit (``his_rdata_pin[31]`` to ``u_stage_1.u_vector.y``,
+28.0 ps). That path now starts at stage 1's row register, which the rescaler fills before the start, and has 700 ps
to spare. The scaler path and the loop have not changed in logic, but lost 31.7 and 24.7 ps at 69.6% utilization
against 62.7%, with longer wires between denser cells. The scaler path, +9.0 ps, is the tile's worst.

Sign-off
--------

The whole run ended in SIGNOFF FAIL with 26 checks passing (the DRC with no marker beyond the stock classes, LVS,
routing with no marker, IR 0.25%, every bench run on the final netlist) and two failing::

   FAIL  rtl          4 of 5 items passed, 534 s
           fail registers: 319 of 5536 registers' next states differ from the RTL: u_scale.rescale_amount[4],
           u_scale.sample_bits[1], u_scale.sample_bits[2], u_scale.sample_bits[3], u_scale.sample_bits[4] and 314 more
   FAIL  record       9 of 16 items passed, 0 s

Yosys's FSM pass had taken ``u_scale.sample_bits``, the sample bit length loaded from a priority encoder of constants,
for a state machine and recoded it one-hot into 15 flops (synthesis log: "Recoding FSM ... using `auto' encoding:
mapping auto encoding to `one-hot'"). The netlist works (the bench passes on it), but sign-off's register-by-register
comparison with the RTL cannot match the recoded register, and every register behind it then differs. Release 1.0's
synthesis had extracted no FSM. Synthesis now runs without FSM extraction (commit 621c165), and the tile is rebuilt
in run 028. The record check compares the figures with release 1.0's recorded ones, which the change moves (cell area
7,007.6 against 6,313.1 um2, power 13.73 against 11.82 mW), and passes once a recorded run of the new tile exists.

=============================================  ==================  ==================
Figure (sign-off)                              Run 024             Run 026
=============================================  ==================  ==================
Setup, all modes and corners (SS)              +28.0 ps            +9.0 ps
Hold, all modes and corners (FF)               +7.1 ps             +5.8 ps
Clock slew at TT, port registers about mean    36.0 ps, 9.6 ps     37.8 ps, 14.9 ps
Static IR drop                                 0.23%               0.25%
Power, sustained workload                      11.82 mW            13.73 mW
Wire, router markers                           229,492 um, 0       260,230 um, 0
=============================================  ==================  ==================

The top of run 027 was built on this tile's views as a trial of the top's own changes; it is not the release's.
