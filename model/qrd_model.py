#!/usr/bin/env python3
# ============================================================================
# qrd_model.py  Bit-exact reference model of the QR arithmetic
# ============================================================================

import argparse
import random
import sys

try:
    import numpy
except ImportError:
    numpy = None

# ============================================================================
# Formats
# ============================================================================
COMPONENT_BITS = 12
DATAPATH_BITS  = 18
OUTPUT_BITS    = 16
STEPS          = 14
GAIN_C         = 39797
GAIN_K         = 1.6467603

DATAPATH_MIN   = -(1 << (DATAPATH_BITS - 1))
DATAPATH_MAX   = (1 << (DATAPATH_BITS - 1)) - 1
OUTPUT_MIN     = -(1 << (OUTPUT_BITS - 1))
OUTPUT_MAX     = (1 << (OUTPUT_BITS - 1)) - 1
COMPONENT_MIN  = -(1 << (COMPONENT_BITS - 1))
COMPONENT_MAX  = (1 << (COMPONENT_BITS - 1)) - 1


def wrap(value, bits=DATAPATH_BITS):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def datapath(value):
    # Sums are modulo 2^18, but the range argument says no sum ever wraps.
    wrapped = wrap(value)
    assert wrapped == value, f"Q3.14 value {value} leaves its range"
    return wrapped


# ============================================================================
# Input packing
# ============================================================================
def component_index(row, column, imaginary):
    return 2 * (4 * column + row) + (1 if imaginary else 0)


def pack_matrix(matrix):
    """matrix[row][column] = (re, im) as signed 12-bit integers."""
    word = 0
    for column in range(4):
        for row in range(4):
            for part in range(2):
                value = matrix[row][column][part]
                assert COMPONENT_MIN <= value <= COMPONENT_MAX
                index = component_index(row, column, part)
                word |= (value & 0xFFF) << (12 * index)
    return word


def unpack_matrix(word):
    matrix = [[None] * 4 for _ in range(4)]
    for column in range(4):
        for row in range(4):
            re = wrap(word >> (12 * component_index(row, column, 0)), 12)
            im = wrap(word >> (12 * component_index(row, column, 1)), 12)
            matrix[row][column] = (re, im)
    return matrix


def beats_of(word):
    return [(word >> (128 * beat)) & ((1 << 128) - 1) for beat in range(3)]


def to_datapath(component):
    # {c[11], c[11], c[11], c, 3'b000}
    raw = component & 0xFFF
    sign = raw >> 11
    bits = (sign * 0b111) << 15 | raw << 3
    return wrap(bits)


# ============================================================================
# Operation schedule
# ============================================================================
PHASE  = "phase"
GIVENS = "givens"

# (factor, kind, position, rows)
SCHEDULE = [
    (0, PHASE,  0, (0,)),
    (0, PHASE,  0, (1,)),
    (0, PHASE,  0, (2,)),
    (0, PHASE,  0, (3,)),
    (0, GIVENS, 0, (2, 3)),
    (0, GIVENS, 0, (1, 2)),
    (0, GIVENS, 0, (0, 1)),
    (0, PHASE,  1, (1,)),
    (0, PHASE,  1, (2,)),
    (0, PHASE,  1, (3,)),
    (0, GIVENS, 1, (2, 3)),
    (0, GIVENS, 1, (1, 2)),
    (0, PHASE,  2, (2,)),
    (0, PHASE,  2, (3,)),
    (0, GIVENS, 2, (2, 3)),
    (0, PHASE,  3, (3,)),
    (1, PHASE,  2, (2,)),
    (1, GIVENS, 2, (2, 3)),
    (1, PHASE,  3, (3,)),
    (2, PHASE,  1, (1,)),
    (2, GIVENS, 1, (1, 2)),
    (2, PHASE,  2, (2,)),
    (2, GIVENS, 2, (2, 3)),
    (2, PHASE,  3, (3,)),
    (3, PHASE,  0, (0,)),
    (3, GIVENS, 0, (0, 1)),
    (3, PHASE,  1, (1,)),
    (3, GIVENS, 1, (1, 2)),
    (3, PHASE,  2, (2,)),
    (3, GIVENS, 2, (2, 3)),
    (3, PHASE,  3, (3,)),
]

# Position moved to the last place before each factor
MOVE = {1: 2, 2: 1, 3: 0}

COLUMN_ORDER = {0: [0, 1, 2, 3], 1: [0, 1, 3, 2], 2: [0, 3, 2, 1], 3: [3, 2, 1, 0]}

# R word value k: (part, row, position), part 0 = Re, 1 = Im
R_WORD_LAYOUT = [
    (0, 0, 0), (0, 0, 1), (1, 0, 1), (0, 1, 1),
    (0, 0, 2), (1, 0, 2), (0, 1, 2), (1, 1, 2),
    (0, 2, 2), (0, 0, 3), (1, 0, 3), (0, 1, 3),
    (1, 1, 3), (0, 2, 3), (1, 2, 3), (0, 3, 3),
]


# ============================================================================
# Arithmetic
# ============================================================================
def gain_correct(value, constant):
    return datapath((value * constant + (1 << 15)) >> 16)


def negate(value):
    assert value != DATAPATH_MIN, "pre-rotation of the most negative value"
    return datapath(-value)


def cordic(x, y, pairs, prerotate, constant):
    """Vector (x, y) and rotate every (a, b) pair alike. Returns x, pairs, word."""
    word = 0
    if prerotate and x < 0:
        x = negate(x)
        y = negate(y)
        pairs = [(negate(a), negate(b)) for a, b in pairs]
        word |= 1 << 15

    for step in range(STEPS):
        sign = 1 if y < 0 else -1
        if sign > 0:
            word |= 1 << step
        x, y = datapath(x - sign * (y >> step)), datapath(y + sign * (x >> step))
        pairs = [(datapath(a - sign * (b >> step)), datapath(b + sign * (a >> step)))
                 for a, b in pairs]

    x = gain_correct(x, constant)
    pairs = [(gain_correct(a, constant), gain_correct(b, constant)) for a, b in pairs]
    return x, pairs, word


class Unit:
    """Working registers E(r, p) as separate Re and Im tables."""

    def __init__(self, word, constant=GAIN_C):
        self.constant = constant
        matrix = unpack_matrix(word)
        self.re = [[to_datapath(matrix[r][p][0]) for p in range(4)] for r in range(4)]
        self.im = [[to_datapath(matrix[r][p][1]) for p in range(4)] for r in range(4)]
        for r in range(4):
            for p in range(4):
                assert self.re[r][p] == 8 * matrix[r][p][0]
                assert self.im[r][p] == 8 * matrix[r][p][1]

    def phase(self, row, position):
        x = self.re[row][position]
        y = self.im[row][position]
        pairs = [(self.re[row][j], self.im[row][j]) for j in range(position + 1, 4)]
        x, pairs, word = cordic(x, y, pairs, True, self.constant)
        self.re[row][position] = x
        self.im[row][position] = 0
        for j, (a, b) in zip(range(position + 1, 4), pairs):
            self.re[row][j] = a
            self.im[row][j] = b
        return word

    def givens(self, upper, lower, position):
        x = self.re[upper][position]
        y = self.re[lower][position]
        assert self.im[upper][position] == 0 and self.im[lower][position] == 0, \
            "Givens operation on an entry that is not real"
        assert x >= 0, "Givens x is negative"
        pairs = []
        for j in range(position + 1, 4):
            pairs.append((self.re[upper][j], self.re[lower][j]))
            pairs.append((self.im[upper][j], self.im[lower][j]))
        x, pairs, word = cordic(x, y, pairs, False, self.constant)
        assert word & 0x8000 == 0
        self.re[upper][position] = x
        self.re[lower][position] = 0
        for n, j in enumerate(range(position + 1, 4)):
            self.re[upper][j], self.re[lower][j] = pairs[2 * n]
            self.im[upper][j], self.im[lower][j] = pairs[2 * n + 1]
        return word

    def move(self, position):
        for table in (self.re, self.im):
            for r in range(4):
                entry = table[r].pop(position)
                table[r].append(entry)

    def r_word(self):
        word = 0
        saturated = False
        values = []
        for k, (part, row, position) in enumerate(R_WORD_LAYOUT):
            value = (self.re if part == 0 else self.im)[row][position]
            clipped = min(max(value, OUTPUT_MIN), OUTPUT_MAX)
            saturated |= clipped != value
            values.append(clipped)
            word |= (clipped & 0xFFFF) << (16 * k)
        for r in range(4):
            assert self.im[r][r] == 0 and self.re[r][r] >= 0, "diagonal not real and non-negative"
        return word, saturated, values


def pack_directions(words):
    packed = 0
    for k, word in enumerate(words):
        assert 0 <= word < (1 << 16) and word & 0x4000 == 0
        packed |= word << (16 * k)
    return packed


def qrd(word, constant=GAIN_C):
    """Returns a dict: beats (six 256-bit words), saturated (four flags), values, directions."""
    unit = Unit(word, constant)
    r_words = []
    saturated = []
    values = []
    directions = []
    for op, (factor, kind, position, rows) in enumerate(SCHEDULE):
        if factor > 0 and SCHEDULE[op - 1][0] != factor:
            unit.move(MOVE[factor])
        if kind == PHASE:
            directions.append(unit.phase(rows[0], position))
        else:
            directions.append(unit.givens(rows[0], rows[1], position))
        last = op == len(SCHEDULE) - 1 or SCHEDULE[op + 1][0] != factor
        if last:
            r, sat, vals = unit.r_word()
            r_words.append(r)
            saturated.append(sat)
            values.append(vals)
    d0 = pack_directions(directions[:16])
    d1 = pack_directions(directions[16:] + [0])
    return {
        "beats": r_words + [d0, d1],
        "saturated": saturated,
        "values": values,
        "directions": directions,
    }


# ============================================================================
# Self-test against floating-point QR
# ============================================================================
def float_qr(h):
    """QR of a 4x4 complex list with a real, positive diagonal."""
    if numpy is not None:
        q, r = numpy.linalg.qr(numpy.array(h, dtype=complex))
        phases = numpy.array([d / abs(d) if abs(d) > 0 else 1 for d in numpy.diag(r)])
        r = numpy.diag(phases.conj()) @ r
        q = q @ numpy.diag(phases)
        return q.tolist(), r.tolist()
    return gram_schmidt(h)


def gram_schmidt(h):
    n = 4
    q = [[0j] * n for _ in range(n)]
    r = [[0j] * n for _ in range(n)]
    for k in range(n):
        v = [h[i][k] for i in range(n)]
        for _ in range(2):
            for j in range(k):
                dot = sum(q[i][j].conjugate() * v[i] for i in range(n))
                r[j][k] += dot
                v = [v[i] - dot * q[i][j] for i in range(n)]
        norm = sum(abs(c) ** 2 for c in v) ** 0.5
        r[k][k] = norm
        q_col = [c / norm if norm > 0 else 0j for c in v]
        for i in range(n):
            q[i][k] = q_col[i]
    return q, r


def replay(directions, vector):
    """Applies the operations' direction words to a received vector, in floating point."""
    z = list(vector)
    for (factor, kind, position, rows), word in zip(SCHEDULE, directions):
        if kind == PHASE:
            targets = [(rows[0], rows[0], True)]
        else:
            targets = [(rows[0], rows[1], False)]
        for upper, lower, phase in targets:
            if phase:
                pairs = [(z[upper].real, z[upper].imag)]
            else:
                pairs = [(z[upper].real, z[lower].real), (z[upper].imag, z[lower].imag)]
            if word & 0x8000:
                pairs = [(-a, -b) for a, b in pairs]
            for step in range(STEPS):
                sign = 1 if word >> step & 1 else -1
                pairs = [(a - sign * b * 2.0 ** -step, b + sign * a * 2.0 ** -step)
                         for a, b in pairs]
            pairs = [(a / GAIN_K, b / GAIN_K) for a, b in pairs]
            if phase:
                z[upper] = complex(*pairs[0])
            else:
                z[upper] = complex(pairs[0][0], pairs[1][0])
                z[lower] = complex(pairs[0][1], pairs[1][1])
    return z


def condition_ok(h):
    for factor in range(4):
        order = COLUMN_ORDER[factor]
        _, r = float_qr([[h[row][order[p]] for p in range(4)] for row in range(4)])
        if min(abs(r[k][k]) for k in range(4)) < 0.15:
            return False
    return True


def self_test(count, seed):
    # The last micro-rotation leaves up to atan(2^-13) = 1.2e-4 rad of angle, which on a
    # value of 2.83 is 5.6 LSB, and a value passes through up to about ten operations.
    worst_limit = 64
    rms_limit   = 8.0
    mean_limit  = 4.0
    replay_limit = worst_limit * 2.0 ** -14

    rng = random.Random(seed)
    errors = [[] for _ in range(4)]
    worst_replay = 0.0
    failures = 0
    checked = 0
    ends = {0: 16, 1: 19, 2: 24, 3: 31}
    while checked < count:
        matrix = [[(rng.randint(COMPONENT_MIN, COMPONENT_MAX), rng.randint(COMPONENT_MIN, COMPONENT_MAX))
                   for _ in range(4)] for _ in range(4)]
        h = [[complex(*matrix[r][k]) / 2048 for k in range(4)] for r in range(4)]
        if not condition_ok(h):
            continue
        checked += 1
        result = qrd(pack_matrix(matrix))
        symbols = [complex(rng.choice((-1, 1)), rng.choice((-1, 1))) / 2 for _ in range(4)]
        received = [sum(h[r][k] * symbols[k] for k in range(4)) for r in range(4)]

        for factor in range(4):
            order = COLUMN_ORDER[factor]
            permuted = [[h[r][order[p]] for p in range(4)] for r in range(4)]
            _, r_float = float_qr(permuted)

            # R values
            for k, (part, row, position) in enumerate(R_WORD_LAYOUT):
                entry = r_float[row][position]
                expect = (entry.real if part == 0 else entry.imag) * 2 ** 14
                expect = min(max(expect, OUTPUT_MIN), OUTPUT_MAX)
                error = result["values"][factor][k] - expect
                errors[factor].append(error)
                if abs(error) > worst_limit:
                    failures += 1
                    if failures <= 5:
                        print(f"FAIL matrix {checked} R{factor} value {k}: model "
                              f"{result['values'][factor][k]} float {expect:.1f}")

            # Direction words replayed on a received vector
            rotated = replay(result["directions"][:ends[factor]], received)
            for row in range(4):
                expect = sum(r_float[row][p] * symbols[order[p]] for p in range(4))
                error = abs(rotated[row] - expect)
                worst_replay = max(worst_replay, error)
                if error > replay_limit:
                    failures += 1
                    if failures <= 5:
                        print(f"FAIL matrix {checked} D words replayed to R{factor} row {row}: "
                              f"error {error:.2e}")

    print(f"self-test: {checked} matrices, gain constant {GAIN_C}")
    print(f"  factor  worst LSB  rms LSB  mean LSB   (limits {worst_limit}, {rms_limit}, {mean_limit})")
    for factor in range(4):
        values = errors[factor]
        worst = max(abs(e) for e in values)
        rms = (sum(e * e for e in values) / len(values)) ** 0.5
        mean = sum(values) / len(values)
        print(f"  R{factor}      {worst:9.1f}  {rms:7.2f}  {mean:8.2f}")
        if rms > rms_limit or abs(mean) > mean_limit:
            failures += 1
    print(f"  direction replay worst error {worst_replay:.2e} (limit {replay_limit:.2e})")
    if failures:
        print(f"SELF-TEST FAIL ({failures} checks outside their limit)")
        return 1
    print("SELF-TEST PASS")
    return 0


# ============================================================================
# Command line
# ============================================================================
def format_beats(word):
    result = qrd(word)
    return [f"{beat:064x}" for beat in result["beats"]]


def main():
    parser = argparse.ArgumentParser(description="Katabatic-QRD reference model")
    parser.add_argument("--self-test", action="store_true",
                        help="compare against floating-point QR")
    parser.add_argument("--count", type=int, default=300)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--word", help="384-bit matrix word in hex; prints the six beats")
    args = parser.parse_args()

    if args.self_test:
        return self_test(args.count, args.seed)
    if args.word:
        for line in format_beats(int(args.word, 16)):
            print(line)
        return 0
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
