#!/usr/bin/env python3
"""Loop vectors for the reflector unit bench, from the reference model."""

import argparse
import importlib.util
import os
import random

REPOSITORY = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
MIN_SPACING = 11         # starts of two loops
SLOT_SPACING = 25        # starts of two loops of one slot (v and w handed over at S+24)
MASK42 = (1 << 42) - 1


def load_model(path):
    spec = importlib.util.spec_from_file_location("reference_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


class Reference:
    def __init__(self, module):
        self.reflector = module.reflector
        self.operand = getattr(module, "operand", None) or module.r20
        self.magnitude = getattr(module, "magnitude_squared", None) or module.abs2
        self.norm_max = module.NORM_MAX

    def norm(self, column):
        total = sum(self.magnitude(self.operand(word)) for word in column)
        return min(total, self.norm_max)


def random_word(rng, bits):
    if bits <= 0:
        return 0
    return rng.randint(-(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def pivot_column(rng, kind):
    """Five complex working words of the pivot column."""
    if kind == "zero_column":
        return [(0, 0)] * 5
    if kind == "full_scale":
        extremes = [-(1 << 31), (1 << 31) - 1]
        return [(rng.choice(extremes), rng.choice(extremes)) for _ in range(5)]
    bits = rng.choice([4, 10, 14, 18, 22, 26, 29, 30, 31, 32])
    column = [(random_word(rng, bits), random_word(rng, bits)) for _ in range(5)]
    if kind == "first_negative":
        column[0] = (-abs(column[0][0]) - 1, column[0][1])
    elif kind == "first_positive":
        column[0] = (abs(column[0][0]), column[0][1])
    elif kind == "first_small_negative":
        column[0] = (-rng.randint(1, 2048), column[0][1])
    elif kind == "first_zero":
        column[0] = (0, random_word(rng, bits))
    elif kind == "first_only":
        column = [column[0]] + [(0, 0)] * 4
    elif kind == "sigma_only":
        column = [(0, 0)] * 4 + [(rng.randint(1, 65535) << 13, 0)]
    return column


def loop_norm(rng, reference, kind, column):
    if kind in ("zero_norm", "zero_column"):
        return 0
    if kind == "saturated":
        return reference.norm_max
    if kind == "any_norm":
        return rng.getrandbits(rng.randint(1, 42))
    if kind == "tiny_norm":
        return rng.randint(1, 16)
    norm = reference.norm(column)
    if kind == "perturbed":
        norm = max(0, min(reference.norm_max, norm + rng.randint(-(1 << 12), 1 << 12)))
    return norm


KINDS = ["consistent"] * 6 + [
    "full_scale", "first_negative", "first_positive", "first_small_negative", "first_zero",
    "first_only", "sigma_only", "zero_norm", "zero_column", "saturated", "any_norm",
    "tiny_norm", "perturbed",
]


def slot_norms(rng, stored, pivoted, norm):
    """New norms of the candidates; the least of them is mostly norm."""
    candidates = [c for c in range(4) if c not in pivoted]
    owner = rng.choice(candidates)
    norms = list(stored)
    for column in candidates:
        choice = rng.random()
        if column == owner or choice < 0.2:
            norms[column] = norm
        elif choice < 0.35:
            norms[column] = min(MASK42, norm + rng.randint(1, 3))
        elif choice < 0.5:
            # same upper half, any lower half
            norms[column] = (norm >> 21 << 21) | rng.getrandbits(21)
        elif choice < 0.6:
            # same lower half, neighbouring upper half
            upper = max(0, min((1 << 21) - 1, (norm >> 21) + rng.choice([-1, 1])))
            norms[column] = (upper << 21) | (norm & ((1 << 21) - 1))
        else:
            norms[column] = rng.randint(norm, MASK42)
    return norms


def write_plan(rng, step, pivoted):
    """Columns written before the loop, in one or two cycles."""
    if step == 0:
        columns = [0, 1, 2, 3]
    else:
        columns = [c for c in range(4) if c not in pivoted]
        # a pivoted column may be written too, its norm is then ignored
        if rng.random() < 0.1:
            columns = [0, 1, 2, 3]
    mask = sum(1 << c for c in columns)
    if len(columns) > 1 and rng.random() < 0.3:
        first = 0
        while first == 0 or first == mask:
            first = mask & rng.getrandbits(4)
        return [first, mask & ~first]
    return [mask]


def to_hex(value, bits):
    return format(value & ((1 << bits) - 1), "x")


def generate(reference, loops, seed, corrupt, spacing, fixed):
    rng = random.Random(seed)
    lines = []
    slot_step = [0, 0, 0, 0]
    slot_pivots = [[], [], [], []]
    slot_norms_stored = [[rng.getrandbits(42) for _ in range(4)] for _ in range(4)]
    slot_last = [-100, -100, -100, -100]
    write_cycles = set()
    start = 20
    for index in range(loops):
        ready = [s for s in range(4) if start - slot_last[s] >= SLOT_SPACING]
        while not ready:
            start += 1
            ready = [s for s in range(4) if start - slot_last[s] >= SLOT_SPACING]
        slot = rng.choice(ready)
        step = slot_step[slot]
        if step == 0:
            slot_pivots[slot] = []
        kind = rng.choice(KINDS)
        column = pivot_column(rng, kind)
        norm = loop_norm(rng, reference, kind, column)
        norms = slot_norms(rng, slot_norms_stored[slot], slot_pivots[slot], norm)
        plan = write_plan(rng, step, slot_pivots[slot])
        for c in range(4):
            if not any(mask >> c & 1 for mask in plan):
                norms[c] = slot_norms_stored[slot][c]
        pivot = min([c for c in range(4) if c not in slot_pivots[slot]],
                    key=lambda c: (norms[c], c))
        slot_norms_stored[slot] = norms

        # The norms of a slot are written after its previous loop has read them.
        while True:
            earliest = max(slot_last[slot] + 2, start - 6)
            options = [c for c in range(earliest, start) if c not in write_cycles]
            if len(options) >= len(plan):
                break
            start += 1
        cycles = sorted(rng.sample(options, len(plan)))
        write_cycles.update(cycles)
        writes = list(zip(cycles, plan)) + [(-1, 0)] * (2 - len(plan))

        rows = [step + m if m < 4 - step else 4 + (slot_pivots[slot] + [pivot])[m - 4 + step]
                for m in range(5)]
        v, w, diagonal, negate = reference.reflector(column, norms[pivot])
        if corrupt and index == loops // 2:
            v = [v[0], (v[1][0] ^ 1, v[1][1])] + v[2:]

        # start, slot, step, new tone, two norm writes (cycle, columns), the four norms,
        # pivot, five rows, five pivot words, R(k,k), sign flag, v and w
        fields = [start, slot, step, 1 if step == 0 else 0]
        fields += [writes[0][0], writes[0][1], writes[1][0], writes[1][1]]
        fields += [to_hex(n, 42) for n in norms]
        fields += [pivot] + rows
        for word in column:
            fields += [to_hex(word[0], 32), to_hex(word[1], 32)]
        fields += [to_hex(diagonal, 32), negate]
        for word in v + w:
            fields += [to_hex(word[0], 18), to_hex(word[1], 18)]
        lines.append(" ".join(str(f) for f in fields))

        slot_pivots[slot].append(pivot)
        slot_step[slot] = (step + 1) % 4
        slot_last[slot] = start
        start += spacing if fixed else spacing + rng.choice([0, 0, 0, 0, 1, 2, 3, 7])
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--model", default=os.path.join(REPOSITORY, "model", "sqrd_model.py"))
    parser.add_argument("--out", default=os.path.join(REPOSITORY, "build", "reflector",
                                                      "reflector_vectors.txt"))
    parser.add_argument("--loops", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one expected bit, to see the bench fail")
    parser.add_argument("--spacing", type=int, default=MIN_SPACING,
                        help="least cycles between two starts")
    parser.add_argument("--fixed", action="store_true",
                        help="start every loop exactly --spacing cycles after the last")
    args = parser.parse_args()

    reference = Reference(load_model(args.model))
    lines = generate(reference, args.loops, args.seed, args.corrupt, args.spacing,
                     args.fixed)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{len(lines)} loops written to {args.out}")


if __name__ == "__main__":
    main()
