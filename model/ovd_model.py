#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# ovd_model.py
# Bit-exact reference model of the voxel decoder
# -----------------------------------------------------------------------------

import itertools
from dataclasses import dataclass, field

import numpy as np

GRID_COLUMNS   = 200
STRIP_COLUMNS  = 40
INSTANCE_COUNT = 5
HEIGHT         = 16
CHANNELS       = 8
TAPS           = 27
CLASSES        = 18
FREE_CLASS     = 17
HEAD_COUNT     = 20
CELL_BEATS     = 4


# -----------------------------------------------------------------------------
# Parameters
# -----------------------------------------------------------------------------

@dataclass
class Parameters:
    weights:     np.ndarray    # [tap][ci][co] INT8
    scale:       np.ndarray    # [co] unsigned 16 bits
    shift:       np.ndarray    # [co] 0..31
    head_weight: np.ndarray    # [k][j] INT8
    head_bias:   np.ndarray    # [k] INT16

    def __post_init__(self):
        for name in ("weights", "scale", "shift", "head_weight", "head_bias"):
            setattr(self, name, np.asarray(getattr(self, name), np.int64))
        assert self.weights.shape == (TAPS, CHANNELS, CHANNELS)
        assert self.head_weight.shape == (HEAD_COUNT, CHANNELS)
        assert self.head_bias.shape == (HEAD_COUNT,)
        assert np.all((self.weights >= -128) & (self.weights <= 127))
        assert np.all((self.head_weight >= -128) & (self.head_weight <= 127))
        assert np.all((self.head_bias >= -32768) & (self.head_bias <= 32767))
        assert np.all((self.scale >= 0) & (self.scale <= 0xFFFF))
        assert np.all((self.shift >= 0) & (self.shift <= 31))


def tap_index(dr, dc, dz):
    return (dr + 1) * 9 + (dc + 1) * 3 + (dz + 1)


# -----------------------------------------------------------------------------
# Beat and word layout
# -----------------------------------------------------------------------------

def cell_beats(cell):
    data = np.asarray(cell, np.int8).reshape(HEIGHT * CHANNELS).tobytes()
    return [int.from_bytes(data[32 * k:32 * k + 32], "little") for k in range(CELL_BEATS)]


def lift(beats):
    data = b"".join(beat.to_bytes(32, "little") for beat in beats)
    cells = np.frombuffer(data, np.int8).astype(np.int64)
    return cells.reshape(-1, STRIP_COLUMNS, HEIGHT, CHANNELS)


def voxel_word(voxel):
    return int.from_bytes(np.asarray(voxel, np.int8).tobytes(), "little")


def word_voxel(word):
    return np.frombuffer(word.to_bytes(8, "little"), np.int8).astype(np.int64)


def column_words(cells, strip_column):
    return [voxel_word(cells[row, strip_column, z])
            for row in range(cells.shape[0]) for z in range(HEIGHT)]


def halo_column(words, rows):
    if not words:
        return np.zeros((rows, HEIGHT, CHANNELS), np.int64)
    assert len(words) == rows * HEIGHT
    return np.array([word_voxel(word) for word in words]).reshape(rows, HEIGHT, CHANNELS)


def record_word(row, column, z, label, flow_x, flow_y):
    return (row | column << 8 | z << 16 | label << 20
            | (flow_x & 0xFFFF) << 32 | (flow_y & 0xFFFF) << 48)


def record_fields(word):
    def signed16(value):
        return value - 0x10000 if value & 0x8000 else value
    return (word & 0xFF, word >> 8 & 0xFF, word >> 16 & 0xF, word >> 20 & 0x1F,
            signed16(word >> 32 & 0xFFFF), signed16(word >> 48 & 0xFFFF))


# -----------------------------------------------------------------------------
# Arithmetic
# -----------------------------------------------------------------------------

def convolve(cells, west, east, weights):
    # Slab columns: 0 west halo, 1..40 strip, 41 east halo; rows and heights
    # outside the grid stay zero.
    rows = cells.shape[0]
    padded = np.zeros((rows + 2, STRIP_COLUMNS + 2, HEIGHT + 2, CHANNELS), np.int64)
    padded[1:rows + 1, 1:STRIP_COLUMNS + 1, 1:HEIGHT + 1] = cells
    padded[1:rows + 1, 0, 1:HEIGHT + 1] = west
    padded[1:rows + 1, STRIP_COLUMNS + 1, 1:HEIGHT + 1] = east

    acc = np.zeros((rows, STRIP_COLUMNS, HEIGHT, CHANNELS), np.int64)
    for dr, dc, dz in itertools.product((-1, 0, 1), repeat=3):
        window = padded[1 + dr:1 + dr + rows,
                        1 + dc:1 + dc + STRIP_COLUMNS,
                        1 + dz:1 + dz + HEIGHT]
        acc += window @ weights[tap_index(dr, dc, dz)]
    return acc


def round_shift(value, shift):
    value = np.asarray(value, np.int64)
    shift = np.asarray(shift, np.int64)
    floor = value >> shift
    remainder = value - (floor << shift)
    half = (np.int64(1) << shift) >> 1
    round_up = (remainder > half) | ((remainder == half) & (floor & 1 == 1))
    return np.where(shift == 0, value, floor + round_up)


def saturate(value, low, high):
    return np.clip(value, low, high)


def requantize(acc, scale, shift):
    product = acc * scale
    rounded = round_shift(product, shift)
    activation = np.maximum(saturate(rounded, -128, 127), 0)
    return product, rounded, activation


def heads(activation, head_weight, head_bias):
    logits = activation @ head_weight.T + head_bias
    label = np.argmax(logits[..., :CLASSES], axis=-1)
    flow = saturate(logits[..., CLASSES:], -32768, 32767)
    return logits, label, flow


# -----------------------------------------------------------------------------
# One instance
# -----------------------------------------------------------------------------

@dataclass
class Instance:
    index:        int
    col_base:     int
    rows:         int
    west_present: bool
    east_present: bool
    beats:        list
    west_in:      list = field(default_factory=list)
    east_in:      list = field(default_factory=list)
    west_out:     list = field(default_factory=list)
    east_out:     list = field(default_factory=list)

    def geometry(self):
        return (self.col_base | self.rows << 8
                | int(self.west_present) << 16 | int(self.east_present) << 17)

    def decode(self, parameters):
        cells = lift(self.beats)
        west = halo_column(self.west_in, self.rows) if self.west_present else 0
        east = halo_column(self.east_in, self.rows) if self.east_present else 0
        acc = convolve(cells, west, east, parameters.weights)
        product, rounded, activation = requantize(acc, parameters.scale, parameters.shift)
        logits, label, flow = heads(activation, parameters.head_weight, parameters.head_bias)

        records = []
        for row, column, z in itertools.product(range(self.rows), range(STRIP_COLUMNS), range(HEIGHT)):
            if label[row, column, z] != FREE_CLASS:
                records.append(record_word(row, self.col_base + column, z,
                                           int(label[row, column, z]),
                                           int(flow[row, column, z, 0]),
                                           int(flow[row, column, z, 1])))
        return Result(acc, product, rounded, activation, logits, label, flow, records)


@dataclass
class Result:
    acc:        np.ndarray
    product:    np.ndarray
    rounded:    np.ndarray
    activation: np.ndarray
    logits:     np.ndarray
    label:      np.ndarray
    flow:       np.ndarray
    records:    list


# -----------------------------------------------------------------------------
# Five-instance array
# -----------------------------------------------------------------------------

def build_array(frame):
    # frame: (rows, 200, 16, 8) INT8 features of the whole grid
    rows = frame.shape[0]
    assert frame.shape == (rows, GRID_COLUMNS, HEIGHT, CHANNELS) and 1 <= rows <= 200

    instances = []
    for index in range(INSTANCE_COUNT):
        col_base = index * STRIP_COLUMNS
        strip = frame[:, col_base:col_base + STRIP_COLUMNS]
        beats = [beat for row in range(rows) for column in range(STRIP_COLUMNS)
                 for beat in cell_beats(strip[row, column])]
        instance = Instance(index, col_base, rows, index > 0, index < INSTANCE_COUNT - 1, beats)
        cells = lift(beats)
        if instance.west_present:
            instance.west_out = column_words(cells, 0)
        if instance.east_present:
            instance.east_out = column_words(cells, STRIP_COLUMNS - 1)
        instances.append(instance)

    # Halo exchange
    for west, east in zip(instances, instances[1:]):
        east.west_in = west.east_out
        west.east_in = east.west_out
    return instances


def grid_acc(frame, weights):
    rows = frame.shape[0]
    padded = np.zeros((rows + 2, GRID_COLUMNS + 2, HEIGHT + 2, CHANNELS), np.int64)
    padded[1:rows + 1, 1:GRID_COLUMNS + 1, 1:HEIGHT + 1] = frame
    acc = np.zeros((rows, GRID_COLUMNS, HEIGHT, CHANNELS), np.int64)
    for dr, dc, dz in itertools.product((-1, 0, 1), repeat=3):
        window = padded[1 + dr:1 + dr + rows, 1 + dc:1 + dc + GRID_COLUMNS, 1 + dz:1 + dz + HEIGHT]
        acc += window @ weights[tap_index(dr, dc, dz)]
    return acc
