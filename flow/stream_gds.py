"""Stream a routed DEF to GDS with the cells' own layouts, kept as instances."""

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="the platform's KLayout technology, for its layer map")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
parser.add_argument("--allow-empty", default="", help="pattern of cells that have no layout")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

# The technology's LEF paths count from the DEF's folder, and a DEF read
# with the wrong ones loses its vias with only a warning. The LEFs are
# therefore named here by absolute path.
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = arguments.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"stream_gds: {arguments.top} is not in {arguments.def_file}")

# Signal vias come in as cells of their own; a DEF without them lost its LEFs
via_cells = [cell for cell in layout.each_cell() if cell.name.startswith("VIA")]
if not via_cells:
    sys.exit("stream_gds: the DEF brought no vias, so the LEFs were not read")

# Cells keep only their names here, and take their layouts from the kit
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in arguments.gds:
    layout.read(path)

streamed = db.Layout()
streamed.dbu = layout.dbu
streamed_top = streamed.create_cell(arguments.top)
streamed_top.copy_tree(layout.cell(arguments.top))

allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
errors = 0
for cell in streamed.each_cell():
    if cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"stream_gds: {cell.name} has no layout and stays empty")
        else:
            print(f"stream_gds: ERROR {cell.name} has no layout")
            errors += 1
    elif cell.name != arguments.top and cell.parent_cells() == 0:
        print(f"stream_gds: ERROR {cell.name} is placed nowhere")
        errors += 1
if errors:
    sys.exit(f"stream_gds: {errors} errors")

streamed.write(arguments.output)
instances = sum(1 for _ in streamed_top.each_inst())
print(f"stream_gds: {arguments.output}, {instances} instances, {len(via_cells)} via cells, "
      f"{sum(1 for _ in streamed.each_cell())} cells")
