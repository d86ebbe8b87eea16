# Picture of the placement, cells coloured by unit, drawn with KLayout
import argparse
import csv
import os

import klayout.db as db
import klayout.lay as lay

LIMIT_BYTES = 300_000

# Units in the order they are drawn, with their colours
UNITS = [
    ("u_ahb_regs", 0x9467BD),
    ("u_scheduler", 0x8C564B),
    ("u_ingress", 0x1F77B4),
    ("u_outer_product", 0x17BECF),
    ("u_solver/u_register_file", 0xD62728),
    ("u_solver/g_lane", 0xFF7F0E),
    ("u_egress", 0xE377C2),
    ("u_store", 0x2CA02C),
    ("u_solver", 0xBCBD22),
    ("", 0x7F7F7F),
]
MACRO_COLOUR = 0x404040
REGION_COLOUR = 0x000000

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True, help="the placement stage's cell list (CSV)")
parser.add_argument("--width", type=int, default=1600)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()


def unit_of(name):
    for index, (prefix, _) in enumerate(UNITS):
        if name.startswith(prefix):
            return index
    return len(UNITS) - 1


layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
cell_layers = [layout.layer(index + 1, 0) for index in range(len(UNITS))]
macro_layer = layout.layer(100, 0)
region_layer = layout.layer(101, 0)
die = None
with open(arguments.input) as source:
    for row in csv.DictReader(source):
        box = db.DBox(*(float(row[key]) for key in ("x0", "y0", "x1", "y1")))
        if row["kind"] == "die":
            die = box
            top.shapes(region_layer).insert(db.DPath([box.p1, db.DPoint(box.right, box.bottom), box.p2,
                                                      db.DPoint(box.left, box.top), box.p1], 0.4))
        elif row["kind"] == "region":
            top.shapes(region_layer).insert(db.DPath([db.DPoint(box.left, box.bottom),
                                                      db.DPoint(box.left, box.top)], 0.4))
        elif row["kind"] == "macro":
            top.shapes(macro_layer).insert(box)
        else:
            top.shapes(cell_layers[unit_of(row["name"])]).insert(box)

view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for layer, colour in [(layer, colour) for layer, (_, colour) in zip(range(1, len(UNITS) + 1), UNITS)] + \
        [(100, MACRO_COLOUR), (101, REGION_COLOUR)]:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_box(die.enlarged(2, 2))

# Narrower each time until the file is small enough
width = arguments.width
while True:
    height = max(100, int(width * (die.height() + 4) / (die.width() + 4)))
    view.save_image(arguments.output, width, height)
    if os.path.getsize(arguments.output) <= LIMIT_BYTES or width <= 400:
        break
    width = int(width * 0.8)
print(f"placement_image: {arguments.output}, {width} x {height} px, {os.path.getsize(arguments.output)} bytes")
