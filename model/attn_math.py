# Millrace-ATTN integer arithmetic

import math
from fractions import Fraction

# fixed-point formats
SCORE_MAX = (1 << 33) - 1
SCORE_MIN = -(1 << 33)
X_MAX = (1 << 28) - 1
X_MIN = -(1 << 28)
ONE = 1 << 31
T_MAX = ONE - 1
LOG2E_Q20 = 1512775
CAP_MIN = 0x1000
CAP_MAX = 0xA000
CAP_RESET = 0x5000

# table geometry
TANH_SEGMENTS = 128
TANH_OFFSET_BITS = 20
EXP2_SEGMENTS = 64
EXP2_OFFSET_BITS = 18
FIT_POINTS = 256


def saturate(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return min(max(value, low), high)


# least-squares fit

def _solve3(matrix, vector):
    rows = [list(matrix[i]) + [vector[i]] for i in range(3)]
    for column in range(3):
        pivot = next(i for i in range(column, 3) if rows[i][column] != 0)
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for i in range(3):
            if i != column and rows[i][column] != 0:
                factor = rows[i][column] / rows[column][column]
                rows[i] = [a - factor * b for a, b in zip(rows[i], rows[column])]
    return [rows[i][3] / rows[i][i] for i in range(3)]


FIT_T = [Fraction(2 * k + 1, 2 * FIT_POINTS) for k in range(FIT_POINTS)]
FIT_POWERS = [sum(t ** k for t in FIT_T) for k in range(5)]


def _fit_segment(function, lower, width, fixed_c0=None):
    # Convert each double sample exactly to a Fraction, so that the solution
    # depends only on the libm value of the function and not on the BLAS.
    points = FIT_T
    powers = FIT_POWERS
    samples = [Fraction(function(float(lower + width * t))) * ONE for t in points]

    # fit with c0 held
    if fixed_c0 is not None:
        residual = [y - fixed_c0 for y in samples]
        b1 = sum(t * y for t, y in zip(points, residual))
        b2 = sum(t * t * y for t, y in zip(points, residual))
        determinant = powers[2] * powers[4] - powers[3] ** 2
        c1 = (b1 * powers[4] - b2 * powers[3]) / determinant
        c2 = (powers[2] * b2 - powers[3] * b1) / determinant
        return fixed_c0, round(c1), round(c2)

    # fit all three
    matrix = [[powers[i + j] for j in range(3)] for i in range(3)]
    vector = [sum(t ** i * y for t, y in zip(points, samples)) for i in range(3)]
    c0, c1, c2 = _solve3(matrix, vector)
    return round(c0), round(c1), round(c2)


def _make_tanh_table():
    width = Fraction(1, 16)
    table = [_fit_segment(math.tanh, g * width, width) for g in range(TANH_SEGMENTS)]
    return tuple(tuple(column) for column in zip(*table))


def _make_exp2_table():
    width = Fraction(1, EXP2_SEGMENTS)
    table = []
    for g in range(EXP2_SEGMENTS):
        fixed = ONE if g == 0 else None
        table.append(_fit_segment(lambda f: 2.0 ** f, g * width, width, fixed))
    return tuple(tuple(column) for column in zip(*table))


TANH_C0, TANH_C1, TANH_C2 = _make_tanh_table()
EXP2_E0, EXP2_E1, EXP2_E2 = _make_exp2_table()


# configuration values

def inv_cap(cap):
    return (1 << 36) // cap


def cap_log2e(cap):
    return cap * LOG2E_Q20 >> 12


def cap_is_legal(cap):
    return CAP_MIN <= cap <= CAP_MAX


# score

def score(p_lo, p_hi, e_lo, e_hi):
    # exact sum of both halves, rounded down once and saturated once
    shift_lo = e_lo + 24
    shift_hi = e_hi + 24
    shift = min(shift_lo, shift_hi)
    total = (p_lo << (shift_lo - shift)) + (p_hi << (shift_hi - shift))
    if shift >= 0:
        return saturate(total << shift, 34)
    return saturate(total >> -shift, 34)


# cap, tanh and exp

def x_of(s, inverse_cap):
    limit = (1 << 28) - 1
    return min(max(s * inverse_cap >> 24, -limit), limit)


def tanh_unit(x):
    a = abs(x)
    if a >= 1 << 27:
        magnitude = T_MAX
    else:
        g = a >> TANH_OFFSET_BITS
        u = a & ((1 << TANH_OFFSET_BITS) - 1)
        m1 = TANH_C2[g] * u >> TANH_OFFSET_BITS
        m2 = (TANH_C1[g] + m1) * u >> TANH_OFFSET_BITS
        magnitude = min(max(TANH_C0[g] + m2, 0), T_MAX)
    return -magnitude if x < 0 else magnitude


def z_of(t, cap_log2e_value):
    d = t - ONE
    return cap_log2e_value * d >> 27


def exp2_unit(z):
    n = z >> 24
    f = z - (n << 24)
    g = f >> EXP2_OFFSET_BITS
    u = f & ((1 << EXP2_OFFSET_BITS) - 1)
    m1 = EXP2_E2[g] * u >> EXP2_OFFSET_BITS
    m2 = (EXP2_E1[g] + m1) * u >> EXP2_OFFSET_BITS
    r = EXP2_E0[g] + m2
    return round_shift_even(r, -n)


def round_shift_even(value, shift):
    if shift <= 0:
        return value << -shift
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def prob(s, cap, masked=False):
    if masked:
        return 0
    x = x_of(s, inv_cap(cap))
    t = tanh_unit(x)
    z = z_of(t, cap_log2e(cap))
    return exp2_unit(z)


def pair_prob(p_lo, p_hi, e_lo, e_hi, cap, masked=False):
    return prob(score(p_lo, p_hi, e_lo, e_hi), cap, masked)


# BF16 division

def bf16_divide(acc, den):
    if acc == 0 or den == 0:
        return 0
    sign = 1 if (acc < 0) != (den < 0) else 0
    numerator = abs(acc)
    denominator = abs(den)

    # find e with 2^e <= q < 2^(e+1)
    exponent = numerator.bit_length() - denominator.bit_length()
    if _compare_power(numerator, denominator, exponent) < 0:
        exponent -= 1

    # round q / 2^(e-7) to an 8-bit significand
    shift = exponent - 7
    if shift >= 0:
        scaled_num, scaled_den = numerator, denominator << shift
    else:
        scaled_num, scaled_den = numerator << -shift, denominator
    significand, remainder = divmod(scaled_num, scaled_den)
    twice = 2 * remainder
    if twice > scaled_den or (twice == scaled_den and significand & 1):
        significand += 1
    if significand == 256:
        significand = 128
        exponent += 1

    biased = exponent + 127
    if not 1 <= biased <= 254:
        raise ValueError(f"quotient {acc}/{den} outside the normal BF16 range")
    return sign << 15 | biased << 7 | (significand - 128)


def _compare_power(numerator, denominator, exponent):
    if exponent >= 0:
        left, right = numerator, denominator << exponent
    else:
        left, right = numerator << -exponent, denominator
    return (left > right) - (left < right)


def bf16_to_float(bits):
    sign = -1.0 if bits >> 15 else 1.0
    biased = bits >> 7 & 0xFF
    fraction = bits & 0x7F
    if biased == 0:
        return sign * fraction * 2.0 ** -133
    return sign * (128 + fraction) * 2.0 ** (biased - 134)
