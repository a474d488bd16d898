#!/usr/bin/env python3
"""Writes the testbench cases in tests/cases from the reference model."""

import argparse
import random
from pathlib import Path

import wdu_model as model

SEED = 20240611

# Fixed activations of the scaling tile: slice 0 columns 0 to 3 in every pass
FIXED_ACTIVATIONS = (1, 64, 127, -128)

# Rows of the scaling tile with a chosen sum: weights of slice 0 columns 0 to 3, and the row scale
CHOSEN_ROWS = [
    ((1, 4, 0, 0), 0x3F80),      # 257, tie to even, down
    ((3, 4, 0, 0), 0x3F80),      # 259, tie to even, up
    ((-1, -4, 0, 0), 0x3F80),    # -257
    ((2, 8, 0, 0), 0x3F00),      # 514 x 0.5, tie
    ((6, 8, 0, 0), 0x4000),      # 518 x 2, tie, up
    ((-6, -8, 0, 0), 0xBF80),    # -518 x -1
    ((63, 7, 0, 0), 0x3F80),     # 511, tie with carry into the exponent
    ((3, 0, 0, 0), 0x3FAE),      # 3 x 1.359375, tie, stays even
    ((3, 0, 0, 0), 0x3FB2),      # tie, up
    ((-3, 0, 0, 0), 0x3FB2),
    ((0, 0, 1, 1), 0x7F7F),      # -1 x largest finite
    ((0, 0, 2, 0), 0x7F7F),      # overflow
    ((0, 0, 0, 0), 0x7F80),      # 0 x infinity
    ((0, 0, 0, 0), 0xC000),      # 0 x -2
    ((0, 0, 0, 0), 0x0000),
    ((0, 0, 0, 0), 0x8000),
]

SPECIAL_SCALES = [0x0000, 0x8000, 0x0001, 0x807F, 0x7F80, 0xFF80, 0x7FC0, 0xFFC1,
                  0x7F81, 0x0080, 0x8080, 0x7F7F, 0xFF7F, 0x0100, 0x3F80, 0x4B00]


def random_group(rng, width):
    size = model.decoded_width(width)
    return model.Group(rng.getrandbits(8), width, [rng.getrandbits(size) if size else 0 for _ in range(8)], rng.getrandbits(4))


def mixed_slice(rng, width=None):
    return [random_group(rng, rng.randint(0, 8) if width is None else width) for _ in range(model.GROUPS)]


def random_scale(rng):
    sign = rng.getrandbits(1)
    pick = rng.random()
    if pick < 0.1:
        exponent = rng.randint(225, 254)
    elif pick < 0.2:
        exponent = rng.randint(1, 12)
    else:
        exponent = rng.randint(96, 140)
    return (sign << 15) | (exponent << 7) | rng.getrandbits(7)


def random_vector(rng):
    return [rng.randint(-128, 127) for _ in range(model.COLUMNS)]


def plain_tile(rng, batch, width=None):
    slices = [mixed_slice(rng, width) for _ in range(model.SLICES)]
    return model.Tile(slices, [random_scale(rng) for _ in range(model.ROWS)], batch), [random_vector(rng) for _ in range(batch)]


def scaling_tile(rng, batch):
    """Rows 0 to 15 with chosen sums, rows 16 to 31 with special scales, the rest random."""
    slices = [mixed_slice(rng) for _ in range(model.SLICES)]
    for row, (weights, _) in enumerate(CHOSEN_ROWS):
        for index in range(model.SLICES):
            for column in range(model.GROUPS_PER_ROW):
                slices[index][row * model.GROUPS_PER_ROW + column] = model.Group(0, 0, [0] * 8, rng.getrandbits(4))
        residuals = [weight & 0xFF for weight in weights] + [0] * 4
        slices[0][row * model.GROUPS_PER_ROW] = model.Group(0, 8, residuals, rng.getrandbits(4))
    scales = [scale for _, scale in CHOSEN_ROWS] + SPECIAL_SCALES + [random_scale(rng) for _ in range(32)]
    vectors = []
    for _ in range(batch):
        vector = random_vector(rng)
        vector[:4] = FIXED_ACTIVATIONS
        vectors.append(vector)
    return model.Tile(slices, scales, batch), vectors


def bad_width_tile(rng, batch, errors):
    """errors: (slice, row, group within row, width 9 to 15)."""
    slices = [mixed_slice(rng) for _ in range(model.SLICES)]
    for index, row, column, width in errors:
        slices[index][row * model.GROUPS_PER_ROW + column] = random_group(rng, width)
    return model.Tile(slices, [random_scale(rng) for _ in range(model.ROWS)], batch), [random_vector(rng) for _ in range(batch)]


def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def write_case(folder, number, tile, vectors, order, noise, sums):
    stem = folder / f"tile{number:02d}"
    beats = model.weight_beats(tile, order, noise)
    Path(f"{stem}.wgt.hex").write_text(hex_lines(((kind << 524) | (target << 520) | (addr << 512) | data for kind, target, addr, data in beats), 132))
    Path(f"{stem}.act.hex").write_text(hex_lines((beat for vector in vectors for beat in model.activation_beats(vector)), 64))

    results, flagged, psums = [], 0, []
    for vector in vectors:
        values, count = model.pass_results(tile, vector)
        results += model.result_beats(values)
        flagged += count
        if sums:
            for row, path in enumerate(model.chain_sums(tile, vector)):
                for index, (total, flag) in enumerate(path):
                    own_flag = row >= tile.first_flagged[index]
                    psums.append((int(own_flag) << 33) | (int(flag) << 32) | (total & 0xFFFFFFFF))
    Path(f"{stem}.res.hex").write_text(hex_lines(results, 32))
    if sums:
        Path(f"{stem}.psum.hex").write_text(hex_lines(psums, 9))

    pairs = [tile.payload_pairs(index) for index in range(model.SLICES)]
    meta = [len(beats), tile.batch, flagged, int(order == "slice")] + pairs + tile.first_flagged
    Path(f"{stem}.meta.hex").write_text(hex_lines(meta, 4))
    return len(beats), flagged


README = """\
Testbench cases
===============

Every file in this folder is generated by model/gen_cases.py from the
reference model in model/wdu_model.py. Regenerate them from the project root
with::

    python3 model/gen_cases.py

The files are read with $readmemh, one value a line. Tile NN has:

.. list-table::
   :header-rows: 1

   * - File
     - Line
   * - tileNN.wgt.hex
     - one weight port beat: kind (bits 527:524), slice (523:520), addr (519:512), data (511:0); the bank is chosen by the testbench
   * - tileNN.act.hex
     - one activation beat of 256 bits, 32 a vector, one vector per pass
   * - tileNN.res.hex
     - one expected 128-bit result beat, 8 a pass
   * - tileNN.meta.hex
     - beat count, batch count, flagged rows over all passes, order (0 rotating, 1 slice by slice), payload beats of slices 0 to 7, first flagged row of slices 0 to 7 (64 for none)
   * - tileNN.psum.hex
     - partial sum leaving each slice, for pass, row and slice in that order: own flag (bit 33), chain flag (bit 32), INT32 sum (31:0)

Fields that the weight port ignores (header slot bits 15:12, payload addr bit 7,
the slice of header, scale and commit beats, the upper commit data) carry random
values.

.. list-table::
   :header-rows: 1

   * - Tile
     - Batch
     - Contents
{rows}
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    folder = Path(parser.parse_args().out)
    folder.mkdir(parents=True, exist_ok=True)
    rng = random.Random(SEED)
    noise = random.Random(SEED + 1)

    cases = []
    cases.append(("mixed widths 0 to 8", *plain_tile(rng, 4), "rotating", True))
    cases.append(("width 8 everywhere", *plain_tile(rng, 4, 8), "rotating", True))
    cases.append(("chosen sums and special scales", *scaling_tile(rng, 4), "rotating", False))
    cases.append(("mixed widths 0 to 8", *plain_tile(rng, 4), "rotating", False))
    cases.append(("width 8 everywhere", *plain_tile(rng, 4, 8), "rotating", False))
    errors = [(5, 37, 6, 11), (5, 40, 2, 15), (2, 50, 13, 9)]
    cases.append(("widths 11 and 15 in slice 5 from row 37, 9 in slice 2 row 50", *bad_width_tile(rng, 2, errors), "rotating", True))
    cases.append(("mixed widths 0 to 8", *plain_tile(rng, 1), "rotating", False))
    cases.append(("mixed widths 0 to 8", *plain_tile(rng, 16), "rotating", False))
    cases.append(("width 8 everywhere", *plain_tile(rng, 1, 8), "rotating", False))
    cases.append(("tile 01 sent slice by slice", *cases[1][1:3], "slice", False))
    cases.append(("tile 04 sent slice by slice", *cases[4][1:3], "slice", False))

    rows = []
    for number, (text, tile, vectors, order, sums) in enumerate(cases):
        count, flagged = write_case(folder, number, tile, vectors, order, noise, sums)
        rows.append(f"   * - {number:02d}\n     - {tile.batch}\n     - {text}, {count} beats" + (f", {flagged} flagged rows" if flagged else ""))
        print(f"tile{number:02d}: batch {tile.batch}, {count} weight beats, {flagged} flagged rows")
    (folder / "README.rst").write_text(README.format(rows="\n".join(rows)))


if __name__ == "__main__":
    main()
