import math
from collections import namedtuple

# WORD WIDTHS
WORK_BITS = 32                      # working word, each of re and im
OPERAND_BITS = 20                   # lane operand, rounded working word
OPERAND_SHIFT = 12
V_BITS = 18                         # Q1.16
W_BITS = 18                         # Q2.15
DOT_BITS = 20                       # operand scale
SCALED_BITS = 24                    # normalized pivot entries
OUTPUT_BITS = 16

# SCALES
H_FRACTION = 13                     # input units in the working word
E_ONE = 1 << 30
V_ONE = 1 << 16
NORM_MAX = (1 << 42) - 1
NORM_TARGET = 1 << 40
R_SHIFT = 15                        # output LSB is four input units
Q_SHIFT = 15                        # Q0.15

# STREAM LAYOUT
BEATS_PER_TONE = 8
R_OFF_DIAGONAL = ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3))

ToneResult = namedtuple("ToneResult", "r_words q_words order")
InputBeat = namedtuple("InputBeat", "first last sigma data")
OutputBeat = namedtuple("OutputBeat", "data order last eos")


# ROUNDING AND SATURATION
def round_shift(value, shift):
    if shift > 0:
        return (value + (1 << (shift - 1))) >> shift
    return value << -shift


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if value < low:
        return low
    if value > high:
        return high
    return value


def complex_round_saturate(value, shift, bits):
    return (saturate(round_shift(value[0], shift), bits),
            saturate(round_shift(value[1], shift), bits))


def complex_round(value, shift):
    return (round_shift(value[0], shift), round_shift(value[1], shift))


def complex_multiply(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conjugate(a):
    return (a[0], -a[1])


def magnitude_squared(a):
    return a[0] * a[0] + a[1] * a[1]


def operand(word):
    return complex_round_saturate(word, OPERAND_SHIFT, OPERAND_BITS)


# LANE
def lane_job(column, v, w, is_h, e_index=None):
    """Apply one reflector to the five words of a column at rows_k.

    column[4] is zero on entry and is never read. A step 0 job of E column
    e_index reads nothing: its dot product is conj(v[e_index]) << 2.
    Returns the five new words and, for an H column, its remaining squared
    norm in operand units (rows k+1 .. 4+p_k).
    """
    if e_index is not None:
        ve = v[e_index]
        dot = (ve[0] << 2, -(ve[1] << 2))
    else:
        dot_re = 0
        dot_im = 0
        for position in range(4):
            product = complex_multiply(conjugate(v[position]), operand(column[position]))
            dot_re += product[0]
            dot_im += product[1]
        dot = complex_round_saturate((dot_re, dot_im), 16, DOT_BITS)

    updated = []
    for position in range(5):
        correction = complex_round(complex_multiply(w[position], dot), 3)
        word = column[position]
        updated.append((saturate(word[0] - correction[0], WORK_BITS),
                        saturate(word[1] - correction[1], WORK_BITS)))

    norm = None
    if is_h:
        norm = sum(magnitude_squared(operand(updated[position])) for position in range(1, 5))
    return updated, norm


# TABLES
def root_table():
    return {index: math.isqrt((1 << 31) // (2 * index + 1)) for index in range(64, 256)}


def reciprocal_table():
    return {index: (((1 << 21) // (2 * index + 1)) + 1) >> 1 for index in range(128, 256)}


ROOT_TABLE = root_table()               # 1/sqrt, 12 fractional bits
RECIPROCAL_TABLE = reciprocal_table()   # 1/x, 12 fractional bits


# REFLECTOR
def reflector(pivot, norm):
    """Reflector of one step from the five pivot words and the pivot norm.

    Returns v and w (five complex words each), R(k,k) as a signed working
    word before the sign fix, and the flag that negates row k at the unload.
    """
    norm = min(norm, NORM_MAX)
    if norm == 0:
        v = [(V_ONE, 0)] + [(0, 0)] * 4
        w = [(0, 0)] * 5
        return v, w, 0, 0

    # normalize
    exponent = 0
    while (norm << (2 * exponent)) < NORM_TARGET:
        exponent += 1
    normalized = norm << (2 * exponent)
    scaled = [complex_round_saturate(operand(word), -exponent, SCALED_BITS) for word in pivot]

    # inverse square root
    root_seed = ROOT_TABLE[normalized >> 34]
    mantissa = normalized >> 22
    square = round_shift(mantissa * root_seed * root_seed, 22)
    root_inverse = round_shift(root_seed * ((3 << 20) - square), 13)
    length = round_shift(mantissa * root_inverse, 18)

    # a = x_k - beta, beta = -sign(Re x_k) * length
    positive = scaled[0][0] >= 0
    if positive:
        a = (scaled[0][0] + length, scaled[0][1])
    else:
        a = (scaled[0][0] - length, scaled[0][1])

    # reciprocal of |a|^2
    a_squared = magnitude_squared(a)
    top_bit = a_squared.bit_length() - 1
    a_mantissa = a_squared >> (top_bit - 19)
    reciprocal_seed = RECIPROCAL_TABLE[a_mantissa >> 12]
    product = round_shift(a_mantissa * reciprocal_seed, 11)
    reciprocal = round_shift(reciprocal_seed * ((2 << 20) - product), 12)

    # scalars
    a_conj = conjugate(a)
    tau_conj = complex_round((a_conj[0] * root_inverse, a_conj[1] * root_inverse), 25)
    if not positive:
        tau_conj = (-tau_conj[0], -tau_conj[1])
    tau_a = complex_round(complex_multiply(tau_conj, a_conj), 15)
    v_scale = complex_round((a_conj[0] * reciprocal, a_conj[1] * reciprocal), top_bit - 20)
    w_scale = complex_round((tau_a[0] * reciprocal, tau_a[1] * reciprocal), top_bit - 20)

    # v and w
    v = [complex_round_saturate(complex_multiply(word, v_scale), 24, V_BITS) for word in scaled]
    v[0] = (V_ONE, 0)
    w = [complex_round_saturate(complex_multiply(word, w_scale), 25, W_BITS) for word in scaled]
    w[0] = (saturate(tau_conj[0], W_BITS), saturate(tau_conj[1], W_BITS))

    # beta as a working word
    beta = saturate(round_shift(length, exponent - 12), WORK_BITS)
    diagonal = -beta if positive else beta
    return v, w, diagonal, 1 if diagonal < 0 else 0


# OUTPUT ROUNDING
def output_word(value, shift):
    return saturate(round_shift(value, shift), OUTPUT_BITS) & 0xFFFF


def pack_complex(value, shift):
    return (output_word(value[0], shift) << 16) | output_word(value[1], shift)


# WHOLE TONE
def decompose(h, sigma):
    """Sorted MMSE QR of one tone.

    h[r][c] is the complex entry (re, im) of row r and column c, each signed
    16 bits, and sigma is unsigned 16 bits. Returns the eight R words, the
    eight Q1^H words and the packed layer order.
    """
    # load
    columns = []
    for c in range(4):
        column = [(0, 0)] * 8
        for r in range(4):
            column[r] = (h[r][c][0] << H_FRACTION, h[r][c][1] << H_FRACTION)
        column[4 + c] = (sigma << H_FRACTION, 0)
        columns.append(column)
    for c in range(4):
        column = [(0, 0)] * 8
        column[c] = (E_ONE, 0)
        columns.append(column)
    sigma_squared = (2 * sigma) ** 2
    norms = [sum(magnitude_squared(operand(columns[c][r])) for r in range(4)) + sigma_squared
             for c in range(4)]

    # four steps
    pivots = []
    negate = []
    for step in range(4):
        remaining = [c for c in range(4) if c not in pivots]
        pivot = min(remaining, key=lambda c: (norms[c], c))
        pivots.append(pivot)
        rows = list(range(step, 4)) + [4 + p for p in pivots]

        v, w, diagonal, flip = reflector([columns[pivot][r] for r in rows], norms[pivot])
        negate.append(flip)
        columns[pivot][step] = (diagonal, 0)

        for c in range(8):
            is_h = c < 4
            if is_h and c in pivots:
                continue
            e_index = c - 4 if step == 0 and not is_h else None
            job = [columns[c][r] for r in rows[:4]] + [(0, 0)]
            updated, norm = lane_job(job, v, w, is_h, e_index)
            for position, r in enumerate(rows):
                columns[c][r] = updated[position]
            if is_h:
                norms[c] = norm + sigma_squared

    # unload with sign fix
    def fixed(row, word):
        if negate[row]:
            return (-word[0], -word[1])
        return word

    diagonals = [output_word(fixed(i, columns[pivots[i]][i])[0], R_SHIFT) for i in range(4)]
    r_words = [(diagonals[0] << 16) | diagonals[1], (diagonals[2] << 16) | diagonals[3]]
    for i, j in R_OFF_DIAGONAL:
        r_words.append(pack_complex(fixed(i, columns[pivots[j]][i]), R_SHIFT))

    q_words = []
    for beat in range(BEATS_PER_TONE):
        row = beat >> 1
        first = 2 * (beat & 1)
        word = 0
        for c in (first, first + 1):
            word = (word << 32) | pack_complex(fixed(row, columns[4 + c][row]), Q_SHIFT)
        q_words.append(word)

    order = pivots[0] | (pivots[1] << 2) | (pivots[2] << 4) | (pivots[3] << 6)
    return ToneResult(r_words, q_words, order)


# WORD DECODING
def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def unpack_complex(word):
    return (signed16(word >> 16), signed16(word))


def unpack_order(order):
    return [(order >> (2 * step)) & 3 for step in range(4)]


def unpack_r(r_words):
    """R in output units as a 4x4 list of (re, im), zero below the diagonal."""
    r = [[(0, 0)] * 4 for _ in range(4)]
    r[0][0] = (signed16(r_words[0] >> 16), 0)
    r[1][1] = (signed16(r_words[0]), 0)
    r[2][2] = (signed16(r_words[1] >> 16), 0)
    r[3][3] = (signed16(r_words[1]), 0)
    for index, (i, j) in enumerate(R_OFF_DIAGONAL):
        r[i][j] = unpack_complex(r_words[2 + index])
    return r


def unpack_q(q_words):
    """Q1^H in output units as a 4x4 list of (re, im)."""
    q = [[(0, 0)] * 4 for _ in range(4)]
    for beat, word in enumerate(q_words):
        row = beat >> 1
        first = 2 * (beat & 1)
        q[row][first] = unpack_complex(word >> 32)
        q[row][first + 1] = unpack_complex(word)
    return q


# ESTIMATOR BEATS
def tone_beats(h):
    """The eight est_data words of one tone."""
    words = []
    for beat in range(BEATS_PER_TONE):
        row = beat >> 1
        first = 2 * (beat & 1)
        word = 0
        for c in (first, first + 1):
            word = (word << 16) | (h[row][c][0] & 0xFFFF)
            word = (word << 16) | (h[row][c][1] & 0xFFFF)
        words.append(word)
    return words


def beats_tone(words):
    """Inverse of tone_beats."""
    h = [[(0, 0)] * 4 for _ in range(4)]
    for beat, word in enumerate(words):
        row = beat >> 1
        first = 2 * (beat & 1)
        h[row][first] = unpack_complex(word >> 32)
        h[row][first + 1] = unpack_complex(word)
    return h


def symbol_beats(symbols):
    """Estimator beats of a list of symbols, each (sigma, list of tones)."""
    beats = []
    for sigma, tones in symbols:
        for tone_index, h in enumerate(tones):
            for beat, word in enumerate(tone_beats(h)):
                first = tone_index == 0 and beat == 0
                last = tone_index == len(tones) - 1 and beat == BEATS_PER_TONE - 1
                beats.append(InputBeat(int(first), int(last), sigma, word))
    return beats


# DETECTOR BEATS
def detector_beats(result, eos):
    beats = []
    for beat in range(BEATS_PER_TONE):
        data = (result.r_words[beat] << 64) | result.q_words[beat]
        beats.append(OutputBeat(data, result.order, int(beat == BEATS_PER_TONE - 1), int(eos)))
    return beats


def process_stream(input_beats):
    """Detector beats for a stream of estimator beats.

    Beats ahead of the first est_first are dropped, as after a reset. Sigma
    is taken from the first beat of each tone, and a tone whose last beat
    carries est_last ends its symbol.
    """
    output = []
    tone = []
    sigma = 0
    aligned = False
    for beat in input_beats:
        if beat.first:
            aligned = True
        if not aligned:
            continue
        if not tone:
            sigma = beat.sigma
        tone.append(beat.data)
        if len(tone) == BEATS_PER_TONE:
            result = decompose(beats_tone(tone), sigma)
            output.extend(detector_beats(result, beat.last))
            tone = []
    return output
