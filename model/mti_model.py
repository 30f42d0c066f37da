"""Uberaba-MTI reference model"""

import math

# Formats
CORDIC_BITS = 20
CORDIC_ITERATIONS = 18
FRACTION_BITS = 14
STORED_BITS = 16
SAMPLE_BITS = 16
ONE = 1 << FRACTION_BITS
BINS_PER_LANE = 128
COUNTER_MASK = (1 << 32) - 1
POWER_MAX = 0xFFFF

# Word layouts
FACTOR_FIELDS = (
    "r11", "r12_re", "r12_im", "r13_re", "r13_im", "z1_re", "z1_im",
    "r22", "r23_re", "r23_im", "z2_re", "z2_im",
    "r33", "z3_re", "z3_im",
    "E",
)
FACTOR_BITS = 256
HISTORY_BITS = 113
COUNT_SHIFT = 96
EXPONENT_SHIFT = 98
EXPONENT_MAX = 31

# Scales
# A value at scale s is the release 1.0 array value times 2^(s - 2). A sample x enters at s as x * 2^(s - 5)
# datapath LSBs. Every incoming part of a stage is at most 2.0 (2^15 LSBs) in magnitude, and a stored row's largest
# part is written at 2.0 to 4.0 (2^16 LSBs), which keeps one more bit of the stored row than an octave lower.
SAMPLE_SHIFT = 5
PART_BITS = 15
STORED_PART_BITS = 16


def round_ta(p, s):
    """Round p / 2^s to nearest, ties away from zero."""
    if s <= 0:
        return p << -s
    return (p + (1 << (s - 1)) - (1 if p < 0 else 0)) >> s


def sat(v, bits):
    """Saturate v to a signed field of the given width."""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if v > high else low if v < low else v


def wrap(v, bits=CORDIC_BITS):
    """Wrap v to a signed two's complement field of the given width."""
    mask = (1 << bits) - 1
    v &= mask
    return v - (1 << bits) if v >> (bits - 1) else v


def round_shift(p, d):
    """p * 2^d, rounded to nearest with ties away from zero when d is negative."""
    if d >= 0:
        return p << d
    return round_ta(p, -d)


def magnitude_bits(values):
    """Bit length of the OR of the parts' one's complement magnitudes (|v| for v >= 0, |v| - 1 below)."""
    combined = 0
    for value in values:
        combined |= value if value >= 0 else ~value
    return combined.bit_length()


def fits(value, bits=CORDIC_BITS):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


# Constant scaler table
def _cordic_gain():
    gain = 1.0
    for i in range(CORDIC_ITERATIONS):
        gain *= math.sqrt(1.0 + 2.0 ** (-2 * i))
    return gain


K = _cordic_gain()
SCALE_FRACTION_BITS = 18


def _constant(c):
    return int(round(c * (1 << SCALE_FRACTION_BITS)))


SQRT_LAMBDA = tuple(_constant(math.sqrt(1.0 - 2.0 ** -(4 + k_sel))) for k_sel in range(4))
SQRT_LAMBDA_K = tuple(_constant(math.sqrt(1.0 - 2.0 ** -(4 + k_sel)) * K) for k_sel in range(4))
GAIN_K = _constant(K)
INV_K = _constant(1.0 / K)
INV_K2 = _constant(1.0 / K ** 2)
INV_K3 = _constant(1.0 / K ** 3)

# Check constants against the specification's table
assert SQRT_LAMBDA == (253820, 258015, 260088, 261118)
assert SQRT_LAMBDA_K == (417980, 424890, 428302, 429999)
assert (GAIN_K, INV_K, INV_K2, INV_K3) == (431688, 159188, 96667, 58701)
assert all(c < (1 << 19) for c in SQRT_LAMBDA + SQRT_LAMBDA_K + (GAIN_K, INV_K, INV_K2, INV_K3))


# The vectoring unit's arithmetic shifts leave K^2 r_kk' about 5 LSBs high, 2 LSBs after 1/K^2, in every update. The
# new diagonal is lowered by that much, since a diagonal that forgets too slowly keeps a stronger scene's factor.
DIAG_BIAS = 2


def scale(v, constant):
    """Constant scaler: sat20(round(v * C, 18))."""
    return sat(round_ta(v * constant, SCALE_FRACTION_BITS), CORDIC_BITS)


def to_datapath(q412):
    """Stored Q4.12 value to the Q6.14 datapath at its own exponent."""
    return q412 << 2


def load_stored(q412, shift):
    """Stored Q4.12 value to the datapath, shifted right by exponent minus stage scale and rounded once."""
    return round_ta(q412 << 2, shift)


def writeback(v, shift=0):
    """Datapath value times 2^shift to stored Q4.12, as (value, saturated)."""
    rounded = round_shift(v, shift - 2)
    stored = sat(rounded, STORED_BITS)
    return stored, stored != rounded


def row_exponent(values, scale_value):
    """Exponent that puts a row's largest part, now at the given scale, in [2, 4] of Q4.12."""
    return max(0, min(EXPONENT_MAX, scale_value + STORED_PART_BITS - magnitude_bits(values)))


def renormalize(diag, elems, scale_value):
    """Write a row back at its new exponent: (diag, elems, exponent, saturated)."""
    parts = [diag] + [part for pair in elems for part in pair]
    exponent = row_exponent(parts, scale_value)
    shift = exponent - scale_value
    diag_out, saturated = writeback(diag, shift)
    elems_out = []
    for re, im in elems:
        re_out, re_sat = writeback(re, shift)
        im_out, im_sat = writeback(im, shift)
        elems_out.append((re_out, im_out))
        saturated = saturated or re_sat or im_sat
    return diag_out, elems_out, exponent, saturated


def next_scale(row, scale_value, exponent):
    """Scale of the next stage: its row's exponent, lowered until the incoming parts are at most 2.0."""
    parts = [part for pair in row for part in pair]
    return max(0, min(exponent, scale_value + PART_BITS - magnitude_bits(parts)))


def sample_scale(samples, exponent):
    """Scale of stage 1: the first row's exponent, lowered until the snapshot and d are at most 2.0."""
    parts = [part for pair in samples for part in pair]
    return min(exponent, PART_BITS + SAMPLE_SHIFT - magnitude_bits(parts))


def forget_k(k_sel):
    return 4 + k_sel


def forget_lambda(k_sel):
    return 1.0 - 2.0 ** -forget_k(k_sel)


# CORDIC units
def cordic_iterate(x, y, direction, i):
    if direction == 0:
        return wrap(x + (y >> i)), wrap(y - (x >> i))
    return wrap(x - (y >> i)), wrap(y + (x >> i))


def cordic_vector(x, y):
    """Vectoring unit: returns (x_out, sigma), sigma being 18 direction bits."""
    x = wrap(x)
    y = wrap(y)
    sigma = []
    for i in range(CORDIC_ITERATIONS):
        direction = 0 if y >= 0 else 1
        sigma.append(direction)
        x, y = cordic_iterate(x, y, direction, i)
    return x, sigma


def cordic_rotate(x, y, sigma, follow=True):
    """Rotation unit: replays sigma (follow) or its inverse."""
    x = wrap(x)
    y = wrap(y)
    for i, direction in enumerate(sigma):
        x, y = cordic_iterate(x, y, direction if follow else 1 - direction, i)
    return x, y


def fold(x, y):
    """Half-plane fold: returns (x, y, f), negated when x is negative."""
    if x < 0:
        return wrap(-x), wrap(-y), 1
    return x, y, 0


def sigma_angle(sigma):
    """Clockwise angle in radians that a sign word turns a vector by."""
    return sum(math.atan(2.0 ** -i) * (1 if d == 0 else -1) for i, d in enumerate(sigma))


def _negate_if(pair, f):
    if f:
        return wrap(-pair[0]), wrap(-pair[1])
    return pair


def row_stage(row, gamma, diag, elems, k_sel, trace=None):
    """One row stage at one scale.

    row is x_k ... x_4 as (re, im) Q6.14 pairs, gamma is Q6.14, diag and elems are row k of the factor already loaded
    into the datapath at the stage's scale. Returns (row_out, gamma_out, diag_new, elems_new), all in the datapath at
    the same scale; the row is written back by renormalize.

    When trace is a dict it receives the unit values in datapath units: zero; fold, folded, mag and phi of the
    first vectoring pass; diag_scaled, diag_gain2 and theta of the second; per column in columns, load and turned
    (unit A before and after the +phi turn), x_scaled, unit_a and unit_b (after the theta rotation), out,
    back_load and back (unit A before and after the -phi turn) and element; gamma_unit; then diag_new, elems_new,
    row_out and gamma_out.
    """
    columns = len(elems)
    assert len(row) == columns + 1
    x_k = row[0]
    diag_dp = diag
    elems_dp = list(elems)
    record = {} if trace is None else trace
    record["zero"] = x_k[0] == 0 and x_k[1] == 0
    record["columns"] = []

    # Pass an exactly zero vector through unrotated
    if record["zero"]:
        root = SQRT_LAMBDA[k_sel]
        diag_new = scale(diag_dp, root)
        elems_new = [(scale(re, root), scale(im, root)) for re, im in elems_dp]
        row_out = [tuple(pair) for pair in row[1:]]
        gamma_out = gamma
    else:
        # Fold and vector x_k
        folded_x, folded_y, f = fold(*x_k)
        mag, phi = cordic_vector(folded_x, folded_y)
        record.update(fold=f, folded=(folded_x, folded_y), mag=mag, phi=phi)

        # Vector the scaled diagonal against mag
        diag_scaled = scale(diag_dp, SQRT_LAMBDA_K[k_sel])
        diag_gain2, theta = cordic_vector(diag_scaled, mag)
        diag_new = max(0, scale(diag_gain2, INV_K2) - DIAG_BIAS)
        record.update(diag_scaled=diag_scaled, diag_gain2=diag_gain2, theta=theta)

        row_out = []
        elems_new = []
        for (r_re, r_im), (x_re, x_im) in zip(elems_dp, row[1:]):
            column = {}

            # Turn the element by +phi
            load = _negate_if((scale(r_re, SQRT_LAMBDA[k_sel]), scale(r_im, SQRT_LAMBDA[k_sel])), f)
            turned = cordic_rotate(load[0], load[1], phi, follow=False)

            # Rotate both pairs by theta
            x_scaled = (scale(x_re, GAIN_K), scale(x_im, GAIN_K))
            unit_a = cordic_rotate(turned[0], x_scaled[0], theta, follow=True)
            unit_b = cordic_rotate(turned[1], x_scaled[1], theta, follow=True)

            # Form the outgoing element
            out = (scale(unit_a[1], INV_K2), scale(unit_b[1], INV_K2))

            # Turn the element back by -phi
            back_load = _negate_if((unit_a[0], unit_b[0]), f)
            back = cordic_rotate(back_load[0], back_load[1], phi, follow=True)
            element = (scale(back[0], INV_K3), scale(back[1], INV_K3))

            column.update(load=load, turned=turned, x_scaled=x_scaled, unit_a=unit_a, unit_b=unit_b,
                          out=out, back_load=back_load, back=back, element=element)
            record["columns"].append(column)
            row_out.append(out)
            elems_new.append(element)

        # Rotate gamma by theta
        gamma_unit = cordic_rotate(0, gamma, theta, follow=True)
        gamma_out = scale(gamma_unit[1], INV_K)
        record["gamma_unit"] = gamma_unit

    record.update(diag_new=diag_new, elems_new=elems_new, row_out=row_out, gamma_out=gamma_out)
    return row_out, gamma_out, diag_new, elems_new


# Residual power
def power_fields(code):
    """Return (M, e) of a power code: E = M * 2^(e - 34) in the array scale."""
    exponent = (code >> 11) & 0x1F
    mantissa = code & 0x7FF
    if exponent == 0:
        return mantissa, 1
    return 2048 + mantissa, exponent


def square_term(eps_re, eps_im, scale_value):
    """|eps|^2 of a residual at the given scale, with 40 fraction bits, cut below bit 0."""
    squares = eps_re * eps_re + eps_im * eps_im
    shift = 16 - 2 * scale_value
    return squares << shift if shift >= 0 else squares >> -shift


def power_sum(E_code, eps_re, eps_im, k_sel, scale_value=2):
    """lambda E + |eps|^2 as an integer with 40 fraction bits, eps at the given scale."""
    k = forget_k(k_sel)
    significand, exponent = power_fields(E_code)
    decayed = significand * ((1 << k) - 1) << (exponent + 6 - k)
    return decayed + square_term(eps_re, eps_im, scale_value)


def encode_power_sum(total):
    """Round an exact sum with 40 fraction bits to a power code, as (code, saturated)."""
    if total == 0:
        return 0, False
    lead = total.bit_length() - 1
    if lead < 18:
        return round_ta(total, 7), False
    exponent = lead - 17
    significand = round_ta(total, lead - 11)
    if significand == 4096:
        significand = 2048
        exponent += 1
    if exponent > 31:
        return POWER_MAX, True
    return (exponent << 11) | (significand - 2048), False


def power_update(E_code, eps_re, eps_im, k_sel, scale_value=2):
    """Return (code, saturated) of E' = lambda E + |eps|^2."""
    return encode_power_sum(power_sum(E_code, eps_re, eps_im, k_sel, scale_value))


def decode_power(code):
    """Power code to its value in squared input full-scale units."""
    significand, exponent = power_fields(code)
    return significand * 2.0 ** (exponent - 30)


def decode_power_array(code):
    """Power code to its value in the array scale (x/4)."""
    return decode_power(code) / 16.0


# Word packing
def _field(word, index):
    return wrap((word >> (16 * index)) & 0xFFFF, 16)


def unpack_factor(word):
    """Factor word to a dict of FACTOR_FIELDS (E unsigned, the rest signed)."""
    fields = {name: _field(word, index) for index, name in enumerate(FACTOR_FIELDS)}
    fields["E"] &= 0xFFFF
    return fields


def pack_factor(fields):
    """Dict of FACTOR_FIELDS (missing ones 0) to a factor word."""
    word = 0
    for index, name in enumerate(FACTOR_FIELDS):
        word |= (int(fields.get(name, 0)) & 0xFFFF) << (16 * index)
    return word


def factor_rows(fields):
    """Split factor fields into three (diag, [(re, im), ...]) rows and E."""
    rows = [
        (fields["r11"], [(fields["r12_re"], fields["r12_im"]), (fields["r13_re"], fields["r13_im"]),
                         (fields["z1_re"], fields["z1_im"])]),
        (fields["r22"], [(fields["r23_re"], fields["r23_im"]), (fields["z2_re"], fields["z2_im"])]),
        (fields["r33"], [(fields["z3_re"], fields["z3_im"])]),
    ]
    return rows, fields["E"]


def rows_to_fields(rows, E_code):
    names = (("r11", ("r12", "r13", "z1")), ("r22", ("r23", "z2")), ("r33", ("z3",)))
    fields = {"E": E_code}
    for (diag_name, elem_names), (diag, elems) in zip(names, rows):
        fields[diag_name] = diag
        for name, (re, im) in zip(elem_names, elems):
            fields[name + "_re"] = re
            fields[name + "_im"] = im
    return fields


def unpack_history(word):
    """History word to ([(i, q) of x[n-1], x[n-2], x[n-3]], count, [e1, e2, e3])."""
    samples = [(_field(word, 2 * j), _field(word, 2 * j + 1)) for j in range(3)]
    codes = [(word >> (EXPONENT_SHIFT + 5 * j)) & 0x1F for j in range(3)]
    return samples, (word >> COUNT_SHIFT) & 0x3, [EXPONENT_MAX - code for code in codes]


def pack_history(samples, count, exponents=(EXPONENT_MAX,) * 3):
    """Samples x[n-1], x[n-2], x[n-3] as (i, q), the count and the row exponents to a history word.

    Each exponent is stored as 31 - e, so that a cleared word reads as the finest scale.
    """
    word = 0
    for j, (i_part, q_part) in enumerate(samples):
        word |= (int(i_part) & 0xFFFF) << (32 * j)
        word |= (int(q_part) & 0xFFFF) << (32 * j + 16)
    for j, exponent in enumerate(exponents):
        assert 0 <= exponent <= EXPONENT_MAX
        word |= (EXPONENT_MAX - int(exponent)) << (EXPONENT_SHIFT + 5 * j)
    return word | ((int(count) & 0x3) << COUNT_SHIFT)


# Lane datapath
def bin_update(factor_word, history_word, x_i, x_q, k_sel, enable=1, trace=None):
    """One bin update of a lane.

    Returns a dict: res_i, res_q, power, sat, factor (new factor word, or None when it is not written),
    history (new history word), warm_up. When trace is a dict it receives the row as it enters stage 1, the stage
    scales, the row exponents read and written, eps, gamma, the power sum and one row_stage trace per stage.
    """
    x_i = int(x_i)
    x_q = int(x_q)
    samples, count, exponents = unpack_history(history_word)
    count_next = min(count + 1, 3)
    shifted = [(x_i, x_q)] + samples[:2]
    record = {} if trace is None else trace
    record.update(count=count, exponents=list(exponents))

    # Pass the sample through when disabled, keeping the exponents read
    if not enable:
        history = pack_history(shifted, count_next, exponents)
        return dict(res_i=x_i, res_q=x_q, power=0, sat=False, factor=None, history=history, warm_up=count < 3)

    # Form the row at stage 1's scale
    stage_scale = sample_scale(samples + [(x_i, x_q)], exponents[0])
    row = [(round_shift(i_part, stage_scale - SAMPLE_SHIFT), round_shift(q_part, stage_scale - SAMPLE_SHIFT))
           for i_part, q_part in samples + [(x_i, x_q)]]
    record["row"] = list(row)

    # Run the three stages, each at its own scale
    rows, E_code = factor_rows(unpack_factor(factor_word))
    gamma = ONE
    factor_sat = False
    new_rows = []
    new_exponents = []
    record["scales"] = []
    record["stages"] = []
    for index, (diag, elems) in enumerate(rows):
        shift = exponents[index] - stage_scale
        diag_dp = load_stored(diag, shift)
        elems_dp = [(load_stored(re, shift), load_stored(im, shift)) for re, im in elems]
        assert all(fits(part) for part in [part for pair in row for part in pair])
        stage_trace = {"scale": stage_scale, "load_shift": shift, "row_in": list(row), "diag_in": diag_dp,
                       "elems_in": list(elems_dp)}
        row, gamma, diag_new, elems_new = row_stage(row, gamma, diag_dp, elems_dp, k_sel, stage_trace)
        diag_out, elems_out, exponent, stage_sat = renormalize(diag_new, elems_new, stage_scale)
        stage_trace.update(diag_out=diag_out, elems_out=elems_out, exponent_out=exponent, factor_sat=stage_sat)
        record["stages"].append(stage_trace)
        record["scales"].append(stage_scale)
        new_rows.append((diag_out, elems_out))
        new_exponents.append(exponent)
        factor_sat = factor_sat or stage_sat

        # Rescale the outgoing row to the next stage's scale
        if index < 2:
            scale_next = next_scale(row, stage_scale, exponents[index + 1])
            row = [(round_shift(re, scale_next - stage_scale), round_shift(im, scale_next - stage_scale))
                   for re, im in row]
            stage_scale = scale_next
    eps = row[0]

    # Form the residual, taking the stage 3 scale out in its rounding
    residual = []
    residual_sat = False
    for part in eps:
        rounded = round_ta(part * gamma, 9 + stage_scale)
        value = sat(rounded, SAMPLE_BITS)
        residual.append(value)
        residual_sat = residual_sat or value != rounded

    # Update the residual power
    total = power_sum(E_code, eps[0], eps[1], k_sel, stage_scale)
    power, power_sat = encode_power_sum(total)
    record.update(eps=eps, gamma=gamma, power_sum=total, residual_raw=tuple(residual), power_raw=power,
                  exponents_out=list(new_exponents))

    factor = pack_factor(rows_to_fields(new_rows, power))
    history = pack_history(shifted, count_next, new_exponents)
    if count < 3:
        return dict(res_i=0, res_q=0, power=0, sat=factor_sat, factor=factor, history=history, warm_up=True)
    return dict(res_i=residual[0], res_q=residual[1], power=power, sat=factor_sat or residual_sat or power_sat,
                factor=factor, history=history, warm_up=False)


# Top level
class TopModel:
    """Bin dispatch, per-bin words, order and range checks, sticky flags and counters of mti_top."""

    def __init__(self, lanes=16):
        assert 12 <= lanes <= 16
        self.lanes = lanes
        self.bins = BINS_PER_LANE * lanes
        self.reset()

    def reset(self):
        self.factor = [0] * self.bins
        self.history = [0] * self.bins
        self.previous = None
        self.order_error = False
        self.range_error = False
        self.saturated = False
        self.bins_in = 0
        self.bins_out = 0
        self.sat_count = 0
        self.range_count = 0
        self.order_count = 0

    def clear(self):
        self.factor = [0] * self.bins
        self.history = [0] * self.bins
        self.order_error = False
        self.range_error = False
        self.saturated = False

    def lane_of(self, bin_index):
        return bin_index % self.lanes

    def word_of(self, bin_index):
        return bin_index // self.lanes

    def sram_address(self, bin_index):
        """Return (lane pair, SRAM address {lane parity, word})."""
        lane = self.lane_of(bin_index)
        return lane // 2, ((lane & 1) << 7) | self.word_of(bin_index)

    def counters(self):
        return dict(BINS_IN=self.bins_in, BINS_OUT=self.bins_out, SAT_COUNT=self.sat_count,
                    RANGE_COUNT=self.range_count, ORDER_COUNT=self.order_count)

    def status(self):
        return dict(ORDER_ERROR=self.order_error, RANGE_ERROR=self.range_error, SATURATED=self.saturated)

    def accept(self, bin_index, i_part, q_part, k_sel=2, enable=1):
        """Accept one sample and return its result (out_i, out_q, out_power)."""
        assert 0 <= bin_index < 2048
        self.bins_in = (self.bins_in + 1) & COUNTER_MASK

        # Check the order
        in_order = bin_index == 0 or (self.previous is not None and bin_index == self.previous + 1)
        if not in_order:
            self.order_count = (self.order_count + 1) & COUNTER_MASK
            self.order_error = True
        self.previous = bin_index

        # Check the range
        if bin_index >= self.bins:
            self.range_count = (self.range_count + 1) & COUNTER_MASK
            self.range_error = True
            result = (0, 0, 0)
        else:
            update = bin_update(self.factor[bin_index], self.history[bin_index], i_part, q_part, k_sel, enable)
            if update["factor"] is not None:
                self.factor[bin_index] = update["factor"]
            self.history[bin_index] = update["history"]
            if update["sat"]:
                self.sat_count = (self.sat_count + 1) & COUNTER_MASK
                self.saturated = True
            result = (update["res_i"], update["res_q"], update["power"])

        self.bins_out = (self.bins_out + 1) & COUNTER_MASK
        return result


# Vector files
def write_hex(path, records, width_bits):
    """Write test vectors for $readmemh.

    Each record is an integer, masked to width_bits (so negative values appear in two's complement), written as
    ceil(width_bits / 4) hex digits with leading zeros, one record per line. The number of records is written in
    decimal, on one line, to the file path + ".len". Returns the number of records.
    """
    digits = (width_bits + 3) // 4
    mask = (1 << width_bits) - 1
    count = 0
    with open(path, "w") as handle:
        for record in records:
            handle.write(f"{record & mask:0{digits}x}\n")
            count += 1
    with open(path + ".len", "w") as handle:
        handle.write(f"{count}\n")
    return count
