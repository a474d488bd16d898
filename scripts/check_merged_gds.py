#!/usr/bin/env python3
"""Structure of a merged top-level GDS: the top cell, the hardened slices under
it, the SRAMs in each slice, and real layout in every cell they reference.

Usage: $PYTHON_EXE scripts/check_merged_gds.py LAYOUT.gds [options]
"""

import argparse
import os
import sys

import klayout.db as db

# Device layers of ASAP7: fin, gate, active
DEVICE_LAYERS = "2/0,7/0,11/0"

# Layers and datatypes that mark a cell without drawing it: ASAP7 boundary
# (100), text (101) and die area (235); label (2), net (3), blockage (4) and
# pin (251) purposes on any layer.
MARKER_LAYERS = {100, 101, 235}
MARKER_DATATYPES = {2, 3, 4, 251}

# The ASAP7 platform ships LEF and Liberty for its fakeram macros but no GDS,
# and the flow writes them as empty cells (GDS_ALLOW_EMPTY), so a GDS built
# from the stock platform fails the SRAM content checks until a layout for
# them is merged in.
DEFAULT_SRAMS = ["fakeram_256x128=4", "fakeram_256x64=2"]


def layer_list(text):
    layers = set()
    for item in text.split(","):
        try:
            layer, datatype = item.strip().split("/")
            layers.add((int(layer), int(datatype)))
        except ValueError:
            raise argparse.ArgumentTypeError(f"'{item}' is not LAYER/DATATYPE")
    if not layers:
        raise argparse.ArgumentTypeError("no layers given")
    return layers


def master_count(text):
    name, _, count = text.partition("=")
    if not name or not count.isdigit():
        raise argparse.ArgumentTypeError(f"'{text}' is not NAME=COUNT")
    return name, int(count)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Check the cell structure of a merged GDS.")
    parser.add_argument("gds", help="merged layout to check")
    parser.add_argument("--top", default="kericho_wdu", help="expected top cell (%(default)s)")
    parser.add_argument("--slice", default="wdu_slice", help="hardened slice cell (%(default)s)")
    parser.add_argument("--slices", type=int, default=8, help="slice placements under the top (%(default)s)")
    parser.add_argument("--sram", action="append", type=master_count, metavar="NAME=COUNT",
                        help="SRAM master and its placements in the slice, repeated for each master "
                             f"(default {' '.join(DEFAULT_SRAMS)})")
    parser.add_argument("--no-layout", action="append", default=[], metavar="NAME",
                        help="master that the kit ships without layout: its cells must be referenced, "
                             "and may be empty")
    parser.add_argument("--device-layers", type=layer_list, default=DEVICE_LAYERS,
                        help="layers that show real devices (%(default)s)")
    arguments = parser.parse_args()
    if not arguments.sram:
        arguments.sram = [master_count(item) for item in DEFAULT_SRAMS]
    return arguments


def format_layers(layers):
    return " ".join(f"{layer}/{datatype}" for layer, datatype in sorted(layers))


def similar_names(layout, name):
    found = [cell.name for cell in layout.each_cell() if cell.name != name and cell.name.startswith(name)]
    return f"; similar cells: {', '.join(sorted(found)[:5])}" if found else ""


def placements_below(layout, child, ancestor, memo):
    # Placements of child anywhere under ancestor, arrays and nesting multiplied out
    key = (child.cell_index(), ancestor.cell_index())
    if key in memo:
        return memo[key]
    total = 0
    for parent_instance in child.each_parent_inst():
        parent = layout.cell(parent_instance.parent_cell_index())
        size = parent_instance.inst().size()
        if parent.cell_index() == ancestor.cell_index():
            total += size
        else:
            total += size * placements_below(layout, parent, ancestor, memo)
    memo[key] = total
    return total


class Contents:
    """Layers with shapes, and layers with drawn geometry, per cell."""

    def __init__(self, layout):
        self.layout = layout
        self.infos = {index: layout.get_info(index) for index in layout.layer_indexes()}
        self.own = {}

    def own_layers(self, cell_index):
        if cell_index not in self.own:
            cell = self.layout.cell(cell_index)
            shaped = set()
            drawn = set()
            for index, info in self.infos.items():
                shapes = cell.shapes(index)
                if shapes.is_empty():
                    continue
                key = (info.layer, info.datatype)
                shaped.add(key)
                if next(iter(shapes.each(db.Shapes.SRegions)), None) is not None:
                    drawn.add(key)
            self.own[cell_index] = (shaped, drawn)
        return self.own[cell_index]

    def below(self, cell):
        shaped = set()
        drawn = set()
        for cell_index in [cell.cell_index(), *cell.called_cells()]:
            own_shaped, own_drawn = self.own_layers(cell_index)
            shaped |= own_shaped
            drawn |= own_drawn
        return shaped, drawn


class Report:
    def __init__(self):
        self.results = []

    def add(self, name, passed, detail):
        self.results.append((name, passed))
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)

    def verdict(self):
        failed = [name for name, passed in self.results if not passed]
        if failed:
            print(f"verdict: FAIL, {len(failed)} of {len(self.results)} checks failed ({', '.join(failed)})")
            return 1
        print(f"verdict: PASS, {len(self.results)} checks passed")
        return 0


def check_top(report, layout, top_name):
    tops = sorted(cell.name for cell in layout.top_cells())
    cell = layout.cell(top_name)
    if tops == [top_name]:
        report.add("top", True, f"{top_name} is the only top cell")
    elif cell is None:
        report.add("top", False, f"no cell {top_name}; top cells: {', '.join(tops) or 'none'}")
    elif top_name in tops:
        others = [name for name in tops if name != top_name]
        report.add("top", False, f"stray top cells beside {top_name} ({len(others)}): {', '.join(others[:5])}")
    else:
        report.add("top", False, f"{top_name} is placed inside another cell; top cells: {', '.join(tops)}")
    return cell


def check_placements(report, layout, parent_name, parent, child_name, expected, memo):
    name = f"instances {parent_name}/{child_name}"
    if parent is None:
        report.add(name, False, f"not checked, no cell {parent_name}")
        return
    child = layout.cell(child_name)
    if child is None:
        report.add(name, False, f"no cell {child_name}, expected {expected} under {parent_name}"
                   + similar_names(layout, child_name))
        return
    found = placements_below(layout, child, parent, memo)
    detail = f"{found} of {child_name} under {parent_name}, expected {expected}"
    report.add(name, found == expected, detail if found == expected else detail + similar_names(layout, child_name))


# A cell counts as real layout only when it or a cell below it draws
# geometry on a device layer (fin, gate or active), because a boundary, pins,
# labels, blockages or a LEF-style metal abstract can all be present with
# nothing for the foundry to build.
def check_content(report, contents, layout, cell_name, device_layers, no_layout=False):
    name = f"content {cell_name}"
    cell = layout.cell(cell_name)
    if cell is None:
        report.add(name, False, "not checked, no such cell")
        return
    shaped, drawn = contents.below(cell)
    real = {key for key in drawn if key[0] not in MARKER_LAYERS and key[1] not in MARKER_DATATYPES}
    devices = real & device_layers
    if not shaped and no_layout:
        report.add(name, True, "empty, accepted because the kit ships no layout for it (--no-layout)")
    elif not shaped:
        report.add(name, False, "empty, no shapes in the cell or below")
    elif not real:
        report.add(name, False, f"ghost, only marker or pin-label shapes on {format_layers(shaped)}")
    elif not devices:
        report.add(name, False, f"abstract, drawn on {format_layers(real)} but no device layer "
                                f"({format_layers(device_layers)})")
    else:
        report.add(name, True, f"{len(real)} drawn layers in the cell or below, devices on {format_layers(devices)}")


def main():
    arguments = parse_arguments()
    report = Report()

    # Read
    layout = db.Layout()
    try:
        if not os.path.isfile(arguments.gds):
            raise RuntimeError("no such file")
        layout.read(arguments.gds)
    except Exception as error:
        report.add("read", False, f"{arguments.gds}: {str(error).splitlines()[0]}")
        return report.verdict()
    if layout.cells() == 0:
        report.add("read", False, f"{arguments.gds}: no cells")
        return report.verdict()
    report.add("read", True, f"{arguments.gds}, {layout.cells()} cells, dbu {layout.dbu} um")

    # Hierarchy
    top = check_top(report, layout, arguments.top)
    slice_cell = layout.cell(arguments.slice)
    memo = {}
    check_placements(report, layout, arguments.top, top, arguments.slice, arguments.slices, memo)
    for master, count in arguments.sram:
        check_placements(report, layout, arguments.slice, slice_cell, master, count, memo)

    # Content of referenced cells
    contents = Contents(layout)
    for cell_name in [arguments.slice] + [master for master, _ in arguments.sram]:
        check_content(report, contents, layout, cell_name, arguments.device_layers,
                      cell_name in arguments.no_layout)

    return report.verdict()


if __name__ == "__main__":
    sys.exit(main())
