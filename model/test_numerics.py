"""Uberaba-MTI numerical accuracy tests"""

import math
import multiprocessing
import os
import sys

import numpy as np
import pytest

# Find the package when run as a script
if __name__ == "__main__":
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import mti_model as mti
from model import numerics
from model.float_reference import FloatQrRls

FULL_SCALE = 32768.0
TARGET_CASES = numerics.cases(30.0)

# Cases of the specification's target that the design misses, each with its figure and cause
MISSES = {}


def report(message):
    print(f"  {message}", flush=True)


@pytest.fixture(scope="module")
def target_results():
    with multiprocessing.Pool(8) as pool:
        return dict(pool.map(numerics.compare, TARGET_CASES))


def target_parameters():
    parameters = []
    for case in TARGET_CASES:
        label, _, k_sel, start, _, _ = case
        reason = MISSES.get((label, k_sel, start))
        marks = [pytest.mark.xfail(strict=True, reason=reason)] if reason else []
        parameters.append(pytest.param(case, marks=marks, id=numerics.case_name(case)))
    return parameters


# Residual power against double precision
@pytest.mark.parametrize("case", target_parameters())
def test_residual_power_within_1_db(target_results, case):
    ratios, _ = target_results[case]
    worst = max(abs(value) for value in ratios)
    report(f"{numerics.case_name(case)}: windows {' '.join(f'{value:+.2f}' for value in ratios)} dB")
    assert worst <= numerics.LIMIT_DB


def learned_bin(rng, k_sel, level_db, symbols):
    """Samples of clutter with noise 30 dB below, as integer I and Q."""
    return numerics.to_samples(numerics.scene(rng, symbols, level_db, 30.0))


def run_pair(samples_i, samples_q, k_sel):
    """Run the model and double precision on the same samples, as per-symbol residuals and powers."""
    factor = 0
    history = 0
    reference = FloatQrRls(mti.forget_lambda(k_sel))
    past = [0j, 0j, 0j]
    rows = []
    for x_i, x_q in zip(samples_i, samples_q):
        trace = {}
        result = mti.bin_update(factor, history, int(x_i), int(x_q), k_sel, trace=trace)
        factor, history = result["factor"], result["history"]
        sample = complex(int(x_i), int(x_q)) / FULL_SCALE
        residual, _, _ = reference.update(np.array(past) / 4, sample / 4)
        past = [sample] + past[:2]
        rows.append(dict(model=complex(result["res_i"], result["res_q"]), reference=4 * residual * FULL_SCALE,
                         power=mti.decode_power(result["power"]), reference_power=16 * reference.energy,
                         trace=trace))
    return rows


# One exact-zero sample in a learned bin
def test_zero_sample_in_learned_bin():
    rng = np.random.default_rng(12)
    k_sel = 3
    samples_i, samples_q = learned_bin(rng, k_sel, numerics.LEVELS[0][1], 1400)
    zero_at = 1300
    samples_i[zero_at] = 0
    samples_q[zero_at] = 0
    rows = run_pair(samples_i, samples_q, k_sel)

    # Check the symbols that carry the zero through the snapshot
    zero_stage = rows[zero_at + 1]["trace"]["stages"][0]
    assert zero_stage["zero"]
    scales = rows[zero_at + 1]["trace"]["scales"]
    worst_residual = 0.0
    worst_power = 0.0
    for n in range(zero_at, zero_at + 4):
        error = abs(rows[n]["model"] - rows[n]["reference"]) / max(abs(rows[n]["reference"]), 1.0)
        power_db = 10 * math.log10(rows[n]["power"] / rows[n]["reference_power"])
        worst_residual = max(worst_residual, error)
        worst_power = max(worst_power, abs(power_db))
    report(f"zero sample at k = 7, 128 LSB clutter, stage scales {scales}: residual error at most "
           f"{worst_residual:.3f} of double precision, power within {worst_power:.2f} dB")
    assert worst_residual < 0.25
    assert worst_power < 0.5


# A cleared bin fed samples of 1 to 3 LSB
def test_cleared_bin_small_samples():
    rng = np.random.default_rng(13)
    for k_sel in range(4):
        period = 1 << mti.forget_k(k_sel)
        count = 12 * period
        magnitude = rng.integers(1, 4, count)
        angle = rng.uniform(0, 2 * math.pi, count)
        samples_i = np.round(magnitude * np.cos(angle)).astype(int)
        samples_q = np.round(magnitude * np.sin(angle)).astype(int)
        rows = run_pair(samples_i, samples_q, k_sel)
        assert rows[10]["trace"]["scales"][0] >= 17
        model = np.array([abs(row["model"]) ** 2 for row in rows])
        reference = np.array([abs(row["reference"]) ** 2 for row in rows])
        ratios = [10 * math.log10(np.mean(model[w * period:(w + 1) * period]) /
                                  np.mean(reference[w * period:(w + 1) * period])) for w in range(8, 12)]
        report(f"cleared bin, samples of 1 to 3 LSB, k = {k_sel + 4}: stage 1 scale "
               f"{rows[10]['trace']['scales'][0]}, windows {' '.join(f'{value:+.2f}' for value in ratios)} dB")
        assert np.count_nonzero(model[8 * period:]) > 0
        assert max(abs(value) for value in ratios) <= numerics.LIMIT_DB


# Range rule
@pytest.fixture
def range_check(monkeypatch):
    """Fail on any CORDIC sum that leaves 20 bits."""
    original_wrap = mti.wrap

    def checked_wrap(value, bits=mti.CORDIC_BITS):
        assert bits != mti.CORDIC_BITS or mti.fits(value, bits), value
        return original_wrap(value, bits)

    monkeypatch.setattr(mti, "wrap", checked_wrap)


def test_no_update_wraps_or_saturates(range_check):
    rng = np.random.default_rng(14)
    updates = 0
    for trial in range(24):
        k_sel = trial % 4
        factor = 0
        history = 0
        levels = rng.choice([-90.0, -60.0, -40.0, -20.0, -6.0, 0.0, 6.0], size=8)
        for level_db in levels:
            if level_db <= -90:
                samples_i = np.zeros(40, int)
                samples_q = np.zeros(40, int)
            else:
                samples_i, samples_q = numerics.to_samples(numerics.scene(rng, 40, level_db, 30.0))
            for x_i, x_q in zip(samples_i, samples_q):
                trace = {}
                result = mti.bin_update(factor, history, int(x_i), int(x_q), k_sel, trace=trace)
                factor, history = result["factor"], result["history"]
                assert not any(stage["factor_sat"] for stage in trace["stages"])
                updates += 1
    report(f"{updates} updates from cleared bins through scenes from silence to clipping: no CORDIC sum left 20 "
           f"bits and no stored part saturated")


def test_range_check_fails_on_a_wrapping_sum(range_check):
    with pytest.raises(AssertionError):
        mti.cordic_vector(400000, 400000)
    report("the range check fails on a vector whose CORDIC sums leave 20 bits")


if __name__ == "__main__":
    sys.exit(pytest.main([__file__, "-v", "-s"]))
