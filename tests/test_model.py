# Reference model checks

import pathlib
import random
import subprocess
import sys
from fractions import Fraction

import numpy as np
import pytest

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY / "model"))

import accuracy  # noqa: E402
import attn_math  # noqa: E402
import attn_model  # noqa: E402
import make_cases  # noqa: E402

BUILD = REPOSITORY / "build" / "model"


def reference_bf16(acc, den):
    if acc == 0 or den == 0:
        return 0
    quotient = Fraction(acc, den)
    sign = 0x8000 if quotient < 0 else 0
    magnitude = abs(quotient)
    exponent = 0
    while magnitude >= 2 ** (exponent + 1):
        exponent += 1
    while magnitude < 2 ** exponent:
        exponent -= 1

    # nearest of the two neighbours, ties to the even significand
    step = Fraction(2) ** (exponent - 7)
    below = int(magnitude / step)
    candidates = []
    for significand in (below, below + 1):
        distance = abs(magnitude - significand * step)
        candidates.append((distance, significand & 1, significand))
    significand = min(candidates)[2]
    if significand == 256:
        significand = 128
        exponent += 1
    return sign | (exponent + 127) << 7 | (significand - 128)


# BF16 rounding

@pytest.mark.parametrize("acc, den, expected", [
    (257, 256, 0x3F80),
    (259, 256, 0x3F82),
    (-257, 256, 0xBF80),
    (-259, 256, 0xBF82),
    (2 * 257 + 1, 512, 0x3F81),
    (511, 256, 0x4000),
    (-128 * 3, 3, 0xC300),
    (127 * 7, 7, 0x42FE),
    (1, 3, 0x3EAB),
    (0, 12345, 0x0000),
    (-5, 0, 0x0000),
    (4, 1 << 46, 0x2980),
])
def test_bf16_ties(acc, den, expected):
    print(f"bf16 {acc}/{den}")
    assert attn_math.bf16_divide(acc, den) == expected


def test_divider_against_fraction():
    generator = random.Random(11)
    print("divider: 20000 random quotients against Fraction")
    for _ in range(20000):
        den = generator.randrange(1, 1 << 47)
        acc = generator.randrange(-128 * den, 127 * den + 1) >> generator.randrange(0, 40)
        assert attn_math.bf16_divide(acc, den) == reference_bf16(acc, den), (acc, den)

    # exact midpoints
    for _ in range(2000):
        significand = generator.randrange(256, 512) | 1
        shift = generator.randrange(0, 30)
        den = 1 << (shift + 8)
        acc = significand << shift
        if generator.random() < 0.5:
            acc = -acc
        assert attn_math.bf16_divide(acc, den) == reference_bf16(acc, den), (acc, den)


# tables and units

def test_table_anchors():
    print("tables: e0[0] and the range of r")
    assert attn_math.EXP2_E0[0] == 1 << 31
    assert len(attn_math.TANH_C0) == 128
    assert len(attn_math.EXP2_E0) == 64
    r = accuracy.exp2_fraction_vector(np.arange(1 << 24, dtype=np.int64))
    assert r.min() >= 1 << 31
    assert r.max() < 1 << 32


def test_tanh_accuracy():
    generator = np.random.default_rng(3)
    x = generator.integers(-(1 << 28), 1 << 28, 1 << 20, dtype=np.int64)
    error = np.abs(accuracy.tanh_vector(x) - np.tanh(x / 2.0 ** 24) * 2.0 ** 31)
    print(f"tanh: max error {error.max():.1f} LSB over {x.size} inputs")
    assert error.max() < 10000


def test_exp2_accuracy():
    f = np.arange(1 << 24, dtype=np.int64)
    error = np.abs(accuracy.exp2_fraction_vector(f) - np.exp2(f / 2.0 ** 24) * 2.0 ** 31)
    print(f"exp2: max error {error.max():.1f} LSB over every fraction")
    assert error.max() < 64


def test_prob_accuracy():
    rows = accuracy.measure_prob(1 << 16, 5)
    for cap, error, relative, p_min, p_max in rows:
        print(f"prob: cap {cap / 4096:.3f} relative error {relative:.3e}")
        assert relative < 5e-5


def test_vector_matches_scalar():
    generator = np.random.default_rng(4)
    s = generator.integers(-(1 << 33), 1 << 33, 3000, dtype=np.int64)
    print("vector and scalar units on 3000 scores at three caps")
    for cap in (0x1000, 0x3456, 0xA000):
        vector = accuracy.prob_vector(s, cap).tolist()
        assert vector == [attn_math.prob(value, cap) for value in s.tolist()]


def test_smallest_probability():
    print("prob: most negative score at every cap step")
    assert attn_math.prob(attn_math.SCORE_MIN, 0xA000) == 4
    for cap in range(attn_math.CAP_MIN, attn_math.CAP_MAX + 1, 0x40):
        assert attn_math.prob(attn_math.SCORE_MIN, cap) >= 4
    assert attn_math.prob(attn_math.SCORE_MIN, 0xA000, masked=True) == 0


def test_largest_probability():
    print("prob: exp2_unit(0) and the largest p of the pipeline")
    assert attn_math.exp2_unit(0) == 1 << 31
    largest = attn_math.prob(attn_math.SCORE_MAX, 0x1000)
    assert largest == attn_math.exp2_unit(-1)
    assert largest == 2147483536
    for cap in (0x1000, 0x5000, 0xA000):
        assert attn_math.prob(attn_math.SCORE_MAX, cap) == largest


def test_score_saturation():
    print("score: shifts and saturation")
    assert attn_math.score(1 << 19, 1 << 19, -10, -10) == attn_math.SCORE_MAX
    assert attn_math.score(-(1 << 19), 0, -10, -1024) == attn_math.SCORE_MIN
    assert attn_math.score(5, 0, -24, -1024) == 5
    assert attn_math.score(5, -5, -25, -25) == 0
    assert attn_math.score(5, -4, -25, -25) == 0
    assert attn_math.score(-5, 4, -25, -25) == -1
    assert attn_math.score(12345, -1, -1024, -1024) == 0
    assert attn_math.score(1 << 19, -(1 << 19), 1022, 1022) == 0
    assert attn_math.score(1, -1, 20, 10) == attn_math.SCORE_MAX
    assert attn_math.score(-1, 1, 20, 10) == attn_math.SCORE_MIN
    assert attn_math.score(3, -1, -24, -1000) == 2
    assert attn_math.x_of(attn_math.SCORE_MIN, attn_math.inv_cap(0x1000)) == -attn_math.X_MAX
    assert attn_math.x_of(attn_math.SCORE_MAX, attn_math.inv_cap(0x1000)) == attn_math.X_MAX
    assert attn_math.inv_cap(0x1000) == 1 << 24
    assert attn_math.cap_log2e(0xA000) == 15127750


# group model

def beat(kind, last=0, scale=0, elements=None):
    data = 0 if elements is None else attn_model.pack_elements(elements)
    return attn_model.Beat(kind, last, scale, data)


def one_chunk_stream(query_of_row, key_of_key, value_of_key):
    beats = []
    for row in range(4):
        beats += [beat(attn_model.KIND_QUERY, elements=[query_of_row(row)] * 32) for _ in range(2)]
    for key in range(64):
        beats += [beat(attn_model.KIND_KEY, elements=[key_of_key(key)] * 32), beat(attn_model.KIND_KEY)]
    for key in range(64):
        low = [value_of_key(key, dim) for dim in range(32)]
        high = [value_of_key(key, dim) for dim in range(32, 64)]
        beats += [beat(attn_model.KIND_VALUE, elements=low), beat(attn_model.KIND_VALUE, elements=high)]
    beats[-1].last = 1
    return beats


def test_group_rows_and_dims():
    print("model: row-major beats from keys that favour one sign per row")
    sign = [1] * 32 + [-1] * 32
    beats = one_chunk_stream(lambda row: (1, -1, 0, 0)[row], lambda key: sign[key],
                             lambda key, dim: sign[key] * (dim + 1))
    result = attn_model.run(beats, [])
    assert len(result.outputs) == 32

    # scores of +32.0 and -32.0 at the reset cap
    high = attn_math.prob(32 << 24, 0x5000)
    low = attn_math.prob(-32 << 24, 0x5000)
    for index, (last, data) in enumerate(result.outputs):
        row = index // 8
        assert last == int(index == 31)
        for j in range(8):
            dim = 8 * (index % 8) + j
            weight = (high - low, low - high, 0, 0)[row]
            expected = attn_math.bf16_divide(32 * (dim + 1) * weight, 32 * (high + low))
            assert data >> (16 * j) & 0xFFFF == expected, (index, j)


def test_group_classification():
    print("model: kinds used by position, misplaced in_last ignored")
    beats = one_chunk_stream(lambda row: 1, lambda key: 1, lambda key, dim: 3 if dim < 32 else 0)
    for key in range(64):
        beats[8 + 2 * key + key % 2].kind = attn_model.KIND_MASKED
    beats[8 + 10].kind = attn_model.KIND_QUERY
    beats[2].last = 1
    beats[8 + 128 + 5].kind = attn_model.KIND_MASKED
    beats[8 + 128 + 6].last = 1
    result = attn_model.run(beats, [])
    assert result.kind_errors == 2
    assert result.last_errors == 2
    assert len(result.outputs) == 32
    assert all(data == 0 for last, data in result.outputs)

    # unmask key 5 through two wrong kinds
    beats[8 + 11].kind = attn_model.KIND_VALUE
    result = attn_model.run(beats, [])
    assert result.kind_errors == 3
    row = attn_math.bf16_divide(3, 1)
    assert result.outputs[0][1] == sum(row << (16 * j) for j in range(8))


def test_cap_schedule():
    print("model: cap writes take effect two groups on")
    writes = [(0xFF, 0x1000), (0xFF, 0xA001), (1, 0xA000), (2, 0x0FFF)]
    assert attn_model.cap_schedule(writes, 5) == [0x1000, 0x1000, 0x1000, 0xA000, 0xA000]
    assert attn_model.cap_schedule([], 2) == [0x5000, 0x5000]


# generated files

def test_tables_match_rtl():
    folder = BUILD / "tables"
    print(f"tables: regenerating into {folder}")
    subprocess.run([sys.executable, str(REPOSITORY / "model" / "gen_tables.py"), "--out", str(folder)], check=True)
    for name in ("attn_tanh_table.sv", "attn_exp2_table.sv"):
        assert (folder / name).read_bytes() == (REPOSITORY / "rtl" / name).read_bytes(), name


def test_cases_match_model():
    folder = BUILD / "cases"
    print(f"cases: regenerating into {folder}")
    subprocess.run([sys.executable, str(REPOSITORY / "model" / "make_cases.py"), "--out", str(folder)], check=True)
    committed = REPOSITORY / "tests" / "cases"
    assert (folder / "index.txt").read_bytes() == (committed / "index.txt").read_bytes()
    for name in make_cases.CASES:
        for file_name in ("stream.hex", "expected.hex", "config.hex"):
            assert (folder / name / file_name).read_bytes() == (committed / name / file_name).read_bytes(), name
        stream = attn_model.read_stream(committed / name / "stream.hex")

        # the precision case needs 257 chunks to reach bit 45 of a denominator
        limit = 75000 if name == "precision" else 2200
        assert len(stream) < limit, name
        result = attn_model.run(stream, attn_model.read_config(committed / name / "config.hex"))
        assert result.outputs == attn_model.read_expected(committed / name / "expected.hex"), name


# precision case

def row_sums(group, cap):
    accumulators = np.zeros((4, 64), dtype=object)
    denominators = [0] * 4
    for chunk in group.chunks:
        p = group.probabilities(chunk, cap).astype(object)
        accumulators += p @ chunk["values"].astype(object)
        denominators = [total + int(p[row].sum()) for row, total in enumerate(denominators)]
    return accumulators, denominators


def test_precision_leading_ones():
    beats, writes = make_cases.case_precision()
    groups = attn_model.split_groups(beats)[0]
    cap = writes[0][1]
    den_bits = set()
    acc_bits = set()
    for group in groups:
        accumulators, denominators = row_sums(group, cap)
        den_bits.update(total.bit_length() - 1 for total in denominators)
        acc_bits.update(abs(int(value)).bit_length() - 1 for value in accumulators.flat if value != 0)
    print(f"precision: denominator leading ones {min(den_bits)} to {max(den_bits)}, "
          f"accumulator leading ones {min(acc_bits)} to {max(acc_bits)}")
    assert set(range(2, 46)) <= den_bits
    assert set(range(2, 53)) <= acc_bits


def test_precision_single_lsb():
    beats, writes = make_cases.case_precision()
    groups = attn_model.split_groups(beats)[0][:4]
    cap = writes[0][1]
    print("precision: one LSB more or less on any probability of the rounding groups changes an output")
    for index, group in enumerate(groups):
        chunk = group.chunks[0]
        p = group.probabilities(chunk, cap).astype(object)
        values = chunk["values"].astype(object)
        for row in range(4):
            def outputs(weights):
                total = int(sum(weights))
                return [attn_math.bf16_divide(int(value), total) for value in weights @ values]

            reference = outputs(p[row])
            for key in range(64):
                changed = False
                for step in (1, -1):
                    weights = p[row].copy()
                    weights[key] += step
                    changed = changed or outputs(weights) != reference
                assert changed, (index, row, key)
