#!/usr/bin/env python3
# Test case writer

import argparse
import pathlib
import sys

import numpy as np

import attn_math
import attn_model
from attn_model import Beat, KIND_KEY, KIND_MASKED, KIND_QUERY, KIND_VALUE, KEYS, ROWS, DIMS, HALF

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
BEFORE_TRAFFIC = attn_model.BEFORE_TRAFFIC

# Writes so marked are sent 20 ring cycles apart, and the testbench holds the
# group that they reach until T_cfg after the first one. That group may take
# any of them, so burst.hex lists its outputs for each.
BURST_WRITE = 1


# group data

class GroupData:
    def __init__(self, queries, query_exponents):
        self.queries = queries
        self.query_exponents = query_exponents
        self.chunks = []

    def add_chunk(self, keys, key_exponents, values, mask_low, mask_high):
        self.chunks.append((keys, key_exponents, values, mask_low, mask_high))


def normal_elements(generator, shape, spread):
    return np.clip(np.rint(generator.normal(0.0, spread, shape)), -128, 127).astype(np.int64)


def exponent_field(exponent, noise=0):
    return (noise << 10) | (int(exponent) & 0x3FF)


def random_group(generator, chunks, mask_rate, exponent_low, exponent_high, spread=30.0):
    queries = normal_elements(generator, (ROWS, DIMS), spread)
    query_exponents = generator.integers(exponent_low, exponent_high + 1, (ROWS, 2))
    group = GroupData(queries, query_exponents)
    for _ in range(chunks):
        add_random_chunk(group, generator, mask_rate, exponent_low, exponent_high, spread)
    return group


def add_random_chunk(group, generator, mask_rate, exponent_low, exponent_high, spread=30.0):
    keys = normal_elements(generator, (KEYS, DIMS), spread)
    key_exponents = generator.integers(exponent_low, exponent_high + 1, (KEYS, 2))
    values = normal_elements(generator, (KEYS, DIMS), 40.0)
    masked = generator.random(KEYS) < mask_rate
    side = generator.integers(0, 3, KEYS)
    mask_low = masked & (side != 1)
    mask_high = masked & (side != 0)
    group.add_chunk(keys, key_exponents, values, mask_low, mask_high)


def pad_last_chunk(group, first_padded):
    keys, key_exponents, values, mask_low, mask_high = group.chunks[-1]
    mask_low = mask_low.copy()
    mask_high = mask_high.copy()
    mask_low[first_padded:] = True
    mask_high[first_padded:] = True
    group.chunks[-1] = (keys, key_exponents, values, mask_low, mask_high)


# beats

def group_beats(group, scale_noise=None):
    def noise():
        return 0 if scale_noise is None else int(scale_noise.integers(0, 64))

    beats = []
    for row in range(ROWS):
        for half in range(2):
            elements = group.queries[row, half * HALF:(half + 1) * HALF]
            scale = exponent_field(group.query_exponents[row, half], noise())
            beats.append(Beat(KIND_QUERY, 0, scale, attn_model.pack_elements(elements)))

    for index, (keys, key_exponents, values, mask_low, mask_high) in enumerate(group.chunks):
        for key in range(KEYS):
            for half, masked in ((0, mask_low[key]), (1, mask_high[key])):
                elements = keys[key, half * HALF:(half + 1) * HALF]
                scale = exponent_field(key_exponents[key, half], noise())
                kind = KIND_MASKED if masked else KIND_KEY
                beats.append(Beat(kind, 0, scale, attn_model.pack_elements(elements)))
        final_chunk = index == len(group.chunks) - 1
        for key in range(KEYS):
            for half in range(2):
                elements = values[key, half * HALF:(half + 1) * HALF]
                last = int(final_chunk and key == KEYS - 1 and half == 1)
                scale = 0 if scale_noise is None else int(scale_noise.integers(0, 1 << 16))
                beats.append(Beat(KIND_VALUE, last, scale, attn_model.pack_elements(elements)))
    return beats


def stream_of(groups, scale_noise=None):
    beats = []
    for group in groups:
        beats.extend(group_beats(group, scale_noise))
    return beats


# cases

def case_workload():
    generator = np.random.default_rng(101)
    groups = [random_group(generator, 4, 0.05, -7, -5) for _ in range(2)]
    pad_last_chunk(groups[1], 58)
    return stream_of(groups), []


def case_back_to_back():
    generator = np.random.default_rng(102)
    groups = [random_group(generator, 1, 0.1, -7, -5) for _ in range(6)]
    return stream_of(groups), [(BEFORE_TRAFFIC, 0x2800)]


def case_long_group():
    generator = np.random.default_rng(103)
    group = random_group(generator, 6, 0.05, -7, -5)

    # hold two dimensions at the value extremes in every chunk
    for keys, key_exponents, values, mask_low, mask_high in group.chunks:
        values[:, 5] = -128
        values[:, 40] = 127
    pad_last_chunk(group, 50)
    return stream_of([group]), [(BEFORE_TRAFFIC, 0x6000)]


def case_masked():
    generator = np.random.default_rng(104)

    # partly masked chunk, masks on either beat
    partly = random_group(generator, 1, 0.4, -7, -5)

    # every key masked
    empty = random_group(generator, 1, 0.0, -7, -5)
    pad_last_chunk(empty, 0)

    # padded last chunk
    padded = random_group(generator, 2, 0.1, -7, -5)
    pad_last_chunk(padded, 37)

    # one key left
    single = random_group(generator, 1, 0.0, -7, -5)
    keys, key_exponents, values, mask_low, mask_high = single.chunks[0]
    mask_low[:] = True
    mask_high[:] = True
    mask_low[23] = False
    mask_high[23] = False

    # zero values give A = 0
    zero = random_group(generator, 1, 0.2, -7, -5)
    zero.chunks[0][2][:, 8:16] = 0
    return stream_of([partly, empty, padded, single, zero]), []


def case_exponents():
    generator = np.random.default_rng(105)

    # unequal exponents in each half
    directed = random_group(generator, 1, 0.0, -10, -7)
    keys, key_exponents, values, mask_low, mask_high = directed.chunks[0]
    for row in range(ROWS):
        directed.query_exponents[row] = (-6, -11) if row % 2 == 0 else (-11, -6)
        pair = 2 * row
        keys[pair, :HALF] = directed.queries[row, :HALF]
        keys[pair, HALF:] = 0
        keys[pair + 1, :HALF] = 0
        keys[pair + 1, HALF:] = directed.queries[row, HALF:]
        key_exponents[pair] = (-6, -6)
        key_exponents[pair + 1] = (-6, -6)
        values[pair] = 100
        values[pair + 1] = -100
    for key in range(8, 16):
        key_exponents[key] = (-4, -12) if key % 2 == 0 else (-12, -4)

    # extreme key exponents
    extreme_keys = random_group(generator, 1, 0.0, -9, -3)
    extreme_keys.queries[3] = -128
    keys, key_exponents, values, mask_low, mask_high = extreme_keys.chunks[0]
    query_exponents = extreme_keys.query_exponents
    key_exponents[0:8] = (511, 511)
    key_exponents[8:16] = (-512, -512)
    key_exponents[16:24] = (511, -512)
    key_exponents[24:32] = (-512, 511)
    key_exponents[32:40] = (-24 - int(query_exponents[0, 0]), -25 - int(query_exponents[0, 1]))
    keys[40:48] = -128
    keys[44:48, HALF:] = 127
    key_exponents[40:48] = (-10 - int(query_exponents[3, 0]), -10 - int(query_exponents[3, 1]))
    key_exponents[48:56] = (40, -40)

    # extreme query exponents
    extreme_queries = random_group(generator, 1, 0.1, -8, -4)
    extreme_queries.query_exponents[0] = (511, 511)
    extreme_queries.query_exponents[1] = (-512, -512)
    extreme_queries.query_exponents[2] = (511, -512)
    extreme_queries.query_exponents[3] = (-512, 511)
    return stream_of([directed, extreme_keys, extreme_queries], np.random.default_rng(205)), []


def case_cap_change():
    generator = np.random.default_rng(106)
    groups = [
        random_group(generator, 1, 0.05, -7, -5),
        random_group(generator, 4, 0.05, -7, -5),
        random_group(generator, 1, 0.05, -7, -5),
        random_group(generator, 1, 0.05, -7, -5),
        random_group(generator, 1, 0.05, -7, -5),
    ]
    writes = [(BEFORE_TRAFFIC, 0x5000), (0, 0xA000), (2, 0x1800)]
    writes += [(2, 0x3000 + 0x800 * index, BURST_WRITE) for index in range(8)]
    return stream_of(groups), writes


def saturating_group(generator, chunks):
    group = random_group(generator, chunks, 0.05, -5, -3)
    for keys, key_exponents, values, mask_low, mask_high in group.chunks:
        # row 0 saturates high, row 1 low, row 2 alternates
        for key in range(KEYS):
            direction = 1 if key % 2 == 0 else -1
            keys[key] = np.clip(group.queries[0] - group.queries[1] + direction * group.queries[2], -128, 127)
    return group


def case_small_cap():
    generator = np.random.default_rng(107)
    groups = [
        saturating_group(generator, 1),
        saturating_group(generator, 4),
        saturating_group(generator, 1),
    ]
    writes = [
        (BEFORE_TRAFFIC, 0x1000),
        (BEFORE_TRAFFIC, 0xA001),
        (BEFORE_TRAFFIC, 0x0FFF),
        (0, 0xA000),
    ]
    return stream_of(groups), writes


def case_protocol():
    generator = np.random.default_rng(108)
    groups = [
        random_group(generator, 2, 0.05, -7, -5),
        random_group(generator, 1, 0.05, -7, -5),
        random_group(generator, 1, 0.05, -7, -5),
    ]
    beats = stream_of(groups)
    chunk_start = attn_model.QUERY_BEATS
    value_start = chunk_start + attn_model.KEY_BEATS

    # wrong kinds, used by position
    beats[3].kind = KIND_KEY
    beats[5].kind = KIND_MASKED
    beats[chunk_start + 8].kind = KIND_QUERY
    beats[chunk_start + 15].kind = KIND_VALUE
    beats[chunk_start + 19].kind = KIND_MASKED
    beats[value_start + 20].kind = KIND_KEY
    beats[value_start + 21].kind = KIND_MASKED

    # in_last where no group can end
    beats[5].last = 1
    beats[chunk_start + 40].last = 1
    beats[value_start + 100].last = 1

    # second group ends on a wrong kind
    second = len(group_beats(groups[0]))
    beats[second].last = 1
    beats[second + chunk_start + attn_model.CHUNK_BEATS - 1].kind = KIND_KEY
    return beats, []


def case_random():
    cap = int(np.random.default_rng(200).integers(0x1000, 0xA001))
    beats = []
    for seed in range(201, 206):
        generator = np.random.default_rng(seed)
        chunks = 2 - seed % 2
        mask_rate = float(generator.uniform(0.0, 0.5))
        exponent_low = int(generator.integers(-12, -3))
        exponent_high = exponent_low + int(generator.integers(0, 5))
        spread = float(generator.uniform(10.0, 70.0))
        group = random_group(generator, chunks, mask_rate, exponent_low, exponent_high, spread)
        if generator.random() < 0.5:
            pad_last_chunk(group, int(generator.integers(1, KEYS)))
        beats.extend(group_beats(group, generator))
    return beats, [(BEFORE_TRAFFIC, cap)]


# precision

PRECISION_CAP = 0xA000
VALUE_MAGNITUDES = (1, 2, 4, 8, 16, 32, 64, 127)


def precision_z(s):
    x = attn_math.x_of(s, attn_math.inv_cap(PRECISION_CAP))
    return attn_math.z_of(attn_math.tanh_unit(x), attn_math.cap_log2e(PRECISION_CAP)) / 2.0 ** 24


def rounding_group(generator, runs=16):
    # Keys come in runs of four that share their low half, so each row scores them almost alike.
    # Within a run each key steps one high-half element by one, at a fine exponent, so neighbouring
    # probabilities differ by tens to hundreds of LSB.
    run_keys = KEYS // runs
    base = np.clip(np.rint(generator.normal(0.0, 30.0, HALF)), -100, 100).astype(np.int64)
    queries = np.zeros((ROWS, DIMS), dtype=np.int64)
    for row in range(ROWS):
        queries[row, :HALF] = np.clip(base + generator.integers(-3, 4, HALF), -128, 127)
        queries[row, HALF:] = generator.choice([-2, -1, 1, 2], HALF)
    query_exponents = np.tile(np.array([-7, -10]), (ROWS, 1))
    group = GroupData(queries, query_exponents)

    keys = np.zeros((KEYS, DIMS), dtype=np.int64)
    key_exponents = np.zeros((KEYS, 2), dtype=np.int64)
    for run in range(runs):
        # aim row 0 at a target z, mostly in the top octave of p
        target = generator.uniform(-1.0, -0.01) if run % 4 else generator.uniform(-3.5, -1.0)
        while True:
            low = np.clip(np.rint(generator.normal(0.0, 40.0, HALF)), -128, 127).astype(np.int64)
            if queries[0, :HALF] @ low < 0:
                low = np.clip(-low, -128, 127)
            best = None
            for exponent in range(-13, 7):
                z = [precision_z(attn_math.score(int(queries[row, :HALF] @ low), 0, exponent - 7, exponent - 7))
                     for row in range(ROWS)]
                if best is None or abs(z[0] - target) < abs(best[1][0] - target):
                    best = (exponent, z)
            exponent, z = best
            if all(-4.5 < value < -0.005 for value in z):
                break
        high = np.clip(np.rint(generator.normal(0.0, 30.0, HALF)), -100, 100).astype(np.int64)
        for index in range(run_keys):
            key = run * run_keys + index
            keys[key, :HALF] = low
            keys[key, HALF:] = high
            key_exponents[key] = (exponent, -10)
            high = high.copy()
            high[generator.integers(0, HALF)] += 1

    # dimension d holds +c on key d and -c on key d + 1, so each output is a scaled difference of two
    # probabilities
    values = np.zeros((KEYS, DIMS), dtype=np.int64)
    for dim in range(DIMS):
        scale = int(generator.integers(90, 128)) * (1 if generator.random() < 0.5 else -1)
        values[dim, dim] = scale
        values[(dim + 1) % KEYS, dim] = -scale
    unmasked = np.zeros(KEYS, dtype=bool)
    group.add_chunk(keys, key_exponents, values, unmasked, unmasked)
    return group


def normaliser_group(generator, chunks, unmasked_keys, positions):
    # Every unmasked key is the same, so row r's denominator is unmasked_keys * chunks * p[r]. Each row
    # takes the query element and exponent that put that sum in the middle of its target octave.
    queries = np.zeros((ROWS, DIMS), dtype=np.int64)
    query_exponents = np.zeros((ROWS, 2), dtype=np.int64)
    count = unmasked_keys * chunks
    for row, position in enumerate(positions):
        best = None
        for exponent in range(-24, 6):
            for element in range(-128, 128):
                total = count * attn_math.pair_prob(element, 0, exponent, 0, PRECISION_CAP)
                if total == 0:
                    continue
                distance = abs(np.log2(total) - position - 0.5)
                if best is None or distance < best[0]:
                    best = (distance, element, exponent, total)
        distance, element, exponent, total = best
        if total.bit_length() - 1 != position:
            raise ValueError(f"no denominator with its leading one at bit {position}")
        queries[row, 0] = element
        query_exponents[row, 0] = exponent
    group = GroupData(queries, query_exponents)

    # values of every power of two in magnitude, both signs, with a little noise
    keys = np.zeros((KEYS, DIMS), dtype=np.int64)
    keys[:, 0] = 1
    key_exponents = np.zeros((KEYS, 2), dtype=np.int64)
    values = np.zeros((KEYS, DIMS), dtype=np.int64)
    for dim in range(DIMS):
        magnitude = VALUE_MAGNITUDES[dim % 8]
        sign = -1 if (dim // 8) % 2 else 1
        noise = generator.integers(-1, 2, KEYS) if magnitude > 2 else 0
        values[:, dim] = np.clip(sign * magnitude + noise, -128, 127)
    values[:, DIMS - 1] = -128
    masked = np.arange(KEYS) >= unmasked_keys
    for _ in range(chunks):
        group.add_chunk(keys, key_exponents, values, masked, masked)
    return group


def case_precision():
    generator = np.random.default_rng(109)
    groups = [rounding_group(generator) for _ in range(4)]

    # denominators with their leading one at bits 2 to 45, the most that 512 chunks can reach
    plan = [
        (1, 1, (2, 3, 4, 5)),
        (1, 1, (6, 7, 30, 29)),
        (1, 64, (8, 9, 10, 11)),
        (1, 64, (12, 13, 14, 15)),
        (1, 64, (16, 17, 18, 19)),
        (1, 64, (20, 21, 22, 23)),
        (1, 64, (24, 25, 26, 27)),
        (1, 64, (28, 31, 32, 33)),
        (1, 64, (34, 35, 36, 31)),
        (2, 64, (37, 36, 35, 34)),
        (17, 64, (41, 40, 39, 38)),
        (257, 64, (45, 44, 43, 42)),
    ]
    for chunks, unmasked_keys, positions in plan:
        groups.append(normaliser_group(generator, chunks, unmasked_keys, positions))
    return stream_of(groups), [(BEFORE_TRAFFIC, PRECISION_CAP)]


CASES = {
    "workload": (case_workload, "sustained stream, two groups of four chunks with masked keys, reset cap"),
    "back_to_back": (case_back_to_back, "six one-chunk groups back to back at cap 2.5"),
    "long_group": (case_long_group, "one group of six chunks, padded last chunk, values at -128 and 127"),
    "masked": (case_masked, "masks on either key beat, an all-masked group giving +0.0, a padded last chunk, "
                            "one unmasked key, zero values"),
    "exponents": (case_exponents, "unequal query and key exponents per half, exponents that saturate the score "
                                  "both ways or shift it to zero, scale noise in ignored bits"),
    "cap_change": (case_cap_change, "cap 5.0, then 10.0 written after group 0, group 1 of four chunks, "
                                    "1.5 after group 2, then a burst of eight caps from 3.0 to 6.5 that the last "
                                    "group may take any of"),
    "small_cap": (case_small_cap, "cap 1.0 then 10.0, rejected writes of 0xA001 and 0x0FFF, saturated tanh"),
    "protocol": (case_protocol, "kind mismatches and misplaced in_last used by position, "
                                "sets kind_error and last_error"),
    "random": (case_random, "five seeds of mixed groups with random masks, exponents, padding and scale noise"),
    "precision": (case_precision, "cap 10.0, outputs that move with one LSB of any probability, denominators with "
                                  "their leading one at bits 2 to 45, accumulators at bits 2 to 52"),
}


GENERATED = "// Generated by model/make_cases.py. Do not edit."


def write_hex(path, lines):
    path.write_text("\n".join([GENERATED] + lines) + "\n", newline="\n")


def config_lines(writes):
    lines = [f"{flags << 32 | after_group << 24 | cap:0{attn_model.CONFIG_DIGITS}x}"
             for after_group, cap, flags in writes]
    lines.append(f"{1 << 35:0{attn_model.CONFIG_DIGITS}x}")
    return lines


def burst_outputs(folder, beats, writes):
    burst = [(after_group, cap) for after_group, cap, flags in writes if flags & BURST_WRITE]
    before = [(after_group, cap) for after_group, cap, flags in writes if not flags & BURST_WRITE]
    groups = attn_model.split_groups(beats)[0]
    held = burst[0][0] + 2
    if any(after_group != burst[0][0] for after_group, cap in burst) or held >= len(groups):
        raise ValueError(f"{folder.name}: a burst must follow one group and reach a later one")

    # the cap before the burst first, then each burst value
    caps = [attn_model.cap_schedule(before, len(groups))[held]] + [cap for after_group, cap in burst]

    # tell the caps apart by the first beat
    outputs = [groups[held].outputs(cap) for cap in caps]
    first_beats = {beats_out[0] for beats_out in outputs}
    if len(first_beats) != len(caps):
        raise ValueError(f"{folder.name}: two burst caps give the same first output beat")
    return [beat for beats_out in outputs for beat in beats_out]


def write_case(folder, beats, writes):
    writes = [(write + (0,))[:3] for write in writes]
    result = attn_model.run(beats, [(after_group, cap) for after_group, cap, flags in writes])
    if result.open_beats:
        raise ValueError(f"{folder.name}: {result.open_beats} beats after the last group")
    folder.mkdir(parents=True, exist_ok=True)
    write_hex(folder / "stream.hex", attn_model.stream_lines(beats))
    write_hex(folder / "expected.hex", attn_model.expected_lines(result.outputs))
    write_hex(folder / "config.hex", config_lines(writes))
    if any(flags & BURST_WRITE for after_group, cap, flags in writes):
        write_hex(folder / "burst.hex", attn_model.expected_lines(burst_outputs(folder, beats, writes)))
    return result


def main():
    parser = argparse.ArgumentParser(description="Write the test cases and their expected outputs.")
    parser.add_argument("--out", default=str(REPOSITORY / "tests" / "cases"), help="output folder")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    arguments = parser.parse_args()

    names = arguments.names or list(CASES)
    root = pathlib.Path(arguments.out)
    for name in names:
        builder, purpose = CASES[name]
        beats, writes = builder()
        result = write_case(root / name, beats, writes)
        print(f"make_cases: {name}: {len(beats)} beats, {len(result.caps)} groups, "
              f"{len(result.outputs)} output beats, kind_error {result.kind_errors}, "
              f"last_error {result.last_errors}")

    # index of every case
    lines = ["# " + GENERATED[3:]]
    width = max(len(name) for name in CASES)
    lines += [f"{name:<{width}}  {purpose}" for name, (builder, purpose) in CASES.items()]
    (root / "index.txt").write_text("\n".join(lines) + "\n", newline="\n")
    print(f"make_cases: wrote {root / 'index.txt'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
