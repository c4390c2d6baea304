#!/usr/bin/env python3
# Millrace-ATTN group-level model

import argparse
import dataclasses
import pathlib
import sys

import numpy as np

import attn_math

KIND_QUERY = 0
KIND_KEY = 1
KIND_MASKED = 2
KIND_VALUE = 3

ROWS = 4
DIMS = 64
HALF = 32
KEYS = 64
QUERY_BEATS = 2 * ROWS
KEY_BEATS = 2 * KEYS
CHUNK_BEATS = 2 * KEY_BEATS
GROUP_BEATS_OUT = 32
BEFORE_TRAFFIC = 0xFF
ACC_LIMIT = 1 << 53
DEN_LIMIT = 1 << 47

STREAM_DIGITS = 69
EXPECTED_DIGITS = 33
CONFIG_DIGITS = 9


@dataclasses.dataclass
class Beat:
    kind: int
    last: int
    scale: int
    data: int


@dataclasses.dataclass
class Result:
    outputs: list
    caps: list
    kind_errors: int = 0
    last_errors: int = 0
    open_beats: int = 0


# element packing

def unpack_elements(data):
    raw = np.frombuffer(data.to_bytes(32, "little"), dtype=np.uint8)
    return raw.astype(np.int8).astype(np.int64)


def pack_elements(elements):
    data = 0
    for index, element in enumerate(elements):
        data |= (int(element) & 0xFF) << (8 * index)
    return data


def exponent_of(scale):
    value = scale & 0x3FF
    return value - 0x400 if value & 0x200 else value


# cap schedule

def cap_schedule(writes, groups):
    caps = [attn_math.CAP_RESET] * groups
    previous = -1
    for after_group, cap in writes:
        first = 0 if after_group == BEFORE_TRAFFIC else after_group + 2
        if first < previous:
            raise ValueError("cap writes must come in group order")
        previous = first
        if not attn_math.cap_is_legal(cap):
            continue
        for group in range(first, groups):
            caps[group] = cap
    return caps


# one group

class Group:
    def __init__(self):
        self.queries = np.zeros((ROWS, DIMS), dtype=np.int64)
        self.query_exponents = np.zeros((ROWS, 2), dtype=np.int64)
        self.chunks = []

    def new_chunk(self):
        chunk = {
            "keys": np.zeros((KEYS, DIMS), dtype=np.int64),
            "key_exponents": np.zeros((KEYS, 2), dtype=np.int64),
            "masked": np.zeros(KEYS, dtype=bool),
            "values": np.zeros((KEYS, DIMS), dtype=np.int64),
        }
        self.chunks.append(chunk)
        return chunk

    def probabilities(self, chunk, cap):
        low = self.queries[:, :HALF] @ chunk["keys"][:, :HALF].T
        high = self.queries[:, HALF:] @ chunk["keys"][:, HALF:].T
        p = np.zeros((ROWS, KEYS), dtype=np.int64)
        for row in range(ROWS):
            for key in range(KEYS):
                if chunk["masked"][key]:
                    continue
                p[row, key] = attn_math.pair_prob(
                    int(low[row, key]),
                    int(high[row, key]),
                    int(self.query_exponents[row, 0] + chunk["key_exponents"][key, 0]),
                    int(self.query_exponents[row, 1] + chunk["key_exponents"][key, 1]),
                    cap,
                )
        return p

    def outputs(self, cap):
        accumulators = [[0] * DIMS for _ in range(ROWS)]
        denominators = [0] * ROWS

        # accumulate every chunk
        for chunk in self.chunks:
            p = self.probabilities(chunk, cap)
            products = p @ chunk["values"]
            for row in range(ROWS):
                denominators[row] += int(p[row].sum())
                for dim in range(DIMS):
                    accumulators[row][dim] += int(products[row, dim])

        # wrap as the hardware does for groups over 512 chunks
        for row in range(ROWS):
            denominators[row] %= DEN_LIMIT
            for dim in range(DIMS):
                value = accumulators[row][dim] % (2 * ACC_LIMIT)
                accumulators[row][dim] = value - 2 * ACC_LIMIT if value >= ACC_LIMIT else value

        # divide and pack row-major
        beats = []
        for beat in range(GROUP_BEATS_OUT):
            row = beat // 8
            data = 0
            for j in range(8):
                dim = 8 * (beat % 8) + j
                data |= attn_math.bf16_divide(accumulators[row][dim], denominators[row]) << (16 * j)
            beats.append((int(beat == GROUP_BEATS_OUT - 1), data))
        return beats


# beat classification

def split_groups(beats):
    groups = []
    kind_errors = 0
    last_errors = 0
    group = Group()
    chunk = None
    position = 0

    for beat in beats:
        # query positions
        if position < QUERY_BEATS:
            row, half = divmod(position, 2)
            group.queries[row, half * HALF:(half + 1) * HALF] = unpack_elements(beat.data)
            group.query_exponents[row, half] = exponent_of(beat.scale)
            kind_errors += beat.kind != KIND_QUERY
            last_errors += beat.last
            position += 1
            continue

        offset = (position - QUERY_BEATS) % CHUNK_BEATS
        if offset == 0:
            chunk = group.new_chunk()

        # key positions
        if offset < KEY_BEATS:
            key, half = divmod(offset, 2)
            chunk["keys"][key, half * HALF:(half + 1) * HALF] = unpack_elements(beat.data)
            chunk["key_exponents"][key, half] = exponent_of(beat.scale)
            if beat.kind == KIND_MASKED:
                chunk["masked"][key] = True
            kind_errors += beat.kind not in (KIND_KEY, KIND_MASKED)
            last_errors += beat.last
            position += 1
            continue

        # value positions
        key, half = divmod(offset - KEY_BEATS, 2)
        chunk["values"][key, half * HALF:(half + 1) * HALF] = unpack_elements(beat.data)
        kind_errors += beat.kind != KIND_VALUE
        final = offset == CHUNK_BEATS - 1
        if beat.last and final:
            groups.append(group)
            group = Group()
            position = 0
            continue
        last_errors += beat.last
        position += 1

    return groups, kind_errors, last_errors, position


def run(beats, writes):
    groups, kind_errors, last_errors, open_beats = split_groups(beats)
    caps = cap_schedule(writes, len(groups))
    outputs = []
    for group, cap in zip(groups, caps):
        outputs.extend(group.outputs(cap))
    return Result(outputs, caps, kind_errors, last_errors, open_beats)


# case files

def _hex_lines(path, digits):
    words = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        text = line.split("//")[0].strip()
        if not text:
            continue
        if len(text) != digits:
            raise ValueError(f"{path}:{number}: expected {digits} hex digits")
        words.append(int(text, 16))
    if not words or words[-1] != 1 << (4 * digits - 1):
        raise ValueError(f"{path}: missing end marker line")
    return words[:-1]


def read_stream(path):
    beats = []
    for word in _hex_lines(path, STREAM_DIGITS):
        beats.append(Beat(word >> 273 & 3, word >> 272 & 1, word >> 256 & 0xFFFF, word & ((1 << 256) - 1)))
    return beats


def read_config(path):
    return [(word >> 24 & 0xFF, word & 0xFFFF) for word in _hex_lines(path, CONFIG_DIGITS)]


def read_expected(path):
    return [(word >> 128 & 1, word & ((1 << 128) - 1)) for word in _hex_lines(path, EXPECTED_DIGITS)]


def stream_lines(beats):
    lines = []
    for beat in beats:
        word = beat.kind << 273 | beat.last << 272 | beat.scale << 256 | beat.data
        lines.append(f"{word:0{STREAM_DIGITS}x}")
    lines.append(f"{1 << 275:0{STREAM_DIGITS}x}")
    return lines


def expected_lines(outputs):
    lines = [f"{last << 128 | data:0{EXPECTED_DIGITS}x}" for last, data in outputs]
    lines.append(f"{1 << 131:0{EXPECTED_DIGITS}x}")
    return lines


def config_lines(writes):
    lines = [f"{after_group << 24 | cap:0{CONFIG_DIGITS}x}" for after_group, cap in writes]
    lines.append(f"{1 << 35:0{CONFIG_DIGITS}x}")
    return lines


def describe_beat(last, data):
    values = [attn_math.bf16_to_float(data >> (16 * j) & 0xFFFF) for j in range(8)]
    return f"last={last} " + " ".join(f"{value:.6g}" for value in values)


def main():
    parser = argparse.ArgumentParser(description="Run the model on a case folder and compare with its expected.hex.")
    parser.add_argument("case", help="folder holding stream.hex, config.hex and expected.hex")
    parser.add_argument("--show", action="store_true", help="print every output beat as numbers")
    arguments = parser.parse_args()

    folder = pathlib.Path(arguments.case)
    beats = read_stream(folder / "stream.hex")
    writes = read_config(folder / "config.hex")
    result = run(beats, writes)
    print(f"attn_model: {folder.name}: {len(beats)} beats, {len(result.caps)} groups, "
          f"caps {[hex(cap) for cap in result.caps]}, kind_error {result.kind_errors}, "
          f"last_error {result.last_errors}, {result.open_beats} beats after the last group")

    if arguments.show:
        for index, (last, data) in enumerate(result.outputs):
            print(f"  beat {index}: {describe_beat(last, data)}")

    expected = read_expected(folder / "expected.hex")
    mismatches = [index for index, pair in enumerate(zip(result.outputs, expected)) if pair[0] != pair[1]]
    if len(expected) != len(result.outputs) or mismatches:
        print(f"attn_model: FAIL, {len(result.outputs)} beats computed, {len(expected)} expected, "
              f"first mismatch at {mismatches[0] if mismatches else 'end'}")
        return 1
    print(f"attn_model: PASS, {len(expected)} output beats match expected.hex")
    return 0


if __name__ == "__main__":
    sys.exit(main())
