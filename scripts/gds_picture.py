#!/usr/bin/env python3
"""Picture of the routed top or slice from its GDS, with the parts that matter drawn in their own colours.

Usage: $PYTHON_EXE scripts/gds_picture.py LAYOUT.gds PICTURE.png WIDTH [--lef-dir DIR]

The top cell decides the drawing: kericho_wdu shows slice outlines, SRAMs, the
top's own cells, the channels and the H-tree on M6 and M7; wdu_slice shows the
SRAMs, their pin channels, the logic band and the hop pin bands. The SRAM cells
in the GDS are empty, so their outlines and pin edges come from the kit's LEF
(default $FLOW_HOME/platforms/asap7/lef).
"""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# ASAP7 GDS layers
M4 = (40, 0)
M6 = (60, 0)
M7 = (70, 0)
M4_LABEL = (40, 2)
M5_LABEL = (50, 2)
BOUNDARY = (235, 0)

# The H-tree's rule is five times the minimum width on M6 and M7.
HTREE_WIDTH = 0.16

# Physical-only cells would fill every free row.
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")

STYLES = {
    "outline": dict(frame=0x202020, fill=None, width=2),
    "slice": dict(frame=0x303030, fill=0xEDEDED, width=2),
    "sram": dict(frame=0x1F3F7A, fill=0x3E6FC4, width=1),
    "sram_pins": dict(frame=0xB01010, fill=0xD02020, width=2),
    "cells": dict(frame=0x1E7A50, fill=0x2E9E6E, width=0),
    "channel": dict(frame=0xE0B040, fill=0xFFE6A0, width=0),
    "logic": dict(frame=0x9FD4B4, fill=0xCDEBD8, width=0),
    "wires": dict(frame=0xB8B8B8, fill=0xC8C8C8, width=0),
    "htree": dict(frame=0xD62728, fill=0xD62728, width=4),
    "hop_in": dict(frame=0xA0157A, fill=0xC0209A, width=2),
    "hop_out": dict(frame=0x6A2BB0, fill=0x8A4BD0, width=2),
    "other_pins": dict(frame=0x707070, fill=0x909090, width=1),
    "legend": dict(frame=0x000000, fill=0x000000, width=1),
}


def lef_macros(directory, names):
    """SIZE and the box around the signal pins of each named macro, in um."""
    found = {}
    for name in names:
        path = os.path.join(directory, name + ".lef")
        if not os.path.isfile(path):
            sys.exit(f"gds_picture: no LEF {path} for the empty cell {name}")
        text = open(path).read()
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
        if not size:
            sys.exit(f"gds_picture: {path} gives no SIZE")
        pins = db.DBox()
        for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", text, re.S):
            if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                continue
            for rect in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2)):
                pins += db.DBox(*map(float, rect.groups()))
        outline = db.DBox(0, 0, float(size.group(1)), float(size.group(2)))
        # The pins are a few nm deep, so their edge is drawn 0.8 um into the macro.
        if not pins.empty() and pins.width() < 0.8:
            if pins.center().x < outline.center().x:
                pins = db.DBox(pins.left, pins.bottom, pins.left + 0.8, pins.top)
            else:
                pins = db.DBox(pins.right - 0.8, pins.bottom, pins.right, pins.top)
        found[name] = (outline, pins)
    return found


def placements(cell):
    """(child cell, transformation in database units) for every placement in a cell."""
    for inst in cell.each_inst():
        for trans in inst.cell_inst.each_cplx_trans():
            yield inst.cell_index, trans


class Picture:
    def __init__(self, source):
        self.source = source
        self.layout = db.Layout()
        self.layout.dbu = source.dbu
        self.cell = self.layout.create_cell("picture")
        self.layers = {}
        self.order = []

    def layer(self, name):
        if name not in self.layers:
            self.layers[name] = self.layout.layer(len(self.layers) + 1, 0, name)
            self.order.append(name)
        return self.layers[name]

    def add(self, name, region):
        self.cell.shapes(self.layer(name)).insert(region)

    def label(self, name, text, x, y, size):
        self.cell.shapes(self.layer(name)).insert(db.DText(text, db.DTrans(x, y), size, 0))


def empty_cells(layout):
    return {index: layout.cell(index).name for index in range(layout.cells())
            if layout.cell(index).bbox().empty()}


def box_region(boxes, layout):
    region = db.Region()
    for box in boxes:
        region.insert(box.to_itype(layout.dbu) if isinstance(box, db.DBox) else box)
    return region


def die_box(source, top):
    index = source.find_layer(*BOUNDARY)
    box = top.bbox_per_layer(index) if index is not None else db.Box()
    return (top.bbox() if box.empty() else box).to_dtype(source.dbu)


def top_picture(source, top, macros, empty):
    picture = Picture(source)
    dbu = source.dbu
    die = die_box(source, top)

    slices, srams, cells = [], [], []
    for index, trans in placements(top):
        child = source.cell(index)
        if "_ASAP7_" in child.name:
            if not PHYSICAL.match(child.name):
                cells.append(trans * child.bbox())
        elif child.name.startswith("VIA"):
            continue
        elif index not in empty:
            slices.append(trans * child.bbox())
            for inner, inner_trans in placements(child):
                if inner in empty:
                    srams.append(trans * inner_trans * macros[empty[inner]][0].to_itype(dbu))

    # Channels: the slice array less the slices
    slice_region = box_region(slices, source)
    array = box_region([slice_region.bbox().to_dtype(dbu)], source)
    channels = array - slice_region

    # H-tree: top-level M6 and M7 wires of the tree's width
    htree = db.Region()
    for layer in (M6, M7):
        index = source.find_layer(*layer)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            box = shape.dbbox()
            if abs(min(box.width(), box.height()) - HTREE_WIDTH) < 0.005 and max(box.width(), box.height()) > 1.0:
                htree.insert(shape.polygon)

    picture.add("channel", channels)
    picture.add("slice", slice_region)
    picture.add("sram", box_region(srams, source))
    picture.add("cells", box_region(cells, source))
    picture.add("htree", htree.merged())
    picture.add("outline", box_region([die], source))
    legend = [("slice", "slice"), ("sram", "SRAM"), ("cells", "top cells"), ("channel", "channel"),
              ("htree", "H-tree, M6 and M7")]
    print(f"top: {len(slices)} slices, {len(srams)} SRAMs, {len(cells)} top cells, "
          f"{htree.count()} H-tree shapes")
    return picture, die, legend


def slice_picture(source, top, macros, empty):
    picture = Picture(source)
    dbu = source.dbu
    die = die_box(source, top)

    srams, pins, cells = [], [], []
    for index, trans in placements(top):
        child = source.cell(index)
        if index in empty:
            outline, pin_box = macros[empty[index]]
            srams.append(trans * outline.to_itype(dbu))
            pins.append(trans * pin_box.to_itype(dbu))
        elif "_ASAP7_" in child.name and not PHYSICAL.match(child.name):
            cells.append(trans * child.bbox())
    if not srams:
        sys.exit("gds_picture: the slice has no SRAM")

    # SRAM band and its pin channels, the logic band above or below it
    sram_region = box_region(srams, source)
    band = sram_region.bbox().to_dtype(dbu)
    band_region = box_region([db.DBox(die.left, band.bottom, die.right, band.top)], source)
    channels = band_region - sram_region
    logic = box_region([die], source) - band_region

    # Hop pins by their labels: chain inputs on one edge, chain outputs on the other
    marks = {"hop_in": [], "hop_out": [], "other_pins": []}
    for layer in (M4_LABEL, M5_LABEL):
        index = source.find_layer(*layer)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if not shape.is_text():
                continue
            name = shape.text_string
            x, y = shape.text_dpos.x, shape.text_dpos.y
            kind = "hop_in" if name.startswith("chain_in") else "hop_out" if name.startswith("chain_out") else "other_pins"
            # A mark 2.5 um deep, inward from the nearest edge
            if min(x - die.left, die.right - x) < min(y - die.bottom, die.top - y):
                inward = 2.5 if x - die.left < die.right - x else -2.5
                marks[kind].append(db.DBox(x, y - 0.06, x + inward, y + 0.06))
            else:
                inward = 2.5 if y - die.bottom < die.top - y else -2.5
                marks[kind].append(db.DBox(x - 0.06, y, x + 0.06, y + inward))

    wires = db.Region()
    index = source.find_layer(*M4)
    if index is not None:
        wires.insert(top.shapes(index))
        wires &= channels

    picture.add("logic", logic)
    picture.add("channel", channels)
    picture.add("wires", wires)
    picture.add("cells", box_region(cells, source))
    picture.add("sram", sram_region)
    picture.add("sram_pins", box_region(pins, source))
    for kind, boxes in marks.items():
        picture.add(kind, box_region(boxes, source).merged())
    picture.add("outline", box_region([die], source))
    legend = [("logic", "logic band"), ("cells", "cells"), ("sram", "SRAM"), ("sram_pins", "SRAM pins"),
              ("channel", "pin channel"), ("wires", "M4 wires"), ("hop_in", "chain_in pins"),
              ("hop_out", "chain_out pins")]
    print(f"slice: {len(srams)} SRAMs, {len(cells)} cells, "
          + ", ".join(f"{len(boxes)} {kind} marks" for kind, boxes in marks.items()))
    return picture, die, legend


def add_legend(picture, die, legend, width):
    # Rows of swatches under the die, each swatch and label scaled to the picture.
    um_per_pixel = die.width() / width
    swatch = 12 * um_per_pixel
    gap = 6 * um_per_pixel
    y = die.bottom - 3 * swatch
    x = die.left
    for layer, text in legend:
        step = swatch + 2 * gap + (len(text) * 8 + 12) * um_per_pixel
        if x + step > die.right and x > die.left:
            x = die.left
            y -= 2 * swatch
        picture.add(layer, box_region([db.DBox(x, y, x + swatch, y + swatch)], picture.source))
        picture.label("legend", text, x + swatch + gap, y + swatch / 2, swatch)
        x += step
    return db.DBox(die.left - swatch, y - swatch, die.right + swatch, die.top + swatch)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layout")
    parser.add_argument("picture")
    parser.add_argument("width", type=int)
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    options = parser.parse_args()

    source = db.Layout()
    source.read(options.layout)
    top = source.top_cell()
    empty = empty_cells(source)
    macros = lef_macros(options.lef_dir, sorted(set(empty.values())))
    if top.name == "kericho_wdu":
        picture, die, legend = top_picture(source, top, macros, empty)
    elif top.name == "wdu_slice":
        picture, die, legend = slice_picture(source, top, macros, empty)
    else:
        sys.exit(f"gds_picture: no drawing for the top cell {top.name}")
    frame = add_legend(picture, die, legend, options.width)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("default-text-size", "12")
    view.set_config("text-font", "1")
    view.set_config("apply-text-trans", "false")
    view.set_config("text-color", "#000000")
    view.set_config("show-properties", "false")
    index = view.show_layout(picture.layout, False)
    view.active_cellview_index = index
    view.clear_layers()
    for name in picture.order:
        style = STYLES[name]
        node = lay.LayerPropertiesNode()
        node.source = f"{picture.layers[name] + 1}/0@{index + 1}"
        node.source_layer_index = picture.layers[name]
        node.source_cellview = index
        node.frame_color = style["frame"]
        node.width = style["width"]
        if style["fill"] is None:
            node.dither_pattern = 1
        else:
            node.fill_color = style["fill"]
            node.dither_pattern = 0
        node.name = name
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(frame)
    height = int(round(options.width * frame.height() / frame.width()))
    view.save_image(options.picture, options.width, height)
    print(f"wrote {options.picture}, {options.width} x {height} pixels")


if __name__ == "__main__":
    main()
