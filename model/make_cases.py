#!/usr/bin/env python3
# Test case writer

import argparse
import pathlib
import sys

import numpy as np

import attn_model
from attn_model import Beat, KIND_KEY, KIND_MASKED, KIND_QUERY, KIND_VALUE, KEYS, ROWS, DIMS, HALF

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
BEFORE_TRAFFIC = attn_model.BEFORE_TRAFFIC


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
    ]
    return stream_of(groups), [(BEFORE_TRAFFIC, 0x5000), (0, 0xA000)]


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


CASES = {
    "workload": (case_workload, "sustained stream, two groups of four chunks with masked keys, reset cap"),
    "back_to_back": (case_back_to_back, "six one-chunk groups back to back at cap 2.5"),
    "long_group": (case_long_group, "one group of six chunks, padded last chunk, values at -128 and 127"),
    "masked": (case_masked, "masks on either key beat, an all-masked group giving +0.0, a padded last chunk, "
                            "one unmasked key, zero values"),
    "exponents": (case_exponents, "unequal query and key exponents per half, exponents that saturate the score "
                                  "both ways or shift it to zero, scale noise in ignored bits"),
    "cap_change": (case_cap_change, "cap 5.0, then 10.0 written after group 0, group 1 of four chunks"),
    "small_cap": (case_small_cap, "cap 1.0 then 10.0, rejected writes of 0xA001 and 0x0FFF, saturated tanh"),
    "protocol": (case_protocol, "kind mismatches and misplaced in_last used by position, "
                                "sets kind_error and last_error"),
    "random": (case_random, "five seeds of mixed groups with random masks, exponents, padding and scale noise"),
}


GENERATED = "// Generated by model/make_cases.py. Do not edit."


def write_hex(path, lines):
    path.write_text("\n".join([GENERATED] + lines) + "\n", newline="\n")


def write_case(folder, beats, writes):
    result = attn_model.run(beats, writes)
    if result.open_beats:
        raise ValueError(f"{folder.name}: {result.open_beats} beats after the last group")
    folder.mkdir(parents=True, exist_ok=True)
    write_hex(folder / "stream.hex", attn_model.stream_lines(beats))
    write_hex(folder / "expected.hex", attn_model.expected_lines(result.outputs))
    write_hex(folder / "config.hex", attn_model.config_lines(writes))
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
