import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream the routed DEF to GDS with the cells' own layouts.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cells'")
parser.add_argument("--gds", action="append", required=True, help="the cells' layouts")
parser.add_argument("--output", required=True)
args = parser.parse_args()

# READ THE DEF
# The technology file gives the layer map. Its LEF paths count from the DEF's folder, so the LEFs
# are named here in full, or the vias would be lost.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False
# Placement blockages and regions steer the placer only, and have no layer in the kit.
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)

# CELL LAYOUTS
# Each LEF cell that the DEF placed holds only its abstract. That is cleared, and the cells' GDS
# fills the same cells by name, so that every cell stays an instance.
masters = set()
for lef in args.lef:
    with open(lef) as text:
        masters.update(re.findall(r"^MACRO\s+(\S+)", text.read(), re.M))
placed = {cell.name for cell in layout.each_cell() if cell.name in masters}
for name in placed:
    layout.cell(name).clear()
for gds in args.gds:
    layout.read(gds)

# Library cells that the design does not use come in as top cells of their own.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# The kit has no layout for the SRAM macros, so they stay empty cells, as in the flow's own merge.
empty = sorted(name for name in placed if layout.cell(name).is_empty())
for name in empty:
    print(f"gds: {name} has no layout and stays an empty cell")
unknown = [name for name in empty if not name.startswith("fakeram")]
if unknown:
    print(f"gds: no layout for the cells {', '.join(unknown)}")
    sys.exit(1)

layout.write(args.output)
print(f"gds: {len(placed)} cells, written to {args.output}")
