# Uberaba-MTI

Uberaba-MTI is the adaptive MTI clutter canceller of one antenna panel of an ISAC base-station SoC. It whitens every
range-beam bin in slow time with an order-3 QR-RLS filter built from complex CORDIC Givens rotations, and hands the a
posteriori residual and its power to the Doppler FFT. The block is made of identical lane tiles (`mti_lane`), hardened
once and placed `LANES` times, and a top level (`mti_top`) with the dispatch, the merge, the register file and one
factor and one history SRAM per lane pair. It is implemented in ASAP7 at 1.0 GHz.

![Placed top level](runs/img/top_placed_small.png)

## Status

FIGURES_PLACEHOLDER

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
