#!/usr/bin/env python3
# Unit accuracy against double precision

import argparse
import sys

import numpy as np

import attn_math

TANH_C0 = np.array(attn_math.TANH_C0, dtype=np.int64)
TANH_C1 = np.array(attn_math.TANH_C1, dtype=np.int64)
TANH_C2 = np.array(attn_math.TANH_C2, dtype=np.int64)
EXP2_E0 = np.array(attn_math.EXP2_E0, dtype=np.int64)
EXP2_E1 = np.array(attn_math.EXP2_E1, dtype=np.int64)
EXP2_E2 = np.array(attn_math.EXP2_E2, dtype=np.int64)
CAPS = (0x1000, 0x1800, 0x2000, 0x2D41, 0x4000, 0x5000, 0x6487, 0x8000, 0x9999, 0xA000)


# vector forms of the units

def tanh_vector(x):
    a = np.abs(x)
    inside = a < (1 << 27)
    g = np.where(inside, a >> 20, 0)
    u = a & ((1 << 20) - 1)
    m1 = (TANH_C2[g] * u) >> 20
    m2 = ((TANH_C1[g] + m1) * u) >> 20
    magnitude = np.clip(TANH_C0[g] + m2, 0, attn_math.T_MAX)
    magnitude = np.where(inside, magnitude, attn_math.T_MAX)
    return np.where(x < 0, -magnitude, magnitude)


def exp2_fraction_vector(f):
    g = f >> 18
    u = f & ((1 << 18) - 1)
    m1 = (EXP2_E2[g] * u) >> 18
    m2 = ((EXP2_E1[g] + m1) * u) >> 18
    return EXP2_E0[g] + m2


def round_shift_even_vector(value, shift):
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = np.where(shift > 0, np.int64(1) << np.maximum(shift - 1, 0), 0)
    up = (shift > 0) & ((remainder > half) | ((remainder == half) & ((quotient & 1) == 1)))
    return quotient + up


def prob_vector(s, cap, unrounded=False):
    x = np.clip((s * attn_math.inv_cap(cap)) >> 24, attn_math.X_MIN, attn_math.X_MAX)
    t = tanh_vector(x)
    z = (attn_math.cap_log2e(cap) * (t - attn_math.ONE)) >> 27
    n = z >> 24
    r = exp2_fraction_vector(z - (n << 24))
    if unrounded:
        return np.ldexp(r.astype(np.float64), n.astype(np.int32))
    return round_shift_even_vector(r, -n)


# measurements

def measure_tanh():
    worst = 0.0
    worst_at = 0
    step = 1 << 22
    for start in range(0, 1 << 28, step):
        a = np.arange(start, start + step, dtype=np.int64)
        error = np.abs(tanh_vector(a) - np.tanh(a / 2.0 ** 24) * 2.0 ** 31)
        index = int(np.argmax(error))
        if error[index] > worst:
            worst = float(error[index])
            worst_at = start + index
    return worst, worst_at


def measure_exp2():
    f = np.arange(1 << 24, dtype=np.int64)
    r = exp2_fraction_vector(f)
    error = np.abs(r - np.exp2(f / 2.0 ** 24) * 2.0 ** 31)
    relative = error / (np.exp2(f / 2.0 ** 24) * 2.0 ** 31)
    index = int(np.argmax(error))
    return float(error[index]), int(f[index]), float(relative.max()), int(r.min()), int(r.max())


def measure_prob(samples, seed):
    generator = np.random.default_rng(seed)
    rows = []
    for cap in CAPS:
        # cover the unsaturated span finely, the rest coarsely
        reach = 9 * cap << 12
        s = np.concatenate([
            generator.integers(-reach, reach, samples, dtype=np.int64),
            np.linspace(-(1 << 33), (1 << 33) - 1, samples).astype(np.int64),
        ])
        p = prob_vector(s, cap)
        cap_value = cap / 4096.0
        exact = np.exp(cap_value * (np.tanh(s / 2.0 ** 24 / cap_value) - 1.0)) * 2.0 ** 31
        error = np.abs(p - exact)

        # leave out the final rounding, which dominates for the smallest p
        relative = np.abs(prob_vector(s, cap, unrounded=True) - exact) / exact
        rows.append((cap, float(error.max()), float(relative.max()), int(p.min()), int(p.max())))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Measure the tanh, exp2 and probability errors.")
    parser.add_argument("--samples", type=int, default=1 << 20, help="scores per cap")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    # check vector forms against the scalar model
    generator = np.random.default_rng(arguments.seed)
    check = generator.integers(-(1 << 33), 1 << 33, 2000, dtype=np.int64)
    for cap in (0x1000, 0x5000, 0xA000):
        vector = prob_vector(check, cap)
        for s, p in zip(check.tolist(), vector.tolist()):
            if attn_math.prob(s, cap) != p:
                print(f"accuracy: vector and scalar differ at s={s} cap={cap:#x}")
                return 1
    print("accuracy: vector form matches the scalar model")

    tanh_error, tanh_at = measure_tanh()
    print(f"accuracy: tanh unit, all 2^28 magnitudes: max error {tanh_error:.1f} LSB "
          f"({tanh_error / 2.0 ** 31:.3e}) at x = {tanh_at / 2.0 ** 24:.6f}")

    exp2_error, exp2_at, exp2_relative, r_min, r_max = measure_exp2()
    print(f"accuracy: exp2 unit, all 2^24 fractions: max error {exp2_error:.1f} LSB "
          f"({exp2_relative:.3e} relative) at f = {exp2_at / 2.0 ** 24:.6f}, "
          f"r from {r_min:#x} to {r_max:#x}")

    print(f"accuracy: probability, {2 * arguments.samples} scores per cap")
    print("   cap    max error LSB   relative before rounding   p min        p max")
    worst = 0.0
    for cap, error, relative, p_min, p_max in measure_prob(arguments.samples, arguments.seed):
        worst = max(worst, relative)
        print(f"  {cap / 4096:6.3f}  {error:12.1f}   {relative:24.3e}   {p_min:<11d}  {p_max}")
    print(f"accuracy: probability, max relative error before the final rounding {worst:.3e}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
