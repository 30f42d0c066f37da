# Uberaba-MTI

Uberaba-MTI is the adaptive MTI clutter canceller of one antenna panel of an ISAC base-station SoC. It whitens every
range-beam bin in slow time with an order-3 QR-RLS filter built from complex CORDIC Givens rotations, and hands the a
posteriori residual and its power to the Doppler FFT. The block is made of identical lane tiles (`mti_lane`), hardened
once and placed `LANES` times, and a top level (`mti_top`) with the dispatch, the merge, the register file and one
factor and one history SRAM per lane pair. It is implemented in ASAP7 at 1.0 GHz.

![Placed top level, run 015](runs/img/top_place_015.png)

## Status

The design is not signed off. The tile is: its whole `signoff` run on the routed tile of run 014 ends in
`SIGNOFF PASS`, at 62.7% utilization in a 90.4 x 112.1 um core. The top is placed, clocked and globally routed on that tile
(run 015) with no overflow, and a trial without timing repair routes to no marker (run 016), but it misses timing. Its misses stand in
`signoff/pending` with their figures. The RTL is frozen (`doc/plan.rst`, RTL freeze).

| Target (specification) | Measured | Source |
| --- | --- | --- |
| Symbol of 128 x `LANES` bins within 8,200 cycles | 8,192 cycles | top bench `+test=workload` |
| Symbol drain within 8,920 cycles | 8,551 cycles | top bench `+test=workload` |
| Results bit-exact against the model | all 11 top runs and 8 tile runs pass, on RTL and on the tile's final netlist | `signoff` bench and gatesim |
| Mutants (signoff bars 85% and 70%) | tile 30 of 30 and 19 of 20, top 27 of 30 and 20 of 20 | `signoff` mutants |
| Coverage, 90% of lines and branches | tile 99.3% and 98.6%, top 99.8% and 99.6% | `signoff` coverage |
| Lanes 12 to 16 | 12, by the plan's size rule | plan, Size |
| Tile cells (estimate 24,000) | 46,997 logic cells | tile sign-off (run 014) |
| Tile utilization 62% | 62.7% routed (6,311.6 um2 in a 10,128.9 um2 core) | tile sign-off (run 014) |
| Tile aspect ratio within 1.3:1 | 1.23 (die 91.5 x 112.1 um) | run 014 |
| Tile setup and hold at SS, TT and FF, 1.0 GHz, 5% OCV | setup +28.5 ps (SS), hold +7.2 ps, both modes | tile sign-off (run 014) |
| Tile static IR drop within 0.5% (its share of 3%) | 0.23% | tile sign-off (run 014) |
| Tile clock slew at TT within 60 ps, port registers within 50 ps of the mean | 36.4 ps, 9.8 ps | tile sign-off (run 014) |
| Tile power, sustained workload | 11.8 mW | tile sign-off (run 014) |
| Tile routing, DRC and LVS | 0 router markers, no DRC marker beyond the stock classes, no short | tile sign-off (run 014) |
| Micro-rotation loop meets 1.0 GHz in every instance, flat | +92.0 ps and +61.7 ps at SS, +501.5 ps and +25.8 ps at FF, in each of `u_lane_0` to `u_lane_11`, on run 010's tile and run 011's top (not yet repeated) | `runs/flat_timing` |
| SLVT at most 25% of cells | tile 0.0%, top 0.0% placed | runs 014 and 015 |
| Channels between rows at most 10 um | 9.84 um | run 015 |
| Top setup at SS within 5% of the period at placement | -7.0 ps | run 015 |
| Top routing and LVS | 0 global-route overflow (run 015); on the unrepaired trial route of run 016, 0 router markers and the routing and LVS checks pass | runs 015 and 016 |
| Top setup and hold | -149.6 ps (SS) and -36.7 ps (FF) at global route, before repair (not met) | run 015 |
| Top static IR drop within 2.5% (its share of 3%) | 4.92% VDD, 6.20% VSS on the congested first pass (not met; not yet measured on run 015) | run 011 |
| Scan shift through every chain | 4 tile chains of 1,242 flops and 51 top chains pass on run 010's and 011's final netlists | `scripts/scan_shift_sim.py` |
| No control output unknown after reset (four-state) | passes on both RTLs and the tile's final netlist of run 014 | `scripts/reset_x_sim.py` |

Open items:
- The top misses timing at global route: setup -149.6 ps at SS on the dispatch's input registers, whose leaf tree
  arrives early against the mean that the port budget counts from, and hold -36.7 ps at FF in the merge (run 015).
  Its repair on the global routes, detailed routing, GDS and a whole sign-off run are the next work; the clock's leaf
  trees must be balanced on estimates that match the routed wires first (runs 015 and 016). The last whole
  sign-off run of the top is run 011's, on the congested first pass.
- The merge's order queue and selection are placed over the SRAM column at the middle channel, not in the east band,
  because global placement diverges with the modules fenced into their bands (floorplan check, `top-module-bands`).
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
