"""Writes generated GDS cases for scripts/check_merged_gds.py into a folder; none of them is committed.

Usage: $PYTHON_EXE make_cases.py OUT_DIR
"""

import os
import sys

import klayout.db as db

FIN = (2, 0)
GATE = (7, 0)
ACTIVE = (11, 0)
M1 = (19, 0)
M2 = (20, 0)
M3 = (30, 0)
M4 = (40, 0)
M4_PIN = (40, 251)
M4_LABEL = (40, 2)
BOUNDARY = (100, 0)
DIE_AREA = (235, 0)

TOP = "kericho_wdu"
SLICE = "wdu_slice"
WIDE_SRAM = "fakeram_256x128"
NARROW_SRAM = "fakeram_256x64"


class Builder:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.00025

    def box(self, cell, layer, x0, y0, x1, y1):
        index = self.layout.layer(*layer)
        cell.shapes(index).insert(db.DBox(x0, y0, x1, y1))

    def label(self, cell, layer, text, x, y):
        index = self.layout.layer(*layer)
        cell.shapes(index).insert(db.DText(text, x, y))

    def place(self, parent, child, x, y, columns=1, rows=1, pitch_x=0.0, pitch_y=0.0):
        transform = db.DCplxTrans(x, y)
        if columns == 1 and rows == 1:
            parent.insert(db.DCellInstArray(child.cell_index(), transform))
        else:
            parent.insert(db.DCellInstArray(child.cell_index(), transform, db.DVector(pitch_x, 0),
                                            db.DVector(0, pitch_y), columns, rows))

    def devices(self, cell, width, height):
        self.box(cell, FIN, 0.02, 0.1, width - 0.02, 0.12)
        self.box(cell, GATE, 0.1, 0.0, 0.12, height)
        self.box(cell, ACTIVE, 0.02, 0.05, width - 0.02, height - 0.05)
        self.box(cell, M1, 0.05, 0.1, 0.07, height - 0.1)
        self.box(cell, BOUNDARY, 0.0, 0.0, width, height)

    def pins(self, cell, width, count):
        for number in range(count):
            x = 0.5 + number * 0.4
            if x > width - 0.5:
                break
            self.box(cell, M4_PIN, x, 0.0, x + 0.1, 0.3)
            self.label(cell, M4_LABEL, f"rd_out[{number}]", x + 0.05, 0.15)

    # SRAM variants
    def sram_laid_out(self, name, width, height):
        cell = self.layout.create_cell(name)
        bit = self.layout.cell("bitcell_6t")
        if bit is None:
            bit = self.layout.create_cell("bitcell_6t")
            self.devices(bit, 0.5, 0.5)
        self.place(cell, bit, 1.0, 1.0, 8, 4, 0.6, 0.6)
        self.box(cell, M4, 0.5, 0.0, width - 0.5, 0.3)
        self.pins(cell, width, 6)
        self.box(cell, BOUNDARY, 0.0, 0.0, width, height)
        return cell

    def sram_empty(self, name, width, height):
        return self.layout.create_cell(name)

    def sram_ghost(self, name, width, height):
        cell = self.layout.create_cell(name)
        self.box(cell, BOUNDARY, 0.0, 0.0, width, height)
        self.pins(cell, width, 6)
        return cell

    def sram_abstract(self, name, width, height):
        # Pins and obstructions drawn in metal, as a LEF read into a layout gives
        cell = self.layout.create_cell(name)
        self.box(cell, BOUNDARY, 0.0, 0.0, width, height)
        for layer in (M1, M2, M3):
            self.box(cell, layer, 0.2, 0.5, width - 0.2, height - 0.2)
        for number in range(6):
            self.box(cell, M4, 0.5 + number * 0.4, 0.0, 0.6 + number * 0.4, 0.3)
        self.pins(cell, width, 6)
        return cell

    # Slice and top
    def slice_cell(self, wide, narrow, wide_count=4, narrow_count=2):
        cell = self.layout.create_cell(SLICE)
        inverter = self.layout.create_cell("INVx1_ASAP7_75t_R")
        self.devices(inverter, 0.216, 0.27)
        self.place(cell, inverter, 1.0, 20.0, 10, 3, 0.3, 0.3)
        for number in range(wide_count):
            self.place(cell, wide, 1.0 + number * 5.0, 1.0)
        for number in range(narrow_count):
            self.place(cell, narrow, 1.0 + number * 5.0, 8.0)
        self.box(cell, M2, 1.0, 19.0, 14.0, 19.02)
        self.box(cell, DIE_AREA, 0.0, 0.0, 25.0, 25.0)
        return cell

    def top_cell(self, slice_cell, name=TOP, slices=8):
        cell = self.layout.create_cell(name)
        # Two of the slices go in as one array, so that the check must count array members
        singles = max(slices - 2, 0)
        for number in range(singles):
            self.place(cell, slice_cell, number * 30.0, 0.0)
        if slices >= 2:
            self.place(cell, slice_cell, 0.0, 30.0, 2, 1, 30.0, 0.0)
        self.box(cell, M4, 0.0, 28.0, 200.0, 28.1)
        self.box(cell, DIE_AREA, 0.0, 0.0, 200.0, 60.0)
        return cell

    def write(self, path):
        self.layout.write(path)


def build(path, sram_kind=None, sram_target=WIDE_SRAM, narrow_count=2, slices=8, top=TOP,
          empty_slice=False, stray=False):
    builder = Builder()
    if empty_slice:
        slice_cell = builder.layout.create_cell(SLICE)
    else:
        srams = {}
        for name, width in ((WIDE_SRAM, 4.0), (NARROW_SRAM, 3.0)):
            kind = sram_kind if name == sram_target and sram_kind else "laid_out"
            srams[name] = getattr(builder, f"sram_{kind}")(name, width, 6.0)
        slice_cell = builder.slice_cell(srams[WIDE_SRAM], srams[NARROW_SRAM], narrow_count=narrow_count)
    builder.top_cell(slice_cell, name=top, slices=slices)
    if stray:
        orphan = builder.layout.create_cell("wdu_slice_unplaced")
        builder.box(orphan, M1, 0.0, 0.0, 1.0, 1.0)
    builder.write(path)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: make_cases.py OUT_DIR")
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)

    cases = {
        "good": {},
        "missing_slice": {"slices": 7},
        "missing_sram": {"narrow_count": 1},
        "empty_sram": {"sram_kind": "empty"},
        "empty_slice": {"empty_slice": True},
        "wrong_top": {"top": "kericho_wdu_old"},
        "ghost_sram": {"sram_kind": "ghost", "sram_target": NARROW_SRAM},
        "abstract_sram": {"sram_kind": "abstract"},
        "stray_top": {"stray": True},
    }
    for name, settings in cases.items():
        build(os.path.join(out, f"{name}.gds"), **settings)

    # A file that is no layout at all
    with open(os.path.join(out, "not_gds.gds"), "wb") as handle:
        handle.write(b"\x00\x06\x00\x02garbage, not a stream file\n")
    print(f"make_cases: {len(cases) + 1} cases in {out}")


if __name__ == "__main__":
    main()
