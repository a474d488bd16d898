#!/usr/bin/env python3
"""Bit-exact reference model of the Kericho-WDU front end, as seen at its ports and at the slice chain."""

import sys

ROWS = 64
SLICES = 8
SLICE_COLUMNS = 128
COLUMNS = SLICES * SLICE_COLUMNS
GROUP_SIZE = 8
GROUPS_PER_ROW = SLICE_COLUMNS // GROUP_SIZE
GROUPS = ROWS * GROUPS_PER_ROW
LINE_BITS = 256
LINES = 256
HEADER_WORDS = 256
MAX_BATCH = 16

KIND_PAYLOAD = 0
KIND_HEADER = 1
KIND_SCALE = 2
KIND_COMMIT = 3

BF16_FLAGGED = 0x7FC1
BF16_NAN = 0x7FC0


def to_int8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def to_int32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def decoded_width(width):
    """Widths 9 to 15 are format errors and take 64 bits, as width 8 does."""
    return 8 if width > 8 else width


# Compressed slice tile

class Group:
    """One group of eight weights: base, 4-bit width field, residuals and the ignored top nibble of its slot."""

    def __init__(self, base, width, residuals, spare=0):
        self.base = base & 0xFF
        self.width = width & 0xF
        self.residuals = list(residuals)
        self.spare = spare & 0xF
        size = decoded_width(self.width)
        assert len(self.residuals) == GROUP_SIZE
        assert all(0 <= residual < (1 << size) for residual in self.residuals)

    def header(self):
        return (self.spare << 12) | (self.width << 8) | self.base


def encode_slice(groups):
    """Payload lines and header words of one slice tile, from its 1024 groups in row order."""
    assert len(groups) == GROUPS
    stream, offset = 0, 0
    for group in groups:
        size = decoded_width(group.width)
        for index, residual in enumerate(group.residuals):
            stream |= residual << (offset + index * size)
        offset += GROUP_SIZE * size
    assert offset <= LINES * LINE_BITS
    line_count = (offset + LINE_BITS - 1) // LINE_BITS
    mask = (1 << LINE_BITS) - 1
    lines = [(stream >> (LINE_BITS * index)) & mask for index in range(line_count)]

    words = []
    for word in range(HEADER_WORDS):
        value = 0
        for slot in range(4):
            value |= groups[4 * word + slot].header() << (16 * slot)
        words.append(value)
    return lines, words


def decode_slice(lines, words):
    """Weights [row][column] of one slice and the first flagged row (ROWS when none), from payload lines and header words."""
    stream = 0
    for index, line in enumerate(lines):
        stream |= line << (LINE_BITS * index)
    weights = [[0] * SLICE_COLUMNS for _ in range(ROWS)]
    first_flagged = ROWS
    offset = 0
    for group in range(GROUPS):
        header = (words[group // 4] >> (16 * (group % 4))) & 0xFFF
        base = header & 0xFF
        width = header >> 8
        size = decoded_width(width)
        row, column = divmod(group, GROUPS_PER_ROW)
        if width > 8:
            first_flagged = min(first_flagged, row)
        for index in range(GROUP_SIZE):
            residual = (stream >> (offset + index * size)) & ((1 << size) - 1)
            weights[row][GROUP_SIZE * column + index] = to_int8(base + residual)
        offset += GROUP_SIZE * size
    return weights, first_flagged


class Tile:
    """A front-end tile: eight compressed slice tiles, 64 row scales and its batch count."""

    def __init__(self, slice_groups, scales, batch):
        assert len(slice_groups) == SLICES and len(scales) == ROWS and 1 <= batch <= MAX_BATCH
        self.scales = [scale & 0xFFFF for scale in scales]
        self.batch = batch
        self.lines, self.words = zip(*(encode_slice(groups) for groups in slice_groups))
        decoded = [decode_slice(lines, words) for lines, words in zip(self.lines, self.words)]
        self.weights = [weights for weights, _ in decoded]
        self.first_flagged = [first for _, first in decoded]

    def payload_pairs(self, slice_index):
        return (len(self.lines[slice_index]) + 1) // 2


# Dot products and scaling

def slice_sums(tile, activations):
    """Own row sums and flags of every slice: [slice][row] of (sum, flag)."""
    result = []
    for index in range(SLICES):
        own = activations[SLICE_COLUMNS * index:SLICE_COLUMNS * (index + 1)]
        result.append([(sum(weight * value for weight, value in zip(tile.weights[index][row], own)),
                        row >= tile.first_flagged[index]) for row in range(ROWS)])
    return result


def chain_sums(tile, activations):
    """Partial sums leaving each slice along the chain: [row][slice] of (INT32 sum, flag)."""
    own = slice_sums(tile, activations)
    rows = []
    for row in range(ROWS):
        total, flag, path = 0, False, []
        for index in range(SLICES):
            total = to_int32(total + own[index][row][0])
            flag = flag or own[index][row][1]
            path.append((total, flag))
        rows.append(path)
    return rows


def bf16_product(row_sum, scale):
    """Row sum times a BF16 scale, rounded once to BF16, to nearest with ties to even."""
    scale_sign = scale >> 15
    exponent = (scale >> 7) & 0xFF
    mantissa = scale & 0x7F
    sign = (1 if row_sum < 0 else 0) ^ scale_sign

    if exponent == 0xFF and mantissa:
        return BF16_NAN
    if exponent == 0xFF:
        return BF16_NAN if row_sum == 0 else (sign << 15) | 0x7F80
    if exponent == 0:
        return sign << 15
    if row_sum == 0:
        return scale_sign << 15

    # Exact value is magnitude * 2^power
    magnitude = abs(row_sum) * (0x80 | mantissa)
    power = exponent - 127 - 7
    length = magnitude.bit_length()
    if length > 8:
        shift = length - 8
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept == 0x100:
            kept = 0x80
            shift += 1
        power += shift
    else:
        kept = magnitude << (8 - length)
        power -= 8 - length

    unbiased = power + 7
    if unbiased >= 128:
        return (sign << 15) | 0x7F80
    if unbiased < -126:
        return sign << 15
    return (sign << 15) | ((unbiased + 127) << 7) | (kept & 0x7F)


def pass_results(tile, activations):
    """The 64 BF16 results of one pass and the number of flagged rows."""
    rows = chain_sums(tile, activations)
    results, flagged = [], 0
    for row in range(ROWS):
        total, flag = rows[row][SLICES - 1]
        if flag:
            flagged += 1
            results.append(BF16_FLAGGED)
        else:
            results.append(bf16_product(total, tile.scales[row]))
    return results, flagged


# Port beats

def weight_beats(tile, order="rotating", noise=None):
    """Weight port beats of one tile as (kind, slice, addr, data), bank left to the producer.

    order "rotating" sends payload beats to slices 0..7 in turn, "slice" sends each slice's beats together.
    noise, a random.Random, fills the fields that the port ignores.
    """
    def spare(bits):
        return noise.getrandbits(bits) if noise else 0

    beats = []
    for word in range(HEADER_WORDS):
        data = 0
        for index in range(SLICES):
            data |= tile.words[index][word] << (64 * index)
        beats.append((KIND_HEADER, spare(3), word, data))

    def payload(index, pair):
        lines = tile.lines[index]
        low = lines[2 * pair]
        high = lines[2 * pair + 1] if 2 * pair + 1 < len(lines) else spare(256)
        return (KIND_PAYLOAD, index, (spare(1) << 7) | pair, low | (high << 256))

    pairs = [tile.payload_pairs(index) for index in range(SLICES)]
    if order == "rotating":
        for pair in range(max(pairs)):
            beats += [payload(index, pair) for index in range(SLICES) if pair < pairs[index]]
    elif order == "slice":
        for index in range(SLICES):
            beats += [payload(index, pair) for pair in range(pairs[index])]
    else:
        raise ValueError(order)

    for half in range(2):
        data = 0
        for row in range(32):
            data |= tile.scales[32 * half + row] << (16 * row)
        beats.append((KIND_SCALE, spare(3), (spare(7) << 1) | half, data))
    beats.append((KIND_COMMIT, spare(3), spare(8), (spare(508) << 4) | (tile.batch - 1)))
    return beats


def activation_beats(activations):
    """32 beats of 256 bits for one vector of 1024 INT8 activations."""
    assert len(activations) == COLUMNS
    beats = []
    for beat in range(32):
        data = 0
        for index in range(32):
            data |= (activations[32 * beat + index] & 0xFF) << (8 * index)
        beats.append(data)
    return beats


def result_beats(results):
    """Eight 128-bit result beats from 64 BF16 results in row order."""
    beats = []
    for beat in range(8):
        data = 0
        for index in range(8):
            data |= results[8 * beat + index] << (16 * index)
        beats.append(data)
    return beats


# Register ring messages

def ring_message(hop=0, response=0, write=0, error=0, reserved=0, address=0, data=0):
    return (hop << 44) | (response << 43) | (write << 42) | (error << 41) | (reserved << 40) | (address << 32) | (data & 0xFFFFFFFF)


def self_test():
    assert bf16_product(3, 0x3F00) == 0x3FC0
    assert bf16_product(257, 0x3F80) == 0x4380
    assert bf16_product(259, 0x3F80) == 0x4382
    assert bf16_product(-257, 0x3F80) == 0xC380
    assert bf16_product(0, 0xBF80) == 0x8000
    assert bf16_product(0, 0x7F80) == BF16_NAN
    assert bf16_product(-5, 0x7F80) == 0xFF80
    assert bf16_product(5, 0x8001) == 0x8000
    assert bf16_product(2, 0x7F7F) == 0x7F80
    assert bf16_product(1, 0x0080) == 0x0080
    assert bf16_product(1, 0x7FC0) == BF16_NAN
    groups = [Group(index & 0xFF, index % 9, [(index * 7 + slot) % (1 << (index % 9)) for slot in range(8)]) for index in range(GROUPS)]
    lines, words = encode_slice(groups)
    weights, first = decode_slice(lines, words)
    assert first == ROWS
    for index, group in enumerate(groups):
        row, column = divmod(index, GROUPS_PER_ROW)
        assert weights[row][8 * column:8 * column + 8] == [to_int8(group.base + residual) for residual in group.residuals]
    print("model self-test passed")


if __name__ == "__main__":
    if sys.argv[1:] == ["selftest"]:
        self_test()
    else:
        print("usage: wdu_model.py selftest")
