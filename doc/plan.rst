Uberaba-MTI design plan
=======================

Uberaba-MTI is the adaptive MTI clutter canceller of one antenna panel. It takes the range-beam bins of each sensing
symbol from the range FFT, whitens every bin in slow time with its own order-3 QR-RLS filter, and hands the a posteriori
residual and the residual power to the Doppler FFT. The block is built from identical lane tiles (``mti_lane``), hardened
once and placed ``LANES`` = 12 times, and a top level (``mti_top``) that dispatches bins, owns one factor and one
history SRAM per lane pair (12 SRAMs) and merges the results.
It is implemented in ASAP7 at 1.0 GHz.

This plan is the specification. The ports, protocols and registers that you see from outside are specified in
``interface.rst``. The review of the plan is kept in ``design_review.rst``.

Main figures
------------

================================  ===================================  ==========================================
Quantity                          Value                                Derivation
================================  ===================================  ==========================================
Core clock                        1.0 GHz (``core_clk``)               specification
Register clock                    200 MHz (``cfg_clk``), asynchronous  specification
Lanes                             ``LANES`` = 12 (12 to 16 accepted)   see Size
Bins per lane                     128                                  SRAM words per lane
Bins per symbol                   128 x ``LANES`` = 1,536
Input rate                        one bin every 5.33 cycles            1,536 bins in 8.19 us against 8.92 us
Lane cadence                      one bin every 64 cycles, exactly     specification
Throughput                        187.5 M bin updates/s                1.0 GHz x 12 / 64
Symbol time                       8,192 cycles (limit 8,200)           1,536 x 64 / 12
Lane latency                      246 to 309 cycles                    see Lane schedule
Symbol drain                      about 8,500 cycles (limit 8,920)     8,192 + lane latency + top pipeline
Bins in flight per lane           at most 4 between the reads and      see Address interlock
                                  both writes
Result queue per lane             5 entries                            bins in flight + 1
Order queue                       128 entries                          up to 72 outstanding at the full rate
================================  ===================================  ==========================================

Algorithm
---------

Each bin ``b`` keeps the upper triangular factor ``R`` (3 x 3, real non-negative diagonal), its right-hand column ``z``
(3 complex values) and the residual energy ``E``. For the sample ``x[n]`` of the bin, the snapshot is
``u = [x[n-1], x[n-2], x[n-3]]`` and the desired value is ``d = x[n]``. The update forgets with
``lambda = 1 - 2^-k`` (k = 4 to 7 from ``FORGET``) and rotates the row ``[u d]`` into ``[sqrt(lambda) R, sqrt(lambda) z]``
by three complex Givens rotations, one per row. After the third rotation the row holds the angle-normalized residual
``eps`` in its last column. The cosines of the three rotations multiply to ``gamma``. The outputs are

* the a posteriori residual ``e = eps * gamma``,
* the residual power ``E' = lambda E + |eps|^2``, which is also written back.

The residual is the prediction error of ``x[n]`` from its three predecessors, so clutter that is stationary over a few
hundred symbols is removed and moving targets pass.

Number formats
--------------

===========================================  ==========================================================
Quantity                                     Format
===========================================  ==========================================================
Input sample and residual (I, Q)             16-bit signed Q1.15
Snapshot ``u`` and ``d`` in the array        ``x_int * 2^(s_1 - 5)`` in the CORDIC format, rounded
Stored ``R`` and ``z``                       16-bit signed Q4.12, each row at its own exponent
Row exponent ``e_k``                         5 bits a row, stored as ``31 - e_k`` in the history word
CORDIC datapath                              20-bit signed Q6.14, 18 iterations, arithmetic shifts
``E`` and ``out_power``                      16-bit floating point, 5-bit exponent, 11-bit mantissa
Scaler constants                             19-bit unsigned with 18 fraction bits
===========================================  ==========================================================

Rounding
   Every rounding in the array is to nearest with ties away from zero. For an integer ``p`` and a shift ``s``,
   ``round(p, s) = (p + 2^(s-1) - (p < 0 ? 1 : 0)) >>> s``. A rounded value that does not fit its format saturates to
   the largest or smallest code.

Row exponents and scales
   Each row ``k`` of ``[R z]`` is stored with its own exponent ``e_k`` from 0 to 31. A row at exponent ``e`` holds its
   values times ``2^(e - 2)`` in Q4.12, so ``e = 2`` is the array scale ``x/4``. The history word keeps ``31 - e_k``,
   so that a cleared word reads as the finest scale and a cleared bin takes its first scale from its samples. Stage
   ``k`` works at one scale ``s_k <= e_k`` for its stored row and its incoming row. Let ``n(v...)`` be the bit length
   of the OR of the one's complement magnitudes of the parts ``v`` (``v`` for ``v >= 0``, ``-v - 1`` below).

   * Stage 1 takes ``s_1 = min(e_1, 20 - n(x))`` over the eight parts of ``x[n-1]``, ``x[n-2]``, ``x[n-3]`` and
     ``x[n]``, and each part enters as ``round(x_int, 5 - s_1)``, a left shift for ``s_1`` above 5.
   * Stage ``k + 1`` takes ``s_(k+1) = max(0, min(e_(k+1), s_k + 15 - n(x_k')))`` over stage ``k``'s outgoing row,
     which enters as ``round(v, s_k - s_(k+1))``. ``gamma`` has no scale. The outgoing row of a zero vector, which is
     its incoming row, is rescaled in the same way.
   * A stored part ``r`` enters stage ``k`` as ``round(r << 2, e_k - s_k)``.
   * At write-back the row's new parts ``v`` (``2m + 1`` datapath values at ``s_k``) give the new exponent
     ``e_k' = max(0, min(31, s_k + 16 - n(v)))``, and each part is written as ``sat16(round(v, s_k + 2 - e_k'))``. The
     row's largest part is then at 2 to 4 in Q4.12. Every row is renormalized, a zero vector's too, so that a quiet
     bin's row keeps forgetting until its exponent reaches 31.

   ``round(p, s)`` with a negative ``s`` is the exact left shift ``p << -s``, so every right shift rounds once.

Range
   At a stage's scale every incoming part is at most 2.0 in magnitude (2^15 datapath LSBs) and every stored part at
   most 4.0 (2^16), because the bit lengths above stop there. A complex Givens rotation keeps
   ``|r_kj'|^2 + |x_j'|^2 = lambda |r_kj|^2 + |x_j|^2``, so every new element and outgoing part is at most
   ``sqrt(32 + 8) = 6.3`` and the new diagonal at most 4.9, inside Q4.12, and no row saturates at write-back. With the
   CORDIC gains the largest datapath value, in the back turn, is below 6.3 x K^3 = 28.3, inside the 32.0 of Q6.14. The
   stored octave is 2 to 4 rather than 1 to 2 because the extra bit of every stored part halves the rounding that a
   long memory (k = 7) accumulates, which put the filter 1.5 dB behind double precision after a scene 40 dB stronger
   (Numerical accuracy). The clamps of an exponent or a scale at 0 would let larger parts in, but they do not bind in
   operation: ``R^H R`` and ``z^H z`` are forgetting sums of ``|u|^2`` and ``|d|^2``, so every stored magnitude is at
   most ``max|x/4| / sqrt(1 - lambda)``, 4.0 for a full-scale complex input at k = 7, which is 2.0 at exponent 1. The
   model's tests run 7,680 updates from cleared bins through scenes from silence to clipping with no CORDIC sum
   leaving 20 bits. The CORDIC adders wrap and do not saturate, because a saturating adder would lengthen the
   micro-rotation loop. Write-back, the residual and ``E`` saturate.

Diagonal bias
   The vectoring unit's arithmetic shifts leave ``K^2 r_kk'`` about 5 LSBs high in every update (design review, M1),
   and the elements carry no such bias. Kept, it makes the diagonal forget about 1e-4 a symbol more slowly than its
   row, and after a scene 40 dB stronger the filter stayed up to 3.6 dB behind double precision at k = 5 to 7. The new
   diagonal of a non-zero vector is therefore ``max(0, scale(K^2 r_kk', 1/K^2) - 2)``.

Residual power format
   A code has exponent ``ex`` (bits 15 to 11) and mantissa ``m`` (bits 10 to 0). Its value in squared input full-scale
   units is ``(1 + m/2048) * 2^(ex - 19)`` for ``ex`` from 1 to 31 and ``m/2048 * 2^-18`` for ``ex = 0``. In the array
   scale (``x/4``) the value is one sixteenth of that. The largest code (0xFFFF) is about 8,190 and the smallest step
   is 2^-29.

CORDIC
------

A CORDIC unit holds ``(x, y)`` in two 20-bit registers and runs 18 iterations ``i = 0 ... 17``, one per cycle. Each
iteration uses the old ``x`` and ``y``::

   if direction = 0:   x <= x + (y >>> i)    y <= y - (x >>> i)
   if direction = 1:   x <= x - (y >>> i)    y <= y + (x >>> i)

Direction 0 turns the vector clockwise by ``atan(2^-i)``. The gain of 18 iterations is
``K = 1.646760258``. All sums wrap to 20 bits.

Vectoring
   The direction of iteration ``i`` is the sign of ``y`` before it, with ``y = 0`` taken as positive (direction 0).
   The unit records the 18 directions as the sign word ``sigma``. The vector ends on the positive real axis with
   ``x = K * |v|``. The 18 iterations cover 99.9 degrees.

Half-plane fold
   Before the first vectoring pass of a stage, a sample with a negative real part is negated, and the fold bit ``f`` is
   stored with the sign word. This brings every sample within 90 degrees of the real axis, inside the range of the
   vectoring unit. Without it a sample such as ``-0.25 + 0j`` would stop at 80.1 degrees.

Rotation
   A rotation unit replays a sign word. It turns the same way as the vectoring unit that filled the word (follow), or
   the opposite way (each direction bit inverted). Rotation units read the sign word from a copy that the vectoring
   unit filled in its previous pass, so the vectoring unit's sign bit drives only its own datapath. Because the filling
   pass ends in the same edge in which the rotation pass begins, a rotation unit copies bits 0 to 16 when its pass
   begins and bit 17 in its first iteration.

Constant scaler
   ``scale(v, C) = sat20(round(v * C, 18))`` with the constants below, where ``C = round(c * 2^18)``. One scaler per
   stage applies one constant per cycle.

   ===================  ========================  =========
   Constant             Value of ``c``            ``C``
   ===================  ========================  =========
   ``sqrt(lambda)``     k = 4, 5, 6, 7            253820, 258015, 260088, 261118
   ``sqrt(lambda) K``   k = 4, 5, 6, 7            417980, 424890, 428302, 429999
   ``K``                1.646760                  431688
   ``1/K``              0.607253                  159188
   ``1/K^2``            0.368756                  96667
   ``1/K^3``            0.223929                  58701
   ===================  ========================  =========

Row stage
---------

Stage ``k`` (k = 1, 2, 3) takes the incoming row ``x_k ... x_4`` (complex, Q6.14, gain 1) and ``gamma`` (real, Q6.14,
1.0 at stage 1) and row ``k`` of the factor: ``r_kk`` and ``r_kj`` for the columns ``j = k+1 ... 4`` (column 4 is
``z_k``). All values are in the datapath format. For a column pair the real parts go to unit A and the imaginary
parts to unit B. The steps are:

1. Vector ``x_k`` (fold first). The unit gives ``mag = K |x_k|``, the sign word ``phi`` and the fold bit ``f``.
2. Vector ``(scale(r_kk, sqrt(lambda) K), mag)``. The unit gives ``K^2 r_kk'`` and the sign word ``theta``.
   The new diagonal is ``r_kk' = scale(K^2 r_kk', 1/K^2)``.
3. For every column, unit A loads ``(scale(Re r_kj, sqrt(lambda)), scale(Im r_kj, sqrt(lambda)))``, negated if ``f``,
   and rotates opposite to ``phi``. This turns the factor element by ``+phi``.
4. Unit A rotates ``(A.x, scale(Re x_j, K))`` and unit B rotates ``(A.y, scale(Im x_j, K))``, both following
   ``theta``. The gamma unit rotates ``(0, gamma)`` following ``theta``.
5. The outgoing row is ``x_j' = (scale(A.y, 1/K^2), scale(B.y, 1/K^2))`` and
   ``gamma' = scale(G.y, 1/K)``.
6. Unit A loads ``(A.x, B.x)`` from step 4, negated if ``f``, and rotates following ``phi``. This turns the element back
   by ``-phi``. The new element is ``r_kj' = (scale(A.x, 1/K^3), scale(A.y, 1/K^3))``.

Every rotated pair has the same gain, ``K`` before step 4 and ``K^2`` after it, so the outgoing row equals that of a
complex Givens rotation with no phase left on it.

In the RTL the vectoring unit folds ``x_k`` and makes iteration 0 in the load at the end of cycle 0, so 18 iterations
end with cycle 17. The operands of the back turn in step 6 are formed from the registers before the theta pass's last
iteration, so that they load, negated if ``f``, in the edge of that iteration. Both forms give the values above bit for
bit.

Zero-vector rule
   When ``x_k`` is exactly zero (I and Q both 0 at the stage input), the stage is the identity rotation:
   ``r_kk' = scale(r_kk, sqrt(lambda))``, ``r_kj' = scale(r_kj, sqrt(lambda))`` for each part, ``x_j' = x_j`` and
   ``gamma' = gamma``. Without this rule a zero vector would turn by 99.9 degrees and suppress the first echo of a quiet
   bin.

Lane datapath
-------------

For each bin the lane reads the history word and the factor word, forms the row and runs the three stages.

1. ``s_1`` is found from ``e_1`` and the samples, and ``u_j = round(x[n-j]_int, 5 - s_1)`` for j = 1, 2, 3 and
   ``d = round(x[n]_int, 5 - s_1)``, each part separately.
2. The row ``[u_1, u_2, u_3, d]`` passes stages 1, 2 and 3, each at its own scale, and is rescaled between them. The
   last column after stage 3 is ``eps``, at ``s_3``, and ``gamma`` after stage 3 is ``gamma``.
3. The residual is ``out = sat16(round(eps * gamma, 9 + s_3))`` for each part, which takes ``s_3`` out.
4. ``E' = lambda E + |eps|^2``, with ``eps`` taken back to the array scale, formed at full width and rounded once
   (see below).
5. The factor word is written back with every ``r'`` and ``z'`` in Q4.12 at its row's new exponent, and ``E'``. The
   history word is written at the same time with ``[x[n], x[n-1], x[n-2]]``, the count ``min(count + 1, 3)`` and the
   new exponents, because the exponents are known only at write-back. The address interlock holds both words from
   their read to their write.

Warm-up
   While the count read for a bin is below 3, the update runs on the history word as read, whose slots not yet filled
   since the clear are zero, and the residual and power outputs are zero. The fourth sample of a bin after a clear is
   the first with a residual.

Enable
   A bin that the lane accepts while ``ctl_enable`` is low passes through: the residual is ``x[n]``, also during
   warm-up, the power is 0, and the factor word is not written. Its history word is written as soon as it has been
   read, with the shifted samples, the incremented count and the exponents that it read, so the bin holds no word. It
   still waits, like any other bin, while an earlier bin holds its word.

Power update
   Let ``E = M * 2^(e - 34)`` in the array scale, with ``M = 2048 + m`` and ``e = ex`` for ``ex`` of 1 or more, and
   ``M = m``, ``e = 1`` for ``ex = 0``. The sum ``S = M (2^k - 1) 2^(e + 6 - k) + (eps_I^2 + eps_Q^2) 2^(16 - 2 s_3)``
   is an integer with 40 fraction bits. When ``2 s_3`` exceeds 16 the square term is shifted right and cut below bit
   0, which is 2^-40 of the array scale and below the smallest step of the code. If ``S = 0`` the code is 0. Otherwise let ``p`` be the position of its leading
   one. For ``p >= 18`` the exponent is ``p - 17`` and the mantissa with its hidden bit is
   ``round(S, p - 11)``. A carry out of the mantissa raises the exponent by one. An exponent above 31 saturates to
   0xFFFF. For ``p < 18`` the code is ``round(S, 7)`` (a subnormal, which becomes the smallest normal code if it rounds
   up to 2048).

Saturation
   A bin counts one saturation (``sts_sat``) when its written-back factor, its ``E'`` or its residual saturated. For a
   warm-up bin only the saturation of its written-back ``R`` and ``z`` counts, and a pass-through bin never counts.
   A full-scale echo in a quiet bin passes exactly, since stage 1 then takes the samples at a scale that rounds no
   bit away. A residual saturates when the prediction error exceeds full scale, as for a full-scale step against a
   learned bin.

Word layout
   ==============================  ======================================================================
   Word                            Fields, from bit 0 upward, 16 bits each
   ==============================  ======================================================================
   Factor word (256 bits)          r11, r12 re, r12 im, r13 re, r13 im, z1 re, z1 im, r22, r23 re,
                                   r23 im, z2 re, z2 im, r33, z3 re, z3 im, E
   History word (113 of 128 bits)  x[n-1] I, x[n-1] Q, x[n-2] I, x[n-2] Q, x[n-3] I, x[n-3] Q, then the
                                   2-bit count in bits 97 and 96, and ``31 - e_1``, ``31 - e_2``,
                                   ``31 - e_3`` in bits 102 to 98, 107 to 103 and 112 to 108. Bits 127 to
                                   113 are written 0.
   ==============================  ======================================================================

   The history word carries more than the three samples and the warm-up count that the specification's SRAM list
   names. The row exponents belong to the bin and change with every update, the factor word has no spare bit, and the
   history SRAM has 30, so they are kept there.

Numerical accuracy
------------------

The model is compared with a double-precision QR-RLS that has the same ``lambda`` and is fed the same integer
samples. The clutter is zero-mean complex Gaussian with a Gaussian Doppler spectrum (centre 0.03, standard deviation
0.01 cycles a symbol), and white noise is added 30 dB below it. Levels are RMS magnitudes of the complex clutter
against 32,768 LSB. Each case runs one bin from a cleared word, or from the state that 8 x 2^k symbols of a scene 40
dB stronger (at most 0 dBFS) left behind, at levels of 128 LSB, -40, -30, -20, -12 and -6 dBFS and at k = 4 to 7.
The second review's case (``R = diag(100 LSB)`` at exponent 2, ``z = 0``, then clutter of 128 LSB) is run at every
k. The target is that from symbol 8 x 2^k on the residual power averaged over 2^k symbols lies within 1 dB of double
precision's. Four such windows are compared.

The table below is from ``model/numerics.py``, which writes the full table to ``runs/numerics.rst``. Worst is the
largest difference of any window in dB, and cancellation is the input power over the residual power.

=====================  =====  ================  =====================================================
Noise below clutter    Cases  Within 1 dB       Worst, and where
=====================  =====  ================  =====================================================
30 dB (the target)     52     52                0.62 dB, 128 LSB, k = 7, from the stronger scene
40 dB                  52     51                3.46 dB, 128 LSB, k = 7, from the stronger scene
60 dB                  52     33                7.48 dB, 128 LSB, k = 7, from the stronger scene
=====================  =====  ================  =====================================================

Every case of the target lies within 0.62 dB, and the same hardest cases run with ten seeds (128 LSB, -40 and -30
dBFS, k = 6 and 7, from the stronger scene) stay within 0.72 dB. With noise 40 or 60 dB below the clutter the
model's residual floor shows, first after the stronger scene, where the stored rows still carry a scene far above
the noise. From a cleared word with noise 60 dB below, the model cancels 40 to 46 dB at k = 7 where double precision
cancels 42 to 48 dB, and comes within 1.1 dB of double precision at k = 4 to 6. The floor now follows the clutter
level instead of lying at a fixed level below full scale (design review, M1).

Lane schedule
-------------

A lane runs on a free-running 64-cycle frame that starts when its reset ends. A bin starts at a frame boundary when it is
at the head of the input buffer and its word is not held by the interlock. The lane then requests both SRAM words in
cycle 0, and stage 1 starts in cycle 16 of the bin's first frame, stage 2 in cycle 24 of its second and stage 3 in
cycle 28 of its third, counted from the frame's start. Within a stage, counted from its start:

==========  ==========================  ==========================  ===================  ============
Cycles      Vectoring unit              Column unit A               Column unit B        Gamma unit
==========  ==========================  ==========================  ===================  ============
0 to 17     ``x_k`` gives ``mag``,
            ``phi``, ``f``
18 to 35    ``(sqrt(lambda) K r_kk,     turns ``sqrt(lambda)
            mag)`` gives ``theta``      r_kj`` by ``+phi``
36 to 53                                rotates the real pair       rotates the          rotates
                                        by ``theta``                imaginary pair       ``gamma``
54 to 71    next bin from cycle 64      turns ``r_kj''`` back by
                                        ``-phi``
==========  ==========================  ==========================  ===================  ============

The stage's scaler works on a fixed slot table, so that two bins in one stage never meet in it:

============  ==============================================  ==============================================
Slot          Operation                                       Constant
============  ==============================================  ==============================================
0             ``r_kk``                                        sqrt(lambda) K
1 to 2m       ``r_kj`` (re, im per column)                    sqrt(lambda)
8 to 7+2m     previous bin's ``r_kj'`` (re, im per column)    1/K^3, or for a zero vector the previous bin's
                                                              ``r_kj`` with its sqrt(lambda)
14 to 13+2m   ``x_j`` (re, im per column)                     K
36            ``r_kk'``                                       1/K^2 less 2 LSBs, or sqrt(lambda) of ``r_kk`` for a zero
                                                              vector
54 to 53+2m   ``x_j'`` (re, im per column)                    1/K^2
54+2m         ``gamma'``                                      1/K
============  ==============================================  ==============================================

Here ``m`` is the number of columns to the right of the diagonal (3, 2 and 1). The outgoing row reaches the next stage
before its cycle 0. Each CORDIC unit has its own clock gate, enabled only in the cycles in which it loads or iterates.

The residual-power unit starts when stage 3 has delivered ``eps`` and ``gamma``, in cycle 23 of the bin's fourth
frame, and forms the residual and ``E'`` in pipelined multipliers within 17 cycles. The factor and history words are
requested together 242 cycles after the bin started, and the result enters the result queue in the cycle before.
With the input buffer wait, a lane's latency from ``bin_valid`` to ``res_valid`` is 246 to 309 cycles.

Scales and row loads
   The shifts of the row exponents run in the lane controller, between registers, so that no shift enters the
   micro-rotation loop or the scaler's path into the CORDIC registers, and the slot table above keeps its cycles.
   Each stage's scale is found from a bit length that is registered a cycle before the scale and the shift amounts,
   which are registered in turn. One rescaler takes the parts of a row through a rounding shifter, one a cycle, back
   into the register that the stage latches at its start, and one loader does the same for the stored row.

   ======================================  ==========================  ==========================================
   Step                                    Frame and cycles            Registers
   ======================================  ==========================  ==========================================
   read both words                         first, 0, data by 6         SRAM port registers
   stage 1 scale, sample and load shifts   first, 6 to 8               bit length, then ``s_1`` and shifts
   snapshot rescale, stored row 1 load     first, 8 to 15              stage 1's row and stored row registers
   stage 1                                 first, 16
   stage 2 scale, rescale, row 2 load      second, 15 to 23            stage 1's outgoing row, stored row 2
   stage 2                                 second, 24
   stage 3 scale, rescale, row 3 load      third, 21 to 27             stage 2's outgoing row, stored row 3
   stage 3                                 third, 28
   row 1 renormalized                      third, 1 to 16              one shifter for every row, part by part
   power unit                              fourth, 23 to 40            residual at 31 and 32, ``E'`` at 40
   rows 2 and 3 renormalized               fourth, 16 to 27, 41 to 48  written into the factor write data
   write-back                              fourth, 49, requests at 50  factor and history words together
   ======================================  ==========================  ==========================================

   Every stage still takes a bin every 64 cycles, so the lane's cadence is unchanged. The write-back stays inside
   the bin's fourth frame, and the interlock's four slots cover a bin from its read to both writes.

Address interlock
   A lane holds at most four bins between their reads and their writes. An enabled bin holds its word from the read
   until both its factor and its history write have been granted, because both are written at write-back. A new bin
   whose word matches one of them waits at the head of the input buffer, with ``bin_ready`` low once the buffer is
   full, until those writes have been granted. This happens only in symbols of fewer than 4 x ``LANES`` bins, but it
   is then needed for correct results. A pass-through bin holds no word, since its history write follows its read,
   but it waits like any other.

Parameter ``k`` and enable
   The lane samples ``ctl_k`` and ``ctl_enable`` when it accepts a bin into its input buffer and carries them with the
   bin, so a change of ``FORGET`` or ``CTRL`` never splits one update.

Top
---

``mti_dispatch``
   An input register at the west edge takes the input into a 4-sample queue behind a credit count. The lane is
   ``b mod LANES`` and the word ``b div LANES``, from a constant divider (a multiply by ``ceil(2^15 / LANES)`` and a
   shift, over three register stages, exact for every 11-bit index). A sample is sent on a pipelined broadcast along the west band and the row channels to the
   lane's ``bin_*`` pins. The dispatch sends to a lane only when the latest ``bin_ready`` that it sees from that lane is
   high and at least 8 cycles have passed since its previous send to that lane. That view is then newer than the
   lane's answer to the previous sample, so a lane never receives a sample for which it has no room. The dispatch also
   checks the order and the range (see ``interface.rst``) and writes one order-queue entry per accepted sample.

``mti_merge``
   The order queue holds 128 entries of a lane number and a null flag. The merge takes the head entry's result from
   its lane, or a zero result for a null entry, and passes it through a 4-entry output queue at the east edge. The
   queue is deeper than the 50 entries first estimated because every lane waits up to 64 cycles for its frame and the
   frames of all lanes are aligned by the shared reset, so up to 72 samples (96 with 16 lanes) are outstanding at the
   full rate. Out-of-range samples go to no lane and are sent without waiting, so a long burst of them fills all 128
   entries and then holds ``in_ready`` low until results leave. After it
   pops a lane it waits 8 cycles before it pops that lane again, so that it reads the lane's new head. Consecutive bins
   come from consecutive lanes, so this wait never limits the full rate.

   ``out_ready`` arrives 450 ps into the cycle, so it loads one flop at the east edge and nothing else. The output
   queue learns of a transfer one cycle late, from that flop and a registered copy of ``out_valid``, and pops the word
   then. In that cycle the word is still in slot 0, so the port shows slot 1, the skid entry, and ``out_valid`` is high
   only if the queue holds a second word. ``out_valid`` and ``out_*`` come from the queue's flops through this select
   and never from ``out_ready``. A word still transfers exactly in a cycle in which ``out_valid`` and ``out_ready`` are
   both high, and the queue delivers one word a cycle while ``out_ready`` stays high. The registered transfer also
   returns the word's slot to the issue logic, which counted it one cycle late already, so the skid entry fits in the
   four entries. The port shows in every cycle what a queue that pops on ``out_ready`` directly would show, and the
   unit testbench ``tb/unit/mti_output_queue_tb.sv`` compares the two.

``mti_pair_access``
   One per lane pair. It puts the requests of lanes ``2p`` and ``2p+1`` on the pair's single-port factor and history
   SRAMs, with the SRAM address ``{lane parity, word}``. Each lane makes one read and one write to each SRAM per bin,
   so an SRAM serves four accesses in 64 cycles. A request is granted within 4 cycles. It also runs the clear sweep,
   which writes 0 to all 256 words of both SRAMs in 256 cycles.

``mti_regs`` and ``mti_cfg_cdc``
   All registers live in the ``cfg_clk`` domain, so the register port never waits for the core. ``CTRL`` and
   ``FORGET`` cross to ``core_clk`` as held data under a four-phase handshake and are resent continuously. Status and
   counters cross back in the same way into cfg-domain mirrors. The clear request and its done level form a four-phase
   handshake of their own.

Clear
   A clear stops input, lets the bins in flight finish and leave, sweeps both SRAMs of every pair to zero in 256 cycles,
   clears the sticky errors, and then resumes. A core reset is followed by the same sweep before ``in_ready`` rises.

SRAMs
   Per lane pair one ``fakeram7_256x256`` holds the factor words and one ``fakeram_256x128`` holds the history words,
   behind ``mti_factor_ram`` and ``mti_history_ram``. The platform's models of both macros OR each write into the stored
   word, so the project simulates them with its own models (``tb/fakeram7_256x256.sv`` and ``tb/fakeram_256x128.sv``),
   which overwrite the word and give X on the read data in a cycle in which the SRAM was not enabled.

Clocks, resets and modes
------------------------

============  ============  ==============================  =================================
Clock         Period        Source                          Domain
============  ============  ==============================  =================================
core_clk      1.0 ns        west edge of the top            lanes, SRAMs, dispatch, merge
cfg_clk       5.0 ns        south edge of the top           register file
============  ============  ==============================  =================================

``core_rst_n`` and ``cfg_rst_n`` are active low. Each is asserted asynchronously and released through a two-stage reset
synchronizer in its own domain, and each tile has its own synchronizer on ``core_rst_n``. The merge has a second
``core_clk`` synchronizer of its own, fixed beside the ``out_valid`` pin, whose output gates ``out_valid``, so the top
has three. The top's core synchronizer and its test-mode bypass mux stand fixed beside ``in_ready``, which their
output gates. Every other flop has a synchronous reset or none, because no ASAP7 scan flop has an asynchronous reset.
The status collection's first stage, which registers the events of the other bands, has none: each event is held at 0
by its own band's reset from the cycle before the status collection's reset copy lets go (design review C11). The handshake outputs (``in_ready``,
``out_valid``, ``reg_ack``, ``bin_ready``, ``res_valid``) are gated by their domain's synchronizer output, so they fall
in the cycle in which the reset is asserted. The effect of each reset and its minimum length are in ``interface.rst``.

=======  ===================================  ==============================
Mode     Case analysis                        Clocks
=======  ===================================  ==============================
func     ``test_mode`` = 0, ``scan_en`` = 0   core_clk 1.0 ns, cfg_clk 5.0 ns
shift    ``test_mode`` = 1, ``scan_en`` = 1   both at 10 ns (100 MHz)
=======  ===================================  ==============================

Scan is full. Each clock domain has its own chains and no chain is longer than 2,000 flops. The clock gates' test
enable is driven by ``scan_en``. The tile has four chains (``scan_in[3:0]``, ``scan_out[3:0]``). The top brings every
tile chain and its own chains to its ``scan_in`` and ``scan_out`` buses.

In test mode the top bypasses its three reset synchronizers, so a tester drives the reset of the top's own logic
directly.

Each tile bypasses its own synchronizer in test mode in the same way. The top drives every tile's ``test_mode`` pin
from its own ``test_mode``. The synchronizer stays behind its wrapper, and a mux after it selects ``core_rst_n``
itself in test mode. The selected reset resets the tile's logic and gates its five handshake outputs. A tester then
sees every tile leave reset in the cycle in which ``core_rst_n`` rises, and ``bin_ready`` rise at the second
``core_clk`` edge after it. The two flops of each tile's synchronizer are not on the scan chains, because the ASAP7 kit
has no scan flop with an asynchronous reset, but in test mode nothing reads them. For the same reason the removal
check from ``core_rst_n`` into the tiles' synchronizers is dropped in the shift mode's flat timing, as the tile's own
constraints drop it. With ``test_mode`` at 0, ``core_rst_n`` reaches only the reset pins of those two flops, through
an input buffer. With ``test_mode`` at 1 it reaches, through the bypass, exactly the registers and handshake outputs
that the synchronized reset reaches in the functional mode, and the synchronizer's output reaches nothing
(``scripts/tile_reset_fanout.py``).

In functional mode each tile's synchronizer releases at the second ``core_clk`` edge after ``core_rst_n`` rises and
``bin_ready`` rises at the fourth. ``in_ready`` rises at edge 267 in functional mode and 265 in test mode, after the
sweep (the test-mode run of the top's testbench). A functional release inside the first stage's removal window moves
that tile and its frame by one cycle. That changes no result, order or throughput, but a tester that compares the ports
cycle by cycle in functional mode must release ``core_rst_n`` away from the rising edges of ``core_clk``.

Clock trees
-----------

The tile's tree is LVT, from the clock pin in the middle of the east edge. One tree feeds the free registers and one
the 18 CORDIC clock gates, each of which drives its own unit's subtree. Its wires are estimated on M5, whose resistance
is about a third of the kit's default clock wire. Hold is repaired at FF with a 10 ps margin, because flat timing reads
hold inside a tile a few ps worse than the tile alone.

At the top, ``core_clk`` enters in the middle of the west edge. A trunk buffer in the west band drives the spine's centre
in the west gap of the SRAM column, where the clock splits into a tile spine and a register spine. Each spine has one
buffer in the lower and one in the upper half of the die and one buffer a row, all in the west gap. A tile row buffer
drives the clock pins of the row's two tiles, which face the SRAM column, each through a buffer of its own at the pin,
since the far tile's pin, across the SRAM column, had 113 ps of slew at TT without one. The top's registers stand in
three strips a
row, the west band, the SRAM column and the east band, and the register band below the first row is cut into three
more. Each strip has a buffer at the centre of its registers, driven by its row's register buffer, and the tree builder
builds only the trees below the strip buffers, so that the spine stays as drawn and no tree spans a tile. Trees that
spanned a tile put their buffers in the bands on both sides and reached 470 ps of clock slew at SS. The tree builder
runs without its obstruction model: with it, the builder counted 7 blockages for the 24 macros and their channels and
moved the buffers of the SRAM column's trees out to the bands, up to 130 um from their registers, while legalization
finds them places in the gaps.

The branches are then balanced by measurement at SS, with delay buffers (BUFx4) in front of the earlier ones: the tile
rows against the latest row, each strip tree against the latest strip and the tiles, and the tile spine against the
registers. Each step's target is fixed when it starts, and a branch takes a buffer only while it is early by more than
half of what its own last buffer added. Each tile clock pin counts with the tile's insertion delay from its Liberty
view, so the tile's registers, the SRAM clock pins and the top's registers are balanced together. The SRAM clock pins
are taken off the net before the tree is built and then hung on the tap nearby whose arrival is nearest to 100 ps
before the mean arrival at their pair access's registers, with delay buffers added while they are early. The lead saves
delay cells on the SRAM inputs, which need 50 ps of hold. Routed, each SRAM's lead must lie between 0 and 140 ps, which
the flat timing checks at SS: an SRAM is never clocked after its registers, and at 141 ps the worst SRAM paths of run
019 (setup into the SRAMs at SS, hold out of their read data at FF) would keep only 10 ps of slack
(``runs/sram_clock_slack.txt`` as it stood for run 019 up to commit 4aad5b7; it now holds release 1.0's, run 024). Run 019 aimed at 70 ps and routed to 47.7 ps on average, from -11.5 to 74.4 ps, so the
tree now aims 30 ps further ahead; run 023 routed to 93.5 ps on average, from 59.6 to 123.7 ps, release 1.0 (run
024) to 92.5 ps, from 56.9 to 111.4 ps, and release 1.1 (run 047) to 87.8 ps, from 57.1 to 107.1 ps
(``runs/047_sram_clock_slack.txt``).

Placement estimates do not hold for the clock wires once they are routed, so the branches are balanced again on the
global routes, each round of delay buffers routed incrementally before it is timed, and the SRAM clocks are retimed.
Hold is repaired at FF with a margin of 20 ps at the tree, on placement estimates, and again on the global routes,
where delay cells go in front of the endpoints that still miss. The tile's timing view gives each output one
clock-to-output arc, from its latest path, and the five handshake outputs that the tile's synchronized reset gates
(``bin_ready``, ``res_valid``, ``fac_req``, ``his_req``, ``sts_sat``) arrive earlier at FF in flat timing than the view
says, by the spread between the gate's path and the data register's path and 13.1 to 16.8 ps more
(``runs/view_flat_gap.txt``, ``runs/029_lane_gate_reset.rst``). For the repair, the paths from each of them take its
spread in the release 1.1 tile plus 17 ps as a minimum delay on top of the hold check (``boundary_hold_margins``), so
that other paths into the same registers get no delay cells for it; every other tile pin differs by at most 13.3 ps,
inside the 20 ps margin. The port budgets count from the register nearest the
mean arrival, which the SDC picks as it is read, so the flow reads the SDC again whenever the parasitics change their
source. In the shift mode the reset synchronizers' removal checks, which the functional mode drops, get delay cells in
front of their reset and set pins.

The last slew misses are mended by an ECO stage on the routed database (``flow/lib/eco.tcl``). It extracts the routed
top with the kit's rules, and each signal net with a pin over 220 ps at SS (the libraries' limit is 320 ps) gets a
BUFx4f. Where the driver is weak for its load (a tile or SRAM output pin, or a cell whose own output slew is over 60%
of the worst), the buffer takes all the loads beside the driver, just outside the macro's edge for a macro pin. Where
the driver is fast but the wire resistive, a repeater halfway to the farthest load takes the loads beyond it. The
buffers are legalized into free sites with every other cell held, the changed nets are routed again globally in the
incremental mode, and the detailed route is then done again in full from the guides, since the detailed router routes
every net when it starts, whether or not the net has wires. The target lies 100 ps under the limit because routing a
net again moves its slew by up to about 70 ps. The stage extracts the result again and writes the nets still over the
target to its report. The stage also pads the hold misses that it finds on the routed extraction before any change,
in the functional mode only: every endpoint under 10 ps at FF gets HB4xp67 delay cells on the last input pin of its hold
path whose setup slack at SS can take them (80 ps a cell and 20 ps to spare), so that a miss whose last gates also
carry a setup-critical path is padded on its own branch (run 023). A slew buffer can shorten a hold path through its
net that was not a miss before it, as a scan path was in run 040, so a second pass of the same script (the hold ECO,
``5_4_hold.odb``) extracts the ECO's route, pads the hold misses that remain in the same way, and routes again. It
buffers nothing, and passes the database through where nothing misses.

Size
----

The specification estimates 24,000 cells per tile and 12,000 of the top's own. The first synthesis of the full design
gave 46,447 logic cells per tile (5,770 um2, 4,886 flops, buffers and ties aside) and 16,562 of the top's own with 16
lanes.
The row stages are three quarters of the tile: each CORDIC unit is 750 to 1,200 cells, because its barrel shifter and
prefix adder must close the micro-rotation loop at 1.0 GHz. The lane count is chosen within the accepted 12 to 16 so
that the total comes nearest to the specification's 396,000 cells: 12 lanes give 572,579 (12 x 46,447 and 15,215 of
the top's own, with its 128-entry order queue) and 16 lanes about 760,000, so ``LANES`` = 12. With the lane count at its
bound the tile stays off its estimate, and the planned size is corrected to 46,000 cells per tile and 15,000 of the
top's own. The locked limits cap the cell count at twice these planned sizes (92,000 for the tile, 30,000 for the top's
own), since synthesis settings alone move the count by half. Capacity and throughput scale with the lanes, so a
symbol holds 1,536 bins, as the specification accepts. The row exponents of release 1.1 bring the tile to 51,531
logic cells and 5,501 registers (run 028), inside the same ceiling, and leave the lane count where it is.

Floorplan
---------

The top is six rows, one per lane pair ``p``, from south to north::

   west band | tile 2p (R0) | gap | factor SRAM (R0, pins west) | history SRAM (MY, pins east) | gap | tile 2p+1 (MY) | east band

Samples flow west to east: the dispatch takes ``in_*`` in the west band and the merge drives ``out_*`` from the east
band. The register file sits in a band along the south edge with the register port. Tile ``2p+1`` is mirrored, so both tiles face the SRAMs with their
memory buses and the bands with their sample and result pins. The pair access logic sits in the gaps beside the SRAM
pins. The far tile's buses cross the two SRAMs on M6. Rows are separated by plain channels of 9.84 um, which carry
wires only: their rows are cut back to the bands, so that no cell stands between two rows of tiles. The west and east
bands are 20.088 um wide and the register band 19.968 um tall, so that the logic of each band has room beside its
tiles. The die is 293.2 x 751.5 um.

Each module has a region where its data flow puts it, drawn by the floorplan script (``flow/mti_top/floorplan.tcl``)
and held by the project's floorplan check:

=================  ===========================================================  ========================================
Module             Region                                                       Data flow
=================  ===========================================================  ========================================
dispatch           west band, and the column between the tiles of the two       ``in_*`` on the west edge; the order
                   middle rows                                                  goes to the merge's queue in the middle
merge              east band, and the column between the tiles of every row     each row's two results, the halves and
                                                                                the order queue, ``out_*`` on the east
                                                                                edge
pair access ``p``  the column between the tiles of row ``p``                    beside its SRAMs' pins
register side      south band                                                   the register port on the south edge
=================  ===========================================================  ========================================

The register side is every register on ``cfg_clk``: the register file, its reset synchronizer and the register side of
the configuration crossing. The core side of the crossing, the status collection and the clear control talk to every
row and have no region; drawn into the register band, they missed setup by up to 79 ps after the tree, on paths from
the far rows' tiles (run 021).

The column between a row's tiles is its two gaps and the free rows below and above its SRAMs. The merge's first stage
takes a row's two results in that column: in run 019 the west tile's results ran a median 202 um (at most 479 um)
from the tile's pins to their first gate, the east tile's a median 6 um, and the registers that drive ``out_*`` stood
within 20 um of their pins. A merge confined to the east band would add the SRAM column's width to every west tile's
result and take the order queue, 640 flops fed from the west band, out of the middle, where run 019 placed it.

The regions hold each module's registers, which keep their module's name in the flat netlist. The logic between
registers carries no module's name and is placed by wirelength alone. Global placement runs without the regions,
since with them it diverges (GPL-0305, runs 015 and 020), and the fenced legalizer searched for over ten minutes at
the top without ending (run 020). Each register that global placement leaves outside its region is moved to the
region's nearest point, and legalized with the rest, twice.

The nets that cross a row (the east tile's samples from the west band, the west tile's results to the east band, and
the control, status and scan nets) do not fit in a 9.84 um channel, as a trial global route showed. The tile therefore
routes its signals on M2 to M5 only, with its pins on M4, and M6 carries only its supply straps. Its abstract obstructs M6
just under the straps, which leaves about nine in ten M6 tracks over every tile to the top's horizontal wiring, and M7
to its vertical wiring.

The specification's 62% utilization holds die cost, so it is a floor on how full the tile is and a ceiling on its die:
the core may be no larger than the cells over 62% give. Utilization is counted as the area of every standard cell of
the routed tile (logic, scan flops, clock tree, repair, hold and ECO buffers, tie cells, taps and end caps) over the core
area; fill and decap cells, which only fill what is left, do not count. The project's floorplan check holds the routed
tile to at least 62% (run 014: 62.7%), and the die-area goal of the locked limits holds its outline to the one that 62%
gave at the freeze (10,253 um2). A placed tile is only reported, since the tree and repair still add to it. Routing
closes the other side: the tile of run 014 routed with no violation at 62.7%.

The tile is sized so that the final routed cell area, with scan flops, the clock tree and repair buffers, is 62% of
its core. Scan, the tree and repair grew the routed tile of run 010 to 1.10 times its synthesized area, so the core is
sized for 1.08 times the synthesized area over 0.62. With 5,815 um2 synthesized that is 10,129 um2. The tile keeps the
415 rows (112.05 um) of its first outline, around which the top's rows and SRAM offsets are built, so its core is
90.4 um wide, an aspect ratio of 1.24 (1.23 for the die), and the die is 91.5 x 112.1 um. Each SRAM stands centred in its row, 14.016 um
above the tile's lower edge (73 steps of the 0.192 um grid on which the M4 pin tracks lie). Every tile pin is on M4,
the tile's own signal layer. Each factor pin takes the M4 track of its SRAM pin, so the near tile meets its SRAM with
straight wires, and each history pin takes the nearest free M4 track to its SRAM pin. The row pitch of the top is
121.92 um, which leaves channels of 9.84 um. The outlines are fixed at RTL freeze (below).

RTL freeze
----------

The RTL is frozen. A change to it now needs a reason from a report, a review or a failing test, and each one is
listed below or in the design review. The outlines are fixed with it:

==========  ======================================  ======================================  ==========================
Level       Core (w x h)                            Die (w x h)                             Utilization
==========  ======================================  ======================================  ==========================
mti_lane    90.396 x 112.050 um (10,128.9 um2)      91.476 x 112.080 um (10,252.6 um2)      62.7% routed (release
                                                                                            1.0), 69.8% (release 1.1)
mti_top     292.140 x 750.408 um                    293.220 x 751.488 um (220,351 um2)      12 tiles, 12 SRAMs
==========  ======================================  ======================================  ==========================

Release 1.1 opened the RTL for its reviewed change (design review R2, X1 to X6) and the tile's two deferred items,
its outputs' drive and its test-mode reset bypass, and then for a finding of its own runs (C11). Each change
names its finding there. The outlines stayed as they were, and the routed release 1.1 tile fills 69.8% of the same
core (run 047). The RTL of release 1.1 is frozen at its release commit.

The tile's outline was narrowed after the freeze was first declared, because the routed tile of run 010 filled only
50.6% of its core against the specification's 62%. The netlist and the rows stayed as they were, and the top's
outline followed from the tile's width.

=====================================================  ==========================================================
Change after the freeze                                Reason
=====================================================  ==========================================================
The register clock's synchronizer of the core reset    Sign-off of run 017, shift mode: setup -4.4 ns from
samples the core clock's synchronized reset in test    ``core_rst_n`` to ``u_cfg_cdc.u_core_reset_sync.meta``.
mode too (``mti_cfg_cdc``, ``core_reset_state_n``),    Through the test-mode bypass the crossing started at the
not the bypassed pin.                                  pin, so its 1 ns bound counted the pin's 4 ns shift budget.
=====================================================  ==========================================================

The top of run 017 was built before this change, from commit 5fbe35e; run 018 carries it.

Power
-----

=========  ================================================  ======================
Level      Grid                                              Static IR drop share
=========  ================================================  ======================
mti_lane   M1 and M2 rails, M5 and M6 straps, pins on M6     0.5%
mti_top    rails and straps up to M7, M8 and M9 mesh,        2.5%
           SRAM macro grids on M5, reaching M7 through a
           sparse M6
=========  ================================================  ======================

The shares add to the specification's 3% per rail. The top's drop is analysed with source points spread across each
bump pad of a 50 um bump array of each rail on M9. VSS bumps stand at (25 + 50 i, 25 + 50 j) um and VDD bumps at
(50 + 50 i, 50 + 50 j) um, and the M9 straps of each rail run at a 50 um pitch under its bump columns, so that every
bump inside the die lands on a strap of its own rail. M8 runs across them at a 21.6 um pitch. The SRAMs count as 1.5 mW (256x256) and 1.0 mW (256x128), the
specification's estimates.

Budgets
-------

Top port delays are the specification's: 400 ps on the range-FFT input, 450 ps on the Doppler output, 2.25 ns in and
2.5 ns out on the register port, with minimum delays of 0. In shift mode every port gets 4 ns of the 10 ns period. Every
tile port is registered next to its pin, and the tile's port budgets give the outside 0.5 ns of each cycle, counted from
the mean clock arrival at the tile's registers. The five outputs that the tile's reset gates (``bin_ready``,
``res_valid``, ``fac_req``, ``his_req``, ``sts_sat``) give the outside 0.65 ns: the top carries the far tile's
``bin_ready`` and ``sts_sat`` across the die (630 and 626 ps of wire in runs 027 and 032), and the gate's path through
the test-mode bypass must not run much later than the register's, because the timing view keeps only the later arc
and the top's hold margins grow with the difference (design review C9). At placement the tighter budget took the
five outputs' arrival at SS from 363 to 408 ps down to 309 to 330 ps. At most 25% of the cells at each level are SLVT. Flops and the clock
tree use LVT. The SRAMs' delays are derated by 10% in every mode and corner, since their Liberty is a typical view.

At the top the far tile's memory buses cross the SRAM column, and the near tile's history buses cross the factor
SRAM. With release 1.0's budget of 10 fF on every tile output, 2,095 of the 5,124 tile output pins drove more than
that before the top's ECO stage (run 018): the far tile's factor write data up to 24.6 fF (a median of 14.8 fF on 67
um of wire), the near tile's history write data up to 23.7 fF, the far tile's results up to 36.3 fF and the handshake
and status outputs up to 31.5 fF (``runs/tile_port_loads.txt``), and the ECO stage buffered them. The tile now budgets
each class at its largest load of run 018 with 30% to spare, and drives it from a buffer at the pin that meets the
load with about 90 ps of slew at SS (run 026), so that the top needs no buffer beside the tile's pins:

=============================================  =====================  ===========  ==============
Tile outputs                                   Largest load, run 018  Budget       Pin buffer
=============================================  =====================  ===========  ==============
Write data (``fac_wdata``, ``his_wdata``)      24.6 fF                32 fF        BUFx5
Requests and addresses (``fac_*``, ``his_*``)  19.5 fF                26 fF        BUFx4
Results (``res_*``)                            36.3 fF                48 fF        BUFx8
``bin_ready``, ``sts_sat``, ``scan_out``       31.5 fF                41 fF        BUFx6f
=============================================  =====================  ===========  ==============

Each buffer is the smallest whose slew at the budgeted load stays within 90 ps at SS; the next size down gave 98 to
105 ps. Run 024's loads, measured again with the same script, lie within these budgets, the largest result load at
37.4 fF. On release 1.1's top (run 047) no tile output drives more than its budget, the largest load being 40.7 fF
on a near tile's results, and the ECO stage puts 3 slew buffers on tile nets (``runs/047_tile_port_loads.txt``).

The micro-rotation loop is a register, a shift by the iteration index, a sign-controlled 20-bit add or subtract and the
register again. It must meet 1.0 GHz in every tile instance in flat timing at SS and FF with no exception.
