#!/usr/bin/env python3
"""Random tones and their detector beats for the sqrd_core unit bench."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import sqrd_model  # noqa: E402


def random_channel(rng, kind):
    full = 32767
    if kind == "small":
        full = 300
    h = [[(rng.randint(-full - 1, full), rng.randint(-full - 1, full)) for _ in range(4)] for _ in range(4)]
    if kind == "zero_column":
        column = rng.randrange(4)
        for r in range(4):
            h[r][column] = (0, 0)
    if kind == "equal_columns":
        for r in range(4):
            h[r][1] = h[r][0]
    if kind == "zero":
        h = [[(0, 0)] * 4 for _ in range(4)]
    if kind == "full_scale":
        h = [[(rng.choice((-32768, 32767)), rng.choice((-32768, 32767))) for _ in range(4)] for _ in range(4)]
    return h


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tones", type=int, default=200)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--symbol", type=int, default=0, help="fixed symbol length, 0 for random")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    kinds = ["random"] * 12 + ["small", "zero_column", "equal_columns", "zero", "full_scale"]
    tones = []
    while len(tones) < args.tones:
        length = args.symbol or rng.choice((1, 3, 7, 32, 33, 45, 64))
        length = min(length, args.tones - len(tones))
        sigma = rng.choice((0, 1, 37, 1000, rng.randrange(65536), 65535))
        for index in range(length):
            h = random_channel(rng, rng.choice(kinds))
            tones.append((h, sigma, index == length - 1))

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "core_tones.hex"), "w") as tone_file, \
         open(os.path.join(args.out, "core_expect.hex"), "w") as expect_file:
        for h, sigma, eos in tones:
            words = sqrd_model.tone_beats(h)
            tone_file.write("%x %04x %s\n" % (int(eos), sigma, " ".join("%016x" % w for w in words)))
            result = sqrd_model.decompose(h, sigma)
            for beat in sqrd_model.detector_beats(result, eos):
                expect_file.write("%024x %02x %x %x\n" % (beat.data, beat.order, beat.last, beat.eos))
    print("wrote %d tones to %s" % (len(tones), args.out))


if __name__ == "__main__":
    main()
