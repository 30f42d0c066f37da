"""Uberaba-MTI model tests"""

import math
import os
import sys

import numpy as np
import pytest

# Find the package when run as a script
if __name__ == "__main__":
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import mti_model as mti
from model.mti_model import (
    K, ONE, GAIN_K, INV_K, INV_K2, INV_K3, SQRT_LAMBDA, SQRT_LAMBDA_K,
    TopModel, bin_update, cordic_rotate, cordic_vector, decode_power, encode_power_sum, fold, pack_factor,
    pack_history, power_update, round_ta, row_stage, sat, scale, sigma_angle, to_datapath, unpack_factor,
    unpack_history, write_hex, writeback,
)
from model.float_reference import FloatQrRls

FULL_SCALE = 32768.0
ARRAY_ONE = float(ONE)


def report(message):
    print(f"  {message}", flush=True)


def db(ratio):
    return 10.0 * math.log10(ratio) if ratio > 0 else -math.inf


def factor_matrix(word, history=0):
    """Factor word, at the row exponents of its history word, as a 3 x 4 complex array in the array scale."""
    f = unpack_factor(word)
    exponents = unpack_history(history)[2]
    c = lambda name: complex(f[name + "_re"], f[name + "_im"])
    matrix = np.array([
        [f["r11"], c("r12"), c("r13"), c("z1")],
        [0, f["r22"], c("r23"), c("z2")],
        [0, 0, f["r33"], c("z3")],
    ], complex)
    rows = np.array([[2.0 ** (2 - e)] for e in exponents])
    return matrix * rows / 4096.0


def to_int16(values):
    scaled = np.round(np.asarray(values) * FULL_SCALE)
    return np.clip(scaled.real, -32768, 32767).astype(int), np.clip(scaled.imag, -32768, 32767).astype(int)


def ar_clutter(rng, count, level_db, radius, centre, spread):
    poles = radius * np.exp(2j * np.pi * (centre + spread * rng.uniform(-1, 1, 2)))
    a = -np.poly(poles)[1:]
    total = count + 200
    noise = rng.standard_normal(total) + 1j * rng.standard_normal(total)
    y = np.zeros(total, complex)
    for n in range(2, total):
        y[n] = a[0] * y[n - 1] + a[1] * y[n - 2] + noise[n]
    y = y[200:]
    y *= 10 ** (level_db / 20) / np.sqrt(np.mean(abs(y) ** 2))
    return y * np.exp(2j * np.pi * rng.uniform())


def run_bin(samples_i, samples_q, k_sel, factor=0, history=0, reference=None):
    """Run one bin through the model (and a float reference when given), returning per-symbol records."""
    records = []
    past = [0j, 0j, 0j]
    for x_i, x_q in zip(samples_i, samples_q):
        trace = {}
        result = bin_update(factor, history, int(x_i), int(x_q), k_sel, trace=trace)
        factor, history = result["factor"], result["history"]
        record = dict(result=result, trace=trace, factor_word=factor, history_word=history)
        if reference is not None:
            x = complex(int(x_i), int(x_q)) / FULL_SCALE
            e, _, _ = reference.update(np.array(past) / 4, x / 4)
            past = [x] + past[:2]
            record.update(reference_residual=4 * e, reference_energy=16 * reference.energy)
        records.append(record)
    return records


# Rounding and saturation
def test_round_ties_both_signs():
    cases = [
        (5, 1, 3), (-5, 1, -3), (3, 1, 2), (-3, 1, -2), (1, 1, 1), (-1, 1, -1),
        (6, 2, 2), (-6, 2, -2), (2, 2, 1), (-2, 2, -1), (-1, 2, 0), (1, 2, 0), (-3, 2, -1), (7, 3, 1),
        (-4, 3, -1), (4, 3, 1), (-5, 3, -1), (-3, 3, 0), (12345, 0, 12345),
    ]
    for value, shift, expected in cases:
        assert round_ta(value, shift) == expected, (value, shift)
    for value in range(-300, 301):
        for shift in (1, 2, 3, 7, 11):
            exact = value / 2 ** shift
            expected = math.floor(abs(exact) + 0.5) * (1 if exact >= 0 else -1)
            assert round_ta(value, shift) == expected
    report("round_ta agrees with ties away from zero for both signs")


def test_sat_and_writeback():
    assert sat(40000, 16) == 32767
    assert sat(-40000, 16) == -32768
    assert sat(-32768, 16) == -32768
    assert sat(600000, 20) == 524287
    assert to_datapath(-3) == -12
    assert writeback(6) == (2, False)
    assert writeback(-6) == (-2, False)
    assert writeback(131066) == (32767, False)
    assert writeback(131070) == (32767, True)
    assert writeback(-131072) == (-32768, False)
    assert writeback(-131074) == (-32768, True)
    report("saturation and Q4.12 write-back")


def test_scaler_constants():
    table = dict(sqrt_lambda=(253820, 258015, 260088, 261118), sqrt_lambda_k=(417980, 424890, 428302, 429999),
                 k=431688, inv_k=159188, inv_k2=96667, inv_k3=58701)
    assert SQRT_LAMBDA == table["sqrt_lambda"]
    assert SQRT_LAMBDA_K == table["sqrt_lambda_k"]
    assert (GAIN_K, INV_K, INV_K2, INV_K3) == (table["k"], table["inv_k"], table["inv_k2"], table["inv_k3"])
    assert abs(K - 1.646760258) < 1e-9
    assert scale(1 << 18, INV_K) == INV_K
    assert scale(3, 1 << 17) == 2
    assert scale(-3, 1 << 17) == -2
    assert scale(524287, GAIN_K) == 524287
    assert scale(-524288, GAIN_K) == -524288
    report("scaler constants equal the table, scale rounds and saturates")


# CORDIC units
def test_cordic_gain_and_convergence_all_quadrants():
    worst_magnitude = 0.0
    worst_phase = 0.0
    for magnitude in (1000, 4096, 20000, 60000):
        for step in range(72):
            angle = math.radians(step * 5.0 + 2.5)
            x = round(magnitude * math.cos(angle))
            y = round(magnitude * math.sin(angle))
            folded_x, folded_y, f = fold(x, y)
            mag, sigma = cordic_vector(folded_x, folded_y)
            phase = sigma_angle(sigma) + (math.pi if f else 0.0)
            expected_phase = math.atan2(y, x)
            phase_error = abs((phase - expected_phase + math.pi) % (2 * math.pi) - math.pi)
            magnitude_error = mag - K * math.hypot(x, y)
            worst_magnitude = max(worst_magnitude, abs(magnitude_error))
            worst_phase = max(worst_phase, phase_error * math.hypot(x, y))
            assert abs(magnitude_error) <= 16, (x, y, mag)
            assert phase_error * math.hypot(x, y) <= 4, (x, y, phase, expected_phase)
    report(f"vectoring over 288 angles: worst magnitude error {worst_magnitude:.1f} LSB, "
           f"worst phase error {worst_phase:.2f} LSB of arc")


def test_fold_needed_for_negative_real_axis():
    value = -4096
    folded_x, folded_y, f = fold(value, 0)
    assert (folded_x, folded_y, f) == (4096, 0, 1)
    mag, sigma = cordic_vector(folded_x, folded_y)
    assert abs(mag - K * 4096) <= 6
    assert abs(sigma_angle(sigma) + math.pi * f - math.pi) * 4096 <= 2

    unfolded, unfolded_sigma = cordic_vector(value, 0)
    stop = math.degrees(math.pi - sigma_angle(unfolded_sigma))
    assert abs(unfolded / (K * 4096) - math.cos(math.radians(80.1))) < 0.01
    assert abs(stop - 80.1) < 0.1
    report(f"-0.25+0j: folded gives {mag} (K*0.25 = {K * 4096:.1f}), unfolded gives {unfolded} "
           f"and stops at {stop:.1f} degrees")


def test_zero_vector_turns_by_99_9_degrees():
    mag, sigma = cordic_vector(0, 0)
    assert mag == 0
    assert sigma[0] == 0
    assert abs(math.degrees(sigma_angle(sigma)) - 99.88) < 0.05
    report(f"vectoring (0, 0) turns by {math.degrees(sigma_angle(sigma)):.2f} degrees")


def test_rotation_follow_and_opposite():
    rng = np.random.default_rng(11)
    for _ in range(200):
        angle = rng.uniform(-math.pi / 2, math.pi / 2)
        _, sigma = cordic_vector(round(30000 * math.cos(angle)), round(30000 * math.sin(angle)))
        turn = sigma_angle(sigma)
        v = complex(*np.round(rng.uniform(-40000, 40000, 2)))
        for follow, sign in ((True, -1), (False, 1)):
            x, y = cordic_rotate(int(v.real), int(v.imag), sigma, follow=follow)
            expected = K * v * complex(math.cos(turn), sign * math.sin(turn))
            assert abs(complex(x, y) - expected) <= 16
    report("rotation follows and opposes the sign word with gain K")


def test_cordic_sums_wrap_to_20_bits():
    assert mti.cordic_iterate(300000, 300000, 0, 0) == (600000 - (1 << 20), 0)
    assert mti.cordic_iterate(-300000, 300000, 1, 0) == ((1 << 20) - 600000, 0)
    assert mti.cordic_iterate(-5, 3, 0, 1) == (-4, 6)
    assert mti.wrap(1 << 19) == -(1 << 19)
    assert mti.wrap(-(1 << 19) - 1) == (1 << 19) - 1
    report("CORDIC sums wrap to signed 20 bits")


# Row stage against a complex Givens rotation
def test_row_stage_matches_givens_rotation():
    rng = np.random.default_rng(5)
    worst_row = 0.0
    worst_factor = 0.0
    worst_gamma = 0.0
    for trial in range(200):
        k_sel = trial % 4
        lam = mti.forget_lambda(k_sel)
        columns = 1 + trial % 3
        row = [(int(a), int(b)) for a, b in rng.integers(-6000, 6000, size=(columns + 1, 2))]
        diag = int(rng.integers(0, 12000))
        elems = [(int(a), int(b)) for a, b in rng.integers(-8000, 8000, size=(columns, 2))]
        gamma = int(rng.integers(6000, ONE + 1))
        trace = {}
        datapath_elems = [(to_datapath(re), to_datapath(im)) for re, im in elems]
        row_out, gamma_out, diag_new, elems_new = row_stage(row, gamma, to_datapath(diag), datapath_elems, k_sel,
                                                            trace)
        diag_out = diag_new / 4
        elems_out = [(re / 4, im / 4) for re, im in elems_new]
        assert "phi" in trace and "theta" in trace and len(trace["columns"]) == columns

        # Rotate the same row in floating point
        a = math.sqrt(lam) * diag * 4
        b = complex(*row[0])
        rho = math.hypot(a, abs(b))
        c, s = a / rho, b / rho
        old_factor = np.array([complex(*e) * 4 * math.sqrt(lam) for e in elems])
        old_row = np.array([complex(*x) for x in row[1:]])
        new_factor = c * old_factor + np.conj(s) * old_row
        new_row = -s * old_factor + c * old_row

        # Allow for the phase resolution of a short x_k against long elements
        spread = 1 + max(abs(old_factor).max(), abs(old_row).max()) / rho
        row_error = max(abs(complex(*x) - e) for x, e in zip(row_out, new_row)) / spread
        factor_error = max(abs(complex(*x) - e / 4) for x, e in zip(elems_out, new_factor))
        factor_error = max(factor_error, abs(diag_out - rho / 4)) / spread
        gamma_error = abs(gamma_out - gamma * c) / (1 + gamma / rho)
        worst_row = max(worst_row, row_error)
        worst_factor = max(worst_factor, factor_error)
        worst_gamma = max(worst_gamma, gamma_error)
        assert row_error <= 8, trial
        assert factor_error <= 3, trial
        assert gamma_error <= 4, trial
    report(f"200 random stages against a complex Givens rotation, errors per (1 + |r|/rho): "
           f"row {worst_row:.1f} datapath LSB, factor {worst_factor:.2f} Q4.12 LSB, gamma {worst_gamma:.1f} LSB")


def test_zero_vector_rule_in_stage():
    elems = [(1000, -2000), (-300, 50), (7, -9)]
    trace = {}
    row = [(0, 0), (123, -456), (-789, 1011), (5, 6)]
    row_out, gamma_out, diag_new, elems_new = row_stage(row, 12345, 3000, elems, 0, trace)
    assert trace["zero"]
    assert row_out == row[1:]
    assert gamma_out == 12345
    assert diag_new == scale(3000, SQRT_LAMBDA[0])
    for (re, im), (re_out, im_out) in zip(elems, elems_new):
        assert re_out == scale(re, SQRT_LAMBDA[0])
        assert im_out == scale(im, SQRT_LAMBDA[0])
    report("a zero x_k leaves the row and gamma unchanged and scales the factor row by sqrt(lambda)")


def test_zero_samples_then_echo_passes():
    top = TopModel()
    for _ in range(6):
        assert top.accept(5, 0, 0)[:2] == (0, 0)
    echo = (8192, -8192)
    out_i, out_q, power = top.accept(5, *echo)
    assert (out_i, out_q) == echo
    assert abs(decode_power(power) - (2 * 0.25 ** 2)) < 1e-3 * 2 * 0.25 ** 2
    small = (1237, 803)
    top.reset()
    for _ in range(4):
        top.accept(0, 0, 0)
    out_i, out_q, _ = top.accept(0, *small)
    assert abs(out_i - small[0]) <= 4 and abs(out_q - small[1]) <= 4
    report(f"quiet bin: echo {echo} comes out unchanged, echo {small} as ({out_i}, {out_q})")


# Lane datapath
def test_warm_up_gives_three_zero_results():
    top = TopModel()
    samples = [(1000, 200), (-3000, 4000), (2500, -1500), (700, 900), (-50, 60)]
    results = [top.accept(9, i, q) for i, q in samples]
    assert results[:3] == [(0, 0, 0)] * 3
    assert results[3] != (0, 0, 0)
    assert results[3][2] != 0
    assert unpack_history(top.history[9])[1] == 3
    report(f"warm-up: results {results[:4]}")


def test_enable_low_passes_through():
    top = TopModel()
    for i in range(5):
        top.accept(3, 1000 * i, -500 * i)
    factor_before = top.factor[3]
    result = bin_update(top.factor[3], top.history[3], 1234, -4321, 2, enable=0)
    assert (result["res_i"], result["res_q"], result["power"], result["sat"]) == (1234, -4321, 0, False)
    assert result["factor"] is None
    samples, count, exponents = unpack_history(result["history"])
    assert samples == [(1234, -4321), (4000, -2000), (3000, -1500)]
    assert count == 3
    assert exponents == unpack_history(top.history[3])[2]
    assert top.accept(3, 1234, -4321, enable=0) == (1234, -4321, 0)
    assert top.factor[3] == factor_before
    assert unpack_history(top.history[3])[0][0] == (1234, -4321)
    report("enable low: input passed through, factor kept, history written")


def test_saturation_cases():
    quiet = pack_history([(0, 0)] * 3, 3)

    # Pass a full-scale echo of a quiet bin exactly
    result = bin_update(0, quiet, 32767, -32768, 2)
    assert (result["res_i"], result["res_q"]) == (32767, -32768)
    assert not result["sat"]

    # Saturate the residual of a step against a learned bin
    top = TopModel()
    for _ in range(40):
        top.accept(7, 29000, 0)
    assert top.sat_count == 0
    out_i, _, _ = top.accept(7, -32768, 0)
    assert out_i == -32768
    assert top.sat_count == 1 and top.saturated

    # Leave residual saturation of a warm-up bin uncounted
    result = bin_update(0, pack_history([(29000, 0)] * 3, 2, (0, 0, 0)), -32768, 0, 2)
    assert (result["res_i"], result["res_q"], result["power"]) == (0, 0, 0)

    # Saturate the factor write-back of a row stored beyond the range rule at the coarsest scale
    big = pack_factor(dict(r11=0, r12_re=32767, r22=32767))
    history = pack_history([(8000, 0), (0, 0), (0, 0)], 3, (0, 0, 0))
    trace = {}
    result = bin_update(big, history, 0, 0, 3, trace=trace)
    assert unpack_factor(result["factor"])["r22"] == 32767
    assert [stage["factor_sat"] for stage in trace["stages"]] == [False, True, False]
    assert (result["res_i"], result["res_q"]) == (0, 0)
    assert result["sat"]

    # Saturate the power
    code, saturated = power_update(0xFFFF, 0, 0, 3)
    assert (code, saturated) == (0xFFDF, False)
    code, saturated = power_update(0xFFFF, 300000, 300000, 3)
    assert (code, saturated) == (0xFFFF, True)
    loud = pack_factor(dict(z3_re=32767, z3_im=32767, E=0xFFFF))
    result = bin_update(loud, pack_history([(0, 0), (0, 0), (8000, 0)], 3, (0, 0, 0)), 0, 0, 3)
    assert result["power"] == 0xFFFF and result["sat"]
    report("saturation of residual, factor and power, and its counting")


# Residual power format
def test_power_encoding_corners():
    assert encode_power_sum(0) == (0, False)
    assert power_update(0, 0, 0, 2) == (0, False)

    # Encode a subnormal
    assert power_update(0, 1, 0, 2) == (32, False)
    assert decode_power(32) == 32 / 2048 * 2.0 ** -18
    assert decode_power(1) == 2.0 ** -29
    assert encode_power_sum(191) == (1, False)
    assert encode_power_sum(192) == (2, False)
    assert encode_power_sum(64) == (1, False)
    assert encode_power_sum(63) == (0, False)

    # Carry a subnormal into the smallest normal
    assert encode_power_sum((1 << 18) - 64) == (0x800, False)
    assert encode_power_sum((1 << 18) - 65) == (0x7FF, False)
    assert decode_power(0x800) == 2.0 ** -18

    # Carry a rounded mantissa into the exponent
    lead = 30
    below = (4095 << (lead - 11)) + (1 << (lead - 12)) - 1
    carry = (4095 << (lead - 11)) + (1 << (lead - 12))
    assert encode_power_sum(below) == (((lead - 17) << 11) | 2047, False)
    assert encode_power_sum(carry) == (((lead - 16) << 11) | 0, False)

    # Saturate above exponent 31
    assert encode_power_sum((1 << 49) - 1) == (0xFFFF, True)
    assert encode_power_sum(4095 << 37) == (0xFFFF, False)
    assert encode_power_sum((4095 << 37) + (1 << 36)) == (0xFFFF, True)
    assert abs(decode_power(0xFFFF) - 8190) < 1

    # Decay exactly
    for k_sel in range(4):
        code = 0x9ABC
        significand, exponent = mti.power_fields(code)
        value = significand * 2.0 ** (exponent - 34)
        decayed, _ = power_update(code, 0, 0, k_sel)
        assert abs(mti.decode_power_array(decayed) - mti.forget_lambda(k_sel) * value) <= value * 2 ** -12
    report("power codes: zero, subnormal, carries, saturation at 0xFFFF, exact decay")


def test_power_decay_after_transient():
    rng = np.random.default_rng(5)
    k_sel = 1
    lam = mti.forget_lambda(k_sel)
    settle, burst, tail = 100, 4, 300
    phase = 0.3 * np.arange(settle + burst + tail) + 0.4
    x = 0.1 * np.exp(1j * phase)
    x[settle:settle + burst] = 0.5 * np.exp(2j * np.pi * rng.uniform(size=burst))
    samples_i, samples_q = to_int16(x)
    records = run_bin(samples_i, samples_q, k_sel, reference=FloatQrRls(lam))

    # Form the exact recursion from the model's own eps
    energy = 0.0
    exact = []
    for record in records:
        eps_re, eps_im = record["trace"]["eps"]
        eps_scale = 2.0 ** (2 - record["trace"]["scales"][2])
        energy = lam * energy + (eps_re ** 2 + eps_im ** 2) * eps_scale ** 2 / 2.0 ** 28
        exact.append(16 * energy)

    start = settle + burst
    codes = [record["result"]["power"] for record in records]
    values = [decode_power(code) for code in codes]
    worst = max(abs(values[n] - exact[n]) / exact[n] for n in range(4, len(records)))

    # Each update rounds the code by at most half a mantissa step, 2^-12, and the recursion forgets the errors
    assert worst < 2.0 ** -12 / (1 - lam)
    for n in range(start + 3, start + 200):
        assert codes[n] < codes[n - 1], n
    peak = max(values[start:])
    fall = db(peak / values[-1])
    assert fall > 25
    for n in range(start, start + 120):
        assert abs(db(values[n] / records[n]["reference_energy"])) < 0.5
    report(f"power falls {fall:.1f} dB in {tail} symbols, worst error against the exact recursion "
           f"{worst:.1e}, within 0.5 dB of floating-point QR-RLS for 120 symbols")

    # Decay a quiet bin after a transient
    x = np.zeros(310, complex)
    x[4:7] = [0.9, -0.7j, 0.5 + 0.5j]
    samples_i, samples_q = to_int16(x)
    records = run_bin(samples_i, samples_q, k_sel)
    codes = [record["result"]["power"] for record in records]
    for n in range(10, 310):
        assert records[n]["trace"]["eps"] == (0, 0)
        assert codes[n] < codes[n - 1]
        assert abs(decode_power(codes[n]) / decode_power(codes[n - 1]) - lam) < 2 ** -10
    report(f"quiet bin: power decays every symbol from {codes[10]:#06x} to {codes[-1]:#06x}")


# Agreement with floating point
def test_float_reference_is_least_squares():
    rng = np.random.default_rng(3)
    reference = FloatQrRls(mti.forget_lambda(2))
    x = ar_clutter(rng, 200, -10, 0.95, 0.2, 0.01) / 4
    history = [0j, 0j, 0j]
    for n, sample in enumerate(x):
        e, _, _ = reference.update(history, sample)
        if n >= 3:
            w = reference.weights()
            assert abs(e - (sample - np.dot(history, w))) < 1e-9
        history = [sample] + history[:2]
    report("the reference's a posteriori residual equals d - u w of its least-squares weights")


def one_step_residual(factor_word, history_word, trace, k_sel):
    """Floating-point update from the model's own stored state and stage 1 row, as an output-scale residual."""
    reference = FloatQrRls(mti.forget_lambda(k_sel))
    reference.factor = factor_matrix(factor_word, history_word)
    row = [complex(*x) / ARRAY_ONE * 2.0 ** (2 - trace["scales"][0]) for x in trace["row"]]
    e, _, gamma = reference.update(row[:3], row[3])
    return 4 * e, gamma


def test_model_matches_float_reference():
    rng = np.random.default_rng(2024)
    skip = 100
    for bin_number, centre in enumerate((0.125, 0.375, -0.375, -0.125)):
        k_sel = bin_number
        x = ar_clutter(rng, 300, -6, 0.8, centre, 0.1)
        samples_i, samples_q = to_int16(x)
        records = run_bin(samples_i, samples_q, k_sel, reference=FloatQrRls(mti.forget_lambda(k_sel)))
        quadrants = {(s.real >= 0, s.imag >= 0) for s in x}
        assert len(quadrants) == 4
        inputs = np.array([complex(i, q) for i, q in zip(samples_i, samples_q)])[skip:] / FULL_SCALE
        model = np.array([complex(r["result"]["res_i"], r["result"]["res_q"]) for r in records])[skip:] / FULL_SCALE
        reference = np.array([r["reference_residual"] for r in records])[skip:]

        # Compare the whole run with floating point
        clutter = np.mean(abs(inputs) ** 2)
        error = db(np.mean(abs(model - reference) ** 2) / clutter)
        model_cancel = db(np.mean(abs(model) ** 2) / clutter)
        reference_cancel = db(np.mean(abs(reference) ** 2) / clutter)
        assert error < -32
        assert abs(model_cancel - reference_cancel) < 1

        # Compare every update with floating point from the same stored state
        steps = [one_step_residual(records[n - 1]["factor_word"], records[n - 1]["history_word"],
                                   records[n]["trace"], k_sel) for n in range(skip, len(records))]
        step_residual = np.array([e for e, _ in steps])
        step_gamma = np.array([g for _, g in steps])
        model_gamma = np.array([r["trace"]["gamma"] for r in records[skip:]]) / ARRAY_ONE
        step_error = db(np.mean(abs(model - step_residual) ** 2) / np.mean(abs(step_residual) ** 2))
        gain = np.vdot(step_residual, model).real / np.vdot(step_residual, step_residual).real
        gamma_error = np.max(abs(model_gamma - step_gamma))
        report(f"bin {bin_number}, k = {k_sel + 4}: cancellation {model_cancel:.1f} dB (floating point "
               f"{reference_cancel:.1f} dB), run error {error:.1f} dB of the clutter, one-update error "
               f"{step_error:.1f} dB of the residual, gain {gain:.4f}, gamma error {gamma_error:.1e}")
        assert step_error < -25
        assert abs(gain - 1) < 0.01
        assert gamma_error < 8e-3


# Word layouts and the top level
def test_word_layouts():
    fields = {name: (index + 1) * (-1 if index % 2 else 1) for index, name in enumerate(mti.FACTOR_FIELDS)}
    fields["E"] = 0xBEEF
    word = pack_factor(fields)
    assert word >> 240 == 0xBEEF
    assert word & 0xFFFF == 1
    assert (word >> 16) & 0xFFFF == 0xFFFE
    assert unpack_factor(word) == fields
    samples = [(1, -2), (3, -4), (-32768, 32767)]
    word = pack_history(samples, 3)
    assert word >> 96 == 3
    assert word & 0xFFFF == 1 and (word >> 16) & 0xFFFF == 0xFFFE and (word >> 80) & 0xFFFF == 0x7FFF
    assert word < (1 << 98)
    assert unpack_history(word) == (samples, 3, [31, 31, 31])
    word = pack_history(samples, 2, (31, 0, 6))
    assert (word >> 98) & 0x1F == 0 and (word >> 103) & 0x1F == 31 and (word >> 108) & 0x1F == 25
    assert word < (1 << 113)
    assert unpack_history(word) == (samples, 2, [31, 0, 6])
    report("factor and history word layouts, exponents stored as 31 - e")


def test_top_mapping():
    top = TopModel(lanes=16)
    assert (top.lane_of(0), top.word_of(0)) == (0, 0)
    assert (top.lane_of(2047), top.word_of(2047)) == (15, 127)
    assert top.sram_address(17) == (0, 128 + 1)
    assert top.sram_address(34) == (1, 2)
    top = TopModel(lanes=12)
    assert (top.lane_of(1535), top.word_of(1535)) == (11, 127)
    report("lane, word and SRAM address of a bin")


def test_top_order_range_and_counters():
    top = TopModel(lanes=12)
    sequence = [0, 1, 2, 2, 4, 1535, 1536, 1537, 0, 1]
    results = [top.accept(b, 100 * b % 3000, -7) for b in sequence]
    assert results[6] == (0, 0, 0) and results[7] == (0, 0, 0)
    assert top.counters() == dict(BINS_IN=10, BINS_OUT=10, SAT_COUNT=0, RANGE_COUNT=2, ORDER_COUNT=3)
    assert top.status() == dict(ORDER_ERROR=True, RANGE_ERROR=True, SATURATED=False)
    assert unpack_history(top.history[2])[1] == 2

    # Clear the words and flags but keep the counters
    top.clear()
    assert top.status() == dict(ORDER_ERROR=False, RANGE_ERROR=False, SATURATED=False)
    assert top.counters()["ORDER_COUNT"] == 3
    assert all(word == 0 for word in top.factor + top.history)
    top.accept(2, 5, 5)
    assert top.counters()["ORDER_COUNT"] == 3

    # Reset everything, including the previous index
    top.reset()
    assert top.counters() == dict(BINS_IN=0, BINS_OUT=0, SAT_COUNT=0, RANGE_COUNT=0, ORDER_COUNT=0)
    top.accept(1, 0, 0)
    assert top.counters()["ORDER_COUNT"] == 1
    top.accept(0, 0, 0)
    assert top.counters()["ORDER_COUNT"] == 1

    # Wrap the counters
    top.bins_in = 0xFFFFFFFF
    top.accept(1, 0, 0)
    assert top.bins_in == 0
    report("order, range, sticky flags, clear, reset and counter wrap")


def test_write_hex(tmp_path):
    path = os.path.join(tmp_path, "vectors.hex")
    assert write_hex(path, [0, 1, -1, 0x2ABC], 18) == 4
    with open(path) as handle:
        assert handle.read().split() == ["00000", "00001", "3ffff", "02abc"]
    with open(path + ".len") as handle:
        assert handle.read().strip() == "4"
    report("hex vector file and its length file")


# Forgetting of small stored values
def test_quiet_bin_forgets_stale_factor():
    k_sel = 3
    symbols = 300
    stale = dict(r11=100, r22=100, r33=100, z1_re=100, z1_im=-100, z2_re=-60, z3_im=120)
    rows = dict(r11=0, z1_re=0, z1_im=0, r22=1, z2_re=1, r33=2, z3_im=2)
    factor = pack_factor(stale)
    history = pack_history([(0, 0)] * 3, 3, (2, 2, 2))
    records = run_bin([0] * symbols, [0] * symbols, k_sel, factor=factor, history=history)
    fields = unpack_factor(records[-1]["factor_word"])
    exponents = unpack_history(records[-1]["history_word"])[2]
    decay = math.sqrt(mti.forget_lambda(k_sel)) ** symbols
    kept = {name: fields[name] * 2.0 ** (2 - exponents[rows[name]]) / value for name, value in stale.items()}
    worst = max(abs(ratio) for ratio in kept.values())
    report(f"quiet bin, k = 7, {symbols} symbols: stored values kept at most {worst:.4f} of their size, "
           f"floating point keeps {decay:.4f}, exponents now {exponents}")
    for name, ratio in kept.items():
        assert abs(ratio - decay) <= 0.01 * decay, name


if __name__ == "__main__":
    sys.exit(pytest.main([__file__, "-v", "-s"]))
