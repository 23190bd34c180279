#!/usr/bin/env python3
"""Stimulus and expected sums for the datapath unit testbench.

Each pass takes a random training window, taps and offsets, forms the tokens
at stage al as the front end delivers them, and computes the 80 sums and 8
counts that the accumulators must hold once the pass has drained.
"""

import argparse
import random
import sys
from pathlib import Path

WINDOW = 4096


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def counted(k, offset_a, offset_b):
    if not 3 <= k <= WINDOW - 2:
        return False
    for offset in (offset_a, offset_b):
        if k - 1 + offset < 0 or k + offset > WINDOW - 1:
            return False
    return True


def random_window(rng):
    """A training window in one of three styles, so that both saturated and
    small noise, and every part of the tanh table, are exercised."""
    style = rng.choice(["uniform", "channel", "quiet"])
    window = {
        "tap_a": [rng.randint(-128, 127) for _ in range(3)],
        "tap_b": [rng.randint(-128, 127) for _ in range(3)],
        "offset_a": rng.randint(-16, 16),
        "offset_b": rng.randint(-16, 16),
        "style": style,
    }
    if style == "uniform":
        window["llr"] = [rng.randint(-128, 127) for _ in range(WINDOW)]
        window["sample_a"] = [rng.randint(-128, 127) for _ in range(WINDOW)]
        window["sample_b"] = [rng.randint(-128, 127) for _ in range(WINDOW)]
        return window

    # Samples close to the ideal signal of the bits, so the noise stays small
    spread = 48 if style == "channel" else 12
    bits = [rng.randint(0, 1) for _ in range(WINDOW)]
    llr = []
    for bit in bits:
        magnitude = min(128, int(abs(rng.gauss(0, spread * 2))))
        value = -magnitude if bit else magnitude
        llr.append(max(-128, min(127, value)))
    if style == "quiet":
        window["tap_a"] = [rng.randint(-40, 40) for _ in range(3)]
        window["tap_b"] = [rng.randint(-40, 40) for _ in range(3)]
    window["llr"] = llr
    for reader in ("a", "b"):
        taps = window["tap_" + reader]
        offset = window["offset_" + reader]
        symbol = [-63 if bit else 63 for bit in bits]
        samples = [0] * WINDOW
        for k in range(WINDOW):
            ideal = (taps[0] * symbol[k] + taps[1] * symbol[k - 1] + taps[2] * symbol[k - 2]) >> 6
            position = k + offset
            if 0 <= position < WINDOW:
                samples[position] = sat(ideal + int(rng.gauss(0, spread / 6)), 8)
        window["sample_" + reader] = samples
    return window


def tokens(window, lanes):
    """The tokens at stage al. Reads outside the window wrap, as the sample
    banks and the LLR store do, and belong to positions that are not
    counted."""
    result = []
    count = -(-WINDOW // lanes)
    for index in range(count):
        base = lanes * index
        sample_a = [window["sample_a"][(base + i + window["offset_a"]) % WINDOW] for i in range(lanes)]
        sample_b = [window["sample_b"][(base + i + window["offset_b"]) % WINDOW] for i in range(lanes)]
        llr = [window["llr"][(base - 2 + j) % WINDOW] for j in range(lanes + 3)]
        flags = [counted(base + i, window["offset_a"], window["offset_b"]) and base + i < WINDOW
                 for i in range(lanes)]
        result.append({
            "first": index == 0,
            "last": index == count - 1,
            "sample_a": sample_a,
            "sample_b": sample_b,
            "llr": llr,
            "counted": flags,
        })
    return result


def pack(values, bits):
    word = 0
    for i, value in enumerate(values):
        word |= (value & ((1 << bits) - 1)) << (bits * i)
    return word


def load_model():
    model_dir = Path(__file__).resolve().parents[3] / "model"
    sys.path.insert(0, str(model_dir))
    try:
        import npa_model
    except ImportError as error:
        sys.exit(f"gen_vectors: reference model not found in {model_dir}: {error}")
    return npa_model


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, required=True, choices=[2, 3, 4])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--passes", type=int, default=4)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed * 1000 + args.lanes)
    model = load_model()
    lanes = args.lanes
    args.out.mkdir(parents=True, exist_ok=True)

    # One line per cycle: valid first last clear samples_a samples_b llrs counted taps_a taps_b
    lines = []
    expected = []
    idle = {"valid": 0, "first": 0, "last": 0, "clear": 0,
            "sample_a": 0, "sample_b": 0, "llr": 0, "counted": 0}
    for number in range(args.passes):
        window = random_window(rng)
        sums, counts = model.accumulate(
            window["sample_a"], window["sample_b"], window["llr"],
            (window["offset_a"], window["offset_b"]),
            (tuple(window["tap_a"]), tuple(window["tap_b"])))
        taps = (pack(window["tap_a"], 8), pack(window["tap_b"], 8))

        # The clear is a registered pulse like the token fields. It may come
        # up to six lines after the first token, which is the last cycle
        # before that token updates the accumulators. Odd passes leave random
        # gaps between tokens, which the front end never does, to stress the
        # seam registers.
        gaps = number % 2 == 1
        cycle_lines = [dict(idle) for _ in range(3)]
        for token in tokens(window, lanes):
            if gaps:
                for _ in range(rng.choice([0, 0, 0, 1, 2, 5])):
                    cycle_lines.append(dict(idle))
            cycle_lines.append({
                "valid": 1,
                "first": int(token["first"]),
                "last": int(token["last"]),
                "clear": 0,
                "sample_a": pack(token["sample_a"], 8),
                "sample_b": pack(token["sample_b"], 8),
                "llr": pack(token["llr"], 8),
                "counted": pack([int(flag) for flag in token["counted"]], 1),
            })
        cycle_lines[3 + rng.randint(-3, 6)]["clear"] = 1
        for _ in range(16):
            cycle_lines.append(dict(idle))
        for line in cycle_lines:
            lines.append(line | {"tap_a": taps[0], "tap_b": taps[1]})

        expected.append((window["style"], sums, counts))

    digits = {"sample": 2 * lanes, "llr": 2 * (lanes + 3), "counted": 1}
    with open(args.out / "stimulus.txt", "w") as stream:
        for line in lines:
            stream.write(
                f"{line['valid']:x} {line['first']:x} {line['last']:x} {line['clear']:x} "
                f"{line['sample_a']:0{digits['sample']}x} {line['sample_b']:0{digits['sample']}x} "
                f"{line['llr']:0{digits['llr']}x} {line['counted']:x} "
                f"{line['tap_a']:06x} {line['tap_b']:06x}\n")
    with open(args.out / "expected.txt", "w") as stream:
        for style, sums, counts in expected:
            for context in range(8):
                for i in range(10):
                    stream.write(f"{sums[context][i] & 0xffffff:06x}\n")
            for context in range(8):
                stream.write(f"{counts[context]:04x}\n")
    with open(args.out / "passes.txt", "w") as stream:
        for number, (style, sums, counts) in enumerate(expected):
            stream.write(f"pass {number} {style} counted {sum(counts)}\n")
    print(f"gen_vectors: {len(lines)} cycles, {len(expected)} passes, lanes {lanes}")


if __name__ == "__main__":
    main()
