# Uberaba-MTI

Uberaba-MTI is the adaptive MTI clutter canceller of one antenna panel of an ISAC base-station SoC. It whitens every
range-beam bin in slow time with an order-3 QR-RLS filter built from complex CORDIC Givens rotations, and hands the a
posteriori residual and its power to the Doppler FFT. The block is made of identical lane tiles (`mti_lane`), hardened
once and placed `LANES` times, and a top level (`mti_top`) with the dispatch, the merge, the register file and one
factor and one history SRAM per lane pair. It is implemented in ASAP7 at 1.0 GHz.

<img src="runs/img/top_final_047.png" width="160" alt="Final top level of run 047: tiles and SRAMs dark grey, the top's logic by module, ECO cells black">

The final top of release 1.1 (run 047), fill left out: the 12 tiles and 12 SRAMs in dark grey, the top's registers
and logic coloured by module, ECO buffers and delay cells in black.

## Status: release 1.1

Release 1.1 is commit 2d44b6c. Run 047 rebuilt both levels from a clean checkout of it, with `build/` linked to an
empty folder, by one `make signoff SIGNOFF_FLAGS=--record RUN=047` (synthesis to GDS for the tile and the top, a
recorded `signoff` run on each, then the project's own checks), then `signoff run signoff/<level>.toml --release` on
each level and `make views RUN=047`. Every figure below comes from run 047 unless its row names another source
(record: `runs/047_release.rst`). Release 1.1 stores one exponent per row of the factor `R` and `z` (design
review R2 and X1 to X5), rebuilds the tile with a test-mode bypass of its reset synchronizer and with its outputs
driven for the loads that the top measured, and registers `out_ready` at the east edge (X6).

Signed off:
- `mti_lane`: whole `signoff` run `SIGNOFF PASS` (27 checks, the lock check among them); `signoff --release`
  `SIGNOFF PASS` (28 checks).
- `mti_top`: whole `signoff` run `SIGNOFF PASS` (29 checks, among them setup and hold in both modes at SS, TT and FF,
  electrical, clocks, IR drop, DRC, LVS, levels and goals); `signoff --release` `SIGNOFF PASS` (30 checks).
- The project's own checks (`make own-checks`, run by `make signoff`): flat timing of both netlists at SS and FF in
  both modes, with the micro-rotation loop in every tile instance (`runs/loop_slack.rst`), the scan shift through all
  51 chains, the four-state reset run, the tile's reset fan-out and the floorplan check (33 of 33) all pass.
- The hand-off views of both levels load in the integration check, two `mti_top` instances at SS and FF, with every
  port class within its budget (`doc/integration.rst`, Hand-off views). `signoff/pending` is empty.
- The formal checks of the three mutant survivors of the release 1.1 draws that no port observes pass (`make
  formal`, design review C7, C8 and C10).

Open: the known weaknesses listed under the table, each with its figure. The RTL is frozen for release 1.1
(`doc/plan.rst`, RTL freeze).

| Target (specification) | Measured (run 047) | Source |
| --- | --- | --- |
| Symbol of 128 x `LANES` bins within 8,200 cycles | 8,192 cycles | top bench `+test=workload` |
| Symbol drain within 8,920 cycles | 8,568 cycles | top bench `+test=workload` |
| Results bit-exact against the model | all 12 top runs and 11 tile runs pass, on RTL and on the final netlists | `signoff` bench and gatesim |
| Residual power within 1 dB of double-precision QR-RLS (numerical target) | within 0.62 dB in all 52 cases, from cleared bins and after a scene 40 dB stronger | `runs/numerics.rst` (model, bit-exact with the RTL) |
| Mutants (signoff bars 85% and 70%) | tile 30 of 30 and 19 of 20, top 26 of 30 and 18 of 20 | `signoff` mutants |
| Coverage, 90% of lines and branches | tile 99.4% and 98.6%, top 100.0% and 99.8% | `signoff` coverage |
| Lanes 12 to 16 | 12, by the plan's size rule | plan, Size |
| Tile cells (estimate 24,000) | 51,587 logic cells, 5,501 registers | tile sign-off |
| Tile utilization, at least 62%, in the locked 10,253 um2 die | 69.8% routed (7,025.5 um2 of cells), within the plan's estimate of 67 to 71% | floorplan check, tile sign-off |
| Tile aspect ratio within 1.3:1 | 1.23 (die 91.5 x 112.1 um) | floorplan check |
| Tile setup and hold at SS, TT and FF, 1.0 GHz, 5% OCV | setup +10.8 ps (SS), hold +4.3 ps (FF), both modes | tile sign-off |
| Tile static IR drop within 0.5% (its share of 3%) | 0.23% | tile sign-off |
| Tile clock slew at TT within 60 ps, port registers within 50 ps of the mean | 35.3 ps, 9.1 ps | tile sign-off |
| Tile power, sustained workload | 13.8 mW | tile sign-off |
| Tile routing, DRC and LVS | 0 router markers, no DRC marker beyond the stock classes, no short | tile sign-off |
| Micro-rotation loop meets 1.0 GHz in every instance, flat | +79.5 ps setup and +62.2 ps hold at SS, +495.8 ps and +25.9 ps at FF, in each of `u_lane_0` to `u_lane_11` | `runs/loop_slack.rst` |
| SLVT at most 25% of cells | tile 0.1%, top 0.6% | floorplan check |
| Channels between rows at most 10 um | 9.84 um | floorplan check |
| Modules in their planned regions | 2,589 registers, none outside | floorplan check |
| Top setup at SS within 5% of the period at placement | +32.3 ps | placement log |
| Top setup and hold at SS, TT and FF, both modes | setup +9.1 ps (functional, SS, `u_lane_11/bin_ready` into the dispatch), hold +11.7 ps (FF, both modes) | top sign-off |
| Flat timing of both netlists, SS and FF, both modes | setup +5.9 ps (functional, SS, from `u_lane_11`'s reset synchronizer through its `bin_ready` into the dispatch), hold +7.1 ps (FF, both modes, inside every tile, `u_ctrl.history3[45]` to `[44]`) | `runs/flat_timing` |
| SRAM clock lead within the plan's 0 to 140 ps | 57.1 to 107.1 ps, mean 87.8 ps, at SS | `runs/047_sram_clock_slack.txt` |
| Top clock slew at TT within 60 ps, port registers within 50 ps of the mean | 45.0 ps; 20.9 ps at SS | top sign-off |
| Top slew and capacitance within Liberty's limits | no pin over at SS, TT or FF, the worst 287.7 ps against 320 ps | top sign-off |
| Top static IR drop within 2.5% (its share of 3%) | 1.59% VDD, 1.39% VSS, estimates | top sign-off |
| Top power, sustained workload | 224.8 mW (each tile at 13.76 mW), an estimate | top sign-off |
| Top routing, DRC and LVS | 0 router markers, no DRC marker beyond the stock classes (456 of 2,280 windows), LVS passes | top sign-off |
| ECO slew buffers beside tile pins (release 1.0: 1,126 of 1,133) | 3 of the ECO stage's 136 slew buffers, on tile output nets; no tile output over its budgeted load (0 of 5,304 pins) | `runs/047_tile_port_loads.txt` |
| Hold cells at the tree (release 1.0: 2,749) | 3,369 (3,127 and 242), and 8 padding cells on reset pins | `make measure` (clock tree log) |
| `out_ready` path (release 1.0: the top's worst, +11.6 ps into the output queue) | one register, `u_merge.u_output.ready_sampled`: setup +114.0 ps at SS, hold +44.7 ps at FF | top sign-off |
| View-to-flat hold gap per tile output class at FF, the largest (release 1.0: up to 87 ps, run 019) | `bin_ready` 53.2, results 35.5, SRAM requests 71.4, SRAM write data 10.3, status 23.2 ps | `runs/047_view_flat_gap.txt` |
| Scan shift through every chain | 4 tile chains (1,374 and 3 x 1,375 flops) and 51 top chains pass on the final netlists | `scripts/scan_shift_sim.py` |
| No control output unknown after reset (four-state) | passes on both RTLs and the tile's final netlist | `scripts/reset_x_sim.py` |
| Hand-off views, two instances at SS and FF | pins agree (286), every port class within budget, the worst hold 36.9 ps (`reg_wdata` at FF) | `make views` |

The flat timing's exceptions are the constraints' own: the scan ports in the functional mode, the clock crossings and
the reset pins bounded to one core cycle with no hold check, and in the shift mode the reset removal into the tiles'
synchronizers (plan, Clocks, resets and modes).

Open items and known weaknesses:
- The timing views carry one clock-to-output arc per pin, from the latest path, so they read hold at the ports later
  than flat timing does: at FF by up to 71.4 ps on the tile's SRAM requests and 53.2 ps on its `bin_ready`
  (`runs/047_view_flat_gap.txt`). The top's repair covers the tile's gaps by measured margins; an integrator times
  hold at the top's ports on the netlists.
- Flat hold at FF is met by 7.1 ps, inside every tile (`u_ctrl.history3[45]` to `[44]`), where the tile's own
  sign-off reads +4.3 ps; sign-off of the top, which times the tiles by their views, reads +11.7 ps.
- The CORDIC's arithmetic shifts round toward minus infinity and set a residual floor that follows the clutter. With
  noise 40 or 60 dB below the clutter, 51 and 33 of the 52 cases lie within 1 dB of double precision, the worst 3.46
  and 7.48 dB (128 LSB, k = 7, after the stronger scene; plan, Numerical accuracy, M1).
- The SRAMs' timing and power rest on the kit's typical-only views, so their paths, the IR drop and the power are
  estimates; the SRAMs have no layout to merge into the GDS, and DRC and LVS take them as black boxes. The DRC deck
  ran on 456 of the top's 2,280 windows and 36 of the tile's 120.
- Three mutants of the top's full draw survive, above the bar, argued and not proved to be unobservable at the
  top's ports (design review C4 to C6): bit 5 of a `u_dispatch.row_word` flop inverted, which only moves words
  inside pair 3's SRAMs, a reset value of `u_clear_control.memory_active_q` stuck at 0, and a constant of
  `u_power.group_position` inverted. A formal check of the first two is not in reach. The third changes only a bin
  whose `E'` saturates (proved on the power unit by `make formal` since release 1.1). The lane bench's
  `+test=saturation` saturates `E'` and fails on the mutant applied to the tile by hand, but the top cannot
  saturate `E'`, by the RLS bound on it, which is argued. The survivors of the release 1.1 draws that no port
  observes are proved so (C7, C8, C10); only the default draws were examined.
- make's stage stamps hash every script that a stage runs, the shared ones included, so an edit to a shared flow
  script redoes both levels' stages from that stage on, even where only one level's result would change. This costs
  a rebuild and never leaves a stale result.

## Releases

| Release | Commit | Run | Record |
| --- | --- | --- | --- |
| 1.1 | 2d44b6c | 047 | `runs/047_release.rst` |
| 1.0 | 045e759 | 024 | `runs/024_release.rst` |

To rebuild a release, clone the repository, check out its commit, link `build/` to an empty folder, and run
`make signoff SIGNOFF_FLAGS=--record RUN=<run>`, then `signoff run signoff/mti_lane.toml --release` and
`signoff run signoff/mti_top.toml --release`, each with an `--out` folder of its own, and `make views RUN=<run>`
(release 1.0 also takes `LANE_RUN=024`, as its record says). Each level's flow runs with 8 threads, the default, so
that the routes repeat; run 047 took 4 h 58 min on 15 cores, and run 024 4 h 21 min. Release 1.0's figures are in its
README, at its commit.

Release 1.1 against release 1.0:
- Each row of the stored factor `R` and `z` has its own exponent, kept in the history word, which closes R2: a quiet
  bin now forgets a stale factor, and the model's residual power lies within 0.62 dB of double-precision QR-RLS in all
  52 cases of the numerical target, against the 1 dB asked (`runs/numerics.rst`; plan, Numerical accuracy). The RTL
  is bit-exact against the model.
- The tile has a `test_mode` pin that bypasses its reset synchronizer, 113-bit history pins, and outputs budgeted and
  driven for the loads that the top measured; its five reset-gated outputs give the outside 650 ps of the cycle
  (design review C9). The ECO stage of the top now puts 3 slew buffers on tile nets, against 1,126.
- The top registers `out_ready` at the east edge, with a skid entry in the output queue (X6), carries the 113-bit
  history word, and drives every tile's `test_mode`. The status collection's first stage has no reset, and the core
  reset synchronizer stands beside `in_ready` (C11).
- The top's floorplan cuts back the rows at the SRAMs' edges to the halos' sides (C13), and a hold ECO on the ECO
  stage's route pads the hold misses that its slew buffers leave (C12).
- Tile cells 46,997 to 51,587, tile utilization 62.7% to 69.8% in the same outline, top power 201.6 to 224.8 mW, top
  IR drop 1.80% to 1.59% of VDD.

## Changes on main since release 1.1

- `make formal` also checks design review C6 on the power unit: the top's surviving mutant there changes only a bin
  whose `E'` saturates (a proof), and a miter finds it at the unit where `E'` saturates. C6's row now describes the
  release 1.1 RTL; its earlier argument cited release 1.0's figures. No flow input changed.
- `doc/interface.rst` also gives the outcomes of cases it had left open: how old a mirrored read can be after a
  clear and after a core reset, which bits are the sticky errors, when `MIRROR_VALID` rises after a sweep, a clear
  against a reset, when input resumes after a clear, results after a stall and their latency, a request held through
  a cfg reset, a clock stopped under its own reset, `scan_in` in functional mode and the clocks of test mode. The
  RTL is unchanged.

## Using the repository

| Command | What it does |
| --- | --- |
| `make test` | The test command: model tests, both benches with mutants and coverage through `signoff`, the four-state reset run, the tile flow through global placement with the scan shift check, `signoff --early` at both levels and the floorplan check. CI runs it (19 to 29 minutes on 15 cores from a clean clone, the longer with a flow run beside it). |
| `make lane-gds`, `make lane-views` | The tile from synthesis to GDS, and its LEF and SS, TT and FF Liberty for the top. |
| `make top-gds`, `make top-views` | The top from synthesis to GDS, through the ECO stage on the routed database (`make top-eco`) and the hold ECO on its route (`make top-hold`), and its own views. |
| `make signoff` | Rebuilds both levels to GDS and runs `signoff` on each, then the project's own checks (`make own-checks`). `SIGNOFF_FLAGS=--record` records both sign-off runs in `runs/signoff.csv`, and `RUN=n` names the run in the loop-slack report. From a clean clone it took 4 h 21 min on 15 cores in run 024 (release 1.0) and 4 h 58 min in run 047 (release 1.1), with the hold ECO (39 minutes on the top), the tile's `--release` run beside the top's flow and the top's `--release` run beside the top's sign-off; it runs outside CI. |
| `make own-checks` | On the final databases: scan shift, four-state reset, the tile's reset fan-out, flat timing at SS and FF in both modes, the loop-slack report and the floorplan check. Every check runs, and the target fails if one failed. |
| `make views RUN=n` | Copies and writes the hand-off views of both levels into `build/views/<level>/` with a manifest that names run n, and checks the top's views as an integrator would (two instances at SS and FF). It first brings every stage up to date, so from a clean clone it rebuilds both levels; after `make signoff` it takes about two minutes. |
| `make formal` | Formal checks (SBY) that the mutant survivors of design review C7, C8 and C10 are unobservable and that C6's survivor changes only bins whose `E'` saturates, each with a self-test that must find a counterexample on an observable mutant, and a miter that must find C6's mutant at the power unit when `E'` saturates (`formal/run_formal.sh`, 15 to 40 minutes on one core, outside CI). |
| `make loop-slack RUN=n` | Writes `runs/loop_slack.rst`, the micro-rotation loop's slack in every tile instance, from the recorded flat timing. |
| `make check-floorplan` | Holds the placed levels to the floorplan and scan targets. |
| `make measure MEASURE_RUN=n` | On a built top: the top-side loads on the tile's outputs before and after the ECO stage, the view-to-flat gap per tile pin class, the SRAM clock lead and slacks, and the ECO stage's and the tree's buffer counts, into `build/measure/n/` (`flow/measure.mk` names the folders of another run). |
| `make lane-module-picture LANE_PICTURE_RUN=n`, `make top-final-picture TOP_PICTURE_RUN=n` | Draw the routed tile's cells by module (`runs/img/lane_final_n.png`) and the final top by module (`runs/img/top_final_n.png`). |

The project needs these installed tools: `signoff` (the sign-off command; only its `SIGNOFF PASS` is a sign-off),
OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`.

## Documents

- `doc/plan.rst`: the specification, with its floorplan, clocking and derived sizes.
- `doc/interface.rst`: ports, protocols, registers and resets.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the table of runs and a record of each run that decided something.
