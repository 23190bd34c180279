# Bit-exact reference model of the Patina-NPA statistics pipeline and solver

import math

WINDOW = 4096
CONTEXTS = 8
PRODUCTS = 10
SET_WORDS = 2 * CONTEXTS


def saturate(value, bits):
    """Clamp to a signed bits-wide range and report whether it clamped."""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high, True
    if value < low:
        return low, True
    return value, False


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# Soft symbols

def tanh_table():
    return [math.floor(63 * math.tanh(m / 32) + 0.5) for m in range(129)]


TANH = tanh_table()


def soft_symbol(llr):
    magnitude = TANH[abs(llr)]
    return -magnitude if llr < 0 else magnitude


def hard_decision(llr):
    return 1 if llr < 0 else 0


# Ideal signal, noise and products

def ideal_signal(taps, symbol, symbol_1, symbol_2):
    """Target output for s[k], s[k-1], s[k-2]."""
    return (taps[0] * symbol + taps[1] * symbol_1 + taps[2] * symbol_2 + 32) >> 6


def noise(sample, ideal):
    return saturate(sample - ideal, 8)[0]


def product(u, v):
    return (u * v + 8) >> 4


def position_products(previous_a, previous_b, current_a, current_b):
    return [
        product(previous_a, previous_a),
        product(previous_a, previous_b),
        product(previous_b, previous_b),
        product(current_a, previous_a),
        product(current_a, previous_b),
        product(current_b, previous_a),
        product(current_b, previous_b),
        product(current_a, current_a),
        product(current_a, current_b),
        product(current_b, current_b),
    ]


# Counted positions and contexts

def is_counted(k, offsets):
    if k < 3 or k > WINDOW - 2:
        return False
    for offset in offsets:
        if k - 1 + offset < 0 or k + offset > WINDOW - 1:
            return False
    return True


def context(hard, k):
    return 4 * hard[k - 1] + 2 * hard[k] + hard[k + 1]


# Pass accumulation

def noise_trace(samples, symbols, offset, taps, k):
    """Noise of one reader at position k, or None when its sample is outside."""
    if k < 2 or not 0 <= k + offset < WINDOW:
        return None
    ideal = ideal_signal(taps, symbols[k], symbols[k - 1], symbols[k - 2])
    return noise(samples[k + offset], ideal)


def accumulate(window_a, window_b, llrs, offsets, taps):
    """Sums [context][product] and counts [context] of one pass.

    offsets is (d_A, d_B) and taps is ((t_A0, t_A1, t_A2), (t_B0, t_B1, t_B2)).
    """
    symbols = [soft_symbol(llr) for llr in llrs]
    hard = [hard_decision(llr) for llr in llrs]
    noise_a = [noise_trace(window_a, symbols, offsets[0], taps[0], k) for k in range(WINDOW)]
    noise_b = [noise_trace(window_b, symbols, offsets[1], taps[1], k) for k in range(WINDOW)]

    sums = [[0] * PRODUCTS for _ in range(CONTEXTS)]
    counts = [0] * CONTEXTS
    for k in range(WINDOW):
        if not is_counted(k, offsets):
            continue
        row = sums[context(hard, k)]
        values = position_products(noise_a[k - 1], noise_b[k - 1], noise_a[k], noise_b[k])
        for index in range(PRODUCTS):
            row[index] += values[index]
        counts[context(hard, k)] += 1
    return sums, counts


# Reciprocal and logarithm

RECIP_SEED = [((1 << 24) // (65 + 2 * i) + 1) // 2 for i in range(32)]


def recip(v):
    """Mantissa y and exponent z with 1/v close to y * 2^-(17+z), for v > 0."""
    if v <= 0:
        raise ValueError("recip needs a positive value")
    z = v.bit_length() - 1
    u = v << (17 - z) if z <= 17 else v >> (z - 17)
    y = RECIP_SEED[(u >> 12) & 31]
    for _ in range(2):
        t = (u * y) >> 17
        y = (y * ((1 << 18) - t)) >> 17
    return y, z


LOG_BASE = [math.floor(1024 * math.log2(1 + i / 16) + 0.5) for i in range(17)]
LOG_SLOPE = [LOG_BASE[i + 1] - LOG_BASE[i] for i in range(16)]


def lg(v):
    """Base-2 logarithm in Q.10, 0 for v = 0."""
    if v <= 0:
        return 0
    z = v.bit_length() - 1
    excess = v - (1 << z)
    fraction = excess << (10 - z) if z <= 10 else excess >> (z - 10)
    segment = fraction >> 6
    return 1024 * z + LOG_BASE[segment] + ((LOG_SLOPE[segment] * (fraction & 63)) >> 6)


# Solver

def normalize(sums):
    magnitude = 0
    for value in sums:
        magnitude |= abs(value)
    shift = max(0, magnitude.bit_length() - 15)
    return [value >> shift for value in sums], shift


def solve_steps(count, sums, min_count):
    """Every intermediate of one context's solve, as a dict.

    The dict always has fail, reason, word0, word1 and saturations. Words
    and saturations are 0 for a failed context.
    """
    steps = {"count": count, "fail": True, "word0": 0, "word1": 0, "saturations": 0}
    if count < min_count:
        steps["reason"] = "count"
        return steps

    values, shift = normalize(sums)
    a, b, d, e, f, g, h, p, q, r = values
    steps.update(shift=shift, normalized=values)

    # previous-noise matrix
    det0 = a * d - b * b
    steps["det0"] = det0
    if a <= 0 or d <= 0 or det0 <= 0:
        steps["reason"] = "previous"
        return steps

    # predictor, Q2.16
    y0, z0 = recip(det0)
    numerators = [e * d - f * b, f * a - e * b, g * d - h * b, h * a - g * b]
    clamps = 0
    predictor = []
    for numerator in numerators:
        value, clamped = saturate((numerator * y0) >> (z0 + 1), 19)
        predictor.append(value)
        clamps += clamped
    p00, p01, p10, p11 = predictor
    steps["predictor"] = predictor

    # error covariance, normalized units times N
    s00 = p - ((p00 * e + p01 * f) >> 16)
    s01 = q - ((p00 * g + p01 * h) >> 16)
    s11 = r - ((p10 * g + p11 * h) >> 16)
    det_s = s00 * s11 - s01 * s01
    steps.update(s00=s00, s01=s01, s11=s11, det_s=det_s)
    if s00 <= 0 or s11 <= 0 or det_s <= 0:
        steps["reason"] = "error"
        return steps

    # inverse covariance and log-determinant, Q2.13
    y1, z1 = recip(det_s)
    scaled_count = count * y1
    shift_out = z1 + 5 + shift
    outputs = []
    for numerator in (s11, -s01, s00):
        value, clamped = saturate((numerator * scaled_count) >> shift_out, 16)
        outputs.append(value)
        clamps += clamped
    log_det, clamped = saturate(lg(det_s) + 1024 * (8 + 2 * shift) - 2 * lg(count), 16)
    clamps += clamped
    ci00, ci01, ci11 = outputs
    steps.update(inverse=outputs, log_det=log_det)

    steps["fail"] = False
    steps["reason"] = None
    steps["saturations"] = clamps
    steps["word0"] = pack_fields([value >> 3 for value in predictor])
    steps["word1"] = pack_fields([ci00, ci01, ci11, log_det])
    return steps


def pack_fields(fields):
    """Four signed 16-bit fields, the first in [15:0]."""
    word = 0
    for index, value in enumerate(fields):
        word |= (value & 0xFFFF) << (16 * index)
    return word


def solve_context(count, sums, min_count):
    steps = solve_steps(count, sums, min_count)
    return steps["fail"], steps["word0"], steps["word1"], steps["saturations"]


def solve_set(sums, counts, min_count):
    """Solved words (0 where failed), FAIL_MASK and the saturation count of a set."""
    words = []
    fail_mask = 0
    saturations = 0
    for c in range(CONTEXTS):
        fail, word0, word1, clamps = solve_context(counts[c], sums[c], min_count)
        words += [word0, word1]
        fail_mask |= fail << c
        saturations += clamps
    return words, fail_mask, saturations


def sent_set(solved, fail_mask, current):
    """The set sent to the detector: failed contexts keep the current words."""
    sent = list(solved)
    for c in range(CONTEXTS):
        if fail_mask >> c & 1:
            sent[2 * c] = current[2 * c]
            sent[2 * c + 1] = current[2 * c + 1]
    return sent


# Register fields

def offset_register(offset_a, offset_b):
    return (offset_a & 0x3F) | (offset_b & 0x3F) << 8


def offsets_from_register(value):
    return to_signed(value, 6), to_signed(value >> 8, 6)


def tap_register(taps):
    return (taps[0] & 0xFF) | (taps[1] & 0xFF) << 8 | (taps[2] & 0xFF) << 16


def taps_from_register(value):
    return tuple(to_signed(value >> (8 * j), 8) for j in range(3))


def run_pass(window_a, window_b, llrs, offsets, taps, min_count):
    """One pass from the window to the solved set."""
    sums, counts = accumulate(window_a, window_b, llrs, offsets, taps)
    words, fail_mask, saturations = solve_set(sums, counts, min_count)
    return {"sums": sums, "counts": counts, "words": words,
            "fail_mask": fail_mask, "saturations": saturations}
