#!/usr/bin/env python3
import argparse
import multiprocessing
import random
import sys
import time

import numpy as np

import sqrd_model

# BOUNDS
NOISE_FLOOR = 4.0                   # input units
NOISE_SLOPE = 2.0 ** -13
R_FLOOR_LSB = 1.0
Q_FLOOR = 2.0 ** -16
RESIDUAL_FLOOR = 24.0               # input units
RESIDUAL_SLOPE = 2.0 ** -13
UNITARY_FLOOR = 2.0 ** -12
WELL_CONDITIONED = 1.0 / 16         # least R(k,k) against the Frobenius norm
WELL_CONDITIONED_FLOOR = 1024.0     # least R(k,k) in input units
RANK_TOLERANCE = 1e-9

AMPLITUDES = (32767, 8192, 1024, 128, 16)
SIGMAS = (0, 1, 16, 256, 4096, 65535)


# CHANNELS
def random_channel(rng, amplitude, gaussian):
    h = []
    for _ in range(4):
        row = []
        for _ in range(4):
            if gaussian:
                re = int(round(rng.gauss(0.0, amplitude / 3.0)))
                im = int(round(rng.gauss(0.0, amplitude / 3.0)))
            else:
                re = rng.randint(-amplitude - (amplitude == 32767), amplitude)
                im = rng.randint(-amplitude - (amplitude == 32767), amplitude)
            row.append((max(-32768, min(32767, re)), max(-32768, min(32767, im))))
        h.append(row)
    return h


def random_cases(count, seed):
    rng = random.Random(seed)
    cases = []
    for index in range(count):
        amplitude = AMPLITUDES[index % len(AMPLITUDES)]
        sigma = SIGMAS[(index // len(AMPLITUDES)) % len(SIGMAS)]
        if index % 7 == 6:
            sigma = rng.randint(0, 65535)
        gaussian = index % 3 == 2
        cases.append(("random", random_channel(rng, amplitude, gaussian), sigma, None))
    return cases


def column_channel(columns):
    return [[columns[c][r] for c in range(4)] for r in range(4)]


def degenerate_cases():
    """Designed channels of review finding R10, ties and correlated columns."""
    rng = random.Random(10)
    zero = [[(0, 0)] * 4 for _ in range(4)]
    cases = [("zero channel", zero, 0, [0, 1, 2, 3]),
             ("zero channel sigma 100", zero, 100, [0, 1, 2, 3])]

    base = random_channel(rng, 20000, False)
    with_zero = [row[:] for row in base]
    for r in range(4):
        with_zero[r][2] = (0, 0)
    cases.append(("sigma 0 zero column", with_zero, 0, None))
    cases.append(("sigma 9 zero column", with_zero, 9, None))

    a = [base[r][0] for r in range(4)]
    b = [base[r][1] for r in range(4)]
    dependent = column_channel([a, a, [(x[0] // 2, x[1] // 2) for x in a],
                                [(x[0] // 2 + y[0] // 2, x[1] // 2 + y[1] // 2) for x, y in zip(a, b)]])
    cases.append(("dependent columns sigma 0", dependent, 0, None))
    cases.append(("dependent columns sigma 16", dependent, 16, None))

    identity = [[(12000, 0) if r == c else (0, 0) for c in range(4)] for r in range(4)]
    cases.append(("equal norms identity", identity, 0, [0, 1, 2, 3]))
    cases.append(("equal norms identity sigma 500", identity, 500, [0, 1, 2, 3]))
    units = [(1, 0), (0, 1), (-1, 0), (0, -1)]
    fourier = [[(8000 * units[(r * c) % 4][0], 8000 * units[(r * c) % 4][1]) for c in range(4)]
               for r in range(4)]
    cases.append(("equal norms fourier", fourier, 0, [0, 1, 2, 3]))
    swapped = [[base[r][(c + 1) % 4] if c in (1, 3) else base[r][c] for c in range(4)] for r in range(4)]
    for r in range(4):
        swapped[r][3] = (base[(r + 1) % 4][1][1], base[(r + 1) % 4][1][0])
    cases.append(("equal norms permuted column", swapped, 37, None))

    entry = 14142
    correlated_a = [(entry, -entry), (-entry, entry), (entry, entry), (-entry, -entry)]
    correlated_b = [(entry + 1, -entry), (-entry, entry - 2), (entry, entry + 1), (-entry - 1, -entry)]
    others = random_channel(rng, 20000, False)
    correlated = column_channel([[others[r][0] for r in range(4)], correlated_a, correlated_b,
                                 [others[r][1] for r in range(4)]])
    cases.append(("correlated columns sigma 16", correlated, 16, None))
    cases.append(("correlated columns sigma 0", correlated, 0, None))

    full = [[(32767 if (r + c) % 2 else -32768, -32768 if r % 2 else 32767) for c in range(4)]
            for r in range(4)]
    cases.append(("full scale sigma 65535", full, 65535, None))
    cases.append(("full scale sigma 0", full, 0, None))

    # A pivot residual at the rounding level of the operands: a reflector whose words
    # keep more bits than its norm is not unitary.
    rank_three = [[(13395, 17142), (7635, -14095), (7635, -14095), (7956, -2957)],
                  [(6714, -1396), (2403, 4348), (2403, 4348), (-1245, -7011)],
                  [(-8253, -7696), (4440, 7171), (4440, 7171), (-9191, -12077)],
                  [(-1032, -12733), (2226, 16224), (2226, 16224), (-8680, 10158)]]
    cases.append(("rank 3 rounding residual", rank_three, 0, [3, 1, 2, 0]))
    real_rows = [[0, -1577, -8788, 630],
                 [5786, 0, -26220, -14024],
                 [8597, -30285, 0, 30413],
                 [15404, -17862, 2735, 0]]
    cases.append(("small last pivot", [[(x, 0) for x in row] for row in real_rows], 0, None))
    return cases


# DOUBLE PRECISION
def reference(ext, order):
    """QR of ext[:, order] with a real non-negative diagonal."""
    q, r = np.linalg.qr(ext[:, order])
    diagonal = np.diag(r)
    phase = np.ones(4, dtype=complex)
    nonzero = np.abs(diagonal) > 0
    phase[nonzero] = diagonal[nonzero] / np.abs(diagonal[nonzero])
    return q * phase[None, :], np.conj(phase)[:, None] * r


def remaining_norms(ext, order, step):
    """Norms of the columns not yet pivoted, after projecting out the pivots."""
    norms = {}
    basis = ext[:, order[:step]]
    for c in order[step:]:
        column = ext[:, c]
        if step:
            coefficients = np.linalg.lstsq(basis, column, rcond=RANK_TOLERANCE)[0]
            column = column - basis @ coefficients
        norms[c] = float(np.linalg.norm(column))
    return norms


# ONE TONE
def check_tone(case):
    name, h, sigma, expected_order = case
    result = sqrd_model.decompose(h, sigma)
    order = sqrd_model.unpack_order(result.order)
    r_model = np.array([[complex(*z) for z in row] for row in sqrd_model.unpack_r(result.r_words)])
    q_model = np.array([[complex(*z) for z in row] for row in sqrd_model.unpack_q(result.q_words)]) / 2.0 ** 15

    channel = np.array([[complex(*z) for z in row] for row in h])
    ext = np.vstack([channel, sigma * np.eye(4)])
    frobenius = float(np.linalg.norm(ext))
    q_double, r_double = reference(ext, order)
    diagonal = np.abs(np.diag(r_double))
    defined = sigma > 0 or diagonal.min() > RANK_TOLERANCE * (frobenius + 1.0)
    if not defined:
        diagonal = 4.0 * np.diag(r_model).real
    least_diagonal = np.minimum.accumulate(diagonal)
    noise = NOISE_FLOOR + NOISE_SLOPE * frobenius
    with np.errstate(divide="ignore"):
        spread = noise / least_diagonal

    figures = {"defined": defined, "tie": 0, "r": 0.0, "q": 0.0, "r_lsb": 0.0, "q_lsb": 0.0,
               "unitary": 0.0, "residual": 0.0}
    faults = []

    # pivot order
    columns = np.linalg.norm(ext, axis=0)
    if not defined:
        rotated = q_model @ channel
    slack = 0.0
    for step in range(4):
        if defined:
            norms = remaining_norms(ext, order, step)
            tolerance = noise
            if step:
                tolerance = noise * (1.0 + columns.max() / least_diagonal[step - 1])
        else:
            norms = {c: float(np.linalg.norm(rotated[step:, c])) for c in order[step:]}
            tolerance = noise
        least = min(norms.values())
        slack = max(slack, (norms[order[step]] - least) / tolerance)
        if norms[order[step]] != least:
            figures["tie"] = 1
    figures["order"] = slack
    figures["conditioned"] = bool(least_diagonal[-1] >= max(WELL_CONDITIONED * frobenius, WELL_CONDITIONED_FLOOR))
    if slack > 1.0:
        faults.append("order %s is not least remaining norm" % order)
    if expected_order is not None and order != expected_order:
        faults.append("order %s, expected %s" % (order, expected_order))

    # diagonal
    if np.any(np.diag(r_model).real < 0):
        faults.append("negative diagonal")

    # rotation and unitary where sigma is zero
    if sigma == 0:
        residual = np.abs(q_model @ channel[:, order] - 4.0 * r_model)
        residual_bound = RESIDUAL_FLOOR + RESIDUAL_SLOPE * frobenius
        figures["residual"] = float(residual.max()) / residual_bound
        if figures["residual"] > 1.0:
            faults.append("Q1^H H P differs from R by %.1f" % residual.max())
        gram = np.abs(q_model @ q_model.conj().T - np.eye(4))
        unitary_bound = UNITARY_FLOOR + spread[:, None] + spread[None, :]
        figures["unitary"] = float((gram / unitary_bound).max())
        if figures["unitary"] > 1.0:
            faults.append("Q1^H not unitary")

    # entries against double precision
    if defined:
        r_error = np.abs(r_model - r_double / 4.0)
        tails = np.array([[np.linalg.norm(r_double[i:, j]) for j in range(4)] for i in range(4)])
        growth = np.maximum(1.0, tails / least_diagonal[:, None])
        r_bound = R_FLOOR_LSB + noise / 4.0 * growth
        figures["r_lsb"] = float(r_error.max())
        figures["r"] = float((r_error / r_bound).max())
        q_error = np.abs(q_model - q_double[:4, :].conj().T)
        figures["q_lsb"] = float(q_error.max()) * 2.0 ** 15
        figures["q"] = float((q_error / (Q_FLOOR + spread[:, None])).max())
        if figures["r"] > 1.0:
            faults.append("R error %.2f LSB" % figures["r_lsb"])
        if figures["q"] > 1.0:
            faults.append("Q1^H error %.1f LSB" % figures["q_lsb"])
    return name, sigma, frobenius, figures, faults


# CONJUGATE FAULT
correct_reflector = sqrd_model.reflector


def faulty_reflector(pivot, norm):
    """The reflector with w = tau v instead of conj(tau) v."""
    v, w, diagonal, flip = correct_reflector(pivot, norm)
    tau = (w[0][0], -w[0][1])
    wrong = [sqrd_model.complex_round_saturate(sqrd_model.complex_multiply(tau, value), 16,
                                                sqrd_model.W_BITS) for value in v]
    wrong[0] = tau
    return v, wrong, diagonal, flip


DESCRIPTION = """Check the fixed-point model of the sorted MMSE QR against double precision.

Every channel H (4x4, int16 complex) with noise scaling sigma gives the
extended matrix H_ext = [H; sigma I]. The model's R, Q1^H and pivot order are
compared with a double-precision QR of H_ext P in the model's pivot order,
with Q unitary and R upper triangular with a real non-negative diagonal.

Bounds, with F the Frobenius norm of H_ext, d_r the least double-precision
R(k,k) for k <= r, e = 4 + F / 2^13 (input units) and g_r = e / d_r:
  R       |R(i,j) - R_double(i,j)| <= 1 + e/4 * max(1, |R_double(i:,j)| / d_i)
          output LSB (one LSB is four input units)
  Q1^H    |Q(r,c) - Q_double(r,c)| <= 2^-16 + g_r
  order   the pivot of every step has the least remaining norm within e,
          widened by 1 + max column norm / d_(k-1) after step 0
  sigma 0 |Q1^H H P - R| <= 24 + F / 2^13 input units, and
          |Q1^H Q1 - I|(r,c) <= 2^-12 + g_r + g_c
The error of Q1^H grows as 1/R(r,r) because the lanes round every working
word to a 20-bit operand (half an input unit) and the reflector takes its
norm and its words from those operands.

Channels with sigma = 0 and a rank below 4 have a zero pivot, so Q and the
rows of R after it are not defined in double precision either. They are
compared structurally: the order against the model's own Q1^H, the sigma 0
checks with the model's diagonal for d_r, and a non-negative diagonal.
Exact ties are compared in the model's order, and designed cases also check
that ties go to the lowest column index.

The summary gives the worst figure of each check as a fraction of its bound
and the largest errors, also over well-conditioned channels (least R(k,k) at
least F/16 and 1024 input units). Exit status 1 when a bound is exceeded.
"""


def main():
    parser = argparse.ArgumentParser(
        description=DESCRIPTION, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--count", type=int, default=10000, help="random channels (default 10000)")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random channels")
    parser.add_argument("--processes", type=int, default=4, help="worker processes, at most 4")
    parser.add_argument("--inject-conj-bug", action="store_true",
                        help="update with tau instead of conj(tau); the check must then fail")
    parser.add_argument("--verbose", action="store_true", help="print the figures of every group")
    arguments = parser.parse_args()

    start = time.time()
    if arguments.inject_conj_bug:
        sqrd_model.reflector = faulty_reflector
    cases = random_cases(arguments.count, arguments.seed) + degenerate_cases()
    processes = max(1, min(4, arguments.processes))
    with multiprocessing.get_context("fork").Pool(processes) as pool:
        results = pool.map(check_tone, cases, chunksize=64)

    worst = {key: 0.0 for key in ("r", "q", "order", "residual", "unitary", "r_lsb", "q_lsb")}
    relative = 0.0
    conditioned_q = 0.0
    conditioned_r = 0.0
    failed = []
    structural = 0
    ties = 0
    for name, sigma, frobenius, figures, faults in results:
        for key in worst:
            worst[key] = max(worst[key], figures[key])
        if figures["defined"]:
            relative = max(relative, 4.0 * figures["r_lsb"] / frobenius)
        if figures["defined"] and figures["conditioned"]:
            conditioned_q = max(conditioned_q, figures["q_lsb"])
            conditioned_r = max(conditioned_r, figures["r_lsb"])
        structural += not figures["defined"]
        ties += figures["tie"]
        if faults:
            failed.append((name, sigma, faults))
        if arguments.verbose and name != "random":
            print("%-32s sigma %5d  R %6.2f LSB  Q1^H %7.1f LSB  %s" %
                  (name, sigma, figures["r_lsb"], figures["q_lsb"],
                   "compared" if figures["defined"] else "structural"))

    for name, sigma, faults in failed[:5]:
        print("FAIL %s sigma %d: %s" % (name, sigma, "; ".join(faults)))
    verdict = "FAIL" if failed else "PASS"
    print("check_accuracy %s: %d tones, %d failed, %d structural, %d near ties; of bound: R %.2f Q %.2f "
          "order %.2f rotation %.2f unitary %.2f; max |dR| %.2f LSB = %.1e F, max |dQ| %.1f LSB "
          "(well conditioned: R %.2f, Q %.1f LSB); %.1f s" %
          (verdict, len(cases), len(failed), structural, ties, worst["r"], worst["q"],
           worst["order"], worst["residual"], worst["unitary"], worst["r_lsb"], relative,
           worst["q_lsb"], conditioned_r, conditioned_q, time.time() - start))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
