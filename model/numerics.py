#!/usr/bin/env python3
"""Uberaba-MTI residual power against double precision

Runs one bin of the model and a double-precision QR-RLS with the same lambda on the same integer samples, and compares
their residual power averaged over windows of 2^k symbols from symbol 8 x 2^k on. The scenes and the start states are
those of the specification (plan, Numerical accuracy). Run from the repository root:

    python3 model/numerics.py --noise-below 30 40 60 --jobs 8 --out runs/numerics.rst
"""

import argparse
import math
import multiprocessing
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import mti_model as mti  # noqa: E402
from model.float_reference import FloatQrRls  # noqa: E402

FULL_SCALE = 32768.0
DOPPLER_CENTRE = 0.03
DOPPLER_SPREAD = 0.01
STRONGER_DB = 40.0
REVIEW_DIAGONAL = 100
LEVELS = (("128 LSB", 20 * math.log10(128 / FULL_SCALE)), ("-40 dBFS", -40.0), ("-30 dBFS", -30.0),
          ("-20 dBFS", -20.0), ("-12 dBFS", -12.0), ("-6 dBFS", -6.0))
STARTS = ("cleared", "stronger")
WARM_WINDOWS = 8
MEASURED_WINDOWS = 4
LIMIT_DB = 1.0


def clutter(rng, count, level_db):
    """Zero-mean complex Gaussian clutter with a Gaussian Doppler spectrum, at an RMS magnitude of level_db."""
    half = int(4 / (2 * math.pi * DOPPLER_SPREAD)) + 1
    taps = np.arange(-half, half + 1)
    response = np.exp(-2 * (math.pi * DOPPLER_SPREAD * taps) ** 2) * np.exp(2j * math.pi * DOPPLER_CENTRE * taps)
    white = rng.standard_normal(count + 2 * half) + 1j * rng.standard_normal(count + 2 * half)
    values = np.convolve(white, response, "valid")[:count]
    return values * 10 ** (level_db / 20) / np.sqrt(np.mean(abs(values) ** 2))


def noise(rng, count, level_db):
    """White complex Gaussian noise at an RMS magnitude of level_db."""
    values = (rng.standard_normal(count) + 1j * rng.standard_normal(count)) / math.sqrt(2)
    return values * 10 ** (level_db / 20)


def to_samples(values):
    """Full-scale units to 16-bit I and Q, rounded and clipped."""
    scaled = np.round(values * FULL_SCALE)
    return (np.clip(scaled.real, -32768, 32767).astype(int), np.clip(scaled.imag, -32768, 32767).astype(int))


def scene(rng, count, level_db, noise_below_db):
    return clutter(rng, count, level_db) + noise(rng, count, level_db - noise_below_db)


def compare(case):
    """Run one case and return it with the window ratios in dB (model over double precision)."""
    label, level_db, k_sel, start, noise_below_db, seed = case
    rng = np.random.default_rng(seed)
    period = 1 << mti.forget_k(k_sel)
    measured = (WARM_WINDOWS + MEASURED_WINDOWS) * period

    # Build the samples, after a stronger scene where asked
    lead = 0
    parts = []
    if start == "stronger":
        lead = WARM_WINDOWS * period
        parts.append(scene(rng, lead, min(level_db + STRONGER_DB, 0.0), noise_below_db))
    parts.append(scene(rng, measured, level_db, noise_below_db))
    samples_i, samples_q = to_samples(np.concatenate(parts))

    # Set both filters to the start state
    factor = 0
    history = 0
    reference = FloatQrRls(mti.forget_lambda(k_sel))
    if start == "review":
        factor = mti.pack_factor(dict(r11=REVIEW_DIAGONAL, r22=REVIEW_DIAGONAL, r33=REVIEW_DIAGONAL))
        history = mti.pack_history([(0, 0)] * 3, 3, (2, 2, 2))
        reference.factor[:, :3] = np.eye(3) * REVIEW_DIAGONAL / 4096.0

    # Run both on the same integer samples
    past = [0j, 0j, 0j]
    model_power = []
    reference_power = []
    input_power = []
    for x_i, x_q in zip(samples_i, samples_q):
        result = mti.bin_update(factor, history, int(x_i), int(x_q), k_sel)
        factor, history = result["factor"], result["history"]
        sample = complex(int(x_i), int(x_q)) / FULL_SCALE
        residual, _, _ = reference.update(np.array(past) / 4, sample / 4)
        past = [sample] + past[:2]
        model_power.append(abs(complex(result["res_i"], result["res_q"])) ** 2)
        input_power.append(float(x_i) ** 2 + float(x_q) ** 2)
        reference_power.append(abs(4 * residual * FULL_SCALE) ** 2)

    # Compare the windows from symbol 8 x 2^k on
    model_power = np.array(model_power[lead:])
    reference_power = np.array(reference_power[lead:])
    input_power = np.array(input_power[lead:])
    ratios = []
    for window in range(WARM_WINDOWS, WARM_WINDOWS + MEASURED_WINDOWS):
        span = slice(window * period, (window + 1) * period)
        ratios.append(10 * math.log10(np.mean(model_power[span]) / np.mean(reference_power[span])))

    # Measure both residuals against the input over the same windows
    span = slice(WARM_WINDOWS * period, None)
    floors = (10 * math.log10(np.mean(input_power[span]) / np.mean(model_power[span])),
              10 * math.log10(np.mean(input_power[span]) / np.mean(reference_power[span])))
    return case, (ratios, floors)


def cases(noise_below_db, seed=1):
    """The specification's cases at one noise level: every level, k and start state, and the review's case."""
    listed = []
    for label, level_db in LEVELS:
        for start in STARTS:
            for k_sel in range(4):
                listed.append((label, level_db, k_sel, start, noise_below_db, seed))
    for k_sel in range(4):
        listed.append((LEVELS[0][0], LEVELS[0][1], k_sel, "review", noise_below_db, seed))
    return listed


def case_name(case):
    label, _, k_sel, start, noise_below_db, _ = case
    return f"{label}, k = {mti.forget_k(k_sel)}, {start}, noise {noise_below_db:g} dB below"


def write_table(results, path):
    """Write the comparison as a reStructuredText table."""
    lines = [
        ".. Generated by model/numerics.py; do not edit.",
        "",
        "Residual power of the model against double-precision QR-RLS, four windows of 2^k symbols from symbol",
        "8 x 2^k on, in dB (model over double precision). Worst is the largest magnitude of the four. The last two",
        "columns give the input power over the residual power of the model and of double precision over the same",
        "windows, in dB.",
        "",
        "=========  ===  ========  ===========  =================================  ======  ======  ======",
        "Clutter    k   Start     Noise below  Windows 8 to 11 (dB)               Worst   Model   Double",
        "=========  ===  ========  ===========  =================================  ======  ======  ======",
    ]
    for case, (ratios, floors) in results:
        label, _, k_sel, start, noise_below_db, _ = case
        windows = " ".join(f"{value:+.2f}" for value in ratios)
        worst = max(abs(value) for value in ratios)
        lines.append(f"{label:<9}  {mti.forget_k(k_sel):>3}  {start:<8}  {noise_below_db:>8g} dB  {windows:<33}  "
                     f"{worst:>6.2f}  {floors[0]:>6.1f}  {floors[1]:>6.1f}")
    lines.append(lines[7])
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--noise-below", type=float, nargs="+", default=[30.0])
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out")
    arguments = parser.parse_args()

    # Run every case
    listed = [case for level in arguments.noise_below for case in cases(level, arguments.seed)]
    print(f"numerics: {len(listed)} cases on {arguments.jobs} processes", flush=True)
    with multiprocessing.Pool(arguments.jobs) as pool:
        results = []
        for case, (ratios, floors) in pool.imap(compare, listed):
            worst = max(abs(value) for value in ratios)
            verdict = "within" if worst <= LIMIT_DB else "OVER"
            print(f"numerics: {case_name(case)}: worst {worst:.2f} dB, {verdict} {LIMIT_DB} dB", flush=True)
            results.append((case, (ratios, floors)))

    # Report the specification's target at 30 dB
    target = [(case, ratios) for case, (ratios, _) in results if case[4] == 30.0]
    over = [case for case, ratios in target if max(abs(value) for value in ratios) > LIMIT_DB]
    if arguments.out:
        write_table(results, arguments.out)
        print(f"numerics: table written to {arguments.out}")
    print(f"numerics: {len(target) - len(over)} of {len(target)} target cases within {LIMIT_DB} dB")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
