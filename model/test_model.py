#!/usr/bin/env python3
"""Self-checks of the reference model, for pytest or as a plain script."""

import decimal
import filecmp
import math
import os
import random
import sys
import tempfile
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import npa_model as model
import tanh_table


def fields(word):
    return [model.to_signed(word >> (16 * index), 16) for index in range(4)]


# Tanh table

def decimal_tanh(x):
    with decimal.localcontext() as context:
        context.prec = 40
        twice = (2 * x).exp()
        return (twice - 1) / (twice + 1)


def test_tanh_table():
    # Each entry is checked against a 40-digit tanh, so a float rounding
    # right at a half cannot go unnoticed.
    for m, value in enumerate(model.TANH):
        scaled = 63 * decimal_tanh(decimal.Decimal(m) / 32) + decimal.Decimal("0.5")
        assert value == int(scaled.to_integral_value(rounding=decimal.ROUND_FLOOR)), m
        assert abs(scaled - value - decimal.Decimal("0.5")) < decimal.Decimal("0.4999"), m
    assert model.TANH[0] == 0 and model.TANH[88] == 62 and model.TANH[89] == 63
    assert model.TANH[128] == 63 and len(model.TANH) == 129
    assert all(b >= a for a, b in zip(model.TANH, model.TANH[1:]))
    assert model.soft_symbol(-128) == -63 and model.soft_symbol(-1) == -2
    assert model.hard_decision(0) == 0 and model.hard_decision(-1) == 1


def test_tanh_script():
    printed = {}
    for line in tanh_table.case_items("value", ""):
        label, value = line.split(":")
        printed[int(label.split("'d")[1])] = int(value.split("'d")[1].rstrip(";"))
    assert printed == dict(enumerate(model.TANH))
    lines = tanh_table.array_literal("TANH")
    values = [int(value) for line in lines[1:-1] for value in line.replace(",", " ").split()]
    assert values == model.TANH


# Reciprocal and logarithm

def test_recip_accuracy():
    # y lands within one unit of 2^34 / u on either side, which is a
    # relative error below 2^-15 for every u.
    for u in range(1 << 17, 1 << 18):
        y, z = model.recip(u)
        assert z == 17
        assert abs(y * u - (1 << 34)) <= u + (u >> 10), u
    rng = random.Random(7)
    for v in [1, 2, 3, 5, 255, 65535] + [rng.randrange(1, 1 << 44) for _ in range(5000)]:
        y, z = model.recip(v)
        error = abs(1 - Fraction(y * v, 1 << (17 + z)))
        assert error < Fraction(1, 1 << 15), v


def test_lg_accuracy():
    assert model.lg(0) == 0 and model.lg(1) == 0 and model.lg(1 << 20) == 20 * 1024
    rng = random.Random(8)
    values = list(range(1, 1 << 16)) + [rng.randrange(1, 1 << 40) for _ in range(5000)]
    for v in values:
        error = model.lg(v) - 1024 * math.log2(v)
        assert -3 <= error <= 0.5, v


# Counted positions

def counted_total(offsets):
    first = max(3, 1 - min(offsets))
    last = min(4094, 4095 - max(offsets))
    return last - first + 1


def test_counted_positions():
    rng = random.Random(9)
    window_a = [rng.randint(-128, 127) for _ in range(model.WINDOW)]
    window_b = [rng.randint(-128, 127) for _ in range(model.WINDOW)]
    llrs = [rng.randint(-128, 127) for _ in range(model.WINDOW)]
    taps = ((40, 20, -6), (36, 24, -4))
    for offsets in ((0, 0), (-16, 16), (16, -16), (-16, -16), (16, 16), (3, -2)):
        sums, counts = model.accumulate(window_a, window_b, llrs, offsets, taps)
        assert sum(counts) == counted_total(offsets), offsets
    assert counted_total((0, 0)) == 4092 and counted_total((-16, 16)) == 4063


# Solver

def float_solve(count, sums):
    """P, 8 C^-1 and log2(det C) / 8 from the unnormalized sums, in floats."""
    a, b, d, e, f, g, h, p, q, r = [float(value) for value in sums]
    det0 = a * d - b * b
    p00 = (e * d - f * b) / det0
    p01 = (f * a - e * b) / det0
    p10 = (g * d - h * b) / det0
    p11 = (h * a - g * b) / det0
    c00 = 16 * (p - p00 * e - p01 * f) / count
    c01 = 16 * (q - p00 * g - p01 * h) / count
    c11 = 16 * (r - p10 * g - p11 * h) / count
    det_c = c00 * c11 - c01 * c01
    inverse = [8 * c11 / det_c, -8 * c01 / det_c, 8 * c00 / det_c]
    return [p00, p01, p10, p11], inverse, math.log2(det_c) / 8


def covariance_sums(rng, count, sigma):
    """Integer sums of a stationary two-reader noise with a random predictor."""
    predictor = [[rng.uniform(-0.6, 0.6) for _ in range(2)] for _ in range(2)]
    spread = [sigma * rng.uniform(0.6, 1.4) for _ in range(2)]
    rho = rng.uniform(-0.5, 0.5)
    r00 = [[spread[0] ** 2, rho * spread[0] * spread[1]],
           [rho * spread[0] * spread[1], spread[1] ** 2]]
    r10 = [[sum(predictor[i][k] * r00[k][j] for k in range(2)) for j in range(2)]
           for i in range(2)]
    error = [[spread[0] ** 2 * 0.5, rho * 0.2 * spread[0] * spread[1]],
             [rho * 0.2 * spread[0] * spread[1], spread[1] ** 2 * 0.5]]
    r11 = [[sum(predictor[i][k] * r10[j][k] for k in range(2)) + error[i][j]
            for j in range(2)] for i in range(2)]
    matrices = [r00[0][0], r00[0][1], r00[1][1], r10[0][0], r10[0][1], r10[1][0], r10[1][1],
                r11[0][0], r11[0][1], r11[1][1]]
    return [round(count * value / 16) for value in matrices]


def test_solver_against_float():
    # Sums below 2^13 are skipped, because a small window loses the error
    # covariance to the unit resolution of S rather than to the solver.
    rng = random.Random(10)
    shifts = set()
    trials = 0
    while trials < 300:
        count = rng.choice((20, 100, 500, 4000))
        sums = covariance_sums(rng, count, rng.choice((3, 8, 20, 60)))
        if max(abs(value) for value in sums) < 1 << 13:
            continue
        trials += 1
        steps = model.solve_steps(count, sums, 16)
        assert not steps["fail"], sums
        assert steps["saturations"] == 0, sums
        shifts.add(steps["shift"])

        predictor, inverse, log_det = float_solve(count, sums)
        for got, want in zip(fields(steps["word0"]), predictor):
            assert abs(got - want * 8192) <= 3, (sums, got, want * 8192)
        word1 = fields(steps["word1"])
        for got, want in zip(word1[:3], inverse):
            assert abs(got - want * 8192) <= 3 + abs(want) * 4, (sums, got, want * 8192)
        assert abs(word1[3] - log_det * 8192) <= 4, (sums, word1[3], log_det * 8192)
    assert len(shifts) >= 5


def test_design_review_r3():
    products = model.position_products(5, 7, 20, 15)
    assert products == [2, 2, 3, 6, 9, 5, 7, 25, 19, 14]
    steps = model.solve_steps(1, products, 1)
    assert steps["normalized"][0] > 0 and steps["normalized"][2] > 0 and steps["det0"] > 0
    assert steps["s00"] < 0 and steps["s11"] < 0 and steps["det_s"] > 0
    assert steps["fail"] and steps["word0"] == 0 and steps["word1"] == 0
    assert model.solve_context(1, products, 1) == (True, 0, 0, 0)


def test_sent_set():
    current = list(range(100, 116))
    solved = list(range(200, 216))
    sent = model.sent_set(solved, 0b10000101, current)
    assert sent[0:2] == [100, 101] and sent[4:6] == [104, 105] and sent[14:16] == [114, 115]
    assert sent[2:4] == [202, 203] and sent[6:14] == list(range(206, 214))


# Committed cases

def test_cases_current():
    committed = gen_cases.ROOT
    names = list(gen_cases.CASES)
    with tempfile.TemporaryDirectory() as scratch:
        gen_cases.write_cases(scratch, names)
        for name in names:
            fresh = os.path.join(scratch, name)
            files = sorted(os.listdir(fresh))
            match, mismatch, errors = filecmp.cmpfiles(
                fresh, os.path.join(committed, name), files, shallow=False)
            assert not mismatch and not errors, (name, mismatch, errors)


def main():
    checks = [(name, check) for name, check in sorted(globals().items())
              if name.startswith("test_") and callable(check)]
    failed = 0
    for name, check in checks:
        try:
            check()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
        else:
            print(f"pass {name}")
    print(f"{len(checks) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
