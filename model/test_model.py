#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# test_model.py
# Unit checks of the reference model arithmetic
# -----------------------------------------------------------------------------

import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from ovd_model import (CHANNELS, HEAD_COUNT, HEIGHT, STRIP_COLUMNS, TAPS, Parameters,
                       build_array, cell_beats, convolve, grid_acc, heads, lift,
                       record_fields, record_word, requantize, round_shift, tap_index,
                       voxel_word)
from gen_cases import config_words, random_frame

failures = []


def check(name, got, expected):
    if not np.array_equal(got, expected):
        failures.append(name)
        print(f"FAIL {name}: got {got}, expected {expected}")


# -----------------------------------------------------------------------------
# Rounding
# -----------------------------------------------------------------------------

# (value, shift, result): ties with odd and even floors in both signs, then non-ties
ROUNDING = [
    (5, 1, 2),    (7, 1, 4),    (1, 1, 0),    (3, 1, 2),
    (-5, 1, -2),  (-7, 1, -4),  (-1, 1, 0),   (-3, 1, -2),
    (6, 2, 2),    (10, 2, 2),   (-6, 2, -2),  (-10, 2, -2),
    (11, 2, 3),   (9, 2, 2),    (-11, 2, -3), (-9, 2, -2),
    (-13, 0, -13),
    (3 << 30, 31, 2), (1 << 30, 31, 0), (-(1 << 30), 31, 0), (-(3 << 30), 31, -2),
]
for value, shift, expected in ROUNDING:
    check(f"round {value} >> {shift}", int(round_shift(value, shift)), expected)


# -----------------------------------------------------------------------------
# Requantize
# -----------------------------------------------------------------------------

# (acc, scale, shift, rounded, activation)
REQUANT = [
    (1000, 1, 0, 1000, 127),
    (-1000, 1, 0, -1000, 0),
    (-5, 1, 1, -2, 0),
    (77, 0, 4, 0, 0),
    (3, 65535, 16, 3, 3),
    (255, 1, 1, 128, 127),
    (-257, 1, 1, -128, 0),
]
for acc, scale, shift, rounded, activation in REQUANT:
    result = requantize(np.int64(acc), np.int64(scale), np.int64(shift))
    check(f"requantize {acc} * {scale} >> {shift}", (int(result[1]), int(result[2])), (rounded, activation))


# -----------------------------------------------------------------------------
# Heads
# -----------------------------------------------------------------------------

head_weight = np.zeros((HEAD_COUNT, CHANNELS), np.int64)
head_bias = np.zeros(HEAD_COUNT, np.int64)
head_weight[3, 0] = head_weight[7, 0] = 10
head_bias[16] = head_bias[17] = 500
head_weight[18] = 127
head_bias[18] = 32767
head_weight[19] = -128
activation = np.array([[100, 0, 0, 0, 0, 0, 0, 0],
                       [0, 0, 0, 0, 0, 0, 0, 0],
                       [1, 1, 1, 1, 1, 1, 1, 1]])
logits, label, flow = heads(activation, head_weight, head_bias)
check("argmax tie of 3 and 7", int(label[0]), 3)
check("argmax tie of 16 and 17", int(label[1]), 16)
check("flow saturation", flow.tolist(), [[32767, -12800], [32767, 0], [32767, -1024]])


# -----------------------------------------------------------------------------
# Beat, voxel and record layout
# -----------------------------------------------------------------------------

cell = (np.arange(128).reshape(HEIGHT, CHANNELS) * 37 % 256 - 128).astype(np.int64)
beats = cell_beats(cell)
layout_ok = all((beats[z // 4] >> (64 * (z % 4) + 8 * j) & 0xFF) == (cell[z, j] & 0xFF)
                for z in range(HEIGHT) for j in range(CHANNELS))
check("beat bit layout", layout_ok, True)
check("lift of one cell", lift(beats * STRIP_COLUMNS)[0, 7], cell)
check("voxel word", voxel_word(cell[5]), sum((int(cell[5, j]) & 0xFF) << 8 * j for j in range(CHANNELS)))
check("record word", record_word(3, 85, 15, 16, -1, -32768), 0x8000FFFF010F5503)
check("record fields", record_fields(0x8000FFFF010F5503), (3, 85, 15, 16, -1, -32768))

# Weight W[13][5][2] lies in word 27, byte 9, so in lane 2 at bits [15:8]
weights = np.zeros((TAPS, CHANNELS, CHANNELS), np.int64)
weights[13, 5, 2] = 0x5A
parameters = Parameters(weights, [0] * 8, [0] * 8, np.zeros((HEAD_COUNT, CHANNELS)), np.zeros(HEAD_COUNT))


class Geometry:
    def geometry(self):
        return 0


config = [word for word in config_words(Geometry(), parameters) if word & 0xFFFFFFFF]
check("weight window word", config, [0xB68 << 32 | 0x5A00])


# -----------------------------------------------------------------------------
# Convolution taps
# -----------------------------------------------------------------------------

cells = np.zeros((3, STRIP_COLUMNS, HEIGHT, CHANNELS), np.int64)
cells[1, 5, 7, 2] = 3
west = np.zeros((3, HEIGHT, CHANNELS), np.int64)
west[0, 15, 4] = -2
weights = np.zeros((TAPS, CHANNELS, CHANNELS), np.int64)
weights[tap_index(-1, 0, 0), 2, 6] = -7
weights[tap_index(0, -1, -1), 2, 1] = 5

# Row 0 of the west halo reaches no output row through the next-row tap
weights[tap_index(1, -1, 0), 4, 0] = 11
acc = convolve(cells, west, 0, weights)
expected = np.zeros_like(acc)
expected[2, 5, 7, 6] = -21
expected[1, 6, 8, 1] = 15
check("convolution taps", acc, expected)

# West halo in the previous row reaches strip column 0 through tap (1, -1, 0)
weights[tap_index(-1, -1, 0), 4, 0] = 11
acc = convolve(cells, west, 0, weights)
expected[1, 0, 15, 0] = -22
check("convolution west halo tap", acc, expected)


# -----------------------------------------------------------------------------
# Halo exchange against the whole grid
# -----------------------------------------------------------------------------

frame = random_frame(np.random.default_rng(5), 3)
weights = np.random.default_rng(6).integers(-128, 128, size=(TAPS, CHANNELS, CHANNELS))
whole = grid_acc(frame, weights)
parameters = Parameters(weights, [1] * 8, [0] * 8, np.zeros((HEAD_COUNT, CHANNELS)), np.zeros(HEAD_COUNT))
for instance in build_array(frame):
    strip = slice(instance.col_base, instance.col_base + STRIP_COLUMNS)
    check(f"instance {instance.index} against grid", instance.decode(parameters).acc, whole[:, strip])


if failures:
    print(f"{len(failures)} checks failed")
    sys.exit(1)
print("all model checks passed")
