#!/usr/bin/env python3
"""Stimulus and expected al-stage tokens for the front-end testbench."""

import argparse
import os
import random

WINDOW = 4096
WORDS = 256

# Passes: window, extra start delay, offsets (A, B), the two writes at the
# iteration-done edge and the edge after it (None for a random word), and
# whether a core reset cuts the pass short. An aborted pass is followed by a
# write at the edge that enters reset and a new capture of its window.
PASSES = [
    (0, 0, (0, 0), (0, 0), False),
    (0, 0, (-16, 16), (1, 0), False),
    (0, 2, (16, -16), (255, 0), False),
    (1, 0, None, (0, 0), False),
    (1, 1, (-16, -16), (None, None), False),
    (1, 0, (16, 16), (0, 1), False),
    (1, 0, None, (None, 0), True),
    (1, 0, (3, -5), (0, None), False),
]


def signed8(value):
    return value - 256 if value >= 128 else value


def pack_bytes(values):
    word = 0
    for i, value in enumerate(values):
        word |= (value & 0xFF) << (8 * i)
    return word


def counted(k, offsets):
    if k < 3 or k > 4094:
        return False
    return all(0 <= k - 1 + d and k + d <= 4095 for d in offsets)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    lanes = args.lanes
    rng = random.Random(args.seed * 10 + lanes)
    os.makedirs(args.out, exist_ok=True)

    # sample windows
    windows = []
    with open(os.path.join(args.out, "samples.hex"), "w") as out:
        for _ in range(2):
            x_a = [rng.randrange(256) for _ in range(WINDOW)]
            x_b = [rng.randrange(256) for _ in range(WINDOW)]
            windows.append((x_a, x_b))
            for beat in range(WINDOW // 4):
                low = pack_bytes(x_a[4 * beat:4 * beat + 4])
                high = pack_bytes(x_b[4 * beat:4 * beat + 4])
                out.write("%016x\n" % (high << 32 | low))

    # LLR writes and the memory seen by each pass
    memory = [None] * WORDS
    writes = []
    snapshots = []
    reserved = set()
    for number, (_, _, _, late, abort) in enumerate(PASSES):
        free = [w for w in range(WORDS) if w not in reserved]
        if number == 0:
            early = list(range(WORDS)) + rng.sample(range(WORDS), 8)
            rng.shuffle(early)
        else:
            early = rng.sample(free, 40)
        for phase, addresses in ((0, early), (1, [late[0]]), (2, [late[1]])):
            for address in addresses:
                if address is None:
                    address = rng.choice(free)
                data = rng.getrandbits(128)
                memory[address] = data
                writes.append((number, phase, address, data))
        snapshots.append(list(memory))
        # the next pass leaves the word written at reset entry alone, so
        # that its check sees that write
        reserved = set()
        if abort:
            address = rng.randrange(2, 16)
            data = rng.getrandbits(128)
            memory[address] = data
            writes.append((number, 3, address, data))
            reserved.add(address)

    with open(os.path.join(args.out, "writes.hex"), "w") as out:
        for number, phase, address, data in writes:
            out.write("%02x%02x%02x%032x\n" % (number, phase, address, data))
        out.write("ff%036x\n" % 0)

    # pass parameters
    parameters = []
    with open(os.path.join(args.out, "passes.hex"), "w") as out:
        for window, delay, offsets, _, abort in PASSES:
            if offsets is None:
                offsets = (rng.randint(-16, 16), rng.randint(-16, 16))
            taps = (rng.getrandbits(24), rng.getrandbits(24))
            parameters.append(offsets)
            out.write("%02x%02x%02x%02x%02x%06x%06x\n" % (
                window, delay, int(abort), offsets[0] & 0xFF, offsets[1] & 0xFF, taps[0], taps[1]))
        out.write("ff%020x\n" % 0)

    # expected tokens
    groups = -(-WINDOW // lanes)
    sample_bits = 8 * lanes
    llr_bits = 8 * (lanes + 3)
    digits = -(-(2 * sample_bits + llr_bits + lanes) // 4)
    with open(os.path.join(args.out, "expected.hex"), "w") as value_out, \
            open(os.path.join(args.out, "mask.hex"), "w") as mask_out:
        for number, (window, _, _, _, _) in enumerate(PASSES):
            x_a, x_b = windows[window]
            d_a, d_b = parameters[number]
            llr = [(snapshots[number][p // 16] >> (8 * (p % 16))) & 0xFF for p in range(WINDOW)]
            for group in range(2048):
                if group >= groups:
                    value_out.write("0" * digits + "\n")
                    mask_out.write("0" * digits + "\n")
                    continue
                k = lanes * group
                # samples wrap with the bank address, so every lane is defined
                sample_a = pack_bytes([x_a[(k + i + d_a) % WINDOW] for i in range(lanes)])
                sample_b = pack_bytes([x_b[(k + i + d_b) % WINDOW] for i in range(lanes)])
                llr_value = 0
                llr_mask = 0
                for j in range(lanes + 3):
                    position = k - 2 + j
                    if 0 <= position < WINDOW:
                        llr_value |= llr[position] << (8 * j)
                        llr_mask |= 0xFF << (8 * j)
                flags = sum(1 << i for i in range(lanes) if counted(k + i, (d_a, d_b)))
                value = flags
                value = value << llr_bits | llr_value
                value = value << sample_bits | sample_b
                value = value << sample_bits | sample_a
                mask = (1 << lanes) - 1
                mask = mask << llr_bits | llr_mask
                mask = mask << sample_bits | ((1 << sample_bits) - 1)
                mask = mask << sample_bits | ((1 << sample_bits) - 1)
                value_out.write("%0*x\n" % (digits, value))
                mask_out.write("%0*x\n" % (digits, mask))


if __name__ == "__main__":
    main()
