# Uberaba-MTI

Uberaba-MTI is the adaptive MTI clutter canceller of one antenna panel of an ISAC base-station SoC. It whitens every
range-beam bin in slow time with an order-3 QR-RLS filter built from complex CORDIC Givens rotations, and hands the a
posteriori residual and its power to the Doppler FFT. The block is made of identical lane tiles (`mti_lane`), hardened
once and placed `LANES` times, and a top level (`mti_top`) with the dispatch, the merge, the register file and one
factor and one history SRAM per lane pair. It is implemented in ASAP7 at 1.0 GHz.

<img src="runs/img/top_final_024.png" width="160" alt="Final top level of run 024: tiles and SRAMs dark grey, the top's logic by module, ECO cells black">

The final top of release 1.0 (run 024), fill left out: the 12 tiles and 12 SRAMs in dark grey, the top's registers
and logic coloured by module, ECO buffers and delay cells in black.

## Status: release 1.0

Release 1.0 is commit 045e759. Run 024 rebuilt both levels from a clean checkout of it, with `build/` linked to an
empty folder, by one `make signoff SIGNOFF_FLAGS=--record RUN=024` (synthesis to GDS for the tile and the top, a
recorded `signoff` run on each, then the project's own checks) and `make views RUN=024 LANE_RUN=024`. Every figure below comes
from run 024 unless its row names another source (record: `runs/024_release.rst`).

Signed off:
- `mti_lane`: whole `signoff` run `SIGNOFF PASS` (27 checks); `signoff --release` `SIGNOFF PASS` (28 checks).
- `mti_top`: whole `signoff` run `SIGNOFF PASS` (29 checks, among them setup and hold in both modes at SS, TT and FF,
  electrical, clocks, IR drop, DRC, LVS, levels and goals); `signoff --release` `SIGNOFF PASS` (30 checks).
- The project's own checks (`make own-checks`, run by `make signoff`): flat timing of both netlists at SS and FF in
  both modes, with the micro-rotation loop in every tile instance (`runs/loop_slack.rst` at commit 045e759), the
  scan shift through all 51 chains, the four-state reset run, the tile's reset fan-out and the floorplan check (33 of
  33) all pass.
- The hand-off views of both levels load in the integration check, two `mti_top` instances at SS and FF, with every
  port class within its budget (`doc/integration.rst`, Hand-off views). `signoff/pending` is empty.

Open: the known weaknesses listed under the table, each with its figure. The RTL is frozen (`doc/plan.rst`, RTL
freeze), with one change after the freeze, for the shift mode's reset crossing, which runs 018 to 024 carry.

| Target (specification) | Measured (run 024) | Source |
| --- | --- | --- |
| Symbol of 128 x `LANES` bins within 8,200 cycles | 8,192 cycles | top bench `+test=workload` |
| Symbol drain within 8,920 cycles | 8,551 cycles | top bench `+test=workload` |
| Results bit-exact against the model | all 11 top runs and 8 tile runs pass, on RTL and on the final netlists | `signoff` bench and gatesim |
| Mutants (signoff bars 85% and 70%) | tile 30 of 30 and 19 of 20, top 27 of 30 and 20 of 20 | `signoff` mutants |
| Coverage, 90% of lines and branches | tile 99.3% and 98.6%, top 99.8% and 99.6% | `signoff` coverage |
| Lanes 12 to 16 | 12, by the plan's size rule | plan, Size |
| Tile cells (estimate 24,000) | 46,997 logic cells | tile sign-off |
| Tile utilization 62%, which holds die cost | 62.7% routed, at least 62% (plan, Floorplan), in the locked 10,253 um2 die | floorplan check, tile sign-off |
| Tile aspect ratio within 1.3:1 | 1.23 (die 91.5 x 112.1 um) | floorplan check |
| Tile setup and hold at SS, TT and FF, 1.0 GHz, 5% OCV | setup +28.0 ps (SS), hold +7.1 ps (FF), both modes | tile sign-off |
| Tile static IR drop within 0.5% (its share of 3%) | 0.23% | tile sign-off |
| Tile clock slew at TT within 60 ps, port registers within 50 ps of the mean | 36.0 ps, 9.6 ps | tile sign-off |
| Tile power, sustained workload | 11.8 mW | tile sign-off |
| Tile routing, DRC and LVS | 0 router markers, no DRC marker beyond the stock classes, no short | tile sign-off |
| Micro-rotation loop meets 1.0 GHz in every instance, flat | +93.8 ps setup and +58.9 ps hold at SS, +505.2 ps and +24.5 ps at FF, in each of `u_lane_0` to `u_lane_11` | `runs/loop_slack.rst` at commit 045e759 |
| SLVT at most 25% of cells | tile 0.1%, top 0.6% | floorplan check |
| Channels between rows at most 10 um | 9.84 um | floorplan check |
| Modules in their planned regions | 2,539 registers, none outside | floorplan check |
| Top setup at SS within 5% of the period at placement | -38.3 ps | placement log |
| Top routing, DRC and LVS | 0 router markers, no DRC marker beyond the stock classes, LVS passes | top sign-off |
| Top setup and hold at SS, TT and FF, both modes | setup +11.6 ps (functional, SS), hold +3.6 ps (shift, FF; +10.5 ps functional) | top sign-off |
| Flat timing of both netlists, SS and FF, both modes | setup +23.0 ps (functional, SS), hold +5.9 ps (functional, FF) and +3.6 ps (shift, FF) | `runs/flat_timing` at commit 045e759 |
| SRAM clock lead within the plan's 0 to 140 ps | 56.9 to 111.4 ps, mean 92.5 ps, at SS | `runs/flat_timing` at commit 045e759 |
| Top clock slew at TT within 60 ps, port registers within limits | 41.9 ps; port registers within 34.5 ps of the mean at SS | top sign-off |
| Top slew and capacitance within Liberty's limits | no pin over at SS, TT or FF, the worst 308.5 ps against 320 ps | top sign-off |
| Top static IR drop within 2.5% (its share of 3%) | 1.80% VDD, 1.37% VSS, estimates | top sign-off |
| Top power, sustained workload | 201.6 mW (each tile at 11.8 mW), an estimate | top sign-off |
| Scan shift through every chain | 4 tile chains of 1,242 flops and 51 top chains pass on the final netlists | `scripts/scan_shift_sim.py` |
| No control output unknown after reset (four-state) | passes on both RTLs and the tile's final netlist | `scripts/reset_x_sim.py` |
| Hand-off views, two instances at SS and FF | pins agree (286), every port class within budget, the worst hold 20.5 ps (`out_power` at FF) | `make views` |

The flat timing's exceptions are the constraints' own: the scan ports in the functional mode, the clock crossings and
the reset pins bounded to one core cycle with no hold check, and in the shift mode the reset removal into the tiles'
synchronizers (plan, Clocks, resets and modes).

Open items and known weaknesses:
- In test mode the tiles keep their own reset synchronizers, which are not on the scan chains (the kit has no scan flop
  with an asynchronous reset). A release of `core_rst_n` near a clock edge can move a tile's release by one cycle,
  which moves handshake cycles at the ports after a reset, though not the results (plan, Clocks, resets and modes). A
  tile-level bypass waits for the next tile rebuild.
- The tile's outputs are budgeted at 10 fF, but the top loads them with up to 36.3 fF (run 018), so the top's ECO stage
  buffers them beside the tiles' pins (run 024: 1,133 ECO buffers, 1,126 beside their drivers;
  `runs/tile_port_loads.txt`, runs 018 and 019); the next tile rebuild takes the plan's budgets.
- The timing views carry one clock-to-output arc per pin, from the latest path, so they read hold at the ports later
  than flat timing does (up to 87 ps at FF on the tile's reset-gated handshake outputs, `runs/view_flat_gap.txt`, run
  019). The top's repair covers the tile's gaps by measured margins; an integrator times hold at the top's ports on
  the netlists.
- Flat hold at FF is met by 5.9 ps (`out_ready` into `out_q[6]`, functional) and by 3.6 ps in the shift mode
  (`scan_in[50]` into `u_cfg_cdc.mirror[113]`), both from input ports whose outside minimum delay is 0.
- Stored `R` and `z` stop forgetting below 19 to 159 LSB (design review R2), and the CORDIC's arithmetic shifts set a
  residual floor near -61 dBFS (M1).
- The SRAMs' timing and power rest on the kit's typical-only views, so their paths, the IR drop and the power are
  estimates; the SRAMs have no layout to merge into the GDS, and DRC and LVS take them as black boxes.
- Four mutants of the sign-off draws survive (tile: 19 of 20 in the control draw; top: 27 of 30 in the full draw),
  above the bars. Each is argued, not proved, to be unobservable at the ports, and no test was added (design review
  C3 to C6); only the default draw was examined.
- make's stage stamps hash every script that a stage runs, the shared ones included, so an edit to a shared flow
  script redoes both levels' stages from that stage on, even where only one level's result would change. This costs
  a rebuild and never leaves a stale result.

## Changes on main since release 1.0

Release 1.1 is in progress on main, and the status and figures above remain those of release 1.0 (commit 045e759,
run 024) until its release run is made. What has changed so far:
- The specification and the model take one exponent per row of `R` and `z`, kept in the history word, which closes
  R2: a quiet bin now forgets a stale factor, and the model's residual power lies within 0.62 dB of
  double-precision QR-RLS in all 52 cases of the numerical target, against the 1 dB asked (`runs/numerics.rst`;
  plan, Numerical accuracy).
- The tile's RTL implements the row exponents bit-exactly against the model, with every shift between registers
  off the micro-rotation loop and the scaler's path; the tile has a `test_mode` pin that bypasses its reset
  synchronizer and 113-bit history pins, and drives its outputs for the loads that the top measured.
- The top registers `out_ready` at the east edge, with a skid entry in the output queue, and carries the 113-bit
  history word; the top bench has a twelfth run (`+test=flow_control`) for pass-through bins and `out_ready` toggling.
- The tile of run 031 (commit 7b648c8) is signed off: `signoff` run `SIGNOFF PASS` with 27 checks, the rtl check
  proving all 5,536 registers after the row stage's events were drawn as one register per cycle; setup +13.7 ps,
  hold +6.9 ps, IR 0.27%, 13.70 mW, 69.7% routed in the frozen outline (`runs/031_lane_release_candidate.rst`).
- The tile's five reset-gated outputs now give the outside 650 ps of the cycle, so that their gate's path through the
  test-mode bypass stays close to their register's (run 033: spreads at FF of 5.8 to 55.6 ps, against 40.2 to 100.0
  ps in run 031). With the tile's ECO stage now switched on, run 033's tile is signed off: `SIGNOFF PASS`, setup
  +10.8 ps, hold +4.3 ps, IR 0.23%, 13.76 mW (`runs/033_lane_gated_budgets.rst`).
- The top's repair gives the tile's gated outputs their hold margins on their own paths only (design review C9). The
  top has been built only as trials (runs 027, 032, 034 and 035, `runs/032_top_trial.rst`).
- The status collection's first stage has no reset, since every event that it registers is held at 0 by its own
  band's reset, and the top's core synchronizer and its bypass mux stand fixed beside `in_ready` (design review
  C11). On run 033's tile the top's placement went from -37.0 ps (run 037) to +28.3 ps (run 039,
  `runs/037_top_status_reset.rst`).
- Run 040, a release run of commit aaaf16a from an empty build, signed off the tile (`SIGNOFF PASS`, and
  `SIGNOFF PASS` with `--release`), but the top's sign-off failed two checks (`runs/040_release_attempt.rst`): hold,
  -15.3 ps at FF on one scan path that a slew buffer of the ECO stage had shortened (design review C12; an ECO stage
  that searched for hold misses after its buffers did not mend it, run 042), and static IR drop, 3.04% of VDD against
  the top's 2.5% on the first rail above the north SRAMs, which had vias only beside them (C13). The rows at the SRAMs'
  edges are now cut back to the halos' sides, so that no cell sits on such a rail (run 043, through the tree), and a
  hold ECO on the ECO's route pads the hold misses that remain there (run 044).
- The three mutant survivors of the release 1.1 draws that no port observes (design review C7, C8 and C10) are
  proved unobservable by formal checks on the tile's modules (`make formal`), each seen to fail on an observable
  mutant of the same register.
- Run 045, a release run of commit 8d274bd from an empty build (4 h 37 min), mended both
  items: the hold ECO put one delay cell in front of run 040's failing scan input, hold is met by 11.7 ps, and the
  static drop of VDD fell to 1.59%. The top's sign-off passed every item of every check, yet ended in `SIGNOFF FAIL`,
  because `signoff/pending` still held its two rows and sign-off fails a row under which nothing fails; `make
  signoff` stopped there, before the own checks. Commit 511b39a empties `signoff/pending` and changes no flow input.
  Run 046, `make signoff` of 511b39a on a copy of run 045's build, ran no flow stage and signed off run 045's
  databases (`runs/045_release_candidate.rst`; figures below). Release 1.1 is made once one `make signoff` from an
  empty build passes at the commit that it names; until then the status above stays release 1.0's.

The release 1.1 candidate: run 045's databases, signed off in run 046 (commit 511b39a). Its final top, drawn as
above, is `runs/img/top_final_045.png`.
- `mti_lane`: whole `signoff` run `SIGNOFF PASS` (27 checks, the lock check among them); `signoff --release`
  `SIGNOFF PASS` (28 checks).
- `mti_top`: whole `signoff` run `SIGNOFF PASS` (29 checks); `signoff --release` `SIGNOFF PASS` (30 checks).
- The project's own checks, as `make signoff` ran them: the scan shift through the tile's 4 chains (1,374 and 3 x
  1,375 flops) and all 51 chains of the top, the four-state reset run, the tile's reset fan-out, flat timing of both
  netlists at SS and FF in both modes, the loop-slack report for every instance and the floorplan check (33 of 33)
  all pass.
- The hand-off views (`make views RUN=045`, run 045 having made the databases): the integration check passes at SS
  and FF, two `mti_top` instances, 286 pins, every port class within its budget, the worst hold 36.9 ps
  (`reg_wdata` at FF).

| Target (specification) | Measured (runs 045 and 046) | Source |
| --- | --- | --- |
| Symbol of 128 x `LANES` bins within 8,200 cycles | 8,192 cycles | top bench `+test=workload` |
| Symbol drain within 8,920 cycles | 8,568 cycles | top bench `+test=workload` |
| Results bit-exact against the model | all 12 top runs and 11 tile runs pass, on RTL and on the final netlists | `signoff` bench and gatesim |
| Residual power within 1 dB of double-precision QR-RLS (numerical target) | within 0.62 dB in all 52 cases, from cleared bins and after a scene 40 dB stronger | `runs/numerics.rst` (model, bit-exact with the RTL) |
| Mutants (signoff bars 85% and 70%) | tile 30 of 30 and 19 of 20, top 26 of 30 and 18 of 20 | `signoff` mutants |
| Coverage, 90% of lines and branches | tile 99.4% and 98.6%, top 100.0% and 99.8% | `signoff` coverage |
| Tile cells (estimate 24,000) | 51,587 logic cells, 5,501 registers | tile sign-off |
| Tile utilization, in the locked 10,253 um2 die | 69.8% routed (7,025.5 um2 of cells), within the plan's estimate of 67 to 71% | tile sign-off |
| Tile setup and hold at SS, TT and FF, 1.0 GHz, 5% OCV | setup +10.8 ps (SS), hold +4.3 ps (FF), both modes | tile sign-off |
| Tile static IR drop within 0.5% (its share of 3%) | 0.23% | tile sign-off |
| Tile clock slew at TT within 60 ps, port registers within 50 ps of the mean | 35.3 ps, 9.1 ps | tile sign-off |
| Tile power, sustained workload | 13.8 mW | tile sign-off |
| Top setup and hold at SS, TT and FF, both modes | setup +9.1 ps (functional, SS, `u_lane_11/bin_ready` into the dispatch), hold +11.7 ps (FF, both modes) | top sign-off |
| Flat timing of both netlists, SS and FF, both modes | setup +5.9 ps (functional, SS, from `u_lane_11`'s reset synchronizer through its `bin_ready` into the dispatch), hold +7.1 ps (FF, both modes, inside every tile, `u_ctrl.history3[45]` to `[44]`) | `runs/flat_timing` |
| Micro-rotation loop meets 1.0 GHz in every instance, flat | +79.5 ps setup and +62.2 ps hold at SS, +495.8 ps and +25.9 ps at FF, in each of `u_lane_0` to `u_lane_11` | `runs/loop_slack.rst` |
| SRAM clock lead within the plan's 0 to 140 ps | 57.1 to 107.1 ps, mean 87.8 ps, at SS | `runs/045_sram_clock_slack.txt` |
| Top clock slew at TT within 60 ps, port registers within 50 ps of the mean | 45.0 ps; 20.9 ps at SS | top sign-off |
| Top slew and capacitance within Liberty's limits | no pin over at SS, TT or FF, the worst 287.7 ps against 320 ps | top sign-off |
| Top static IR drop within 2.5% (its share of 3%) | 1.59% VDD, 1.39% VSS, estimates | top sign-off |
| Top power, sustained workload | 224.8 mW (each tile at 13.76 mW), an estimate | top sign-off |
| Top routing, DRC and LVS | 0 router markers, no DRC marker beyond the stock classes (456 of 2,280 windows), LVS passes | top sign-off |
| ECO slew buffers beside tile pins (release 1.0: 1,126 of 1,133) | 3 of the ECO stage's 136 slew buffers, on tile output nets; no tile output over its budgeted load (0 of 5,304 pins) | `runs/045_tile_port_loads.txt` |
| `out_ready` path (release 1.0: the top's worst, +11.6 ps into the output queue) | one register, `u_merge.u_output.ready_sampled`: setup +114.0 ps at SS, hold +44.7 ps at FF | top sign-off |
| View-to-flat hold gap per tile output class at FF, the largest (release 1.0: up to 87 ps, run 019) | `bin_ready` 53.2, results 35.5, SRAM requests 71.4, SRAM write data 10.3, status 23.2 ps | `runs/045_view_flat_gap.txt` |
| Hold cells at the tree (release 1.0: 2,749) | 3,369 (3,127 and 242), and 8 padding cells on reset pins | `make measure` (clock tree log) |

## Using the repository

| Command | What it does |
| --- | --- |
| `make test` | The test command: model tests, both benches with mutants and coverage through `signoff`, the four-state reset run, the tile flow through global placement with the scan shift check, `signoff --early` at both levels and the floorplan check. CI runs it (19 to 29 minutes on 15 cores from a clean clone, the longer with a flow run beside it). |
| `make lane-gds`, `make lane-views` | The tile from synthesis to GDS, and its LEF and SS, TT and FF Liberty for the top. |
| `make top-gds`, `make top-views` | The top from synthesis to GDS, through the ECO stage on the routed database (`make top-eco`) and the hold ECO on its route (`make top-hold`), and its own views. |
| `make signoff` | Rebuilds both levels to GDS and runs `signoff` on each, then the project's own checks (`make own-checks`). `SIGNOFF_FLAGS=--record` records both sign-off runs in `runs/signoff.csv`, and `RUN=n` names the run in the loop-slack report. From a clean clone it took 4 h 21 min on 15 cores in run 024, and 4 h 37 min in run 045, with the hold ECO (39 minutes on the top), the tile's `--release` run and, in its last 40 minutes, another sign-off run beside it; it runs outside CI. |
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
