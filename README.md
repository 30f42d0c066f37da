# Uberaba-MTI

Uberaba-MTI is the adaptive MTI clutter canceller of one antenna panel of an ISAC base-station SoC. It whitens every
range-beam bin in slow time with an order-3 QR-RLS filter built from complex CORDIC Givens rotations, and hands the a
posteriori residual and its power to the Doppler FFT. The block is made of identical lane tiles (`mti_lane`), hardened
once and placed `LANES` times, and a top level (`mti_top`) with the dispatch, the merge, the register file and one
factor and one history SRAM per lane pair. It is implemented in ASAP7 at 1.0 GHz.

![Placed top level, run 011](runs/img/top_place_011.png)

## Status

The design is not signed off. Both levels are routed to GDS and have been through a whole `signoff` run. The tile's
run is `SIGNOFF OPEN`: its timing, function, equivalence, power and IR checks pass, and its misses (pin-access markers
at its M6 pins and one unbuffered reset pin) stand in `signoff/pending`. The top is routed in a first, congested pass
so that its sign-off run lists every miss: its function, equivalence, crossing and constraint checks pass, and its
routing, timing, slew, clock, DRC, LVS and IR misses stand in `signoff/pending` with their figures (run 011, `SIGNOFF FAIL`, 19 checks passed). The RTL is frozen
(`doc/plan.rst`, RTL freeze).

| Target (specification) | Measured | Source |
| --- | --- | --- |
| Symbol of 128 x `LANES` bins within 8,200 cycles | 8,192 cycles | top bench `+test=workload` |
| Symbol drain within 8,920 cycles | 8,551 cycles | top bench `+test=workload` |
| Results bit-exact against the model | all 11 top runs and 8 tile runs pass, on RTL and on the tile's final netlist | `signoff` bench and gatesim |
| Mutants (signoff bars 85% and 70%) | tile 30 of 30 and 19 of 20, top 27 of 30 and 20 of 20 | `signoff` mutants |
| Coverage, 90% of lines and branches | tile 99.3% and 98.6%, top 99.8% and 99.6% | `signoff` coverage |
| Lanes 12 to 16 | 12, by the plan's size rule | plan, Size |
| Tile cells (estimate 24,000) | 46,997 logic cells | tile sign-off (run 010) |
| Tile aspect ratio within 1.3:1 | 1.03 (die 114.9 x 112.1 um) | run 010 |
| Tile utilization 62% | 50.6% routed (not met) | run 010 |
| Tile setup and hold at SS, TT and FF, 1.0 GHz, 5% OCV | setup +20.3 ps (SS), hold +5.7 ps (FF), both modes | tile sign-off (run 010) |
| Micro-rotation loop meets 1.0 GHz in every instance, flat | setup +92.0 ps and hold +61.7 ps at SS, +501.5 ps and +25.8 ps at FF, in each of `u_lane_0` to `u_lane_11` | `runs/flat_timing` |
| Tile static IR drop within 0.5% (its share of 3%) | 0.32% VDD, 0.22% VSS | tile sign-off (run 010) |
| Tile clock slew at TT within 60 ps, port registers within 50 ps of the mean | 35.2 ps, 13.9 ps | tile sign-off (run 010) |
| SLVT at most 25% of cells | tile 0.1%, top 0.6% | runs 010 and 011 |
| Channels between rows at most 10 um | 9.84 um | run 009 |
| Top setup at SS within 5% of the period at placement | -27.8 ps | run 009 |
| Top setup and hold, routed | setup -1,686.5 ps (SS), hold -65.2 ps (FF), first congested pass (not met) | run 011, `runs/flat_timing` |
| Top routing | 269,273 global overflow, 373,526 detailed markers, 174 shorts (not met) | run 011 |
| Top static IR drop within 2.5% (its share of 3%) | 4.92% VDD, 6.20% VSS (not met) | run 011 |
| Scan shift through every chain | 4 tile chains of 1,242 flops and 51 top chains pass on the final netlists | `scripts/scan_shift_sim.py` |
| No control output unknown after reset (four-state) | passes on both RTLs and the tile's final netlist | `scripts/reset_x_sim.py` |
| Clock arrival across the levels | level means within 26.5 ps at SS (tile registers 677.1, top registers 681.9, SRAM pins 655.4 ps) | `runs/flat_timing` |

Open items:
- The top overflows in global routing (269,273 after three congestion iterations): the register band's and the
  merge's logic spread along the 10 um bands and the middle channel and spill over the tiles' edges (run 011). Edge
  bands of 20 um with plain channels cut the overflow by 42% in a trial (run 012), but the register clock tree then
  doubled in depth; the next layout needs both, with a clock spine in the SRAM column.
- The top's routed timing, slew, clock skew and IR drop follow from that pass and are not met (run 011).
- The SRAM clock pins are on average 22 ps early, not the planned 60 to 80 ps.
- The tile's pins on M6 leave 63 router markers and 3 shorts, because its signals stop at M5 (`signoff/pending`).
- `core_rst_n` of the tile meets its synchronizer with no buffer; the ECO that adds it stopped in the router.
- The tile fills 50.6% of its core against 62%.
- In test mode the top bypasses its own reset synchronizers, but the tiles keep theirs, so a tester cannot drive the
  tiles' reset directly.
- Stored `R` and `z` stop forgetting below 19 to 159 LSB (design review R2), and the CORDIC's arithmetic shifts set a
  residual floor near -61 dBFS (M1).
- The locked limits plan twice the specification's cell counts (`signoff/pending`, `lock-planned-cells`).

## Using the repository

| Command | What it does |
| --- | --- |
| `make test` | The test command: model tests, both benches with mutants and coverage through `signoff`, the four-state reset run, the tile flow through global placement with the scan shift check, `signoff --early` at both levels and the floorplan check. CI runs it. |
| `make lane-gds`, `make lane-views` | The tile from synthesis to GDS, and its LEF and SS, TT and FF Liberty for the top. |
| `make top-gds`, `make top-views` | The top from synthesis to GDS, and its own views. |
| `make signoff` | Rebuilds both levels to GDS and runs `signoff` on each, then the scan shift, four-state and floorplan checks on the final databases. It takes hours and runs outside CI. |
| `make check-floorplan` | Holds the placed levels to the floorplan and scan targets. |

The project needs these installed tools: `signoff` (the sign-off command; only its `SIGNOFF PASS` is a sign-off),
OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`.

## Documents

- `doc/plan.rst`: the specification, with its floorplan, clocking and derived sizes.
- `doc/interface.rst`: ports, protocols, registers and resets.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the table of runs and a record of each run that decided something.
