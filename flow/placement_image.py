# Picture of the placement, cells coloured by unit, drawn with KLayout
import argparse
import csv
import os

import klayout.db as db
import klayout.lay as lay

LIMIT_BYTES = 300_000

# Units in the order they are matched, with their colours, regions and labels.
# The regions follow FLOORPLAN_REGION_* in flow/settings.mk, where the
# covariance region takes whatever of u_solver the register file leaves.
UNITS = [
    ("u_ahb_regs", 0x9467BD, "control", "AHB registers"),
    ("u_scheduler", 0x8C564B, "control", "scheduler"),
    ("u_ingress", 0x1F77B4, "ingress", "ingress"),
    ("u_outer_product", 0x17BECF, "ingress", "outer product"),
    ("u_solver/u_register_file", 0xD62728, "register file", "register file"),
    ("u_solver/g_lane", 0xFF7F0E, "register file", "lanes"),
    ("u_egress", 0xE377C2, "register file", "egress"),
    ("u_store", 0x2CA02C, "covariance", "covariance store"),
    ("u_solver", 0xBCBD22, "covariance", "solver, reciprocal, shrink"),
    ("", 0x7F7F7F, "other", "top level, taps, end caps"),
]
MACRO_COLOUR = 0x404040
REGION_COLOUR = 0x000000
LEGEND_COLUMNS = ["control", "ingress", "register file", "covariance", "other"]
LEGEND_ROW = 5.5
LEGEND_TEXT = 4.0

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True, help="the placement stage's cell list (CSV)")
parser.add_argument("--width", type=int, default=1600)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()


def unit_of(name):
    for index, (prefix, *_) in enumerate(UNITS):
        if name.startswith(prefix):
            return index
    return len(UNITS) - 1


layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
cell_layers = [layout.layer(index + 1, 0) for index in range(len(UNITS))]
macro_layer = layout.layer(100, 0)
region_layer = layout.layer(101, 0)
legend_layer = layout.layer(102, 0)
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

if die is None:
    raise SystemExit(f"placement_image: no die row in {arguments.input}")

# Legend below the die
font = db.TextGenerator.default_generator()


def label(string, x, y):
    shape = font.text(string, layout.dbu, LEGEND_TEXT)
    top.shapes(legend_layer).insert(shape.moved(int(round(x / layout.dbu)), int(round(y / layout.dbu))))


column_width = die.width() / len(LEGEND_COLUMNS)
swatch = LEGEND_TEXT * 0.7
entries = {column: [] for column in LEGEND_COLUMNS}
for index, (_, _, region, name) in enumerate(UNITS):
    entries[region].append((cell_layers[index], name))
entries["other"] += [(macro_layer, "SRAM"), (region_layer, "region edge")]
for column, region in enumerate(LEGEND_COLUMNS):
    x = die.left + column * column_width
    y = die.bottom - 2 - LEGEND_ROW
    label(region if region == "other" else f"{region} region", x, y)
    for layer, name in entries[region]:
        y -= LEGEND_ROW
        if layer == region_layer:
            top.shapes(layer).insert(db.DPath([db.DPoint(x + swatch / 2, y), db.DPoint(x + swatch / 2, y + swatch)], 0.4))
        else:
            top.shapes(layer).insert(db.DBox(x, y, x + swatch, y + swatch))
        label(name, x + swatch + 1.5, y)
frame = db.DBox(die.left, die.bottom - 2 - LEGEND_ROW * (1 + max(len(rows) for rows in entries.values())), die.right, die.top)

view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for layer, colour in [(index + 1, unit[1]) for index, unit in enumerate(UNITS)] + \
        [(100, MACRO_COLOUR), (101, REGION_COLOUR), (102, REGION_COLOUR)]:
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
view.zoom_box(frame.enlarged(2, 2))

# Narrower each time until the file is small enough
width = arguments.width
while True:
    height = max(100, int(width * (frame.height() + 4) / (frame.width() + 4)))
    view.save_image(arguments.output, width, height)
    if os.path.getsize(arguments.output) <= LIMIT_BYTES or width <= 400:
        break
    width = int(width * 0.8)
print(f"placement_image: {arguments.output}, {width} x {height} px, {os.path.getsize(arguments.output)} bytes")
