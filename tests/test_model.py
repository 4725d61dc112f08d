import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import bgu_model as model  # noqa: E402

CASES = ROOT / "tests" / "cases"


def case_lines(name):
    for number, line in enumerate((CASES / name).read_text().splitlines(), 1):
        text = line.split("#", 1)[0].split()
        if text:
            yield number, text


# ROUNDING CASES

def rounding_cases():
    cases = []
    for number, words in case_lines("rounding.txt"):
        kind = words[0]
        if kind == "rhe" and len(words) == 4:
            cases.append(pytest.param(kind, words[1:], id=f"line{number}-rhe"))
        elif kind == "lane" and len(words) == 10:
            cases.append(pytest.param(kind, words[1:], id=f"line{number}-lane"))
        elif kind == "cell" and len(words) == 7:
            cases.append(pytest.param(kind, words[1:], id=f"line{number}-cell"))
        else:
            raise ValueError(f"rounding.txt line {number}: cannot parse {' '.join(words)}")
    return cases


@pytest.mark.parametrize("kind,fields", rounding_cases())
def test_rounding(kind, fields):
    if kind == "rhe":
        value, shift, expected = (int(f) for f in fields)
        assert model.rhe(value, shift) == expected
    elif kind == "lane":
        numbers = [int(f) for f in fields]
        assert model.lane_value(numbers[0:4], numbers[4:8]) == numbers[8]
    else:
        slots = [None if f == "-" else int(f) for f in fields[0:2]]
        scale_one, scale_two, shift, expected = (int(f) for f in fields[2:])
        assert model.cell_output(slots, scale_one, scale_two, shift) == expected


def test_rounding_file_has_every_kind():
    kinds = {case.values[0] for case in rounding_cases()}
    assert kinds == {"rhe", "lane", "cell"}


# ORDERING CASE

def uniform_beat(value):
    return int.from_bytes(bytes([value & 0xFF]) * 32, "little")


def pairs(text):
    return [int(v) for v in text.split(",")]


def load_ordering_case(name):
    config = model.Config()
    tiles = {}
    chunks = []
    counters = None
    for number, words in case_lines(name):
        kind = words[0]
        if kind == "scale":
            config.scale_one, config.scale_two, config.shift = (int(w) for w in words[1:4])
        elif kind == "base":
            config.base[int(words[1])] = int(words[2], 0)
        elif kind == "pitch":
            config.pitch[int(words[1])] = int(words[2], 0)
        elif kind == "tile":
            tiles[int(words[1], 0)] = int(words[2])
        elif kind == "chunk":
            chunks.append({"words": [], "reads": None, "cells": {}})
        elif kind == "entry":
            fields = dict(w.split("=") for w in words[1:])
            tile_x, tile_y = pairs(fields["tile"])
            ox, oy = pairs(fields["tap"])
            word = model.encode_entry(pairs(fields["weights"]), ox, oy, tile_x, tile_y,
                                      int(fields["camera"]), int(fields["slot"]),
                                      int(fields["cell"]), int(fields.get("reserved", "0")))
            chunks[-1]["words"] += [word] * int(fields.get("repeat", "1"))
        elif kind == "reads":
            chunks[-1]["reads"] = [int(w, 0) for w in words[1:]]
        elif kind == "expect":
            fields = dict(w.split("=") for w in words[1:])
            chunks[-1]["cells"][int(fields["cell"])] = int(fields["value"])
        elif kind == "counters":
            counters = {k: int(v) for k, v in (w.split("=") for w in words[1:])}
        else:
            raise ValueError(f"{name} line {number}: cannot parse {' '.join(words)}")
    return config, tiles, chunks, counters


def test_duplicate_spill_order():
    config, tiles, chunks, counters = load_ordering_case("duplicate_spill.txt")
    assert chunks and counters is not None

    # Any read outside the listed tiles is an error
    def read_beat(address):
        return uniform_beat(tiles[address & ~0x7FF])

    result = model.run(config, read_beat, [chunk["words"] for chunk in chunks])

    assert len(result.beats) == 64 * len(chunks)
    reads = []
    for index, chunk in enumerate(chunks):
        for cell in range(64):
            data, last = result.beats[64 * index + cell]
            expected = uniform_beat(chunk["cells"].get(cell, 0))
            assert data == expected, f"chunk {index + 1} cell {cell}"
            assert last == (cell == 63)
        reads += chunk["reads"]
    assert result.reads == reads
    assert result.counters == counters


# TILE LAYOUT AND TAPS

# Feature of pixel (x, y), channel c of the test tile; every value differs
# from its neighbours in x, y and channel.
def feature(x, y, channel):
    return (7 * x + 13 * y + 5 * channel) % 256 - 128


def packed_tile():
    beats = []
    for beat in range(64):
        group, qx, qy = beat // 16, beat % 4, (beat // 4) % 4
        data = 0
        for pixel in range(4):
            x, y = 2 * qx + pixel % 2, 2 * qy + pixel // 2
            for k in range(8):
                data |= (feature(x, y, 8 * group + k) & 0xFF) << (64 * pixel + 8 * k)
        beats.append(data)
    return beats


@pytest.mark.parametrize("tap", range(4))
def test_tile_layout(tap):
    address = 0x1234 * 2048
    beats = packed_tile()
    config = model.Config(scale_one=16, scale_two=0, shift=4)
    config.base[3] = 0x1234

    def read_beat(byte_address):
        offset = byte_address - address
        assert 0 <= offset < 2048 and offset % 32 == 0
        return beats[offset // 32]

    weights = [0, 0, 0, 0]
    weights[tap] = 16
    positions = [(ox, oy) for oy in range(7) for ox in range(7)]
    words = [model.encode_entry(weights, ox, oy, 0, 0, 3, 0, cell)
             for cell, (ox, oy) in enumerate(positions)]
    result = model.run(config, read_beat, [words])

    assert result.reads == [address]
    for cell, (ox, oy) in enumerate(positions):
        x, y = ox + tap % 2, oy + tap // 2
        expected = bytes(feature(x, y, c) & 0xFF for c in range(32))
        data, _ = result.beats[cell]
        assert data.to_bytes(32, "little") == expected, f"tap {tap} at ({ox}, {oy})"


def test_entry_fields():
    word = model.encode_entry((1, 2, 3, 4), 5, 6, 33, 44, 7, 1, 62, 0)
    assert word == 0x0FBE_C875_0403_0201
    entry = model.decode_entry(word)
    assert entry.weights == (1, 2, 3, 4)
    assert (entry.ox, entry.oy, entry.tile_x, entry.tile_y) == (5, 6, 33, 44)
    assert (entry.camera, entry.slot, entry.cell, entry.reserved) == (7, 1, 62, 0)
