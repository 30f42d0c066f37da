Design review
=============

The plan was reviewed against the specification before design work started, and a second review of the plan followed.
Each finding below gives the failing case, its severity, the fix now in the specification, and the test or run that
covers it. A test written as ``+test=NAME`` is a run of the top bench. Model tests are in ``model/test_mti_model.py``
and ``model/test_numerics.py``, and flow runs are recorded under ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - O1
     - The platform's SRAM models OR each write into the word. The clear sweep writes zeros into an X array and the
       result stays X, and the warm-up count ends after two samples.
     - high
     - The SRAMs are simulated with the project's own models, which overwrite the word and give X on read data when
       the SRAM was not enabled. They are named as the macros' models in sign-off.
     - ``+test=basic`` (registers start as all ones), ``+test=reset_sweep`` (random start state)
   * - O2
     - A 16-bit linear residual energy formed as ``E - (E >> k)`` stops decaying below 128 LSB, which freezes the power
       of every well-cancelled bin.
     - high
     - ``E`` and ``out_power`` are 16-bit floating point, and ``lambda E + |eps|^2`` is formed exactly and rounded
       once.
     - ``+test=transient``, model ``test_power_decay_after_transient``
   * - O3
     - A snapshot stored in Q4.12 at ``x/4`` loses 5 input bits, so the canceller works on an 11-bit input.
     - medium
     - ``u`` and ``d`` enter the 20-bit datapath as ``x/4`` with 14 fraction bits. Only ``R`` and ``z`` are stored in
       Q4.12, and the residual is taken from the 20-bit datapath.
     - ``+test=small_signal``
   * - L1
     - ``STATUS`` read two cfg cycles after a clear shows a stale mirror, so clear busy reads 0.
     - medium
     - Clear busy is held in the cfg domain, core in reset comes from a synchronizer, and mirrored fields carry a
       valid bit.
     - ``+test=config``, ``+test=clear``, ``+test=resets``
   * - L2
     - A zero vector turns by 99.9 degrees, so the first echo after a clear is suppressed.
     - medium
     - A stage whose incoming element is exactly zero is the identity rotation.
     - ``+test=basic``, model ``test_zero_samples_then_echo_passes``
   * - L3
     - Input order was neither required nor checked. A repeated bin gives an extra result with no flag.
     - medium
     - Ascending order is required. Every index that is neither 0 nor the previous plus one is counted and sets a
       sticky error, and every accepted sample still gives one result.
     - ``+test=errors``
   * - L4
     - Handshake outputs stayed high for a cycle after an asynchronous reset, so a transfer could complete in reset.
     - low
     - ``in_ready``, ``out_valid``, ``reg_ack``, ``bin_ready`` and ``res_valid`` are gated by their domain's reset
       synchronizer output, and each tile has its own synchronizer.
     - ``+test=resets``, ``+test=reset_sweep``, ``+test=reset_random``, lane bench ``+test=reset``
   * - B1
     - A tile outline sized at 62% of the synthesized area would end at 75 to 86% after scan and repair.
     - high
     - The core is sized so that the final routed area is 62%, from the growth that a routed tile showed.
     - the floorplan check's utilization on the routed tile (``make own-checks``), and the routed utilization in runs
       010 and 014
   * - B2
     - One source point per bump reads 2.3 to 2.6% of drop at the top against a 2.0% share.
     - medium
     - The 3% per rail is split 0.5% to the tile and 2.5% to the top, and the sources are spread across each bump pad.
     - ``signoff`` ir at both levels
   * - B3
     - The top is about 2.6:1 (293 x 752 um).
     - medium, if the bound applied to the top
     - No change. The 1.3:1 bound of the specification belongs to the tile. Four rows of two pairs would double the
       nets in each channel and need a third band.
     - none

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - The vectoring CORDIC covers 99.9 degrees, so a sample in the left half-plane such as ``-0.25 + 0j`` stops at
       80.1 degrees and the whole update is wrong. A model written from the same rules agrees with the RTL.
     - high
     - A sample with a negative real part is negated before the first vectoring pass. The fold bit is stored with the
       sign word and applied in both the ``+phi`` and ``-phi`` turns. The model is checked against floating-point
       QR-RLS.
     - model ``test_fold_needed_for_negative_real_axis`` and ``test_model_matches_float_reference``, top bench ``+test=basic`` (left half-plane case)
   * - R2
     - With k = 7 a stored 100 LSB scaled by ``sqrt(lambda)`` rounds back to 100, so ``R`` and ``z`` stop forgetting
       below 159 LSB (k = 7) and weak clutter is never learned.
     - medium
     - Closed in release 1.1 by one exponent per row of ``[R z]`` in the history word, with every row renormalized
       at write-back (plan, Number formats). A block exponent for the whole factor would leave ``r33`` in the same
       dead zone wherever the clutter-to-noise ratio exceeds about 36 dB. Release 1.0 kept this row open.
     - model ``test_quiet_bin_forgets_stale_factor`` (now an ordinary test, passing) and the second review's case in
       ``model/test_numerics.py`` (``R = diag(100 LSB)``, then clutter of 128 LSB, within 0.2 dB of double precision
       at every k), and the same start on the RTL in the lane bench's ``+test=review_case``
   * - R3
     - The dispatch acted on a stale ``bin_ready``. With one-bin symbols, samples sent in the round trip reach a lane
       that holds off the same word, are lost, and hang the merge.
     - high
     - The dispatch sends to a lane only when that lane's ready, as seen at the dispatch, is newer than its previous
       send (an 8-cycle hold-off per lane). The merge pops a lane under the same rule.
     - ``+test=basic``, ``+test=transient`` (one-bin symbols at the full rate)
   * - R4
     - The clear toggles start a clear after a cfg reset alone, and a second clear write cancels the first.
     - high
     - The clear request and done are levels in a four-phase handshake, both low after reset. Busy is their OR, and a
       clear written while busy is ignored.
     - ``+test=clear``, ``+test=resets``
   * - R5
     - A ``STATUS`` read while the core is held in reset is never acknowledged, which can deadlock the bus master.
     - high
     - Every access is acknowledged. Until the first refresh after a cfg reset the mirrored fields read 0 and
       ``STATUS.MIRROR_VALID`` is 0.
     - ``+test=resets``
   * - R6
     - The tile core was sized for the lowest area growth (1.2), so the final utilization can reach 70%.
     - medium
     - The core was sized for 1.36 times the synthesized area until a routed tile gave the real growth (1.10, run
       010), and is now sized for 1.08 times it over 0.62.
     - the floorplan check's utilization on the routed tile (``make own-checks``), and the routed utilization in runs
       010 and 014

Found during model work
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - M1
     - The CORDIC's arithmetic shifts round toward minus infinity. Each vectoring magnitude is biased by about +5 LSB and
       each rotation pass adds about 3 to 4 LSB rms, so one update adds about 29 output LSB rms to the residual (about
       -61 dBFS). Clutter with a pole radius of 0.99 at -20 dBFS is cancelled by 28 dB where floating point reaches 42
       dB, and the small-signal case of O3 lies at this floor.
     - medium
     - The specification fixes arithmetic shifts, since a rounded shift in the micro-rotation loop would lengthen the
       loop that sets the clock. In release 1.1 every stage works at its rows' own scale, so the floor follows the
       clutter. With noise 60 dB below the clutter, a cleared bin cancels 40 to 46 dB at k = 7 where double
       precision cancels 42 to 48 dB, and comes within 1.1 dB of it at k = 4 to 6 (plan, Numerical accuracy). The
       vectoring bias itself is removed from the new diagonal (M2).
     - model ``test_model_matches_float_reference`` (its tolerances are stated in the test) and
       ``model/numerics.py`` (``runs/numerics.rst``)
   * - M2
     - The vectoring unit's bias of about 5 LSBs in ``K^2 r_kk'`` makes every diagonal forget about 1e-4 a symbol
       more slowly than its row. With the row exponents in place, 4 of the 52 cases of the numerical target missed it
       after a scene 40 dB stronger, by up to 3.6 dB (128 LSB and -30 dBFS, k = 5 to 7).
     - medium
     - The new diagonal of a non-zero vector is lowered by 2 LSBs, the bias after ``1/K^2``, and clamped at 0. That
       left one case 1.5 dB behind in one window, from the rounding of the stored rows that k = 7 accumulates, so the
       stored octave was then raised from 1 to 2 to 2 to 4, one more bit for every stored part. All 52 cases now lie
       within 0.62 dB (plan, Numerical accuracy).
     - ``model/test_numerics.py`` (every case of the target)

Changes after the reviews
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - Every lane waits up to 64 cycles for its frame, and the frames of all lanes are aligned by the shared reset, so
       up to 96 samples are outstanding at 16 lanes. A 64-entry order queue stalled the input, and an earlier lane with
       11 cycles more latency gave 8,965 cycles per symbol against the limit of 8,200.
     - high
     - The order queue has 128 entries. At 12 lanes up to 72 are used at the full rate.
     - top bench ``+test=workload`` (``symbol_cycles``)
   * - C2
     - The tile synthesized to 46,447 cells against the estimate of 24,000. As tall as an SRAM (84 um) at 62% final
       utilization it would be 152 um wide, an aspect ratio of 1.81 against the limit of 1.3.
     - high
     - ``LANES`` = 12 by the size rule in the plan, and the tile is no longer as tall as an SRAM. Its height (415 rows,
       112.1 um) was chosen for an aspect ratio near 1.0; narrowed to 62% utilization, its core is 1.24:1. Each row
       of the top is as tall as a tile, with the SRAMs centred in it.
     - the floorplan check on the placed tile and top (``runs/``)
   * - C3
     - Mutant survivor of the tile's control draw: the output of ``u_ctrl.slot2_row1_sat`` inverted
       (``rtl/mti_lane_ctrl.sv`` line 406) passes every lane bench run.
     - low
     - No change, because no input can observe it. The mutant inverts the flop's output for every reader, and one
       reader is the flop's own hold path, so the flop toggles in each cycle between loads. ``frame_last`` is high
       once in exactly 64 cycles while the tile is out of reset, so the flop toggles 63 times between its load and the
       transfer into ``slot3_row1_sat``, and the transfer takes the loaded value. Only an interval cut by a reset is
       shorter, and the reset clears ``slot_valid``, so no bin whose flag crosses it is written back or counted.
     - none; argued, not proved, to be unobservable (the lane bench checks ``sts_sat`` at every factor write)
   * - C4
     - Mutant survivor of the top's draw: bit 5 of ``u_dispatch.row_word[3]`` inverted at its flop's output
       (``rtl/mti_dispatch.sv`` line 343) passes every top bench run.
     - low
     - No change, because it only moves words inside pair 3's SRAMs. The inverted output feeds the row's hold path and
       the address pins of lanes 6 and 7, which register them in every cycle. A lane's ``bin_valid`` is high in the
       cycle after the row load, before any toggle, so both lanes take bit 5 of every accepted word inverted and keep
       bin word ``w`` in word ``w XOR 32`` of their own halves, for reads and writes alike. A lane uses the word only
       to address its SRAMs and to compare the words in flight, and the XOR keeps every comparison. The pair port's
       arbitration does not depend on the address, and the reset and clear sweeps write all 256 words of both SRAMs
       before input is accepted, so results, power, status, counters and timing are unchanged.
     - none; argued, not proved, to be unobservable
   * - C5
     - Mutant survivor of the top's draw: bit 2 of ``u_clear_control.memory_active_q`` stuck at 0
       (``rtl/mti_clear_control.sv`` line 59), so pair 2's SRAM traffic is left out of the drain's quiet check.
     - low
     - No change, because the merge's idle flag covers the term. Every SRAM request of a lane belongs to a bin whose
       order entry the merge keeps until that bin's result is delivered. The last request of a bin is its factor
       write, raised in the cycle after the result is pushed and granted within two cycles, because a pair port serves
       the older of two requests and no sweep runs while the sequence drains. The result takes at least six more
       cycles through the merge to the output. The memory term of every pair therefore falls at least four cycles
       before the merge's idle flag rises at the quiet check, and the check is the same without any one pair's term.
       A probe of the clear sequence, run outside the bench over all eleven top bench runs, found no cycle in which a
       pair was active while the dispatch and the merge were idle, and at least six cycles from a pair's last active
       cycle to the rise of both idle flags.
     - none; argued, not proved, to be unobservable (``+test=clear`` checks the results and status after each
       clear); the argument rests on the merge's latency and must be redone if it shortens
   * - C6
     - Mutant survivor of the top's draw: bit 2 of a constant of ``u_lane_11.u_power.group_position`` inverted. The
       constant is ``3'(1)`` of group 4 (``rtl/mti_power.sv`` line 238, ``group_position[g] <= 3'(i);``), which then
       reads as 5. It passes every top bench run.
     - low
     - No change, because the top cannot enable that write. It is enabled by search bit 33, which is
       ``total_upper[46]``, bit 52 of the total, the saturation flag of ``E'`` (line 220), set when the power sum is
       2^49 or more. Where the flag is set, the mutant puts the leading one at bit 56 instead of 52, and ``E'`` comes
       out as a subnormal code near 0x0080 with ``energy_sat`` low, instead of 0xFFFF with ``energy_sat`` high. The
       outputs of no other bin change, though a later bin of the same word reads the wrong ``E'`` back. The write of
       position 0 (``total_upper[45]``) is loaded with 0 at step 10, and those of positions 2 to 7 are enabled by
       constant 0 and removed by synthesis. At the top ``E'`` cannot saturate, since the SRAMs start cleared and the
       samples have 16 bits. By the RLS bound ``E' <= sum lambda^j |d|^2`` it stays at most 2^k times the largest
       ``|d|^2``, which is 16 in the array scale at k = 7, against 512 for saturation. This bound is argued, not proved,
       so the top's survivor stays listed. The row's earlier argument cited figures of release 1.0's RTL (``result[40]``
       at step 9, a sum below 2^39 + 2^37, line 178).
     - proved by ``formal/c6_group_position.sby`` (``formal/run_formal.sh``), task ``proof``: in the power unit and its
       mutated copy, with every data input free and the multiply-add cut in both copies, the outputs are equal in every
       cycle except while the original reports ``energy_sat`` (induction in 8 steps). The cut results are equal wherever
       the multiply-add's inputs four cycles before were. The check assumes that a start comes only when the last
       sequence has finished, as the lane controller starts the unit once in a frame of 64 cycles. The task ``miter``,
       with nothing cut or excused, fails in step 19 where ``E'`` saturates (from a stored power of 0xFFFB at k = 7,
       0xFFFF with ``energy_sat`` against 0x0080 without), so the mutant is observable at the unit. The self-test, the
       same inversion in group 3, fails in step 18. The lane bench's ``+test=saturation`` fails on the mutant applied by
       hand: in cycle 456 bin 2 (word 42, stored power 0xFFFF) writes ``E'`` 0x008F and ``sts_sat`` 0 and gives the
       power 0x008F, against 0xFFFF, 1 and 0xFFFF.

Release 1.1 change review
-------------------------

The change to row exponents and the tile rebuild were reviewed in one round before design, against the
specification, the released plan and the second review's case on forgetting. The last row records a change that
was added to the release after that round.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - X1
     - The scaler's last step feeds the CORDIC registers' load in the same cycle, and that path is the released
       tile's worst at SS (+28 ps, against +94 ps for the loop). A variable shift of 0 to 31 places with saturation
       there adds five or six mux levels, about 150 to 250 ps, and one more scaler cycle without a new slot table puts
       stage 1's last tail write into cycle 16, where the factor edge reads unit A and the turn reloads it.
     - high
     - No shift enters the stage. The lane controller shifts the snapshot, every stored row and the rows between
       stages from registered values and registered shift amounts into each stage's start latch, and renormalizes
       the rows from the stage's registered results. The scaler keeps its latency and the slot table its cycles, so
       the scaler path and the loop are unchanged.
     - runs 026 and 028 (``runs/tile_paths/``): at SS the scaler path went from +40.7 to +32.9 ps and the loop from
       +87.9 to +70.1 ps, both unchanged in logic and slower only at 69.6% utilization against 62.7%; release 1.0's
       worst path, the history read data into stage 1 (+28.0 ps), now has 667 ps to spare. At FF the loop keeps
       +489.2 ps of setup and +8.2 ps of hold. In run 033, whose tile release 1.1 carries to the cell (run 040), the
       scaler path has +11.8 ps and the loop +65.8 ps at SS, and the loop +491.1 ps of setup and +10.9 ps of hold at
       FF (``runs/tile_paths/033_*``), at 69.8% routed
   * - X2
     - Under the zero-vector rule the outgoing row is the incoming row, which bypasses the scaler and missed the
       rescale. With k = 7, clutter at 128 LSB, ``e1 = 7`` and ``e2 = 10``, one exact-zero sample in a learned bin
       made stage 2 rotate a row one eighth of its size, and the residual and ``E'`` came out 18 dB low. A model
       written from the same rule agrees.
     - medium
     - The zero vector's outgoing row is rescaled like any other (plan, Row exponents and scales).
     - model ``test_zero_sample_in_learned_bin``, against double precision (it fails on a model without the rescale),
       and the lane bench's ``+test=zero_learned`` (words learned at 128 LSB and k = 7, then one exact-zero sample)
   * - X3
     - Zero exponents meant the fixed scale, and the scale can only be lowered at the read, so in a cleared bin
       samples of 3 LSB or less round to zero at the entry, every stage sees a zero vector and the bin stays at zero.
     - low
     - The field holds ``31 - e``, so a cleared word reads as the finest scale. A zero row is also written at its
       stage's scale plus 15, so it never holds the scale down.
     - model ``test_cleared_bin_small_samples`` (samples of 1 to 3 LSB against double precision at every k; it fails
       on a model that keeps the fixed scale), and the lane bench's ``+test=small_cleared`` (it fails on an RTL that
       reads a cleared field as the coarsest scale)
   * - X4
     - Writing every history word at write-back and locking pass-through bins makes one-bin symbols with ``ENABLE``
       low take one bin every 256 cycles instead of 64, which shows at ``in_ready``.
     - low
     - A pass-through bin keeps the early history write with the exponents that it read and holds no word. It waits
       like any other bin while an earlier bin holds its word.
     - top bench runs with ``ENABLE`` low and one-bin symbols at the full rate, and a pass-through bin behind an
       enabled bin of the same word (not yet written)
   * - X5
     - The start state "a scene 40 dB stronger" does not exist above -40 dBFS, since clutter at -6 dBFS would need
       an earlier scene at +34 dBFS.
     - low
     - The earlier scene is capped at 0 dBFS.
     - ``model/test_numerics.py``, whose start states are those of the plan, Numerical accuracy
   * - X6
     - The top's worst setup path in every run since run 019 starts at ``out_ready``, which arrives 450 ps into the
       cycle and fans out to the output queue's enables. It moved from +20.0 to +11.6 ps between runs 023 and 024 on
       a change of thread count alone.
     - medium
     - ``out_ready`` is registered at the east edge before it fans out, with a skid entry in the output queue, so
       that the valid/ready protocol at the port does not change.
     - the top bench's runs (``+test=flow_control`` toggles ``out_ready`` every cycle), the output queue's unit
       bench, and run 027, a trial of the routed top: ``out_ready`` into its flop has +155.2 ps of setup at SS and
       +93.7 ps of hold at FF, and the flop's paths to ``out_*`` +123.3 ps, where release 1.0's worst path, from
       ``out_ready`` into the queue's enables, had +11.6 ps
   * - C7
     - Mutant survivor of the release 1.1 tile's control draw: ``u_stage_3.row_edge`` inverted as the condition of the
       outgoing row's load (``rtl/mti_row_stage.sv``, the row hand-on), which then loads in every cycle but the row
       edge. It passes every lane bench run.
     - low
     - No change, because no port can observe it. Stage 3's outgoing row goes only to the power unit, which latches it
       at its start in cycle 23 of the bin's fourth frame, one cycle after the row edge. Unit B's parts are written by
       the scaler for the last time at the stage's cycle 57, the cycle before the row edge, and are next written at the
       next bin's start in cycle 28, so the register loads the same values in the cycle before the power unit reads
       them. Stage 3's row is never rescaled. A formal check of the whole tile, which holds 18 CORDIC units, is not
       in reach, and the stage alone shows the mutant at its outgoing row's ports, so the check takes stage 3 with
       the lane controller and asks the question at the power unit's latch.
     - proved by ``formal/c7_row_edge.sby`` (``formal/run_formal.sh``): in stage 3 and the lane controller, with
       every data input free and the scaler and vectoring unit cut, a copy of ``row_out_re`` with the mutated load
       equals the register in every cycle in which the power unit latches it (abc pdr). Its self-test, the same
       inversion in ``row_out_im``, which the top bench catches, fails at that latch in stage cycle 59.
   * - C8
     - Mutant survivor of the release 1.1 top's control draw: ``u_lane_3.u_renormalize.settle_row3`` stuck at 1 as the
       condition of the load of ``exponent3`` (``rtl/mti_renormalize.sv``), so the register loads the exponent that
       the renormalizer forms in every cycle. It passes every top bench run and, applied by hand, every lane bench
       run.
     - low
     - No change, because no port can observe it. ``exponent3`` is read only by the history write at write-back, in
       cycle 49 or later of the bin's fourth frame. Row 3 settles in cycle 41, and from then until the next frame the
       renormalizer selects no part and no other row settles, so the exponent that it forms keeps row 3's scale and
       bit length, and the register holds the same value at the write. The top's draw also left
       ``u_lane_7.u_renormalize`` with ``index == 3'd2`` inverted in ``last_row3``, which raises the write-back early;
       the lane bench fails on it by hand (a factor write 240 cycles after its bin's start, against 242).
     - proved by ``formal/c8_exponent3.sby`` (``formal/run_formal.sh``): in the lane controller and the
       renormalizer, with every data input free, a copy of ``exponent3`` that loads in every cycle equals the
       register wherever the history write data takes it (abc pdr). Row 3 and scale 3 are cut there and move only
       after frame cycles 40 and 63, which ``formal/drivers.sby`` proves on stage 3, the stage scales and the
       controller. The self-test, a load while row 3 is counted, fails at the history write. The second mutant is
       caught by the lane bench's write-back timing check.
   * - C9
     - Sign-off timing of run 027 (a trial top on run 026's tile): setup -13.3 ps at SS from the far tile's
       ``bin_ready`` to the dispatch, and -2.3 ps from the top's core reset synchronizer to ``in_ready``. Both outputs
       are gated by their level's synchronized reset. In the tile, the gate takes the output of ``test_mode``'s bypass
       mux, which release 1.0 did not have, and the path report of run 028's tile puts 100 ps at SS in that mux
       (``OR2`` and an ``AND2`` that drives 11 loads). The far tile's ``bin_ready`` then has 630 ps of wire to the
       dispatch, and a hold delay cell of 77 ps from the top's boundary hold margin of 59 ps, which was measured on
       release 1.0's tile. At the top, the core synchronizer sat in the SRAM column, 160 um from ``in_ready``.
     - medium
     - The tile's five gated outputs give the outside 650 ps of the cycle instead of 500 (plan, Budgets), so that the
       tile's repair keeps the gate's path short: at placement their arrival at SS fell from 363 to 408 ps to 309
       to 330 ps. The boundary hold margins are set again from the release 1.1 tile: each gated
       output's spread
       between its gate's path and its register's path at FF, plus the offset that run 019 measured between that
       spread and the view-to-flat gap. A second synchronizer for the gates alone was built first (run 029) and
       withdrawn: its own bypass mux kept the delay (``bin_ready``'s gate path 50.9 ps after its register path at
       FF, against 15.4 ps in run 028), and its flops were logic that no port and no scan chain observes, which left
       two survivors in the top's mutant draw. No RTL changes for this finding.
       Fixing the top's core synchronizer beside ``in_ready``, alone (run 032) or with its bypass mux (run 034),
       mended ``in_ready`` at placement but drew the status collection's reset copy west, and the status paths lost
       40 to 85 ps, so the synchronizer was left to the placer and ``in_ready`` stayed open until the status
       collection's first stage lost its reset (C11).
     - the next build of both levels: sign-off timing, flat timing at SS and FF, and the view-to-flat gap
       (``make measure``); ``scripts/tile_paths.tcl`` reports the gated outputs' spreads. In run 047, release 1.1,
       sign-off reads +9.1 ps of setup at SS from ``u_lane_11/bin_ready`` into the dispatch and flat timing +5.9 ps
       on the same path, and the largest gap at FF is 53.2 ps on ``bin_ready`` and 71.4 ps on the SRAM requests
       (``runs/047_view_flat_gap.txt``)
   * - C10
     - Mutant survivor of the release 1.1 top's draw: ``u_lane_11.u_stage_1.tail_next`` stuck at 1 in the condition of
       the tail event run (``rtl/mti_row_stage.sv``, ``tail_cycle``), so the run's events fire in cycles 8 to 15 of
       every frame, also where no bin's tail is pending. It passes every top bench run.
     - low
     - No change, because no port can observe it. The tail events select unit A's parts as scaler operands in cycles
       8 to 13 and load the results back into unit A two cycles later. Where a tail is pending they fire anyway.
       Where none is, the scaler decodes its default operation, and unit A's parts are dead: the last tail handed
       them on at its factor edge, and unit A is next loaded from unit B at the turn in cycle 16, before any read. No
       other operand select or unit A load falls in cycles 8 to 15, so nothing else changes.
     - proved by ``formal/c10_tail_cycle.sby`` (``formal/run_formal.sh``): stage 1 and its mutated copy, on the same
       free start, rows, rescale controls and data, give equal outputs in every cycle (induction in 3 steps, with
       unit A's parts allowed to differ only outside a tail and before the turn load). The scaler is cut in both
       copies, and its results are equal wherever its inputs two cycles before were. The self-test, the same
       stuck-at-1 with the run moved to cycles 0 to 7, makes unit B differ in step 5.
   * - C11
     - Placement timing of run 037, the top of commit c2bb4b4 on run 033's tile: setup -37.0 ps at SS into
       ``u_status.deliver_seen`` (-274.3 ps before the placement's repair), from the status collection's registered
       reset copy. Synthesis merged that copy's synchronous reset into the deliver event's last gate, an ``AND3``
       with the output queue's two sampled flags. In run 035, which had the same path at -14.4 ps, the placer put
       that gate beside ``out_ready`` at the east edge, so the reset ran 540 um from the status collection in the
       south band to the gate and the event ran as far back; ``in_ready`` had -6.3 ps there, from the core
       synchronizer, which the placer left in the SRAM column. Fixing the synchronizer beside ``in_ready`` (runs 032
       and 034) drew the status collection's reset copy west and made the status paths worse (design review C9).
     - medium
     - The status collection's first stage (``accept_seen``, ``deliver_seen``, ``order_seen``, ``range_seen``,
       ``sat_row``) has no reset. Each takes an event that a register or gate of another band holds at 0 from the
       cycle before the status collection's reset copy lets go, since that band's reset clears it: the dispatch's
       ``input_valid`` and its order and range events, the output queue's sampled ``out_valid``, which the merge's
       gate holds low, and the tiles' gated ``sts_sat``. The counters, their carries and the sticky errors keep their
       reset, so every count starts from 0 as before. With the status collection's resets local, the core
       synchronizer and its bypass mux stand fixed beside ``in_ready`` again.
     - the top bench's counter checks after every core reset, in mid-traffic and at the minimum length, on RTL and
       netlists; the top's mutant draw; the four-state reset simulation; runs 038 and 039, placement trials on run
       033's tile (setup at SS: the status change alone +9.3 ps with ``in_ready`` at +10.1 ps; with the synchronizer
       and mux fixed +28.3 ps, ``in_ready`` +126.4 ps, ``deliver_seen`` +592.7 ps); then the release run's sign-off
       timing
   * - C12
     - Sign-off of run 040, the release run of commit aaaf16a: hold -15.3 ps at FF and -4.0 ps at SS, in both modes,
       on one scan path, ``u_merge.row_result[132]`` into the scan input of ``u_merge.half_result[37]``. The routed
       top had +1.4 ps of hold at FF before the ECO stage. The stage looked for hold misses on that extraction, then
       put a slew buffer on ``row_result[132]``'s output net, which also carries the scan path, and the buffer
       shortened the path by about 17 ps.
     - medium
     - A second pass of the ECO script, the hold ECO, extracts the ECO's route, pads the hold misses that remain
       there (10 ps margin at FF, as in the ECO), and routes again. A first attempt, the ECO stage's hold search moved
       after its slew buffers (run 042), did not see the miss, and the path still read -15.07 ps at FF after the
       route, so that change was withdrawn. The likely cause, not checked, is that the driver's net keeps its
       extracted wire in the session after the buffer goes in.
     - run 042 (``runs/042_top_hold_ir.rst``); run 044, the hold ECO on run 040's ECO database: 1 pin padded with 2
       delay cells, and hold +11.7 ps at FF and +18.6 ps at SS with the boundary margins after its route (its
       database was lost, so no sign-off ran on it); run 045, the top of commit 8d274bd from an empty build: the ECO
       stage padded 39 endpoints and the hold ECO then read -7.4 ps at the same scan input, with the boundary
       margins, and put one delay cell in front of it; sign-off reads +11.7 ps of hold at FF in both modes, the
       worst inside the top (``u_dispatch.order_lane[1]`` to ``u_merge.entry_lane[1]``), and the
       slack check passes in runs 045 and 046 (``runs/045_release_candidate.rst``) and in run 047, release 1.1,
       with the same cell (``runs/047_release.rst``)
   * - C13
     - Sign-off of run 040: static drop 3.04% of VDD (21.3 mV) against the top's share of 2.5%, at
       ``wire4441`` (143.1, 728.73), in the strip of rows between the north SRAMs and the die's north edge. Release
       1.0 read 1.80% at the same place, on the same grid and floorplan. The tap cells elsewhere read within 1.4 mV of
       release 1.0, although each tile draws 13.76 mW against 11.82 mW, so the rise is local to the strip: its cells
       draw 0.128 mW against 0.058 mW, most of it the buffers of strip 5's middle clock branch (its root and six of
       its eight third-level buffers), which the tree now places in the strip.
     - high
     - The first rail above the north SRAMs, at y = 728.73 um, ran across the SRAMs with vias only beside them,
       because the core's M5 straps over the SRAMs stop at the halo, at the rail's edge, so its cells were fed along
       the rail from the column's sides. Each row whose edge lies within 0.2 um of an SRAM's halo (8 rows) is now cut
       back to the halo's sides before the taps go in, so that no cell sits on a rail that the straps do not reach.
     - run 043, a top through the tree with the change: no cell on that row (run 040: 40), setup +7.8 ps at SS and
       hold +19.1 ps at FF after the tree; run 045, the top of commit 8d274bd from an empty build: sign-off reads
       1.59% of VDD (11.1 mV, at a tile's pin in the south row) and 1.39% of VSS, and the ir check passes in runs 045
       and 046 (``runs/045_release_candidate.rst``) and in run 047, release 1.1, with the same figures
       (``runs/047_release.rst``)
