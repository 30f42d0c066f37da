# Uberaba-MTI

Uberaba-MTI is the adaptive MTI clutter canceller of one antenna panel of an ISAC base-station SoC. It whitens every
range-beam bin in slow time with an order-3 QR-RLS filter built from complex CORDIC Givens rotations, and hands the a
posteriori residual and its power to the Doppler FFT. The block is made of identical lane tiles (`mti_lane`), hardened
once and placed `LANES` times, and a top level (`mti_top`) with the dispatch, the merge, the register file and one
factor and one history SRAM per lane pair. It is implemented in ASAP7 at 1.0 GHz.

![Placed top level](runs/img/top_placed_small.png)

## Status

The design is not signed off. Both levels are synthesized at full size and placed; the clock trees, routing, GDS and a
whole `signoff` run are not done yet. The function checks of `signoff` (lock, design, bench, mutants) pass at both
levels, which gives `SIGNOFF PARTIAL`. What is open is listed below and in `signoff/pending`.

| Target (specification) | Measured | Source |
| --- | --- | --- |
| Symbol of 128 x `LANES` bins within 8,200 cycles | 8,192 cycles | top bench `+test=workload` through `signoff --only bench` |
| Symbol drain within 8,920 cycles | 8,551 cycles | top bench `+test=workload` |
| Results bit-exact against the model | all 10 top runs and 8 lane runs pass | `signoff --only bench`, both levels |
| Mutants (signoff bars 85% and 70%) | tile 30 of 30 and 19 of 20, top 28 of 30 and 20 of 20 | `signoff --only mutants` |
| Lanes 12 to 16 | 12, by the plan's size rule | plan, Size |
| Tile cells (estimate 24,000) | 46,447 logic cells at synthesis | run 001 |
| Tile aspect ratio within 1.3:1 | 1.03 (114.9 x 112.1 um) | run 002 |
| Tile utilization 62% | 47.9% at placement, sized for 1.36 growth | run 002 |
| Tile setup at SS, 1.0 GHz, 5% OCV, 30 ps | +65.8 ps at placement, ideal clock | run 002 |
| Micro-rotation loop meets 1.0 GHz | +117.8 ps in the placed tile; flat timing per instance not run | run 002 |
| SLVT at most 25% of cells | 0% at both levels | runs 002 and 005 |
| Channels between rows at most 10 um | 9.84 um | run 004 |
| Top setup at SS within 5% of the period | -462.4 ps at placement, ideal clock (not met) | run 005 |
| Hold at FF, IR drop within 3%, DRC, LVS, antennas | not run | |

Open items:
- The top's placed timing is not within 5% of the period (run 005: -462.4 ps on the merge's credit counters, register
  read data and scan inputs).
- Clock trees, routing, GDS, the hand-off views of the top and a whole `signoff` run at both levels.
- Flat timing across the hierarchy and the loop-slack report per instance, the scan shift simulation, the four-state
  reset simulation, IR drop and power.
- The tile's final utilization: it is sized for the top of the growth range until a routed tile gives the real figure.
- Stored `R` and `z` stop forgetting below 19 to 159 LSB (design review R2), and the CORDIC's arithmetic shifts set a
  residual floor near -61 dBFS (M1).
- The locked limits plan twice the specification's cell counts (`signoff/pending`, `lock-planned-cells`).

## Using the repository

| Command | What it does |
| --- | --- |
| `make test` | The test command: model tests, both benches with mutants through `signoff`, the tile flow through global placement, `signoff --early` at both levels and the floorplan check. CI runs it. |
| `make lane-place`, `make top-place` | Synthesis, floorplan, power grid, scan and placement of one level. |
| `make lane-views` | The tile's LEF and SS, TT and FF Liberty for the top. |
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
