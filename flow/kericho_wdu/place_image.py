"""Picture of the placed top from its DEF: slices, standard cells and pins as boxes."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("image")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--width", type=int, default=1600)
args = parser.parse_args()

# Cell sizes in um
sizes = {}
for lef in args.lef:
    text = open(lef).read()
    for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
        sizes[name] = (float(width), float(height))

text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.S | re.M)[0]
pins = re.search(r"^PINS.*?^END PINS", text, re.S | re.M)[0]

# One layer each for the die, the slices, the standard cells and the pins
picture = db.Layout()
picture.dbu = 1.0 / units
canvas = picture.create_cell("kericho_wdu")
die_layer, slice_layer, cell_layer, pin_layer = (picture.layer(number, 0) for number in range(1, 5))
canvas.shapes(die_layer).insert(db.Box(*die))
for master, x, y in re.findall(r"^\s*- \S+ (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", components, re.M):
    if master not in sizes:
        continue
    width, height = (round(value * units) for value in sizes[master])
    layer = slice_layer if master == "wdu_slice" else cell_layer
    canvas.shapes(layer).insert(db.Box(int(x), int(y), int(x) + width, int(y) + height))
for pin in re.split(r"\n\s*- ", pins)[1:]:
    if re.search(r"USE (POWER|GROUND)", pin):
        continue
    for x, y in re.findall(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", pin):
        canvas.shapes(pin_layer).insert(db.Box(int(x), int(y), int(x), int(y)).enlarged(600, 600))

view = lay.LayoutView()
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
styles = {die_layer: (0x000000, 1), slice_layer: (0x9fb7d6, 0), cell_layer: (0xd04020, 0), pin_layer: (0x208020, 0)}
for index, (colour, pattern) in styles.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{index + 1}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)

bbox = canvas.dbbox()
height = round(args.width * bbox.height() / bbox.width())
view.zoom_box(bbox.enlarged(bbox.width() * 0.01, bbox.height() * 0.02))
view.save_image(args.image, args.width, height)
