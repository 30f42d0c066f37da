# Uberaba-MTI

Uberaba-MTI is the adaptive MTI clutter canceller of one antenna panel of an ISAC base-station SoC. It whitens every
range-beam bin in slow time with an order-3 QR-RLS filter built from complex CORDIC Givens rotations, and hands the a
posteriori residual and its power to the Doppler FFT. The block is made of identical lane tiles (`mti_lane`), hardened
once and placed `LANES` times, and a top level (`mti_top`) with the dispatch, the merge, the register file and one
factor and one history SRAM per lane pair. It is implemented in ASAP7 at 1.0 GHz.

![Final top level of run 023, fill left out, ECO buffers and delay cells in black](runs/img/top_final_023.png)

## Status

Both levels are signed off, and every check of the project's own passes on the final databases. The tile's whole
`signoff` run on the routed tile of run 014 ends in `SIGNOFF PASS` (27 checks, with the corrected locked limits), at
62.7% utilization in a 90.4 x 112.1 um core. The top of run 023 (commit 10f3a5e: run 022's routed top, built by
`make top-gds` at commit 9822525, through the ECO stage on the routed database, then the final stage and the GDS) ends
its whole `signoff` run in `SIGNOFF PASS`, with 29 checks passing, among them setup and hold in both modes at SS, TT
and FF, the electrical, clock, IR drop, DRC, LVS, levels and goals checks. Flat timing of both netlists meets setup
and hold at SS and FF in both modes and the micro-rotation loop in every tile instance, the scan chains shift, no
control output is unknown after reset, the tile's reset reaches only its synchronizer, and the floorplan check passes
33 of 33 (`runs/022_top_closure.rst`). `signoff/pending` is empty. The RTL is frozen (`doc/plan.rst`, RTL freeze), with
one change after the freeze, for the shift mode's reset crossing, which runs 018 to 023 carry.

| Target (specification) | Measured | Source |
| --- | --- | --- |
| Symbol of 128 x `LANES` bins within 8,200 cycles | 8,192 cycles | top bench `+test=workload` |
| Symbol drain within 8,920 cycles | 8,551 cycles | top bench `+test=workload` |
| Results bit-exact against the model | all 11 top runs and 8 tile runs pass, on RTL and on the tile's final netlist | `signoff` bench and gatesim |
| Mutants (signoff bars 85% and 70%) | tile 30 of 30 and 19 of 20, top 27 of 30 and 20 of 20 | `signoff` mutants |
| Coverage, 90% of lines and branches | tile 99.3% and 98.6%, top 99.8% and 99.6% | `signoff` coverage |
| Lanes 12 to 16 | 12, by the plan's size rule | plan, Size |
| Tile cells (estimate 24,000) | 46,997 logic cells | tile sign-off (run 014) |
| Tile utilization 62%, which holds die cost | 62.7% routed, at least 62% (plan, Floorplan), in the locked 10,253 um2 die | floorplan check, tile sign-off (run 014) |
| Tile aspect ratio within 1.3:1 | 1.23 (die 91.5 x 112.1 um) | run 014 |
| Tile setup and hold at SS, TT and FF, 1.0 GHz, 5% OCV | setup +28.5 ps (SS), hold +7.2 ps, both modes | tile sign-off (run 014) |
| Tile static IR drop within 0.5% (its share of 3%) | 0.23% | tile sign-off (run 014) |
| Tile clock slew at TT within 60 ps, port registers within 50 ps of the mean | 36.4 ps, 9.8 ps | tile sign-off (run 014) |
| Tile power, sustained workload | 11.8 mW | tile sign-off (run 014) |
| Tile routing, DRC and LVS | 0 router markers, no DRC marker beyond the stock classes, no short | tile sign-off (run 014) |
| Micro-rotation loop meets 1.0 GHz in every instance, flat | +89.5 ps setup and +58.7 ps hold at SS, +502.5 ps and +24.4 ps at FF, in each of `u_lane_0` to `u_lane_11`, on run 014's tile and run 023's top | `runs/loop_slack.rst` |
| SLVT at most 25% of cells | tile 0.1%, top within the floorplan check's 25% | runs 014 and 023 |
| Channels between rows at most 10 um | 9.84 um | run 023 |
| Modules in their planned regions | 2,539 registers, none outside | floorplan check (run 023) |
| Top setup at SS within 5% of the period at placement | -38.3 ps (run 017: +11.0 ps) | runs 018 and 022 |
| Top routing, DRC and LVS | 0 router markers, no DRC marker beyond the stock classes, LVS passes | top sign-off (run 023) |
| Top setup and hold at SS, TT and FF, both modes | setup +20.0 ps (functional, SS), hold +4.4 ps (shift, FF) | top sign-off (run 023) |
| Flat timing of both netlists, SS and FF, both modes | setup +26.6 ps, hold +1.0 ps (FF), no exception but the shift mode's reset removal into the tiles' synchronizers | `runs/flat_timing` (run 023) |
| SRAM clock lead within the plan's 0 to 140 ps | 59.6 to 123.7 ps, mean 93.5 ps, at SS | `runs/flat_timing` (run 023) |
| Top clock slew at TT within 60 ps, port registers within limits | 39.5 ps; port registers within 29.5 ps of the mean at SS | top sign-off (run 023) |
| Top slew and capacitance within Liberty's limits | no pin over at SS, TT or FF, the worst 293.2 ps (run 018: 99 over at SS) | top sign-off (run 023) |
| Top static IR drop within 2.5% (its share of 3%) | 1.80% VDD, 1.37% VSS, estimates | top sign-off (run 023) |
| Top power, sustained workload | 201.5 mW (each tile at 11.8 mW), an estimate | top sign-off (run 023) |
| Scan shift through every chain | 4 tile chains of 1,242 flops and 51 top chains pass on run 014's and 023's final netlists | `scripts/scan_shift_sim.py` |
| No control output unknown after reset (four-state) | passes on both RTLs and the tile's final netlist of run 014 | `scripts/reset_x_sim.py` |

Open items and known weaknesses:
- In test mode the tiles keep their own reset synchronizers, which are not on the scan chains (the kit has no scan flop
  with an asynchronous reset). A release of `core_rst_n` near a clock edge can move a tile's release by one cycle,
  which moves handshake cycles at the ports after a reset, though not the results (plan, Clocks, resets and modes). A
  tile-level bypass waits for the next tile rebuild.
- The tile's outputs are budgeted at 10 fF, but the top loads them with up to 36.3 fF, so the top's ECO stage buffers
  997 of them beside the tiles' pins (`runs/tile_port_loads.txt`); the next tile rebuild takes the plan's budgets.
- The timing views carry one clock-to-output arc per pin, from the latest path, so they read hold at the ports later
  than flat timing does (up to 87 ps at FF on the tile's reset-gated handshake outputs, `runs/view_flat_gap.txt`). The
  top's repair covers the tile's gaps by measured margins; an integrator times hold at the top's ports on the netlists.
- Flat hold at FF is met by 1.0 ps (`u_lane_1/res_power[0]` into `u_merge.row_result[32]`, run 023).
- Stored `R` and `z` stop forgetting below 19 to 159 LSB (design review R2), and the CORDIC's arithmetic shifts set a
  residual floor near -61 dBFS (M1).
- The SRAMs' timing and power rest on the kit's typical-only views, so their paths, the IR drop and the power are
  estimates; the SRAMs have no layout to merge into the GDS.

## Using the repository

| Command | What it does |
| --- | --- |
| `make test` | The test command: model tests, both benches with mutants and coverage through `signoff`, the four-state reset run, the tile flow through global placement with the scan shift check, `signoff --early` at both levels and the floorplan check. CI runs it. |
| `make lane-gds`, `make lane-views` | The tile from synthesis to GDS, and its LEF and SS, TT and FF Liberty for the top. |
| `make top-gds`, `make top-views` | The top from synthesis to GDS, through the ECO stage on the routed database (`make top-eco`), and its own views. |
| `make signoff` | Rebuilds both levels to GDS and runs `signoff` on each, then the project's own checks (`make own-checks`). It takes hours and runs outside CI. |
| `make own-checks` | On the final databases: scan shift, four-state reset, the tile's reset fan-out, flat timing at SS and FF in both modes, the loop-slack report and the floorplan check. Every check runs, and the target fails if one failed. |
| `make views` | Copies and writes the hand-off views of both levels into `build/views/<level>/` with a manifest, and checks the top's views as an integrator would (two instances at SS and FF). |
| `make loop-slack RUN=n` | Writes `runs/loop_slack.rst`, the micro-rotation loop's slack in every tile instance, from the recorded flat timing. |
| `make check-floorplan` | Holds the placed levels to the floorplan and scan targets. |
| `make lane-module-picture` | Draws the routed tile's cells by module (`runs/img/lane_final_014.png`). |

The project needs these installed tools: `signoff` (the sign-off command; only its `SIGNOFF PASS` is a sign-off),
OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`.

## Documents

- `doc/plan.rst`: the specification, with its floorplan, clocking and derived sizes.
- `doc/interface.rst`: ports, protocols, registers and resets.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the table of runs and a record of each run that decided something.
