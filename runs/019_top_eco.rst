Run 019: the ECO stage on run 018's routed top
================================================

Run 019 takes run 018's routed top (``5_route.odb``, commit e008804) through the ECO stage of commit e36b690
(``flow/lib/eco.tcl``, settings in ``flow/mti_top/route.tcl``), then the final stage, the GDS and the views. Nothing
before the detailed route is done again: the netlist, the placement, the clock tree and the global routes are run
018's, and the tile is run 014's. Run 018 was signed off whole with the electrical check alone open, on 99 pins over
the libraries' 320 ps slew limit at SS.

The stage
---------

The stage extracts the routed database with the kit's rules, as the final stage does, and takes every signal net with
a pin over 220 ps at SS. Where the driver is weak for its load (a tile or SRAM output pin, or a cell whose own output
slew is over 60% of the worst), a BUFx4f takes all the loads beside the driver, just outside the macro's edge for a
macro pin; where the driver is fast and the wire resistive, a BUFx4f halfway to the farthest load takes the loads
beyond it. The buffers are legalized with every other cell held, the changed nets are routed again globally in the
incremental mode, and the detailed route is done again from the guides.

=============================================  =========================
Figure                                         Run 019
=============================================  =========================
Setup / hold, routed and extracted (run 018)   +5.8 / -0.1 ps
Nets over 220 ps at SS                         1,076
Buffers beside the driver / halfway            1,069 / 7
Placed cells moved by legalization             0
Buffer from its planned place                  0.3 um median, 50.2 um at most
Detailed-route violations by pass              12,588, 1,137, 641, 36, 7, 3, 3, 0
Stage time                                     2,005 s (the detailed route 30 min 50 s, 12 threads)
Setup / hold, after the stage, extracted       +7.0 / +5.9 ps
Nets over 220 ps at SS after the stage         163, the worst 301.1 ps (``lane_fac_wdata[2943]``)
Setup WNS at SS, final stage                   +6.4 ps
=============================================  =========================

Setup is at SS and hold at FF in the functional mode, from the stage's log (before fill). The stage's reports
(``reports/5_3_eco_before.rpt`` and ``5_3_eco_after.rpt`` in the build folder) list the nets over the target.

Trials on run 018's database
----------------------------

Each trial ran the stage on run 018's ``5_route.odb`` and was judged on the stage's own extraction after the route;
the second was also taken through the final stage and a sign-off run of the slack, clock and electrical checks alone.

- Target 280 ps, each buffer beside the driver, legalized with the other cells free to move: 260 buffers, 248 cells
  moved. With the wires of the unchanged nets kept, the detailed router's first pass stood at 350,732 violations by
  20%, and was stopped: the router routes every net when it starts. With every signal net's wires removed it ended
  at 0 violations, but 37 nets were over 280 ps afterwards and 3 pins over the limit (370.3 ps at ``_19625_/A``, a
  net at 269 ps before, whose wire went from 19.9 to 27.2 fF when routed again).
- Target 220 ps, each buffer beside the driver, the other cells held: 1,076 buffers, 0 cells moved, setup +5.8 ps and
  hold +4.3 ps after it. The sign-off checks passed slack (setup +5.9 ps, hold +5.2 ps) and clocks, and the electrical
  check read one pin over the limit in each mode and corner: ``wire5443/A`` at 462.3 ps at SS, the far end of a
  resistive 100 um scan-enable branch, whose BUFx16f driver the ECO had put behind a BUFx4f.
- Target 200 ps, every standard-cell net given a repeater halfway: 1,417 buffers, setup -0.9 ps, one pin over the
  limit (360.4 ps), where a weak SDFHx1 still drove half of its wire.

Of run 018's 116 standard-cell nets over 200 ps, 111 have a driver whose own output slew is over 60% of the worst,
and 5 (BUFx16f repair buffers, at 7% to 27%) are resistive wires, hence the two kinds of buffer in run 019.

The first pass of run 019
-------------------------

The stage first saved its database after its own extraction on the routed result. The extraction drops the router's
patches from the wires, so the final database had none (49,875 in run 018's). The whole sign-off run on it, stopped
after these checks, passed 23 checks, among them electrical (13 of 13 items), slack, clocks and IR, and failed two:
routing, with 19,536 minimum-area markers on M2 and corner-spacing markers on M2 to M6, and LVS, with 23 wires of the
database missing from the GDS (at the one read in the GDS, ``net10743`` at 9.114, 371.097 um, an M2 wire ends in a
3 nm stub with no extension, and the streamed shape stops at 9.117 um). The sign-off run's note named the missing
patches. The stage now saves the database straight after the detailed
route and extracts it afterwards; the route itself is the same (the same violations by pass).

Sign-off
--------

``signoff run signoff/mti_top.toml -j 12 --record`` on the final database, with the electrical row taken out of
``signoff/pending`` (31 min)::

   PASS  lock, size, placement, structure, design, parasitics, electrical (13 of 13), slack, corners, equiv,
         crossings, bench, coverage, grid, clocks, constrained, sdc, exceptions, power (201.37 mW), gatesim, macros,
         rtl, ir, routing, lvs, mutants, drc, levels, goals
   N/A   frozen, antenna (the kit has no antenna rules), rebuilt, faults, record
   PASS  drc          3 of 3 items passed, 1838 s
           note: 206842 markers lie in 18 rules that stock blocks break too, and are not judged
   figures: synth_cells=16364 die_area_um2=2.2035e+05 cell_area_um2=4499.9 wire_length_um=8.3078e+05
            power_mw=201.37 setup_slack_ns=0.006392 hold_slack_ns=0.005313
   SIGNOFF PASS mti_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +6.4 ps (functional, SS) and hold +5.3 ps (shift, FF) over both modes and all three corners. The slew check
passes in both modes at SS, TT and FF. Clock slew at TT is 40.8 ps, the port registers lie within 25.8 ps of the
core clock's mean arrival at SS, and IR drop is 1.91% on VDD (13.4 mV at ``wire5619``) and 1.37% on VSS, against
2.5%. The levels check passes on the tile's run 014. The figures are written to ``runs/signoff.csv`` (``--record``).

Worst paths, from the sign-off run's timing reports:

- Setup, functional mode at SS, +6.4 ps: from the input port ``out_ready`` (its budget counted from the port
  register's clock at 0.720 ns, 0.45 ns of external delay) through the merge's output-queue enable (``_18695_``, a
  BUFx6f to 7 loads, then two BUFx2 to 10 loads each) to ``u_merge.u_output.slots[1][36]$_DFFE_PP_/D``, clocked at
  1.620 ns; a 77 ps hold pad (HB4xp67, ``hold_pad_routed_2116947``) from the global-route hold repair sits in front of
  the endpoint.
- Hold, shift mode at FF, +5.3 ps: from the scan input ``scan_in[50]`` to ``u_cfg_cdc.mirror[113]$_SDFFE_PN0P_``.

Own checks on the final databases
---------------------------------

- Flat timing (``runs/flat_timing``, ``scripts/flat_timing.tcl`` at SS and FF in both modes): the micro-rotation
  loop meets in every instance ``u_lane_0`` to ``u_lane_11``, +89.5 ps setup and +58.7 ps hold at SS, +502.5 ps and
  +24.4 ps at FF, as in run 018. Flat setup is met in both modes (+1.0 ps at SS in the functional mode). Flat hold
  misses, as in run 018: -6.0 ps at FF in the functional mode, from ``u_lane_4/u_ctrl.bin_ready`` into
  ``u_dispatch.ready_row[4]``, and in the shift mode -39.3 ps at SS and -28.5 ps at FF on the reset pin's removal
  check into the tiles' own reset synchronizers. The sign-off run times the tiles by their Liberty views and does not
  see these paths (``signoff/pending``, ``top-flat-timing``).
- Clock arrival across the levels at SS: tile registers 726.9 ps on average, the top's registers 719.0 ps and the
  SRAM clock pins 687.7 ps (651.5 to 763.5 ps); the level means lie within 39.2 ps, and the SRAM pins lead the top's
  registers by 31.3 ps against the planned 70 ps (``top-sram-clock-lead``).
- Scan shift through every chain of both levels on the final netlists (``scripts/scan_shift_sim.py``): PASS.
- Floorplan check on the final databases: 31 of 33 checks pass; the top's module bands (6,409 cells outside, 5,019
  of them the merge's, as in run 018) and the tile's utilization (62.7% against the check's 62%) fail. SLVT is 0.5%
  of the top's cells (178 of 34,863).

.. image:: img/top_final_019.png
   :width: 250

The picture shows the final top of run 019, fill left out: tiles and SRAMs dark grey, the top's logic by module, and
the ECO buffers black, most of them along the SRAM column's edges beside the tiles' write-data and result pins.
