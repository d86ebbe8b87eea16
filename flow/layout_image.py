"""Pictures of the layout: the GDS or DEF as drawn, and the global-route congestion map."""

import argparse
import csv
import os
import sys

import klayout.db as db
import klayout.lay as lay

PLATFORM = "/opt/orfs/flow/platforms/asap7"
LIMIT_BYTES = 300_000
# Metal M1 to M9 and the die outline, as the platform's layer map numbers them
SHOWN = {(19, 0), (20, 0), *((10 * level, 0) for level in range(3, 10)), (235, 0)}

parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
layout_command = commands.add_parser("layout")
layout_command.add_argument("--input", required=True, help="GDS, or DEF with --lef")
layout_command.add_argument("--top", required=True)
layout_command.add_argument("--lef", nargs="*", default=[])
layout_command.add_argument("--layers", default=f"{PLATFORM}/KLayout/asap7.lyp")
layout_command.add_argument("--tech", default=f"{PLATFORM}/KLayout/asap7.lyt")
layout_command.add_argument("--width", type=int, default=1600)
layout_command.add_argument("--output", required=True)
congestion_command = commands.add_parser("congestion")
congestion_command.add_argument("--input", required=True, help="the router's heat map, in CSV")
congestion_command.add_argument("--width", type=int, default=1600)
congestion_command.add_argument("--output", required=True)
arguments = parser.parse_args()


def save_small(write, width, output):
    """Write the picture, narrower each time until it is under the size limit."""
    while True:
        write(width, output)
        if os.path.getsize(output) <= LIMIT_BYTES or width <= 400:
            break
        width = int(width * 0.8)
    print(f"layout_image: {output}, {width} px wide, {os.path.getsize(output)} bytes")


def draw_layout(width, output):
    view = lay.LayoutView()
    if arguments.input.endswith(".def"):
        technology = db.Technology()
        technology.load(arguments.tech)
        options = technology.load_layout_options
        options.lefdef_config.lef_files = arguments.lef
        view.load_layout(arguments.input, options, True)
    else:
        view.load_layout(arguments.input, True)
    if os.path.exists(arguments.layers):
        view.load_layer_props(arguments.layers)
    view.add_missing_layers()
    for entry in view.each_layer():
        entry.visible = (entry.source_layer, entry.source_datatype) in SHOWN
    view.max_hier()
    view.zoom_fit()
    box = view.active_cellview().cell.dbbox()
    height = max(100, int(width * box.height() / box.width()))
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.save_image(output, width, height)


# The congested gcells, as the global-routing stage lists them: the die's
# box first, then each gcell's box in um and its usage in percent
def read_heat_map(path):
    die, cells = None, []
    with open(path) as source:
        for row in csv.DictReader(source):
            box = [float(row[name]) for name in ("x0", "y0", "x1", "y1")]
            if row["kind"] == "die":
                die = box
            else:
                cells.append((box, float(row["usage"])))
    if die is None:
        sys.exit(f"layout_image: {path} gives no die box")
    return die, cells


def colour(value):
    """Blue through green and yellow to red from 0 to 100% usage, dark red above."""
    stops = [(0, (40, 60, 160)), (50, (40, 170, 80)), (80, (240, 220, 40)), (100, (220, 40, 30)), (150, (110, 0, 0))]
    value = max(0.0, min(value, 150.0))
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            red, green, blue = (round(a + share * (b - a)) for a, b in zip(low_colour, high_colour))
            return 0xFF000000 | red << 16 | green << 8 | blue
    return 0xFF6E0000


def draw_congestion(width, output):
    (x0, y0, x1, y1), cells = read_heat_map(arguments.input)
    scale = width / (x1 - x0)
    height = max(20, round((y1 - y0) * scale))
    picture = lay.PixelBuffer(width, height)
    picture.fill(0xFF283CA0)
    for box, value in cells:
        left, right = round((box[0] - x0) * scale), max(round((box[2] - x0) * scale), round((box[0] - x0) * scale) + 1)
        top, bottom = round((y1 - box[3]) * scale), max(round((y1 - box[1]) * scale), round((y1 - box[3]) * scale) + 1)
        pixel = colour(value)
        for y in range(max(top, 0), min(bottom, height)):
            for x in range(max(left, 0), min(right, width)):
                picture.set_pixel(x, y, pixel)
    picture.write_png(output)
    print(f"layout_image: {len(cells)} congested gcells")


if arguments.command == "layout":
    save_small(draw_layout, arguments.width, arguments.output)
else:
    save_small(draw_congestion, arguments.width, arguments.output)
