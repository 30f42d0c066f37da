#!/usr/bin/env python3
"""Top testbench cases

Writes the case files of mti_top_tb in tests/cases/top/ from the bit-exact model. Those files are generated:
rerun this script (python3 model/gen_top_cases.py, from the project root) instead of editing them.
"""

import argparse
import copy
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from mti_model import TopModel, bin_update, unpack_history  # noqa: E402

LANES = 12
BINS = 128 * LANES
FULL_SCALE = 32768
POWER_PEAK_SYMBOLS = 160

# Lowest exponent field that the power peak case must reach in every lane
POWER_PEAK_EXPONENT = 26
GENERATOR = "model/gen_top_cases.py"

# Flag bits of a case line
FLAG_VALID = 1 << 0
FLAG_SYMBOL_START = 1 << 1
FLAG_TRIGGER = 1 << 2
FLAG_EVENT_SYMBOL = 1 << 3
FLAG_AFTER_EVENT = 1 << 4
FLAG_SAT_OLD = 1 << 5
FLAG_SAT_NEW = 1 << 6
FLAG_WARM_UP = 1 << 7
FLAG_FIRST_RESIDUAL = 1 << 8


def clip16(value):
    return max(-FULL_SCALE, min(FULL_SCALE - 1, int(round(value))))


def amplitude(dbfs):
    return FULL_SCALE * 10.0 ** (dbfs / 20.0)


class Scene:
    """Clutter, noise and moving echoes for a set of bins"""

    def __init__(self, rng, bins, clutter_dbfs=(-30.0, -8.0), noise_lsb=(2.0, 40.0), echo_share=0.25,
                 echo_dbfs=(-40.0, -15.0)):
        self.rng = rng
        self.bins = {}
        for index in bins:
            echo = None
            if rng.random() < echo_share:
                echo = (amplitude(rng.uniform(*echo_dbfs)), rng.uniform(0.05, 0.45), rng.uniform(0, 2 * math.pi))
            self.bins[index] = dict(
                clutter=amplitude(rng.uniform(*clutter_dbfs)),
                phase=rng.uniform(0, 2 * math.pi),
                drift=rng.uniform(-0.01, 0.01),
                noise=rng.uniform(*noise_lsb),
                echo=echo,
            )

    def sample(self, index, symbol):
        state = self.bins[index]
        angle = state["phase"] + state["drift"] * symbol
        value = complex(state["clutter"] * math.cos(angle), state["clutter"] * math.sin(angle))
        if state["echo"] is not None:
            size, doppler, start = state["echo"]
            value += size * complex(math.cos(start + 2 * math.pi * doppler * symbol),
                                    math.sin(start + 2 * math.pi * doppler * symbol))
        value += complex(self.rng.gauss(0, state["noise"]), self.rng.gauss(0, state["noise"]))
        return clip16(value.real), clip16(value.imag)


class Case:
    """One stream of symbols with its schedule of k, enable and clears"""

    def __init__(self, name, k_sel=2, enable=1):
        self.name = name
        self.symbols = []
        self.k_sel = k_sel
        self.enable = enable
        self.event = None
        self.trigger = None

    def add(self, samples):
        self.symbols.append(list(samples))

    def set_event(self, kind, symbol, trigger_position, after=None):
        """Mark an event that lands inside a symbol: kind is k, enable or clear."""
        self.event = dict(kind=kind, symbol=symbol, after=after)
        self.trigger = (symbol, trigger_position)

    def set_trigger(self, symbol, position):
        self.trigger = (symbol, position)


def run_variant(model, case, new):
    """Run a case on a model, with the event landing before the event symbol (new) or after it (old)."""
    results = []
    k_sel = case.k_sel
    enable = case.enable
    event = case.event
    for number, symbol in enumerate(case.symbols):
        if event is not None and number == event["symbol"] + (0 if new else 1):
            if event["kind"] == "k":
                k_sel = event["after"]
            elif event["kind"] == "enable":
                enable = event["after"]
            elif event["kind"] == "clear":
                model.clear()
            else:
                raise ValueError(event["kind"])
        for bin_index, i_part, q_part in symbol:
            before = model.sat_count
            out = model.accept(bin_index, i_part, q_part, k_sel, enable)
            results.append((out, model.sat_count != before))
    return results


def build_lines(model, case):
    """Run both variants and return the case lines and the model after the stream (None after an event)."""
    first = copy.deepcopy(model)
    variant_old = run_variant(first, case, new=False)
    if case.event is None:
        variant_new = variant_old
        end_model = first
    else:
        second = copy.deepcopy(model)
        variant_new = run_variant(second, case, new=True)
        end_model = None

    # Take each bin's warm-up count from the starting state
    updates = {index: unpack_history(model.history[index])[1] for index in range(BINS)}

    lines = []
    position = 0
    event_symbol = None if case.event is None else case.event["symbol"]
    decided = {}
    for number, symbol in enumerate(case.symbols):
        for offset, (bin_index, i_part, q_part) in enumerate(symbol):
            (out_old, sat_old) = variant_old[position]
            (out_new, sat_new) = variant_new[position]
            flags = FLAG_VALID
            if offset == 0:
                flags |= FLAG_SYMBOL_START
            if case.trigger == (number, offset):
                flags |= FLAG_TRIGGER
            if event_symbol is not None and number == event_symbol:
                flags |= FLAG_EVENT_SYMBOL
            if event_symbol is not None and number > event_symbol:
                flags |= FLAG_AFTER_EVENT
            if sat_old:
                flags |= FLAG_SAT_OLD
            if sat_new:
                flags |= FLAG_SAT_NEW
            if event_symbol is None and bin_index < BINS and case.enable:
                count = updates[bin_index]
                if count < 3:
                    flags |= FLAG_WARM_UP
                    assert out_old == (0, 0, 0)
                elif count == 3 and any(out_old):
                    flags |= FLAG_FIRST_RESIDUAL
                updates[bin_index] = min(count + 1, 4)
            if event_symbol is not None and number >= event_symbol:
                if out_old != out_new:
                    decided[bin_index] = True
                else:
                    decided.setdefault(bin_index, False)
            lines.append((flags, bin_index, i_part, q_part) + tuple(out_old) + tuple(out_new))
            position += 1

    # Make every event decisive: each bin of the event symbol must differ between the variants
    if event_symbol is not None:
        undecided = [index for index, value in decided.items() if not value]
        assert not undecided, f"{case.name}: bins {undecided[:8]} give the same results in both variants"
        assert not any(sat for _, sat in variant_old) and not any(sat for _, sat in variant_new), \
            f"{case.name}: an event case must not saturate"
    return lines, end_model


def write_case(directory, name, lines, note):
    path = os.path.join(directory, name + ".hex")
    with open(path, "w") as handle:
        handle.write(f"// Generated by {GENERATOR} from the model; do not edit.\n")
        handle.write(f"// {note}\n")
        handle.write("// flags bin in_i in_q | old: out_i out_q power | new: out_i out_q power\n")
        for line in lines:
            words = [value & 0xFFFF for value in line]
            handle.write(" ".join(f"{word:04x}" for word in words) + "\n")
    print(f"{GENERATOR}: {name}: {len(lines)} samples")
    return path


# Scenes
def full_symbols(scene, count, bins, start=0):
    return [[(b,) + scene.sample(b, start + n) for b in range(bins)] for n in range(count)]


def case_workload(rng):
    case = Case("workload", k_sel=2)
    scene = Scene(rng, range(BINS), echo_share=0.1)
    for symbol in full_symbols(scene, 4, BINS):
        case.add(symbol)
    return case, "Four full symbols of 1,536 bins, k = 6: sustained workload"


def case_warmup(rng):
    case = Case("warmup", k_sel=2)
    scene = Scene(rng, range(64), noise_lsb=(20.0, 200.0), echo_share=0.5)
    for symbol in full_symbols(scene, 5, 64):
        case.add(symbol)
    return case, "Five symbols of 64 bins from the zero state: warm-up ends at the fourth sample of a bin"


def random_sample(rng, scene, bin_index, symbol):
    choice = rng.random()
    if choice < 0.05:
        return 0, 0
    if choice < 0.08:
        return rng.randint(-FULL_SCALE, FULL_SCALE - 1), rng.randint(-FULL_SCALE, FULL_SCALE - 1)
    if choice < 0.10:
        return rng.randint(-4, 4), rng.randint(-4, 4)
    return scene.sample(bin_index, symbol)


def case_random(rng):
    case = Case("random", k_sel=0)
    scene = Scene(rng, range(BINS), clutter_dbfs=(-40.0, -12.0), echo_share=0.3)
    for number in range(30):
        length = rng.choice([rng.randint(1, 16), rng.randint(17, 64), rng.randint(65, 160)])
        case.add([(b,) + random_sample(rng, scene, b, number) for b in range(length)])
    return case, "Thirty symbols of random length with random data, k = 4, under random source gaps and sink stalls"


def case_interlock(rng):
    case = Case("interlock", k_sel=1)
    scene = Scene(rng, range(BINS), echo_share=0.5)
    lengths = [1, 1, 1, 2, 3, 4, 5, 8, 15, 16, 17, 31, 32, 33, 47, 63, 64, 65, 1, 2, 1]
    for number, length in enumerate(lengths):
        case.add([(b,) + scene.sample(b, number) for b in range(length)])
    return case, "Short symbols at the full source rate that meet the address interlock, k = 5"


def case_zero(rng):
    case = Case("zero", k_sel=2)
    quarter = FULL_SCALE // 4
    patterns = {
        0: [(0, 0)] * 6 + [(quarter, 0), (0, 0)],
        1: [(0, 0)] * 4 + [(0, -quarter), (0, 0), (0, 0), (0, 0)],
        2: [(0, 0)] * 3 + [(quarter, quarter)] * 5,
        3: [(0, 0)] * 8,
        4: [(1000, 0), (0, 0), (0, 0), (0, 0), (quarter, -quarter), (0, 0), (0, 0), (0, 0)],
        5: [(0, 5000)] * 8,
        6: [(-quarter, 0), (0, 0), (0, 0), (0, 0), (0, 0), (0, quarter), (0, 0), (-quarter, 0)],
        7: [(1, 2), (3, 3), (-3, 0), (0, -4), (2, -2), (quarter, 0), (3, -3), (0, 0)],
    }
    for bin_index in range(8, 16):
        patterns[bin_index] = [(0, 0) if rng.random() < 0.5 else
                               (rng.randint(-quarter, quarter), rng.randint(-quarter, quarter)) for _ in range(8)]
    for number in range(8):
        case.add([(b,) + patterns[b][number] for b in range(16)])
    return case, "Zero samples and exact zero vectors followed by echoes"


def case_half_plane(rng):
    case = Case("half_plane", k_sel=1)
    quarter = FULL_SCALE // 4
    patterns = {
        0: [(-quarter, 0)] * 10,
        1: [(-quarter, 3 if n % 2 else -3) for n in range(10)],
        2: [(clip16(quarter * math.cos(1.75 * n)), clip16(quarter * math.sin(1.75 * n))) for n in range(10)],
        3: [(-FULL_SCALE, 0), (-FULL_SCALE, -FULL_SCALE)] * 5,
        4: [(-1, 0), (-1, 1), (-2, -1)] * 3 + [(-1, 0)],
        5: [(-9000, 6000)] * 10,
        6: [(-7000, -11000)] * 10,
        7: [(0, -quarter), (0, quarter)] * 5,
    }
    for bin_index in range(8, 16):
        patterns[bin_index] = [(-rng.randint(1, quarter), rng.randint(-quarter, quarter)) for _ in range(10)]
    for number in range(10):
        case.add([(b,) + patterns[b][number] for b in range(16)])
    return case, "Samples in the left half-plane and on the negative real axis, k = 5: the half-plane fold"


def case_range(rng):
    case = Case("range", k_sel=2)
    scene = Scene(rng, range(264), noise_lsb=(20.0, 200.0), echo_share=0.5)
    low = list(range(264))

    # Out-of-range index b aliases bin b - BINS if the word is taken modulo 128
    sequences = [
        low,
        list(range(BINS, BINS + 264)),
        low,
        low,
        low,
        list(range(0, 41)) + [BINS, BINS + 1] + list(range(41, 264)),
        low + [2047],
        [2047] + list(range(0, 101)),
        low,
    ]
    for number, sequence in enumerate(sequences):
        case.add([(b,) + (scene.sample(b, number) if b < BINS else
                          (rng.randint(-FULL_SCALE, FULL_SCALE - 1), rng.randint(-FULL_SCALE, FULL_SCALE - 1)))
                  for b in sequence])
    return case, "Out-of-range indices in bursts and between in-range bins: zero results, no effect on any bin"


def case_range_burst(rng):
    case = Case("range_burst", k_sel=2)
    for _ in range(4):
        case.add([(b, rng.randint(-FULL_SCALE, FULL_SCALE - 1), rng.randint(-FULL_SCALE, FULL_SCALE - 1))
                  for b in range(BINS, 2048)])
    return case, "Four bursts of every out-of-range index at the full rate: counters that change in every cycle"


def case_transient(rng):
    case = Case("transient", k_sel=3)
    clutter = complex(0.25 * FULL_SCALE * math.cos(0.3), 0.25 * FULL_SCALE * math.sin(0.3))
    for number in range(300):
        if 100 <= number < 104:
            value = complex(rng.uniform(-1, 1), rng.uniform(-1, 1)) * 30000
        else:
            value = clutter * complex(math.cos(0.002 * number), math.sin(0.002 * number))
            value += complex(rng.gauss(0, 2), rng.gauss(0, 2))
        case.add([(0, clip16(value.real), clip16(value.imag))])
    return case, "Strong transient then a cancelled residual: 300 one-bin symbols of bin 0, k = 7"


def case_onebin(rng):
    case = Case("onebin", k_sel=3)
    clutter = complex(0.25 * FULL_SCALE * math.cos(0.9), 0.25 * FULL_SCALE * math.sin(0.9))
    for number in range(12):
        value = clutter + complex(rng.gauss(0, 30), rng.gauss(0, 30))
        case.add([(0, clip16(value.real), clip16(value.imag))])
    return case, "Twelve more one-bin symbols of bin 0 under sink stalls, k = 7"


def case_small_signal(rng):
    case = Case("small_signal", k_sel=3)
    clutter_size = amplitude(-10.0)
    echo_size = amplitude(-63.0)
    bins = []
    for index in range(64):
        bins.append((rng.uniform(0, 2 * math.pi), rng.uniform(-0.002, 0.002), rng.uniform(0.1, 0.45),
                     rng.uniform(0, 2 * math.pi)))

    # Build the case and a twin without the echo, which shows that the echo reaches the residual
    for target, size in ((case, echo_size), (Case("small_signal_clutter", k_sel=3), 0.0)):
        for number in range(48):
            symbol = []
            for index, (phase, drift, doppler, start) in enumerate(bins):
                angle = phase + drift * number
                echo_angle = start + 2 * math.pi * doppler * number
                value = clutter_size * complex(math.cos(angle), math.sin(angle))
                value += size * complex(math.cos(echo_angle), math.sin(echo_angle))
                symbol.append((index, clip16(value.real), clip16(value.imag)))
            target.add(symbol)
        if target is not case:
            case.twin = target
    return case, "Echo near -63 dBFS under clutter at -10 dBFS, 48 symbols of 64 bins, k = 7"


def case_order(rng):
    case = Case("order", k_sel=2)
    scene = Scene(rng, range(2048), echo_share=0.3)
    sequences = [
        list(range(1, 64)),
        list(range(0, 11)) + [10] + list(range(11, 64)),
        list(range(0, 20)) + list(range(21, 64)),
        list(range(0, 41)) + list(range(5, 64)),
        list(range(0, 64)),
        list(range(3, 64)),
        list(range(0, 31)) + [2047] + list(range(31, 64)),
        list(range(0, 64)),
        list(range(0, 64)),
    ]
    for number, sequence in enumerate(sequences):
        case.add([(b,) + scene.sample(b, number) for b in sequence])
    return case, "Repeated, skipped, backward and out-of-range indices: order errors"


def case_saturation(rng):
    case = Case("saturation", k_sel=2)
    top = FULL_SCALE - 1
    bottom = -FULL_SCALE
    for number in range(8):
        symbol = []
        for b in range(16):
            if b < 4:
                value = (top, top) if number < 6 else (bottom, bottom)
            elif b < 8:
                value = (top, 0) if number < 6 else (bottom, 0)
            elif b < 12:
                value = (top, bottom) if number % 2 == 0 or number >= 6 else (bottom, top)
            else:
                value = (rng.choice([top, bottom]), rng.choice([top, bottom]))
            symbol.append((b,) + value)
        case.add(symbol)
    return case, "Full-scale samples whose sign flips: saturated residuals"


def case_power_peak(rng):
    case = Case("power_peak", k_sel=3)
    corners = (FULL_SCALE - 1, -FULL_SCALE)
    for _ in range(POWER_PEAK_SYMBOLS):
        case.add([(b, rng.choice(corners), rng.choice(corners)) for b in range(4 * LANES)])
    return case, (f"{POWER_PEAK_SYMBOLS} symbols of 48 bins of full-scale samples with random signs, k = 7: "
                  "residual power codes up to the highest exponent that the update reaches")


def event_case(rng, name, symbols, bins, event_symbol, trigger_position, kind, before, after, k_sel=2, enable=1,
               repeat_in_symbol=None):
    case = Case(name, k_sel=k_sel, enable=enable)
    scene = Scene(rng, range(bins), clutter_dbfs=(-24.0, -10.0), noise_lsb=(50.0, 300.0), echo_share=0.5,
                  echo_dbfs=(-30.0, -14.0))
    for number in range(symbols):
        sequence = list(range(bins))
        if repeat_in_symbol is not None and number == repeat_in_symbol:
            sequence = sequence[:11] + [10] + sequence[11:]
        case.add([(b,) + scene.sample(b, number) for b in sequence])
    if kind == "k":
        case.k_sel = before
    elif kind == "enable":
        case.enable = before
    case.set_event(kind, event_symbol, trigger_position, after)
    return case


def stream_case(rng, name, symbols, bins, k_sel=2, trigger=None, repeat_in_symbol=None):
    case = Case(name, k_sel=k_sel)
    scene = Scene(rng, range(bins), noise_lsb=(20.0, 200.0), echo_share=0.5)
    for number in range(symbols):
        sequence = list(range(bins))
        if repeat_in_symbol is not None and number == repeat_in_symbol:
            sequence = sequence[:11] + [10] + sequence[11:]
        case.add([(b,) + scene.sample(b, number) for b in sequence])
    if trigger is not None:
        case.set_trigger(*trigger)
    return case


# Case list: (case, note, start), where start is "fresh" or the name of the case whose end state it continues
def all_cases():
    rng = random.Random(20240611)
    cases = []

    def add(entry, start="fresh"):
        case, note = entry
        cases.append((case, note, start))

    add(case_workload(rng))
    add(case_warmup(rng))
    add(case_random(rng), "warmup")
    add(case_interlock(rng), "random")
    add(case_zero(rng))
    add(case_half_plane(rng), "zero")
    add(case_transient(rng))
    add(case_onebin(rng), "transient")
    add(case_small_signal(rng))
    add(case_order(rng))
    add(case_saturation(rng))
    add(case_range(rng))
    add(case_range_burst(rng))
    add((event_case(rng, "kswitch", 5, 256, 3, 40, "k", 1, 3),
         "FORGET written from K_SEL 1 to 3 inside symbol 3 of five symbols of 256 bins"))
    add((event_case(rng, "enable_off", 5, 128, 3, 16, "enable", 1, 0, k_sel=3),
         "CTRL.ENABLE written to 0 inside symbol 3 of five symbols of 128 bins, k = 7"))
    add((event_case(rng, "enable_on", 6, 128, 4, 16, "enable", 0, 1, k_sel=3),
         "CTRL.ENABLE written to 1 inside symbol 4 of six symbols of 128 bins, k = 7"))
    add((event_case(rng, "clear_mid", 6, 256, 4, 32, "clear", None, None, repeat_in_symbol=1),
         "CTRL.CLEAR written inside symbol 4 of six symbols of 256 bins, bin 10 repeated in symbol 1"))
    add((event_case(rng, "clear_cfgreset", 6, 256, 4, 32, "clear", None, None),
         "CTRL.CLEAR written inside symbol 4, then a cfg reset while the clear runs"))
    add((stream_case(rng, "core_mid", 6, 64, k_sel=1, trigger=(4, 20), repeat_in_symbol=1),
         "Stream cut by a core reset inside symbol 4, k = 5, bin 10 repeated in symbol 1"))
    add((stream_case(rng, "after_core", 5, 64, k_sel=1), "Fresh stream after a core reset, k = 5"))
    add((stream_case(rng, "cfg_mid", 6, 64, k_sel=2, trigger=(3, 10), repeat_in_symbol=1),
         "Stream that runs on through a cfg reset inside symbol 3, bin 10 repeated in symbol 1"))
    add((stream_case(rng, "both_mid", 4, 64, k_sel=2, trigger=(2, 30)),
         "Stream cut by both resets inside symbol 2"), "cfg_mid")
    add((stream_case(rng, "after_both", 5, 64, k_sel=2), "Fresh stream after both resets, default k"))
    add((event_case(rng, "cfg_k", 5, 128, 3, 16, "k", 0, 2),
         "K_SEL 0 returned to its default by a cfg reset inside symbol 3 of five symbols of 128 bins"))
    add((stream_case(rng, "sweep_k1", 4, 64, k_sel=1), "Fresh stream after a swept core reset, k = 5"))
    add((stream_case(rng, "sweep_k3", 4, 64, k_sel=3), "Fresh stream after a swept core reset, k = 7"))
    add((stream_case(rng, "sweep_k2", 4, 64, k_sel=2), "Fresh stream after swept resets, default k"))
    add((stream_case(rng, "sweep_cfg", 24, 64, k_sel=2), "Stream that runs on through swept cfg resets"))
    add((stream_case(rng, "random_fresh", 6, 64, k_sel=2), "Fresh stream cut by resets at random phases"))
    add(case_power_peak(rng))
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default="tests/cases/top")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    ends = {}
    for case, note, start in all_cases():
        print(f"{GENERATOR}: running {case.name}")
        model = TopModel(lanes=LANES) if start == "fresh" else copy.deepcopy(ends[start])
        if case.name == "half_plane":
            count_folds(copy.deepcopy(model), case)
        lines, end_model = build_lines(model, case)
        ends[case.name] = end_model
        check_case(case, lines)
        write_case(args.out, case.name, lines, note)

    with open(os.path.join(args.out, "SOURCE"), "w") as handle:
        handle.write(f"Generated by {GENERATOR} from model/mti_model.py.\n")


def count_folds(model, case):
    """Count the folded stage inputs of a case and require folds in every stage."""
    folds = [0, 0, 0]
    for symbol in case.symbols:
        for bin_index, i_part, q_part in symbol:
            trace = {}
            bin_update(model.factor[bin_index], model.history[bin_index], i_part, q_part, case.k_sel, 1, trace)
            for stage, record in enumerate(trace["stages"]):
                folds[stage] += record.get("fold", 0)
            model.accept(bin_index, i_part, q_part, case.k_sel, case.enable)
    print(f"{GENERATOR}: {case.name}: folded inputs in stages 1, 2, 3: {folds[0]} {folds[1]} {folds[2]}")
    assert min(folds) >= 10, f"{case.name}: every stage must fold some inputs"


def check_case(case, lines):
    """Check the properties that each directed case relies on."""
    name = case.name
    if name == "warmup":
        assert sum(1 for line in lines if line[0] & FLAG_FIRST_RESIDUAL) == 64, name
    if name == "transient":
        powers = [line[6] for line in lines]
        print(f"{GENERATOR}: transient power codes at 99, 104, 150, 200, 299: "
              f"{powers[99]:04x} {powers[104]:04x} {powers[150]:04x} {powers[200]:04x} {powers[299]:04x}")
        assert powers[99] < powers[104], "the transient must raise the power"
        assert powers[299] < powers[200] < powers[150], "power must decay after the transient"
    if name == "small_signal":
        twin, _ = build_lines(TopModel(lanes=LANES), case.twin)
        tail = range(len(lines) - 16 * 64, len(lines))
        rms = math.sqrt(sum(lines[n][4] ** 2 + lines[n][5] ** 2 for n in tail) / len(tail))
        change = math.sqrt(sum((lines[n][4] - twin[n][4]) ** 2 + (lines[n][5] - twin[n][5]) ** 2 for n in tail)
                           / len(tail))
        print(f"{GENERATOR}: small_signal residual rms over the last 16 symbols: {rms:.1f} LSB, changed by "
              f"{change:.1f} LSB rms by the echo of {amplitude(-63.0):.1f} LSB")
        assert change > 0.3 * amplitude(-63.0), "the echo must reach the residual"
    if name == "saturation":
        count = sum(1 for line in lines if line[0] & FLAG_SAT_OLD)
        print(f"{GENERATOR}: saturation: {count} saturated bins")
        assert count > 0
    if name == "range":
        high = [line for line in lines if line[1] >= BINS]
        residuals = sum(1 for line in lines if line[1] < BINS and any(line[4:7]))
        print(f"{GENERATOR}: range: {len(high)} out-of-range samples, {residuals} in-range residuals")
        assert all(line[4:7] == (0, 0, 0) for line in high) and residuals > 500, name
    if name == "power_peak":
        peaks = [0] * LANES
        for line in lines:
            peaks[line[1] % LANES] = max(peaks[line[1] % LANES], (line[6] >> 11) & 0x1F)
        print(f"{GENERATOR}: power_peak: highest exponent field per lane: {' '.join(str(e) for e in peaks)}")
        assert min(peaks) >= POWER_PEAK_EXPONENT, "every lane must reach the top of the power range"
    if name == "zero":
        first = [line for line in lines if line[1] == 0][6]
        print(f"{GENERATOR}: zero: echo after zero samples gives {first[4]} {first[5]} {first[6]:04x}")
        assert abs(first[4]) > 1000, "the first echo of a quiet bin must pass"


# Flow-control cases
from mti_model import EXPONENT_MAX, pack_history  # noqa: E402

FLOW_CADENCE_SYMBOLS = 40
FLOW_LEARN_SYMBOLS = 12
FLOW_RESUME_SYMBOLS = 3


def flow_sample(rng, number, dbfs):
    """One sample of bin 0: a slowly turning clutter line with noise."""
    angle = 0.4 + 0.05 * number
    value = amplitude(dbfs) * complex(math.cos(angle), math.sin(angle))
    value += complex(rng.gauss(0, 40), rng.gauss(0, 40))
    return clip16(value.real), clip16(value.imag)


def case_flow_cadence(rng):
    case = Case("flow_cadence", enable=0)
    for _ in range(FLOW_CADENCE_SYMBOLS):
        case.add([(0, rng.randint(-2048, 2047), rng.randint(-2048, 2047))])
    return case, (f"{FLOW_CADENCE_SYMBOLS} one-bin symbols of bin 0 with ENABLE 0 at the full rate: "
                  "pass-through bins at the lane's cadence")


def case_flow_learn(rng):
    case = Case("flow_learn")
    for number in range(FLOW_LEARN_SYMBOLS - 1):
        case.add([(0,) + flow_sample(rng, number, -30.0)])

    # End on a strong sample, so that its write-back moves the row exponents
    case.add([(0,) + flow_sample(rng, FLOW_LEARN_SYMBOLS - 1, -3.0)])
    return case, (f"{FLOW_LEARN_SYMBOLS} one-bin symbols of bin 0 with ENABLE 1, the last strong: its enabled bin "
                  "is sent alone and holds the word")


def case_flow_pass(rng):
    case = Case("flow_pass", enable=0)
    case.add([(0,) + flow_sample(rng, FLOW_LEARN_SYMBOLS, -30.0)])
    return case, "One pass-through bin of bin 0, sent while the enabled bin before it holds the word"


def case_flow_resume(rng):
    case = Case("flow_resume")
    for number in range(FLOW_RESUME_SYMBOLS):
        case.add([(0,) + flow_sample(rng, FLOW_LEARN_SYMBOLS + 1 + number, -30.0)])
    return case, (f"{FLOW_RESUME_SYMBOLS} enabled one-bin symbols of bin 0 after the pass-through bin: the first "
                  "reads the history that the pass-through bin wrote")


def case_flow_stream(rng):
    case = Case("flow_stream", enable=0)
    symbol = []
    for b in range(BINS):
        code = (b * 41 + 7) & 0xFFFF
        i_part = code - 0x10000 if code & 0x8000 else code
        symbol.append((b, i_part, rng.randint(-FULL_SCALE, FULL_SCALE - 1)))
    case.add(symbol)
    return case, "One symbol of 1,536 pass-through bins whose results all differ, under out_ready patterns"


def accept_symbols(model, case):
    for symbol in case.symbols:
        for bin_index, i_part, q_part in symbol:
            model.accept(bin_index, i_part, q_part, case.k_sel, case.enable)


def check_flow_cases(cadence, learn, passing, resume):
    """Require the first resumed bin to tell the pass-through bin's history write from its faults."""
    model = TopModel(lanes=LANES)
    accept_symbols(model, cadence)
    held = copy.deepcopy(learn)
    enabled = held.symbols.pop()
    accept_symbols(model, held)
    samples_before, count_before, exponents_before = unpack_history(model.history[0])
    bin_index, i_part, q_part = enabled[0]
    model.accept(bin_index, i_part, q_part, learn.k_sel, learn.enable)
    written = model.history[0]
    samples_after, count_after, exponents_after = unpack_history(written)
    _, pass_i, pass_q = passing.symbols[0][0]
    assert model.accept(0, pass_i, pass_q, passing.k_sel, passing.enable) == (pass_i, pass_q, 0)
    _, next_i, next_q = resume.symbols[0][0]
    expected = copy.deepcopy(model).accept(0, next_i, next_q, resume.k_sel, resume.enable)
    print(f"{GENERATOR}: flow: row exponents {exponents_before} before the enabled bin, {exponents_after} after it")

    # Give the pass-through bin's history write each fault in turn
    count_next = min(count_after + 1, 3)
    faults = {
        "read before the enabled bin's write": pack_history([(pass_i, pass_q)] + samples_before[:2],
                                                            min(count_before + 1, 3), exponents_before),
        "overwritten by the enabled bin's write": written,
        "cleared exponents": pack_history([(pass_i, pass_q)] + samples_after[:2], count_next, (EXPONENT_MAX,) * 3),
        "exponents from before the enabled bin": pack_history([(pass_i, pass_q)] + samples_after[:2], count_next,
                                                              exponents_before),
    }
    for fault, history in faults.items():
        faulty = copy.deepcopy(model)
        faulty.history[0] = history
        result = faulty.accept(0, next_i, next_q, resume.k_sel, resume.enable)
        print(f"{GENERATOR}: flow: first resumed bin gives {result} with a pass-through write {fault}, "
              f"{expected} without")
        assert result != expected, f"flow_resume cannot tell a pass-through write {fault}"


# Register the flow-control cases behind the listed ones, which keep their own random draws
listed_cases = all_cases


def all_cases():
    cases = listed_cases()
    rng = random.Random(20250412)
    cadence = case_flow_cadence(rng)
    learn = case_flow_learn(rng)
    passing = case_flow_pass(rng)
    resume = case_flow_resume(rng)
    check_flow_cases(cadence[0], learn[0], passing[0], resume[0])
    cases.append(cadence + ("fresh",))
    cases.append(learn + ("flow_cadence",))
    cases.append(passing + ("flow_learn",))
    cases.append(resume + ("flow_pass",))
    cases.append(case_flow_stream(rng) + ("fresh",))
    return cases


if __name__ == "__main__":
    main()
